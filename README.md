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

![Routed layout, run C3](runs/c3_routed.png)

The picture is the routed base revision of run C3: stave memories in a 3
by 4 array east of the ingress strip, reference and coefficient memories
along the north edge, lanes and egress in the east region.

## Status

**Release 1.0** is commit `66c46c7`. Run R1 is the release run: from a
clean checkout of that commit with an empty `build/`, `make signoff` built
both revisions to GDS and their hand-off views, ran `signoff run` on both
configurations and the project's own checks on each revision, and
`make release` then ran `signoff run --release` on both and the checks
again (Run Record: Release 1.0).

| Revision | `signoff run` | `signoff run --release` | Project checks |
|---|---|---|---|
| base (`sas_beamformer`) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) | floorplan, clock, scan shift, reset: passed in both makes |
| clamp (`sas_beamformer-eco`) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | floorplan, clock, scan shift, reset: passed in both makes |

The following table gives each target of the base revision against the
measured result of run R1, commit `66c46c7`. The flow is deterministic at
its fixed thread counts, and R1's figures equal those of runs C3 and C4 on
the same sources (Run Record: Closing Run of the Base); run records are in
`runs/`, the run table in `runs/runs.rst`.

| Target | Limit | Measured, base | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.534 ns; met at slow, typical and fast in both modes | R1, 66c46c7 |
| Hold, every corner and mode, 50 ps uncertainty in | >= 0 | +0.032 ns (shift, fast), +0.059 ns (func, fast) | R1, 66c46c7 |
| Delay recursion loop, worst slack | >= 0 | +2.131 ns at slow, extracted | R1, 66c46c7 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles measured by the workload, overhead 0 | R1, 66c46c7 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 42,754 logic cells after layout, the estimate corrected | C3, c953c67 |
| Utilization | 52% at RTL freeze | 51.0% (cell area 835,927 um2) | R1, 66c46c7 |
| Outline, 1.5:1 rectangle | die 6,063,000 to 6,064,100 um2, 1.49 to 1.51 | 6,063,562 um2, 1.494 | R1, 66c46c7 |
| Core insertion delay | <= 3.0 ns | 2.244 ns at slow, 1.089 ns at fast | R1, 66c46c7 |
| Core clock skew | <= 0.6 ns | 0.435 ns at slow, 0.258 ns at fast | R1, 66c46c7 |
| SRAM clock lead | <= 0.1 ns | 0.023 ns | R1, 66c46c7 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met; port register skew 0.201 ns | R1, 66c46c7 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R1, 66c46c7 |
| Static IR drop | <= 3% per rail | 0.119% (1.42 mV), fed along the TopMetal1 pins | R1, 66c46c7 |
| Power on the workload | none | 49.9 mW | R1, 66c46c7 |
| DRC | clean | passed (3 of 3) | R1, 66c46c7 |
| LVS | clean | passed (12 of 12) | R1, 66c46c7 |
| Antenna | clean | passed | R1, 66c46c7 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass | R1, 66c46c7 |
| Testbench on RTL | every run passes | 11 runs, 15 of 15 items | R1, 66c46c7 |
| Coverage | 90% lines and branches | passed | R1, 66c46c7 |
| Mutants | 85% all, 70% control | passed (26 of 30 all, 15 of 20 control) | R1, 66c46c7 |
| Scan shift through every chain | all chains | 8 chains, 6,239 flops, 1,716 shift cycles, 0 mismatches | R1, 66c46c7 |
| No control output unknown after reset | none | none (6 control outputs checked) | R1, 66c46c7 |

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

The following table gives the clamp revision's targets against run R1,
commit `66c46c7`; the figures equal those of run E5.

| Target | Limit | Measured, clamp | Run, commit |
|---|---|---|---|
| Instances changed by the ECO | <= 250 | 130 (122 added, 8 removed, 0 resized, 0 moved) | R1, 66c46c7 |
| Frozen base: clock tree cells, pins, pin order, outline, placement | unchanged but the listed | unchanged | R1, 66c46c7 |
| Equivalence to the patched RTL | pass | pass | R1, 66c46c7 |
| Setup, every corner and mode | >= 0 | +0.375 ns | R1, 66c46c7 |
| Hold, every corner and mode | >= 0 | +0.058 ns | R1, 66c46c7 |
| Core insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.087 ns and 0.267 ns at slow, 0.998 ns and 0.163 ns at fast | R1, 66c46c7 |
| Clock slew at typical | <= 150 ps | 78.2 ps | R1, 66c46c7 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | R1, 66c46c7 |
| Static IR drop | <= 3% per rail | 0.120% (1.45 mV) | R1, 66c46c7 |
| Power on the workload | none | 50.0 mW | R1, 66c46c7 |
| DRC, LVS | clean | passed (DRC 3 of 3, LVS 12 of 12) | R1, 66c46c7 |
| Testbench, coverage, mutants | as the base | 12 runs with the `clamp` case; passed | R1, 66c46c7 |
| Scan shift through every chain | all chains | 8 chains, 6,249 flops, 1,730 shift cycles, 0 mismatches | R1, 66c46c7 |

## Closed and open

Closed: specification, interface specification and review tables (plan,
second review and the clamp revision); bit-exact reference model and its
cases; frozen RTL; testbench with coverage and mutants in CI for both
revisions; constraints for `func` and `shift`; the flow from synthesis to
GDS with pin-rooted clock trunks found by query, own cluster trees and a
repair on sign-off's own parasitics; the clamp ECO within 130 instances;
hand-off views of both revisions with stand-alone SDC; integration notes;
sign-off of both revisions in run R1.

Open and weak points:
- the hand-off Liberty views read port slack up to 0.324 ns too high
  against flat timing (`make handoff-check-views-base`, which fails, on
  run C3's database), because OpenSTA's `write_timing_model` leaves out
  the derates and the early clock-to-output; the integration notes tell the
  chip to time the ports flat;
- hold margin at the fast corner is 32 ps in the base, because each repair
  round routes the clock nets again (Run Record: Closing Run of the Base,
  section 3); the flow's own final report reads one endpoint 8 ps short
  where sign-off reads it met;
- the RTL's hold delay cells in front of SRAM inputs are removed by the
  timing-driven placer, so hold at those inputs rests on the flow's repair
  (Run Record: Repair on Sign-off Parasitics);
- the ECO's detailed route reroutes about 14,700 nets of the base, clock
  nets among them, so the clamp revision's clock arrivals differ from the
  base's by up to 0.16 ns; the frozen check compares cells, not wires;
- the ECO's list of removed base gates in `signoff/sas_beamformer_eco.toml`
  holds the names of this base; a base built differently needs the list
  written again from `build/eco/flow/reports/eco_removed.txt`;
- the specification's time-out tie case of the clamp (review case C4) has
  no test of its own.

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
| `make eco` | the clamp revision: patched copy, its synthesis and the ECO on the base's routed database, into `build/eco/` |
| `make signoff` | both revisions to GDS and their views, `signoff run` on both configurations side by side (`build/signoff/base`, `build/signoff/eco`), then the project's own checks on each revision (floorplan, clock, scan shift, reset) |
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
