# sas_beamformer

`sas_beamformer` is the front end of a synthetic-aperture sonar line
beamformer in IHP SG13G2. It forms 64 dynamic-focus beams for each of two
interferometric rows of 12 staves at every range sample, and measures a
micronavigation delay correction by displaced-phase-centre correlation
against the previous ping. It is one flat block with 15 SRAM macros (12 stave
memories, 2 reference banks, 1 coefficient memory), a 120 MHz core clock and
an asynchronous 40 MHz sample clock, with two beam lanes (`LANES = 2`). It is
delivered in two revisions: the base, and a clamp revision that limits the
micronavigation correction, made as a functional ECO on the base's routed
database.

![Routed layout, run R4](runs/r4_routed.png)

The picture is the routed base revision of run R4: stave memories in a 3
by 4 array east of the ingress strip, reference and coefficient memories
along the north edge, lanes and egress in the east region. The thin rows
along the memories' pin edges hold the hold delay cells of the SRAM
wrappers.

## Status

**Release 1.2** keeps the frozen RTL, the outline and the base flow of
release 1.1 (commit `b454eda`, runs R4 and R5) and changes the clamp
revision's ECO route, the project's check of the base wires and clock
arrivals, and the timing views. Run R6 is its release run: a clean clone of
commit `2272644` with an empty `build/` ran `make signoff SIGNOFF_FLAGS=--record`
once (06:45 to 08:45 UTC), from synthesis to both revisions' GDS, views,
`signoff run` and the project's checks, with no step by hand (Run Record:
Release 1.2, Run R6). `make release` was not run on R6's build before the
session's landing time, and R6 was started three hours into its session,
not within the first hour: both are open.

| Revision | `signoff run` (R6) | Project checks (R6) |
|---|---|---|
| base (`sas_beamformer`) | SIGNOFF PASS: 29 passed, none failed | every check passed |
| clamp (`sas_beamformer-eco`) | SIGNOFF PASS: 30 passed, none failed | every check passed, base wire and clock arrival check included: 308 base signal nets and no base clock net changed, 10 leaves only extended, base sinks within +3.9 ps at slow and +1.6 ps at fast, leaf sinks within +7.7 ps |

**Release 1.2 is commit `2272644`** (run R6); later commits add records
and documents and the record `runs/signoff.csv` renewed by R6. Both
revisions pass `signoff run` and every project check in R6, so both are
signed off at the `make signoff` bars; the release bars (`make release`)
are not yet run. Figures in the tables below still name R4 where R6 did
not renew them in this document; R6's base database equals R5's (same DEF
and netlist), and sign-off of R6 gave base setup +0.525 ns, hold +0.082 ns,
power 50.16 mW, and clamp setup +0.519 ns, hold +0.081 ns, power 50.24 mW.

The following table gives each target of the base revision against the
measured result of run R6, commit `2272644`. R6's base database equals
R5's and R4's but for the status of 5 hold delay cells in R4 (same DEF and
netlist as R5). Sign-off's figures are from
`build/signoff/base`, the clock figures from the project's clock report,
the loop slack from the flow's final report; run records are in `runs/`,
the run table in `runs/runs.rst`.

| Target | Limit | Measured, base | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.525 ns (func, slow); met at slow, typical and fast in both modes | R4, 3164c51 |
| Hold, every corner and mode, 50 ps uncertainty in | >= 0 (aim 50 ps at fast) | +0.082 ns (func, fast), +0.087 ns (shift, fast) | R4, 3164c51 |
| Delay recursion loop, worst slack | >= 0 | +2.107 ns at slow, extracted | R4, 3164c51 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles measured by the workload, overhead 0 | R4, 3164c51 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 42,754 logic cells after layout, the estimate corrected | C3, c953c67 |
| Utilization | 52% at RTL freeze | 51.3% (cell area 851,752 um2) | R4, 3164c51 |
| Outline, 1.5:1 rectangle | die 6,063,000 to 6,064,100 um2, 1.49 to 1.51 | 6,063,562 um2, 1.494 | R4, 3164c51 |
| Core insertion delay | <= 3.0 ns | 2.157 ns at slow, 1.061 ns at fast | R4, 3164c51 |
| Core clock skew | <= 0.6 ns | 0.329 ns at slow, 0.233 ns at fast | R4, 3164c51 |
| SRAM clock lead | <= 0.1 ns | 0.018 ns | R4, 3164c51 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met; port register skew 0.135 ns | R4, 3164c51 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.073 ns worst (slow, `_123432_/C1`); 5 nets above 1.0 ns (STA on the flow's extraction) | R4, 3164c51 |
| Clock path transition (SDC, clock report) | <= 0.3 ns | 0.262 ns (input of a trunk repeater) | R4, 3164c51 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R4, 3164c51 |
| Hold delay cells of the SRAM wrappers | all kept, FIRM at their SRAM pins | 875 of 875 kept and FIRM, all within 100 um of their pin (870 FIRM in R4) | R5, b454eda |
| Static IR drop | <= 3% per rail | 0.125% (1.50 mV), fed along the TopMetal1 pins | R4, 3164c51 |
| Power on the workload | none | 50.2 mW | R4, 3164c51 |
| DRC | clean | passed (3 of 3, with the kit's extra rules) | R4, 3164c51 |
| LVS | clean | passed (12 of 12) | R4, 3164c51 |
| Antenna | clean | passed | R4, 3164c51 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass | R4, 3164c51 |
| Testbench on RTL | every run passes | 11 runs, 15 of 15 items | R4, 3164c51 |
| Coverage | 90% lines and branches | 99.23% lines, 98.60% branches; 99.54% and 99.30% with the test-mode part of `lag_minus7` | R4, 3164c51; b9ee93c |
| Mutants | 85% all, 70% control | 26 of 30 and 15 of 20; 27 of 30 and 16 of 20 with the test-mode part of `lag_minus7` | R4, 3164c51; b9ee93c |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within 0.1 ps at slow, typical and fast, setup and hold (2,466 port slacks) | R4, 3164c51 |
| Scan shift through every chain | all chains | 8 chains, 6,239 flops, 1,716 shift cycles, 0 mismatches | R4, 3164c51 |
| No control output unknown after reset | none | none (6 control outputs checked) | R4, 3164c51 |

## Clamp revision

The clamp revision limits the micronavigation correction that enters the
delay recursion to a limit set in the control packet (word 2, bits 15:8,
whole samples, 0 for no limit) and sets a sticky flag in status word 3,
bit 0, when the limit acts (block specification, section 2.5, in the
revision's copy). It is made by `make eco` as a functional ECO on the base's
routed database: `eco/clamp.patch` is applied to a copy of the committed
tree, the copy is synthesized, and `eco/eco.tcl` copies the changed
registers' cones into the base database with every base cell held, hangs
each new flop on a `clk_core` leaf with room (placing it beside that leaf
where the leaf is over 40 um away, with buffers on its data wires and its
reset taken beside it), stitches it into the nearest `clk_core` scan chain,
repairs the slew of the changed nets with buffers beside the base drivers
(Run Record: Clamp Revision as an ECO, sections 8 and 10). `eco/eco_route.tcl`
then routes the changed nets with every base clock net held as special
wires, joins each new flop to its leaf by a stub from the leaf's via on the
nearest sink, and gives the nets it draws anew double spacing, so that no
base clock wire changes (section 11 of that record).

The following table gives the clamp revision's targets against run R6,
commit `2272644`.

| Target | Limit | Measured, clamp | Run, commit |
|---|---|---|---|
| Instances changed by the ECO | <= 250 | 143 (130 added, 13 removed, 0 resized, 0 moved) | R4, 3164c51 |
| Frozen base: clock tree cells, pins, pin order, outline, placement | unchanged but the listed | unchanged (6 of 6) | R4, 3164c51 |
| Base wires and clock arrivals (project's check) | only listed leaves, by gaining wire; < 500 signal nets; 5 ps, 15 ps on those leaves | passed: 308 signal nets, no clock net, 10 leaves extended; +3.9 ps slow, +1.6 ps fast; leaves +7.7 ps | R6, 2272644 |
| Equivalence to the patched RTL | pass | pass | R4, 3164c51 |
| Setup, every corner and mode | >= 0 | +0.393 ns | R4, 3164c51 |
| Hold, every corner and mode | >= 0 (aim 50 ps at fast) | +0.054 ns at fast in both modes | R4, 3164c51 |
| Delay recursion loop, worst slack | >= 0 | +2.049 ns at slow, extracted (ECO final report) | R4, 3164c51 |
| Core insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.126 ns and 0.287 ns at slow, 1.024 ns and 0.193 ns at fast | R4, 3164c51 |
| Clock slew at typical | <= 150 ps | 95.5 ps | R4, 3164c51 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.074 ns worst (slow, the base pin `_123432_/C1`); 4 nets above 1.0 ns (STA on the flow's extraction) | R4, 3164c51 |
| Clock path transition (SDC, clock report) | <= 0.3 ns | 0.251 ns | R4, 3164c51 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R4, 3164c51 |
| Static IR drop | <= 3% per rail | 0.125% (1.49 mV) | R4, 3164c51 |
| Power on the workload | none | 50.3 mW | R4, 3164c51 |
| DRC, LVS | clean | passed (3 of 3, 12 of 12) | R4, 3164c51 |
| Testbench, coverage, mutants | as the base | 12 runs with the `clamp` case and the C4 tie in `ref_timeout`; passed (bench 16 of 16, coverage, mutants 26 of 30 and 15 of 20); with the test-mode part of `lag_minus7`, 27 of 30 and 16 of 20 | R4, 3164c51; b9ee93c |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within 0.1 ps at slow, typical and fast, setup and hold | R4, 3164c51 |
| Scan shift through every chain | all chains | 8 chains, 6,249 flops, 1,728 shift cycles, 0 mismatches | R4, 3164c51 |

## Closed and open

Closed: specification, interface specification and review tables (plan,
second review and the clamp revision); bit-exact reference model and its
cases; frozen RTL; testbench with coverage and mutants in CI for both
revisions, with the clamp's time-out tie (review case C4) and a test-mode
part tested; constraints for `func` and `shift` with data (1.1 ns) and
clock path (0.3 ns) transition limits; the flow from synthesis to GDS with
pin-rooted clock trunks found by query, own cluster trees, the SRAM
wrappers' hold delay cells kept at their pins, and a repair of both modes
on sign-off's own parasitics; the clamp ECO within the instance limit and
the transition limit, with its loop slack reported; hand-off views of both
revisions, with late and early timing views per mode and corner that follow
the input and clock pin transitions, checked against flat timing with
`sg13g2_buf_4` and `sg13g2_buf_1` drivers, and stand-alone SDC, all checked
by `make signoff`; integration notes. In runs R4 and R5 every sign-off check
of both revisions passed, and in R5 every project check of the base.

Open and weak points:
- `make release` was not run for release 1.2, and R6 started three hours
  into its session (Run Record: Release 1.2, Run R6);
- seven mutants of sign-off's draws survive in both revisions with the
  test-mode part of `lag_minus7` (four control, three over all modules);
  each is listed as not observable at the ports, with a reason checked in a
  scratch copy of the RTL (testbench description, section 7);
- the sequencer judges the dispatch time-out at the lane slot of beam 0, so
  a correction that becomes ready up to 11 cycles before the time-out
  expires can be dropped where the specification has it used (review case
  C10, found by a probe outside the testbench; no run holds it, and the RTL
  is frozen in both revisions);
- the ECO's list of removed base cells in `signoff/sas_beamformer_eco.toml`
  (13 names) holds for this base only; a base built differently needs the
  list written again from `build/eco/flow/reports/eco_removed.txt`;
- the timing views were compared with flat timing for drivers from
  `sg13g2_buf_1` to `sg13g2_buf_16` at the block's pins, within 2.6 ps on
  release run R5's databases (commit `5ab6613`); a slower edge, as a long
  chip wire brings, is covered by their tables up to the SDC's transition
  limits but was not compared (integration notes, section 7.3).

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with z3
(the ECO's net comparison) and the IHP SG13G2 PDK under `$PDK_ROOT`.
Nothing is downloaded at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, committed cases against the model, testbench of both revisions with coverage and mutants, flow through placement, early sign-off and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make place` | synthesis and the flow through placement into `build/flow/` |
| `make handoff` | both revisions to GDS and their hand-off views (GDS, LEF, pin order, netlist, SPEF per corner, late and early Liberty per mode and corner, SDC per mode) in `build/handoff/` and `build/eco/handoff/` |
| `make eco` | the clamp revision: patched copy, its synthesis, the ECO on the base's routed database and its final timing report, into `build/eco/` |
| `make check-eco-base` | the clamp revision's base wires and `clk_core` arrivals against the base's |
| `make signoff` | both revisions to GDS and their views, `signoff run` on both configurations side by side (`build/signoff/base`, `build/signoff/eco`), then the project's own checks on each revision (floorplan, clock, scan shift, reset, SDC and timing views, and the clamp revision's base wires and clock arrivals against the base); a failed check listed in `signoff/pending` is reported as open |
| `make release` | as `make signoff`, with `signoff run --release` on both configurations (`build/signoff/release/`) |

`build/` holds every generated file and can be a link to a cache folder.
A stage reruns when the content of its inputs changes (Run Record: Rebuild
from Content).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and the test case generator |
| `tests/cases/` | test cases written by the model |
| `flow/` | ORFS settings, constraints by mode, the flow's Tcl stages and the hand-off views |
| `eco/` | the clamp revision's patch and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, floorplan, layout, integration notes, verification, checks and review |
| `runs/` | run table, run records, layout pictures and the release runs' sign-off excerpts (`runs/r1/`, `runs/r4/`, `runs/r5/`) |
