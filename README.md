# sas_beamformer

`sas_beamformer` is the front end of a synthetic-aperture sonar line
beamformer in IHP SG13G2. It forms 64 dynamic-focus beams for each of two
interferometric rows of 12 staves at every range sample, and measures a
micronavigation delay correction by displaced-phase-centre correlation
against the previous ping. It is one flat block with 15 SRAM macros (12 stave
memories, 2 reference banks, 1 coefficient memory), a 120 MHz core clock and
an asynchronous 40 MHz sample clock, with two beam lanes (`LANES = 2`).

![Routed layout, run F2](runs/f2_routed.png)

The picture is the routed block of run F2 (frozen RTL of commit 0242ff3 on
the frozen outline): stave memories in a 3 by 4 array east of the ingress
strip, reference and coefficient memories along the north edge, lanes and
egress in the east region.

## Status

The block is **not signed off**. Two full passes reached GDS. Run F1
(RTL c1b72a7) ran every sign-off check, and DRC and LVS passed. Run F2, the
frozen RTL on the frozen outline (commit 0242ff3), ran every check but DRC,
coverage and mutants: setup is met at every corner in both modes, and the
logic, gate-level, power, IR and LVS checks pass. What is still missed stands
in `signoff/pending` with its figure: the core clock insertion delay and
skew at the slow corner, fast-corner hold on 3 endpoints and slew on 4 pins.
The pin-rooted clock trunk that should close the clock figures is in the
flow for the next pass but has not been routed yet (trial run l).

The following table gives each target against the measured result, with
the run that gave it. Run records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | met at slow, typical and fast in both modes (flow: +0.180 ns) | F2, 0242ff3 |
| Hold, every corner and mode | >= 0 | -0.042 ns at fast, 3 endpoints (miss) | F2, 0242ff3 |
| Placed timing within 5% of the period | WNS >= -0.42 ns | +0.158 ns | P5, 0242ff3 |
| Delay recursion loop, worst slack | >= 0 | +2.238 ns placed | P5, 0242ff3 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles, overhead 0 | bench workload, 0242ff3 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 41,187 logic cells, the estimate corrected | S1, 7d9e0fa |
| Utilization | 52% | 52.1% after tree and repair | F2, 0242ff3 |
| Outline, 1.5:1 rectangle | frozen at RTL freeze | core 2,989.44 by 1,992.06 um, die 3,009.60 by 2,014.74 um | 0242ff3 |
| Core insertion delay | <= 3.0 ns | 3.201 ns at slow, 1.559 ns at fast (miss) | F2, 0242ff3 |
| Core clock skew | <= 0.6 ns | 1.039 ns at slow, 0.535 ns at fast (miss) | F2, 0242ff3 |
| SRAM clock lead | <= 0.1 ns | 0.022 ns | F2, 0242ff3 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met (setup and hold at the ports) | F2, 0242ff3 |
| Slew, capacitance, fanout | Liberty and SDC limits | slew 2.606 ns against 2.507 on 4 pins (miss) | F2, 0242ff3 |
| Static IR drop | <= 3% per rail | passed (fed along the TopMetal1 pins); F1: 0.13% | F2, 0242ff3 |
| Power on the workload | none | 69.1 mW | F1 copy, c1b72a7 |
| DRC | clean | passed (3 of 3); not run on F2 | F1, c1b72a7 |
| LVS | clean | passed (12 of 12) | F2, 0242ff3 |
| Equivalence, RTL comparison, gate-level simulation | pass | pass | F2, 0242ff3 |
| Testbench on RTL | every run passes | 15 of 15 | 0242ff3 |
| Coverage | 90% lines and branches | passed | CI run in a clean checkout, 0242ff3 |
| Mutants | 85% all, 70% control | passed (26 of 30 all, 15 of 20 control on c1b72a7) | CI run in a clean checkout, 0242ff3 |
| Scan shift through every chain | all chains | 8 chains, 6,240 flops, 0 mismatches | F2, 0242ff3 |
| No control output unknown after reset | none | none | 0242ff3 |

"F1 copy" is the routed database of F1 with 306 tie nets renamed, so that
its netlist loads (see `runs/f1_first_full_pass.rst`). The IR figure
assumes that the chip feeds each TopMetal1 pin along its length, as the
integration notes in the floorplan document state.

## Closed and open

Closed: specification, interface specification and review table; bit-exact
reference model and ten test cases; RTL of every unit at full size, frozen;
testbench of 15 runs with coverage and mutants in CI; constraints for
`func` and `shift`; the flow from synthesis to GDS and hand-off views; DRC
and LVS of run F1; the outline; on F2 the logic, gate-level, power, IR,
antenna, parasitics and clock-slew checks.

Open, each in `signoff/pending` with its figure:
- the core clock tree of F2 is the builder's, rooted at the sink centre, so
  insertion delay and skew miss at the slow corner; the pin-rooted trunk is
  in the flow but not yet routed;
- hold at the fast corner on 3 reference bank inputs, and slew on 4 pins;
- DRC of F2, and a full `make signoff` of the frozen RTL in one run.

The block is one flat level, so flat timing across a hierarchy does not
apply. The clamp change (the ECO) has not started.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 and the IHP
SG13G2 PDK under `$PDK_ROOT`. Nothing is downloaded at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, committed cases against the model, testbench with coverage and mutants, flow through placement, early sign-off and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make place` | synthesis and the flow through placement into `build/flow/` |
| `make handoff` | the flow to GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC) in `build/handoff/` |
| `make signoff` | the whole flow, then `signoff run` and the project's own checks (floorplan, clock, scan shift, reset) |

`build/` holds every generated file and can be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and the test case generator |
| `tests/cases/` | test cases written by the model |
| `flow/` | ORFS settings, constraints by mode and the flow's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, floorplan, layout, verification, checks and review |
| `runs/` | run table, run records and layout pictures |
