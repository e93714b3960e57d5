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

**Release 1.3** keeps the base revision's RTL, outline and database of
release 1.2 and adds a second patch to the clamp revision,
`eco/timeout_wait.patch`, which corrects the base's correction-wait erratum
(review case C10, section "Base revision erratum" below). Its code is
commit `6d58515`. Run R7, its release run, is a clean clone of that commit
with an empty `build/` running `make release` from 18:42 UTC, 4 hours into
its session, not within the first hour. Its base database equals the one
of trial W1 (same DEF and netlist), but it had not reached sign-off when
the session reached its landing time, so release 1.3 has no completed
release run (Run Record: Release 1.3, Run R7). A first start of R7 at commit
`ffab8e2` was stopped during its base route, because the record's ECO
instance count (218) differed by 7% from sign-off's (204).

A preview sign-off of the release 1.3 ECO (trial W1, commit `ffab8e2`, on a
base rebuilt from commit `d489b91`) gave SIGNOFF PASS for the clamp
revision with 30 checks passed, and its base wire comparison passed. The
base revision's database is that of release 1.2, which run R6 signed off
(SIGNOFF PASS, every project check passed). The base revision's new
correction wait check fails by design and stands in `signoff/pending` as
its erratum.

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

## Base revision erratum

The base revision departs from the block specification, section 2.5, in one
case (review case C10). Its sequencer judges the correction time-out only in
a lane slot in which beam 0 of block `k + 1` could be dispatched. The two
lanes' slots come in pairs 12 cycles apart, so when block `k`'s correction
becomes ready in the last cycles before the time-out expires, with no slot
between, the base loads zero where the specification uses the correction.
That window is 0 to 10 cycles long, set by the time-out modulo 12 and by the
slot phase at which the wait began.

Its effect on a sonar ping is as follows.
- It acts only on a block whose correction is late, so that beam 0 of block
  `k + 1` waits for it: the previous-ping window arrives late from the ping
  store. In sustained traffic the correlator runs ahead of the lanes and no
  wait occurs.
- Each referenced block of a ping (`L_prev / 64` of them) can lose its
  correction once, so a ping store that is late throughout can cost every
  block's correction in the worst case. A block that loses it uses zero for
  its 64 range samples, and status counts a late reference, as for a true
  time-out.
- Every time-out of 2 or more has such a window. With 0 or 1 the time-out
  acts in the wait's first cycle in both the specification and the RTL, so
  there is none. At the reset time-out of 16,384 cycles the correction must
  become ready within the last 10 of them.

The clamp revision corrects it, and with the limit at zero it behaves as the
base with the erratum corrected, as far as the tests show. Its RTL passes
all 11 runs of the base testbench on the base's cases, and passes the wait
sweep (`timeout_wait`, limit zero) on which the base fails at its first load
(Run Record: Release 1.3, Run R7). The project's check
`check-timeout-wait-base` of `make signoff` holds the erratum and stays
listed in `signoff/pending`.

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

Since release 1.3 the revision's copy also takes `eco/timeout_wait.patch`
after the clamp patch. It keeps the time-out register from being set once
the correction is ready, which corrects the base's erratum, and it extends
the `ref_timeout` case with a wait sweep: a correction ready in each of the
12 cycles before the time-out expires is used, one ready as it expires is
not, and time-outs of 0 and 1 drop it. The ECO makes both changes in one
pass (section 12 of that record).

The following table gives the clamp revision's targets. Each row names the
run that gave its figure: W1 is the preview sign-off of release 1.3's ECO
(commit `ffab8e2`, Run Record: Clamp Revision as an ECO, section 12), and
rows of R4 and R6 are from release 1.1 and 1.2, before the wait fix.

| Target | Limit | Measured, clamp | Run, commit |
|---|---|---|---|
| Instances changed by the ECO | <= 250 | 204 (173 added, 31 removed, 0 resized, 0 moved; 14 antenna diodes not counted) | W1, ffab8e2 |
| Frozen base: clock tree cells, pins, pin order, outline, placement | unchanged but the listed | unchanged (6 of 6) | W1, ffab8e2 |
| Base wires and clock arrivals (project's check) | only listed leaves, by gaining wire; < 500 signal nets; 5 ps, 15 ps on those leaves | wires passed: 438 signal nets, no clock net, 10 leaves extended (W1, ffab8e2); arrivals not yet measured with the wait fix, +3.9 ps slow, +1.6 ps fast, leaves +7.7 ps without it (R6, 2272644) | W1; R6 |
| Equivalence to the patched RTL | pass | pass | W1, ffab8e2 |
| Setup, every corner and mode | >= 0 | +0.525 ns (func, slow, the base's stave memory read) | W1, ffab8e2 |
| Hold, every corner and mode | >= 0 (aim 50 ps at fast) | +0.081 ns (func, fast), +0.087 ns (shift, fast) | W1, ffab8e2 |
| Delay recursion loop, worst slack | >= 0 | +2.107 ns at slow, extracted (ECO final report) | W1, ffab8e2 |
| Core insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.126 ns and 0.287 ns at slow, 1.024 ns and 0.193 ns at fast | R4, 3164c51 |
| Clock slew at typical | <= 150 ps | 79.9 ps | W1, ffab8e2 |
| Data transition (SDC, both modes) | <= 1.1 ns | 1.073 ns worst (slow, the base pin `_123432_/C1`, sign-off's electrical check) | W1, ffab8e2 |
| Clock path transition (SDC, clock report) | <= 0.3 ns | 0.251 ns | R4, 3164c51 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | W1, ffab8e2 |
| Static IR drop | <= 3% per rail | 0.125% (1.50 mV, VSS) | W1, ffab8e2 |
| Power on the workload | none | 50.24 mW | W1, ffab8e2 |
| DRC, LVS, antenna | clean | passed (3 of 3, 12 of 12, 1 of 1) | W1, ffab8e2 |
| Testbench, coverage, mutants | as the base | 12 runs with the `clamp` case, the C4 tie and the wait sweep in `ref_timeout`; bench 16 of 16, lines 99.54%, branches 99.30%, mutants 27 of 30 and 16 of 20 | W1, ffab8e2 |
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
by `make signoff`; integration notes; the clamp revision's correction of
the base's wait erratum, with its sweep test and the check that holds the
erratum in the base. In run R6 every sign-off check of both revisions of
release 1.2 passed, and every project check; the preview W1 of release
1.3's clamp revision passed sign-off.

Open and weak points:
- the base revision keeps review case C10 as its erratum (section "Base
  revision erratum"); `check-timeout-wait-base` fails and is listed in
  `signoff/pending`;
- release run R7 started 4 hours into its session, not within the first
  hour, and did not reach sign-off before the landing time: release 1.3
  is not yet signed off at the release bars, and the clamp revision's
  figures are those of the preview W1;
- seven mutants of sign-off's draws survive in both revisions with the
  test-mode part of `lag_minus7` (four control, three over all modules);
  each is listed as not observable at the ports, with a reason checked in a
  scratch copy of the RTL (testbench description, section 7);
- the wait sweep holds the correction's ready cycle at exactly 111 cycles
  of the wait, a property of the RTL measured with a probe outside the
  testbench; a change of the correlator's latency or the lane slots fails
  `ref_timeout` until it is measured again, and the sweep varies the
  time-out against the slots, not the ready cycle itself;
- `eco/cone_patch.py` finds changed registers by random simulation, which
  missed the time-out register behind a 16-bit comparison; it is named to
  the search by hand (`ECO_CHANGED` in `flow/eco.mk`), and sign-off's
  equivalence check proves the result;
- the ECO's list of removed base cells in `signoff/sas_beamformer_eco.toml`
  (31 names) holds for this base only; a base built differently needs the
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
| `make check-timeout-wait-base`, `-eco` | the wait sweep case on each revision's RTL with the clamp revision's testbench; the base fails on its erratum |
| `make signoff` | both revisions to GDS and their views, `signoff run` on both configurations side by side (`build/signoff/base`, `build/signoff/eco`), then the project's own checks on each revision (floorplan, clock, scan shift, reset, correction wait, SDC and timing views, and the clamp revision's base wires and clock arrivals against the base); a failed check listed in `signoff/pending` is reported as open |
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
| `eco/` | the clamp revision's two patches (the clamp, then the wait fix) and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, floorplan, layout, integration notes, verification, checks and review |
| `runs/` | run table, run records, layout pictures and the release runs' sign-off excerpts (`runs/r1/`, `runs/r4/`, `runs/r5/`, `runs/r6/`, `runs/r7/`) |
