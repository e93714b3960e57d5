# sas_beamformer

`sas_beamformer` is the front end of a synthetic-aperture sonar line
beamformer in IHP SG13G2. It forms 64 dynamic-focus beams for each of two
interferometric rows of 12 staves at every range sample, and measures a
micronavigation delay correction by displaced-phase-centre correlation
against the previous ping. It is one flat block with 15 SRAM macros (12 stave
memories, 2 reference banks, 1 coefficient memory), a 120 MHz core clock and
an asynchronous 40 MHz sample clock, with two beam lanes (`LANES = 2`).

![Routed layout, run F1](runs/f1_routed.png)

The picture is the routed block of run F1 (RTL of commit c1b72a7): stave
memories in a 3 by 4 array east of the ingress strip, reference and
coefficient memories along the north edge, lanes and egress in the east
region. `runs/p5_placed.png` is the frozen RTL placed on the frozen outline
(run P5, commit 0242ff3).

## Status

The block is **not signed off**. The first full pass (run F1) reached GDS
and ran every sign-off check: DRC and LVS passed, setup passed at every
corner in both modes, and the misses stand in `signoff/pending` with their
figures. The RTL and the outline are frozen at commit 0242ff3; the next full
pass runs the frozen RTL with the flow fixes of trial run j.

The following table gives each target against the measured result, with
the run that gave it. Run records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V 125 C, setup | 8.333 ns, WNS >= 0 | +0.258 ns (sign-off: met at slow, typical, fast, both modes) | F1, c1b72a7 |
| Hold, every corner and mode | >= 0 | -0.084 ns at fast (23 endpoints); trial j -0.004 ns | F1, c1b72a7; j, b09d01d |
| Placed timing within 5% of the period | WNS >= -0.42 ns | +0.158 ns | P5, 0242ff3 |
| Delay recursion loop, worst slack | >= 0 | +2.238 ns placed | P5, 0242ff3 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles, overhead 0 | bench workload, 0242ff3 |
| Lane count | 2 to 4, nearest 32,000 cells | 2; 41,187 logic cells, the estimate corrected | S1, 7d9e0fa |
| Utilization | 52% | 52.7% on the earlier outline; the frozen outline gives 52.0% on F1's cell area | F1, c1b72a7 |
| Outline, 1.5:1 rectangle | frozen at RTL freeze | core 2,989.44 by 1,992.06 um, die 3,009.60 by 2,014.74 um | 0242ff3 |
| Core insertion delay | <= 3.0 ns | 3.260 ns at slow, 1.580 ns at fast (miss) | F1, c1b72a7 |
| Core clock skew | <= 0.6 ns | 0.886 ns at slow, 0.465 ns at fast (miss) | F1, c1b72a7 |
| SRAM clock lead | <= 0.1 ns | 0.093 ns | F1, c1b72a7 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | setup met; hold -0.084 ns at `ref_first` | F1, c1b72a7 |
| Static IR drop | <= 3% per rail | 0.13% (fed along the TopMetal1 pins; estimate) | F1 copy, c1b72a7 |
| Power on the workload | none | 69.1 mW | F1 copy, c1b72a7 |
| DRC and LVS | clean | DRC 3 of 3, LVS 12 of 12 passed | F1, c1b72a7 |
| Testbench on RTL | every run passes | 15 of 15 | 0242ff3 |
| Coverage | 90% lines and branches | passed | 0242ff3 |
| Mutants | 85% all, 70% control | passed (26 of 30 all, 15 of 20 control on c1b72a7) | CI run in a clean checkout, 0242ff3 |
| Scan shift through every chain | all chains | 8 chains, 6,240 flops, 0 mismatches | P4 database, c1b72a7 |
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
and LVS of run F1; the outline.

Open, each in `signoff/pending` with its figure:
- the core clock tree is rooted at the sink centre, so insertion delay and
  skew miss their limits at the slow corner;
- hold at the fast corner, one antenna net, and a few slew and capacitance
  misses on long nets;
- the final netlist of run F1 did not load in the logic, power and
  gate-level checks (tie nets named like their cells, fixed in the flow
  since), and its rtl comparison failed on two register merges (fixed in the
  RTL at freeze); these wait for the next full pass.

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
