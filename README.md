# sas_beamformer

`sas_beamformer` is the front end of a synthetic-aperture sonar line
beamformer in IHP SG13G2. It forms 64 dynamic-focus beams for each of two
interferometric rows of 12 staves at every range sample, and measures a
micronavigation delay correction by displaced-phase-centre correlation
against the previous ping. It is one flat block with 15 SRAM macros (12 stave
memories, 2 reference banks, 1 coefficient memory), a 120 MHz core clock and
an asynchronous 40 MHz sample clock, with two beam lanes (`LANES = 2`).

![Placed layout, run P4](runs/p4_placed.png)

The picture is the placed database of run P4 (commit c1b72a7): stave
memories in a 3 by 4 array east of the ingress strip, reference and
coefficient memories along the north edge, lanes and egress in the east
region.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
placement are complete at full size; clock tree, routing and the full
sign-off run are in progress. The table gives each target against the
measured result, with the run that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.333 ns | placed WNS +0.133 ns (ideal clocks) | P4, c1b72a7 |
| Placed timing within 5% of the period | WNS >= -0.42 ns | +0.133 ns | P4, c1b72a7 |
| Delay recursion loop, worst slack | >= 0 | +1.674 ns placed | P4, c1b72a7 |
| Range-sample interval | <= 800 cycles, <= 1536/LANES + 24 | 768 cycles (overhead 0) | bench workload, c1b72a7 |
| Lane count | 2 to 4, nearest 32,000 cells | 2 (41,187 logic cells) | S1, 7d9e0fa |
| Utilization | 52% | 50.8% at placement | P4, c1b72a7 |
| Outline | 1.5:1 rectangle | core 2,970.24 by 1,980.72 um (plan estimate, not frozen) | P4 |
| Port budgets (sample 11.3, nav 3.3, ref 3.75, beam 4.2 ns) | met | met at placement (ideal clocks) | P4, c1b72a7 |
| Core insertion delay | <= 3.0 ns | open: clock tree in progress | |
| Core clock skew | <= 0.6 ns | open: clock tree in progress | |
| Static IR drop | <= 3% per rail | open: not yet run | |
| Testbench on RTL | all runs pass | 15 of 15 | signoff bench, c1b72a7 |
| Coverage | 90% lines and branches | passed | signoff coverage, c1b72a7 |
| Mutants | 85% all, 70% control | 26 of 30 all, 15 of 20 control | signoff mutants, build/signoff_g2 run on the bench of the commit after c1b72a7 |

## Closed and open

Closed: specification, interface specification and review table; bit-exact
reference model and ten test cases; RTL of every unit at full size; testbench
of 15 runs; constraints for `func` and `shift`; flow through placement with
the placed timing target met.

Open: clock trees, routing, GDS and the hand-off views; the full `signoff`
run and the project's own sign-off scripts (scan shift through every chain,
four-state reset check, clock insertion and skew, utilization and aspect
ratio); RTL freeze and the outline at 52%. Every miss of a sign-off run is
listed in `signoff/pending` with its figure.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 PDK under `$PDK_ROOT`. Nothing is downloaded at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, committed cases against the model, testbench with coverage and mutants, flow through placement, early sign-off and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make place` | synthesis and the flow through placement into `build/flow/` |
| `make signoff` | the whole flow to GDS and hand-off views, then `signoff run` and the project's own scripts |

`build/` holds every generated file and can be a link to a cache folder.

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
| `doc/` | specification, interface, microarchitecture, floorplan, verification and review |
| `runs/` | run table, run records and layout pictures |
