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

![Routed layout, run R15](runs/r15_routed.png)

The picture is the routed base revision of run R15: stave memories in a 3
by 4 array east of the ingress strip, reference and coefficient memories
along the north edge, lanes and egress in the east region. The thin rows
along the memories' pin edges hold the hold delay cells of the SRAM
wrappers and the antenna diodes and tie cells of the SRAM pins.

## Status

**Release 1.5** lays out both revisions again from the RTL of release 1.4.
Sign-off's antenna check reads each SRAM as its LEF abstract, and the GDS
of release 1.4 broke the antenna rule on gates inside stave memory 6, at a
cumulative ratio of 241.7 against 200, which only the project's GDS
antenna check shows (`make check-antenna`; Scan, Reset and Antenna Checks,
section 4; Run Record: SRAM Antennas on the GDS). Every SRAM input and
clock pin and every gate that an SRAM output drives now has an
`sg13g2_antennanp` diode beside it, and every tied SRAM input a tie cell of
its own in front of it (Floorplan, section 5). The GDS antenna check passes
in both revisions, with no gate shape at 200 or more.

Run R15 built commit `d9379b1` from an empty `build/` in a clean clone with
`make -j2 signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS for both revisions,
but the clamp revision's clock arrival check failed on one leaf (+18.5 ps
at slow against 15 ps), where a new flop's clock stub ran 121 um to the
leaf's nearest sink. Run R16 made commit `ec252f7`, whose ECO can start a
stub at the leaf's buffer, on R15's build: the arrival check passed, but
the clamp revision failed sign-off on one Metal2 notch of 0.17 um where
that stub leaves the buffer's via (DRC M2.b and the router's spacing
check). Run R17 made commit `df86a73`, whose ECO fills such notches on the
joined leaves, on the same build with `make -j2 signoff
SIGNOFF_FLAGS=--record` (Run Record: Release 1.5, Runs R15 to R17). In
runs R16 and R17 make redid only the clamp revision's ECO, GDS, views and
checks and both sign-off runs, as the base's inputs were unchanged. Run
R17 gave SIGNOFF PASS for the base (29 checks passed) and the clamp
revision (30 checks passed), and every project check of both passed, the
GDS antenna check among them, so `signoff/pending` is empty. Later commits
change documents and run records only. `make release` was not run on
release 1.5.

**Release 1.4** mends four functional faults of release 1.3 in the base
RTL: a cut-short mark that could name a ping that never ran, a sample word
lost when `rst_core_n` fell while the word was on offer, a discarded
sample word count that read zero after a core reset, and the correction
wait of the block specification, section 2.5 (review case C10). Each fault
has a testbench case that fails on the RTL of release 1.3 and passes on
this one (`reset_sample`, `nav_errors`, `ref_timeout`). The clamp revision
is made from `eco/clamp.patch` alone on the base database.

The following table gives each target of the base revision against the
measured result of run R17. Sign-off's figures are from
`build/signoff/base`, the clock figures from the project's clock report,
the loop slack from the flow's final report; run records are in `runs/`,
the run table in `runs/runs.rst`. The base's stages and figures of R17 are
those of R15.

| Target | Limit | Measured, base | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.547 ns (func, slow); met at slow, typical and fast in both modes | R17, df86a73 |
| Hold, every corner and mode, 50 ps uncertainty in | >= 0 (aim 50 ps at fast) | +0.081 ns (func, fast), +0.092 ns (shift, fast) | R17, df86a73 |
| Delay recursion loop, worst slack | >= 0 | +1.367 ns at slow, extracted | R17, df86a73 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles measured by the workload, overhead 0 | R17, df86a73 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 42,615 logic cells after layout (sign-off's count, buffers and ties aside), the estimate corrected | C3, c953c67; R17 |
| Utilization | 52% at RTL freeze | 52.0% (cell area 898,418 um2) | R17, df86a73 |
| Outline, 1.5:1 rectangle | die 6,063,000 to 6,064,100 um2, 1.49 to 1.51 | 6,063,562 um2, 1.494 | R17, df86a73 |
| Core insertion delay | <= 3.0 ns | 2.093 ns at slow, 1.017 ns at fast | R17, df86a73 |
| Core clock skew | <= 0.6 ns | 0.283 ns at slow, 0.198 ns at fast | R17, df86a73 |
| SRAM clock lead | <= 0.1 ns | 0.022 ns | R17, df86a73 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met; port register skew 0.125 ns | R17, df86a73 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.017 ns worst (slow, `place12764/A`) | R17, df86a73 |
| Clock path transition (SDC, clock report) | <= 0.3 ns | 0.254 ns (input of a trunk repeater) | R17, df86a73 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R17, df86a73 |
| Hold delay cells of the SRAM wrappers | all kept, FIRM at their SRAM pins | 875 of 875 kept within 100 um of their pin, 875 FIRM | R17, df86a73 |
| Static IR drop | <= 3% per rail | 0.137% (1.64 mV, VSS), fed along the TopMetal1 pins | R17, df86a73 |
| Power on the workload | none | 50.19 mW | R17, df86a73 |
| DRC | clean | passed (3 of 3) | R17, df86a73 |
| LVS | clean | passed (12 of 12) | R17, df86a73 |
| Antenna, sign-off (SRAMs as LEF abstracts) | clean | passed | R17, df86a73 |
| Antenna on the GDS, SRAMs included (project check) | no gate at 200 or more; up to 220 stands | passed: 0 gate shapes at 200 or more, 49 from 180 to 200 | R17, df86a73 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass (gate-level: 11 runs on the synthesized and the final netlist) | R17, df86a73 |
| Testbench on RTL | every run passes | 11 runs, 15 of 15 items | R17, df86a73 |
| Coverage | 90% lines and branches | 99.54% lines, 99.30% branches | R17, df86a73 |
| Mutants | 85% all, 70% control | 26 of 30 and 16 of 20 | R17, df86a73 |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within +2.4 and -2.7 ps in both modes, every corner and the three driver cases (15,354 port slacks); within 0.1 ps with `sg13g2_buf_4` | R17, df86a73 |
| Scan shift through every chain | all chains | 8 chains, 6,242 flops, 1,718 shift cycles, 0 mismatches | R17, df86a73 |
| No control output unknown after reset | none | none (6 control outputs checked) | R17, df86a73 |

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
nearest sink (one stub for the flops that share that sink), and gives the nets it draws anew double spacing, so that no
base clock wire changes (section 11 of that record). `eco/eco_bridge.tcl`
then closes each gap on one track that a stub leaves beside its leaf's own
wire, and writes the final netlist from the database (section 13).

`eco/timeout_wait.patch` is not applied. It is kept as the second patch of
release 1.3's clamp revision, where it ran after the clamp patch on the
tree of commit `230f819` (`ECO_PATCHES` in `flow/eco.mk` of that commit),
and its wait fix is now part of the base RTL.

The following table gives the clamp revision's targets against run R17.

| Target | Limit | Measured, clamp | Run, commit |
|---|---|---|---|
| Instances changed by the ECO | <= 250 | 145 (135 added, 10 removed, 0 resized, 0 moved; 11 antenna diodes not counted) | R17, df86a73 |
| Frozen base: clock tree cells, pins, pin order, outline, placement | unchanged but the listed | unchanged (6 of 6) | R17, df86a73 |
| Base wires and clock arrivals (project's check) | only listed leaves, by gaining wire; < 500 signal nets; 5 ps, 15 ps on those leaves | passed: 324 base signal nets changed or removed, no base clock net, 9 of 9 leaves extended; arrivals within +4.6 ps at slow and +1.8 ps at fast, +10.1 ps and +4.3 ps on the listed leaves | R17, df86a73 |
| Equivalence to the patched RTL | pass | pass | R17, df86a73 |
| Setup, every corner and mode | >= 0 | +0.547 ns (func, slow) | R17, df86a73 |
| Hold, every corner and mode | >= 0 (aim 50 ps at fast) | +0.081 ns (func, fast), +0.092 ns (shift, fast) | R17, df86a73 |
| Delay recursion loop, worst slack | >= 0 | +1.367 ns at slow, extracted (ECO final report) | R17, df86a73 |
| Core insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.094 ns and 0.281 ns at slow, 1.018 ns and 0.199 ns at fast | R17, df86a73 |
| Clock slew at typical | <= 150 ps | 86.4 ps | R17, df86a73 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.017 ns worst (slow, the base pin `place12764/A`, sign-off's electrical check) | R17, df86a73 |
| Clock path transition (SDC, clock report) | <= 0.3 ns | 0.254 ns (input of a trunk repeater) | R17, df86a73 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R17, df86a73 |
| Static IR drop | <= 3% per rail | 0.137% (1.64 mV, VSS) | R17, df86a73 |
| Power on the workload | none | 50.29 mW | R17, df86a73 |
| DRC, LVS, antenna (sign-off) | clean | passed (3 of 3, 12 of 12, 1 of 1) | R17, df86a73 |
| Antenna on the GDS, SRAMs included (project check) | no gate at 200 or more; up to 220 stands | passed: 0 gate shapes at 200 or more, 47 from 180 to 200 | R17, df86a73 |
| Testbench, coverage, mutants | as the base | 12 runs with the `clamp` case; bench 16 of 16, gate-level 24 of 24, lines 99.54%, branches 99.30%, mutants 26 of 30 and 15 of 20 | R17, df86a73 |
| Timing views against flat timing | <= 5 ps optimistic, <= 0.15 ns pessimistic | within +2.4 and -2.6 ps in both modes, every corner and the three driver cases (15,354 port slacks); within 0.1 ps with `sg13g2_buf_4` | R17, df86a73 |
| Scan shift through every chain | all chains | 8 chains, 6,252 flops, 1,730 shift cycles, 0 mismatches | R17, df86a73 |

## Closed and open

Closed: specification, interface specification and review tables (plan,
second review and the clamp revision); bit-exact reference model and its
cases; RTL with the four mends of release 1.4; testbench with coverage and
mutants in CI for both revisions, with the clamp's time-out tie (review
case C4), the correction wait sweep, both reset crossings and a test-mode
part tested; constraints for `func` and `shift` with data (1.1 ns) and
clock path (0.3 ns) transition limits; the flow from synthesis to GDS with
pin-rooted clock trunks found by query, own cluster trees, the SRAM
wrappers' hold delay cells kept at their pins, and a repair of both modes
on sign-off's own parasitics, and antenna diodes and tie cells at the SRAM
pins that the GDS antenna check with the SRAMs' own layout passes; the
clamp ECO within the instance limit and
the transition limit, with its loop slack reported; hand-off views of both
revisions, with late and early timing views per mode and corner that follow
the input and clock pin transitions, checked against flat timing with
`sg13g2_buf_4` and `sg13g2_buf_1` drivers, and stand-alone SDC, all checked
by `make signoff`; integration notes. In run R17 every sign-off check and every project check
of both revisions passed, on a base built from an empty `build/` in run R15
and the clamp revision's ECO made again on it.

Open and weak points:
- the GDS antenna check (a project check, since sign-off reads each SRAM
  as its LEF abstract) leaves 49 gate shapes of the base and 47 of the
  clamp revision from 180 to 200, under the limit; it reports positions, and
  those gates were not traced to their nets;
- the ECO's route gives new flops with the same nearest clock sink one
  stub; no run of this release exercised that case;
- `make release` (sign-off's release bars) was not run on release 1.5,
  for lack of time in the session; the sign-off runs of R17 ran every
  check, DRC with all 862 of the deck's KLayout rules;
- the path from `rst_core_n` through the clear of the core reset's
  synchronizer in the sample domain to `sample_ready` is not timed by
  sign-off, whose timer traces no clear arc. The project's report
  (`make report-reset-clear-arc-base`, `-eco`) gives it at most 2.93 ns at
  slow, 1.71 ns at typical and 1.07 ns at fast in both modes and revisions
  (run R17's databases). A `clk_sample` edge within that time after the pin falls can
  still find `sample_ready` high while the ingress flushes, so a word taken
  at that edge can be lost; the reset is asynchronous, so no timing removes
  this window (integration notes, section 5). No bench run checks this
  window;
- eight mutants of sign-off's draws survive in the base revision (four
  control, four over all modules) and nine in the clamp revision (five
  control); each is listed as not observable at the ports, with a reason
  checked in a scratch copy of the RTL (testbench description, section 7);
- the wait sweep holds the correction's ready cycle at exactly 111 cycles
  of the wait, a property of the RTL measured with a probe outside the
  testbench; a change of the correlator's latency or the lane slots fails
  `ref_timeout` until it is measured again, and the sweep varies the
  time-out against the slots, not the ready cycle itself;
- the bench checks the order of status words but not where a status
  packet falls among beam words, which the interface specification,
  section 5.2, bounds (testbench description, section 7);
- the ECO's list of removed base cells in `signoff/sas_beamformer_eco.toml`
  holds for this base only; a base built differently needs the list
  written again from `build/eco/flow/reports/eco_removed.txt`;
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
| `make check-antenna` | the kit's antenna deck on `build/flow/6_final.gds` with the SRAMs' own layout, counting a diode or driver only from the metal that joins it (`FLOW_DIR=build/eco/flow` for the clamp revision); about 12 minutes |
| `make check-eco-base` | the clamp revision's base wires and `clk_core` arrivals against the base's |
| `make check-timeout-wait-base`, `-eco` | the wait sweep case `timeout_wait` with the base testbench on each revision's RTL |
| `make signoff` | both revisions to GDS and their views, `signoff run` on both configurations side by side (`build/signoff/base`, `build/signoff/eco`), then the project's own checks on each revision (floorplan, clock, scan shift, reset, correction wait, antennas on the GDS, SDC and timing views, and the clamp revision's base wires and clock arrivals against the base); a failed check listed in `signoff/pending` is reported as open |
| `make report-reset-clear-arc-base`, `-eco` | the delay from `rst_core_n` to `sample_ready` through the reset synchronizer's clear, which sign-off does not time, in every mode and corner of each revision's delivered netlist (a report, run by hand) |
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
| `eco/` | the clamp revision's patch and ECO scripts, and the wait patch of release 1.3, no longer applied |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, floorplan, layout, integration notes, verification, checks and review |
| `runs/` | run table, run records, layout pictures and the release runs' sign-off excerpts (`runs/r1/`, `runs/r4/`, `runs/r5/`, `runs/r6/`, `runs/r7/`, `runs/r8/`, `runs/r11/`, `runs/r13/`, `runs/r15/`), and the GDS antenna runs' excerpts (`runs/r14/`) |
