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

In run C3, the closing run of the frozen RTL (commit 0242ff3) on the frozen
outline, every item that sign-off judges on the design passed, DRC and LVS
included: one `make signoff` from an empty `build/`, continued at commit
c953c67 after fixes to the final and repair stages (Run Record: Closing Run
of the Base). Its verdict was SIGNOFF FAIL all the same, because the
electrical check failed on a row of `signoff/pending` that no longer covered
a miss, and the record check was open. Both rows are removed and
`runs/signoff.csv` is written from C3's database, but no single full run
has yet passed with the emptied list, so the base is **not yet signed
off**. The project's own checks passed on C3's database: floorplan, clock,
scan shift and the four-state reset check. The clamp revision is not signed
off (section below).

The following table gives each target of the base revision against the
measured result, with the run that gave it. Figures of run C3 come from
commit c953c67; run records are in `runs/`, the run table in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.534 ns; met at slow, typical and fast in both modes | C3, c953c67 |
| Hold, every corner and mode, 50 ps uncertainty in | >= 0 | +0.032 ns (shift, fast), +0.059 ns (func, fast) | C3, c953c67 |
| Delay recursion loop, worst slack | >= 0 | +2.131 ns at slow, extracted | C3, c953c67 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles measured by the workload, overhead 0 | C3, c953c67 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 42,754 logic cells after layout, the estimate corrected | C3, c953c67 |
| Utilization | 52% at RTL freeze | 51.0% (cell area 835,927 um2) | C3, c953c67 |
| Outline, 1.5:1 rectangle | die 6,063,000 to 6,064,100 um2, 1.49 to 1.51 | 6,063,562 um2, 1.494 | C3, c953c67 |
| Core insertion delay | <= 3.0 ns | 2.244 ns at slow, 1.089 ns at fast | C3, c953c67 |
| Core clock skew | <= 0.6 ns | 0.435 ns at slow, 0.258 ns at fast | C3, c953c67 |
| SRAM clock lead | <= 0.1 ns | 0.023 ns | C3, c953c67 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met; port register skew 0.201 ns | C3, c953c67 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19) | C3, c953c67 |
| Static IR drop | <= 3% per rail | 0.119% (1.42 mV), fed along the TopMetal1 pins | C3, c953c67 |
| Power on the workload | none | 49.9 mW | C3, c953c67 |
| DRC | clean | passed (3 of 3, 47 minutes) | C3, c953c67 |
| LVS | clean | passed (12 of 12) | C3, c953c67 |
| Antenna | clean | passed | C3, c953c67 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass | C3, c953c67 |
| Testbench on RTL | every run passes | 11 runs, 15 of 15 items | C3, c953c67 |
| Coverage | 90% lines and branches | passed | C3, c953c67 |
| Mutants | 85% all, 70% control | passed (26 of 30 all, 15 of 20 control) | C3, c953c67 |
| Scan shift through every chain | all chains | 8 chains, 6,239 flops, 1,716 shift cycles, 0 mismatches | C3, c953c67 |
| No control output unknown after reset | none | none (6 control outputs checked) | C3, c953c67 |

## Clamp revision

The clamp revision limits the micronavigation correction that enters the
delay recursion to a limit set in the control packet (word 2, bits 15:8,
whole samples, 0 for no limit) and sets a sticky flag in status word 3,
bit 0, when the limit acts (block specification, section 2.5, in the
revision's copy). It is made by `make eco` as a functional ECO on the base's
routed database: `eco/clamp.patch` is applied to a copy of the committed
tree, the copy is synthesized, and `eco/eco.tcl` copies the changed
registers' cones into the base database with every base cell held.

Its testbench (12 runs, with the new `clamp` case), coverage and mutants
pass in CI through `signoff/sas_beamformer_eco.toml`. On the base database of run C3 the ECO (run E3, commit 56ea2f2) changed 115
instances against the limit of 250 (107 added, 8 removed, none moved or
resized), and sign-off found it equivalent to the patched RTL, with setup
+0.203 ns and hold +0.059 ns at every corner in both modes, slew,
capacitance and fanout met, and the scan shift through all 8 chains
passing with the 10 new flops in. It is **not signed off**: the frozen
check fails on the 8 removed gates, which its configuration does not list
yet, two new flops see 180 ps of clock slew against 150 ps at the typical
corner, and gate-level simulation, power, IR, DRC and LVS have not run on it
(Run Record: Clamp Revision as an ECO, section 7).

## Closed and open

Closed: specification, interface specification and review tables (plan,
second review and the clamp revision); bit-exact reference model and its
cases; frozen RTL; testbench with coverage and mutants in CI for both
revisions; constraints for `func` and `shift`; the flow from synthesis to
GDS with pin-rooted clock trunks found by query, own cluster trees and a
repair on sign-off's own parasitics; hand-off views of both revisions with
stand-alone SDC; integration notes; every sign-off check of the base in
run C3.

Open:
- the base revision needs one full `signoff run` with the emptied pending
  list to give SIGNOFF PASS (run C3 failed only on two stale pending rows);
- the clamp revision: the frozen list of removed gates, clock slew at two new flops, and its full sign-off with DRC and LVS (run E3);
- the hand-off Liberty views miss flat port timing by up to 0.317 ns
  (`make handoff-check-views-base`, run F2), because OpenSTA's
  `write_timing_model` leaves out the derates and the early clock-to-output;
  the integration notes tell the chip to time the ports flat;
- hold margin at the fast corner is 32 ps, because each repair round routes
  the clock nets again (Run Record: Closing Run of the Base, section 3);
- the RTL's hold delay cells in front of SRAM inputs are removed by the
  timing-driven placer, so hold at those inputs rests on the flow's repair
  (Run Record: Repair on Sign-off Parasitics);
- release 1.0 has not been made.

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
| `runs/` | run table, run records and layout pictures |
