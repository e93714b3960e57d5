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

![Routed layout, run R3](runs/r3_routed.png)

The picture is the routed base revision of run R3: stave memories in a 3
by 4 array east of the ingress strip, reference and coefficient memories
along the north edge, lanes and egress in the east region. The thin rows
along the memories' pin edges hold the hold delay cells of the SRAM
wrappers.

## Status

**Release 1.1** is commit `0ab5792`, with the project's check scripts of
commit `6168742`. Run R3 is its release run. Its base continues run R2,
which began from a clean checkout with an empty `build/`, from R2's routed
database on, whose inputs are unchanged. The clamp revision, the hand-off
views of both revisions, `signoff run` on both configurations and the
project's checks then ran as `make signoff` runs them, started by hand in
parts so that they fitted one session (Run Record: Release 1.1, section 2).
Release 1.1 keeps the frozen RTL and outline of release 1.0 (commit
`66c46c7`, run R1) and changes the flow, the constraints, the timing views
and the clamp revision's tests and checks.

| Revision | `signoff run` | Project checks |
|---|---|---|
| base (`sas_beamformer`) | SIGNOFF FAIL: 29 passed, failed: record only (excepted endpoints 8,202 against 8,218 recorded at release 1.0; figures renewed after the run) | clock, scan shift, reset, SDC and view checks passed; floorplan failed one item (33 hold delay cells not FIRM, pending) |
| clamp (`sas_beamformer-eco`) | SIGNOFF FAIL without DRC: 28 passed, failed: electrical (39 pins over the 1.1 ns data limit, pending) and record (figures renewed after the run); DRC not finished in the session | clock, scan shift, reset, SDC and view checks passed; floorplan failed one item (35 hold delay cells not FIRM), base wire check failed (both pending) |

Release 1.1 is therefore not signed off: only SIGNOFF PASS is, and R3 gave
none. The base failed only on a recorded figure; a second run on the same
database with the renewed `runs/signoff.csv` and every check but DRC (which
had passed in the first) gave SIGNOFF PARTIAL with all 29 checks passed,
record included (`runs/r3/signoff_base_again.txt`), but no single run gave
SIGNOFF PASS. Release 1.0 (run R1) remains the last signed-off release of
both revisions.

The following table gives each target of the base revision against the
measured result of run R3, commit `0ab5792`. Sign-off's figures are from
`build/signoff/base`, the clock figures from the project's clock report,
the loop slack from the flow's final report; run records are in `runs/`,
the run table in `runs/runs.rst`.

| Target | Limit | Measured, base | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.525 ns (func, slow); met at slow, typical and fast in both modes | R3, 0ab5792 |
| Hold, every corner and mode, 50 ps uncertainty in | >= 0 | +0.037 ns (shift, fast, from `scan_in[0]`), +0.082 ns (func, fast) | R3, 0ab5792 |
| Delay recursion loop, worst slack | >= 0 | +2.107 ns at slow, extracted | R3, 0ab5792 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles measured by the workload, overhead 0 | R3, 0ab5792 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 42,754 logic cells after layout, the estimate corrected | C3, c953c67 |
| Utilization | 52% at RTL freeze | 51.3% (cell area 851,654 um2) | R3, 0ab5792 |
| Outline, 1.5:1 rectangle | die 6,063,000 to 6,064,100 um2, 1.49 to 1.51 | 6,063,562 um2, 1.494 | R3, 0ab5792 |
| Core insertion delay | <= 3.0 ns | 2.156 ns at slow, 1.061 ns at fast | R3, 0ab5792 |
| Core clock skew | <= 0.6 ns | 0.327 ns at slow, 0.233 ns at fast | R3, 0ab5792 |
| SRAM clock lead | <= 0.1 ns | 0.018 ns | R3, 0ab5792 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met; port register skew 0.134 ns | R3, 0ab5792 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.073 ns worst (slow, `_123432_/C1`); 5 nets above 1.0 ns (flow extraction) | R3, 0ab5792 |
| Clock path transition (SDC, clock report) | <= 0.8 ns | 0.262 ns (input of a trunk repeater) | R3, 0ab5792 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R3, 0ab5792 |
| Hold delay cells of the SRAM wrappers | all kept | 875 of 875, FIRM at their SRAM pins | R3, 0ab5792 |
| Static IR drop | <= 3% per rail | 0.125% (1.50 mV), fed along the TopMetal1 pins | R3, 0ab5792 |
| Power on the workload | none | 50.2 mW | R3, 0ab5792 |
| DRC | clean | passed (3 of 3, with the kit's extra rules) | R3, 0ab5792 |
| LVS | clean | passed (12 of 12) | R3, 0ab5792 |
| Antenna | clean | passed | R3, 0ab5792 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass | R3, 0ab5792 |
| Testbench on RTL | every run passes | 11 runs, 15 of 15 items | R3, 0ab5792 |
| Coverage | 90% lines and branches | passed | R3, 0ab5792 |
| Mutants | 85% all, 70% control | passed (2 of 2 items) | R3, 0ab5792 |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within 0.1 ps at slow, typical and fast, setup and hold (2,466 port slacks) | R3, 0ab5792 |
| Scan shift through every chain | all chains | 8 chains, 6,239 flops, 1,716 shift cycles, 0 mismatches | R3, 0ab5792 |
| No control output unknown after reset | none | none (6 control outputs checked) | R3, 0ab5792 |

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
where the leaf is over 40 um away, with buffers on its data wires), stitches
it into the nearest `clk_core` scan chain, and routes the changed nets
(Run Record: Clamp Revision as an ECO, section 8).

The following table gives the clamp revision's targets against run R3,
commit `0ab5792`.

| Target | Limit | Measured, clamp | Run, commit |
|---|---|---|---|
| Instances changed by the ECO | <= 250 | 139 (126 added, 13 removed, 0 resized, 0 moved) | R3, 0ab5792 |
| Frozen base: clock tree cells, pins, pin order, outline, placement | unchanged but the listed | unchanged (6 of 6) | R3, 0ab5792 |
| Base wires and clock arrivals (project's check) | < 500 nets, no clock net, 5 ps | missed: 15,155 base nets changed, 537 of them clock nets; base sink arrivals moved up to 0.060 ns at slow and 0.049 ns at fast (open, in `signoff/pending`) | R3, 0ab5792 |
| Equivalence to the patched RTL | pass | pass | R3, 0ab5792 |
| Setup, every corner and mode | >= 0 | +0.329 ns | R3, 0ab5792 |
| Hold, every corner and mode | >= 0 | +0.051 ns | R3, 0ab5792 |
| Delay recursion loop, worst slack | >= 0 | +2.083 ns at slow, extracted (ECO final report) | R3, 0ab5792 |
| Core insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.120 ns and 0.284 ns at slow, 1.020 ns and 0.191 ns at fast | R3, 0ab5792 |
| Clock slew at typical | <= 150 ps | 94.8 ps | R3, 0ab5792 |
| Slew, capacitance, fanout | Liberty and SDC limits | missed: 39 pins over the 1.1 ns data limit, worst 1.667 ns (reset nets that the new flops joined, patch nets); capacitance and fanout met (open, in `signoff/pending`) | R3, 0ab5792 |
| Static IR drop | <= 3% per rail | 0.125% (1.49 mV) | R3, 0ab5792 |
| Power on the workload | none | 50.3 mW | R3, 0ab5792 |
| DRC, LVS | clean | DRC not finished in the session (front-end, well and extra-rule decks ended with no marker, back-end deck still running), LVS passed (12 of 12) | R3, 0ab5792 |
| Testbench, coverage, mutants | as the base | 12 runs with the `clamp` case and the C4 tie in `ref_timeout`; passed (bench 16 of 16, coverage, mutants 2 of 2) | R3, 0ab5792 |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within 0.1 ps at slow, typical and fast, setup and hold | R3, 0ab5792 |
| Scan shift through every chain | all chains | 8 chains, 6,249 flops, 1,728 shift cycles, 0 mismatches | R3, 0ab5792 |

## Closed and open

Closed: specification, interface specification and review tables (plan,
second review and the clamp revision); bit-exact reference model and its
cases; frozen RTL; testbench with coverage and mutants in CI for both
revisions, with the clamp's time-out tie (review case C4) tested; constraints
for `func` and `shift` with data and clock transition limits; the flow from
synthesis to GDS with pin-rooted clock trunks found by query, own cluster
trees, the SRAM wrappers' hold delay cells kept at their pins, and a repair
of both modes on sign-off's own parasitics; the clamp ECO within the
instance limit, with its loop slack reported; hand-off views of both
revisions, with late and early timing views per corner checked against flat
timing and stand-alone SDC, all checked by `make signoff`; integration
notes. In run R3 every sign-off check of the base passed but the record of
its figures, which was renewed after the run; the clamp revision's misses
are listed below.

Open and weak points:
- the clamp revision misses the 1.1 ns data transition limit at 39 pins,
  worst 1.667 ns at the reset pin of `config_unit.correction_limit[4]`: the
  ECO holds every base net while it repairs and runs no slew repair, so the
  new flops' reset loads push base reset buffer nets over the limit (R3; in
  `signoff/pending`);
- the ECO's detailed route rewrites base wires, 15,155 base nets of which
  537 are clock nets, and base `clk_core` arrivals move by up to 0.060 ns at
  slow and 0.049 ns at fast (`make check-eco-base`, R3; in
  `signoff/pending`); the router's log gives the cause (`pin_access` on the
  whole block and `repair_antennas` before the route), and three attempts to
  keep the base clock wires failed (Run Record: Clamp Revision as an ECO,
  section 9);
- hold in `shift` at the fast corner is +0.037 ns at three scan input
  ports, below the 50 ps aim, because the routed shift repair reads
  `func.sdc`'s false path from `scan_in[*]`; paths between registers keep
  +0.09 ns and more;
- 33 of the 875 hold delay cells (35 in the clamp revision) are reset from
  FIRM to PLACED by the resizer from global route on, though each stays
  within 100 um of its SRAM pin (`check-floorplan`, in `signoff/pending`);
- the clamp revision's mutant bar (26 of 30) rests on one mutant that
  sign-off sets aside by an analysis that did not finish on a loaded machine
  (a CI trial gave 25 of 30); its four survivors have no better test yet;
- the clock path transition limit of the SDC (0.8 ns) was set from the
  tree's placement estimate and is three times the routed tree's worst
  edge (0.262 ns, R3); 0.3 ns would hold the tree at its routed quality and
  needs a rebuild of the base (layout description, section 2.5);
- the sequencer judges the dispatch time-out at the lane slot of beam 0, so
  a correction that becomes ready up to 11 cycles before the time-out
  expires can be dropped where the specification has it used (review case
  C10, found by a probe outside the testbench; no run holds it, and the RTL
  is frozen in both revisions);
- the ECO's list of removed base cells in `signoff/sas_beamformer_eco.toml`
  (13 names) holds for this base only; a base built differently needs the
  list written again from `build/eco/flow/reports/eco_removed.txt`;
- the timing views' input arcs hold one value each, exact for the
  `sg13g2_buf_4` driver of the delivered SDC; a weaker driver makes them
  optimistic, up to 0.118 ns with `sg13g2_buf_1`, and shift mode has no
  view (integration notes, section 7.3);
- R3 took R2's build up to the routed database, whose inputs are the same
  files, instead of starting from an empty `build/` (Run Record: Release
  1.1, section 2).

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
| `make handoff` | both revisions to GDS and their hand-off views (GDS, LEF, pin order, netlist, Liberty and SPEF per corner, SDC per mode) in `build/handoff/` and `build/eco/handoff/` |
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
| `runs/` | run table, run records, layout pictures and the release run's sign-off excerpts (`runs/r1/`) |
