.. ===========================================================================
.. eco_clamp.rst : clamp revision as an ECO on the routed base
.. ===========================================================================

================================================================
Runs E1 and E2: Clamp Revision as an ECO on the Routed Base (F2)
================================================================

1. Run
======

The clamp revision was applied by ``make eco`` to a copy of run F2's routed
database (``build/flow_f2/6_final.odb``), with ``ECO_BASE_DIR=build/flow_f2``
and the patched RTL in review (the correction limit in control word 2, the
clamp of the pending correction, the sticky flag, and the flag and the limit
in status word 3). The patched copy was synthesized with the base's ORFS
settings, and ``eco/cone_patch.py`` compared that netlist with the base's,
register by register. ``eco/eco.tcl`` then copied the changed cones into the
database, removed the dead gates, placed the new cells with every base cell
locked, hung the new flip-flops on ``clk_core`` leaves and into the nearest
``clk_core`` scan chain, repaired timing on the patch cells alone, and
routed, repaired antennas and filled. Everything ran on 4 threads.

2. Patch
========

The following table gives the patch that the comparison found.

=========================================  ========
Item                                       Count
=========================================  ========
Changed register data inputs               47
New registers                              26
Copied gates                               406
Nets of the base reused, proved by z3      2,088
Nets refused by z3 and copied instead      3
=========================================  ========

The changed registers are 13 bits of the beam output register (``beam_data``
bits 0, 8 to 15 and 28 to 31), 4 bits of the applied correction (8 to 11)
and 30 start offsets of the two delay generators (bits 4 to 18). The new
registers are the 8 limit bits, 13 bits of ``status_held_3``, bits 4 to 7
of the applied correction and the sticky flag. The base keeps bits 0 to 7
of the applied correction at zero, because the correlator's correction has
8 fractional bits that are always zero, and synthesis removed them with the
logic that reads them. A limit in sixteenths of a sample reaches bits 4 to
7, so the dispatch offset adder and the start offsets of both lanes change
too. The following table gives the copied gates, with the 9 buffers that
keep nets of the patch to 8 loads, by the register group that first needs
them.

=====================================  =======
Group                                  Gates
=====================================  =======
Beam output register, 13 bits          178
Delay generator start offsets          103
Applied correction and clamp           88
Status word 3                          25
Limit register                         19
Sticky flag                            2
=====================================  =======

3. Instance Count
=================

The following table gives the instance count of E1 from the frozen check of
sign-off, with the trial E0 before it. The added cells are the copied gates,
the new registers, 19 buffers that keep nets of the patch and of the base
to the Liberty fanout limit of 8, and 9 buffers of the timing repair.
Every removed cell is logic of the base that the changed registers no
longer read.

============================  ========  ========
Figure                        E0        E1
============================  ========  ========
cells_added                   550       460
cells_removed                 336       249
cells_resized                 0         0
cells_moved                   6         0
Sum (limit 250)               892       709
nets_rerouted                 16,168    15,854
============================  ========  ========

The change misses the specification's limit of 250 instances, on added
cells alone as on the sum. The bits below the base's correction resolution
cost about 190 copied gates, 8 registers and 30 changed start offsets, and
the limit in status word 3 about 100 gates and 8 registers. A limit in
whole samples (``{correction_limit, 8'd0}``) and status word 3 without the
limit would leave the delay generators, the adder and 12 of the 13 output
bits as they are.

4. Sign-Off Results
===================

``signoff run signoff/sas_beamformer_eco.toml -D eco=build/eco_dev -D
base=build/flow_f2 --only frozen,equiv,structure,slack`` on E1
(``build/eco_dev/signoff_2``) gave:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 29 s
   FAIL  frozen       5 of 6 items passed, 89 s
           fail placement: 249 changes: _131617_ (removed), _131642_ (removed), ... and 244 more
           note: clock_tree: frozen.except allows 26 changes
   PASS  equiv        6 of 6 items passed, 90 s
   FAIL  slack        37 of 39 items passed, 148 s
           fail setup/func/slow_1p08V_125C: -0.68616 ns (at least 0), beam_ready to egress.beam_data[30]$_DFFE_PN0P_/D;
                21 of 13419 endpoints miss, by 5.676 ns in all
           fail hold/func/fast_1p32V_m40C: -0.04582 ns (at least 0), correlator_unit.receiver.memory_data[17]$_DFFE_PP_/Q
                to correlator_unit.receiver.g_memory[0].bank_memory.memory/A_DIN[17]; 2 of 13379 endpoints miss

The frozen placement item fails on the 249 removed cells alone. Clock tree,
pins, pin order and outline pass, and no base cell moved. The hold miss is
the base's own (F2: -0.042 ns on the same reference bank inputs). The setup
misses are of two kinds. The status bits of the patch start at
``beam_ready``, and sign-off counts its 4.2 ns of input delay from the
clock arrival at the egress registers, about 1 ns later than the mean
arrival that the flow's SDC uses, so the repair saw +0.068 ns where
sign-off reads -0.686 ns. The others (``coefficient_address[1]``, -0.287 ns)
are base paths that were already close: the router rerouted 15,854 nets, and
the driver of ``network.counter_decode``, which F2 left at 2.6 ns of slew,
now drives 224 fF in place of 205 fF.

A second run (``build/eco_dev/signoff_3``, ``--only
crossings,rtl,timing,layout,decks,goals``) passed placement, crossings,
antenna, grid, parasitics, corners, constrained, clocks, exceptions, sdc,
macros, routing, DRC (3 of 3, density not checked), LVS (12 of 12) and rtl,
which compares the ECO netlist with the patched RTL (2 of 23,684 points of
the ingress rest on random cycles). The following table compares its
figures with F2's sign-off.

==============================  ============  ============
Figure                          F2            E1
==============================  ============  ============
Setup slack, slow (ns)          +0.180        -0.686
Hold slack, fast (ns)           -0.042        -0.046
Clock latency (ns)              2.430         2.444
Clock skew (ns)                 0.989         0.987
Cell area (um2)                 901,926       905,422
DRC violations                  0             0
==============================  ============  ============

It failed these:

.. code-block:: text

   FAIL  electrical   8 of 19 items passed, 214 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst network.counter_decode[3]$_DFF_PN0_/D 2.831 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _107713_/Y 313.1 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_cell_137/Y 10 (at most 8)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: nav_last
   ERROR power        0 of 1 items passed, 454 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL status word 3:
                expected 7000000000000000 mask ffffffffffffffff received 7000000000005a00

The slew and capacitance misses are base nets that the reroute made worse
(F2: 2.606 ns on the same pin). The fanout miss is a net of the patch that
had 38 loads and was split into 6 loads and 4 buffers, and the port miss is
a gate of the patch on the ``nav_last`` port net itself. Both are fixed in
the script (section 5). Power and IR did not run: the bench of the patched
copy is still the base's, which expects status word 3 without the limit.

The project's scan shift check (``scripts/scan_shift.sh
build/eco_dev/flow/6_final.odb``) passes with the 26 new flip-flops in the
``clk_core`` chains: 8 chains, 6,265 flops, 1,750 shift cycles, no
mismatch. The new flip-flops hang on 9 clock nets of the base tree, 57 to
274 um from their buffers (median 147 um), because the leaves next to the
egress and configuration registers already drive 8 sinks. Seven of them
hang on nets of the upper tree that also drive registers
(``clknet_7_52_0``, ``clknet_7_53_0`` and ``clknet_7_60_0``).

5. Trials and Fixes
===================

The first complete pass (E0) reached GDS and failed three sign-off checks.

.. code-block:: text

   FAIL  frozen       3 of 6 items passed, 91 s
           fail clock_tree: 1 changes: clkbuf_leaf_302_clk_core_regs (was sg13g2_buf_16 ... at 2597.76 1243.62 R0,
                is sg13g2_buf_16 ... at 2597.76 1239.84 MX)
   FAIL  equiv        5 of 6 items passed, 144 s
           fail registers: 11 of 6265 registers' next states differ from the synthesised netlist: egress.beam_data[28],
                egress.beam_data[31], sequencer_unit.applied_correction[10], ...
   FAIL  slack        37 of 39 items passed, 174 s
           fail setup/func/slow_1p08V_125C: -0.51915 ns (at least 0), beam_ready to egress.beam_data[30]$_DFFE_PN0P_/D

The equivalence failure came from nets of the base that the patch reused on
equal random signatures alone. A dispatch condition that holds only when
``correction_block`` equals ``finished_block`` never came true in uniform
patterns, so a base net that differs from the patched one exactly there was
taken as equal. The comparison now draws blocks of patterns that are mostly
low, mostly high, or nearly equal for every register, and every reused net
is proved equal by z3 before the patch is written. z3 refused 3 of the
2,088 reused nets, whose gates are copied instead.

The clock buffer moved because the antenna diodes were legalized after the
base cells had been set back to ``PLACED``. Every base cell now stays
``LOCKED`` from the start of the script until the database is written.

The setup miss is on the status bits, whose cones start at ``beam_ready``
with 4.2 ns of input delay. The script had repaired on the platform's wire
capacitance, which reads Metal5 at less than half the extracted value, and
reported +0.047 ns there. It now sets the routing stage's fitted capacitance
and repairs with a setup margin of 0.4 ns.

Four faults were found before E0 and fixed in the script. The variable that
names the patch list clashed with the make variable ``ECO_PATCH``, which the
flow passes on to openroad, so the first run read the unified diff and
added nothing. Splitting a full net by a buffer on each request built chains
of up to nine buffers, so a split net now joins the candidates for the same
function. Detailed routing stopped with ``DRT-1231`` (a pin without access
point) on new cells, because the router reuses the access points of the
base's own ``pin_access`` run, so ``pin_access`` runs before the last
incremental global route. ``repair_design`` tried to buffer a base net held
by ``dont_touch`` (``RSZ-3006``), so only ``repair_timing`` runs.

After E1 the script splits a full net of the patch into as few buffers as
needed, so that no net keeps more than 8 loads (the net of
``eco_cell_137`` kept 6 loads and 4 buffers), never puts a gate of the
patch on an input port's own net where the port has a buffer, and repairs
setup with a margin of 1.0 ns, since sign-off counts the port budgets from
the clock arrival at the port's own registers, up to 1 ns later than the
tree's mean that the flow's SDC uses.

Run E2 (``build/eco_dev7``, sign-off in ``build/eco_dev/signoff_4``) is
E1 with these fixes, on the same patch. Its repair added 26 buffers and 5
hold buffers and resized 17 cells of the patch.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 26 s
   FAIL  frozen       5 of 6 items passed, 78 s
           fail placement: 249 changes: _131617_ (removed), _131642_ (removed), ... and 244 more
   PASS  equiv        6 of 6 items passed, 88 s
   FAIL  electrical   17 of 19 items passed, 146 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst network.counter_decode[3]$_DFF_PN0_/D 2.611 ns (at most 2.507)
   FAIL  slack        37 of 39 items passed, 146 s
           fail setup/func/slow_1p08V_125C: -0.59524 ns (at least 0), beam_ready to egress.beam_data[30]$_DFFE_PN0P_/D;
                18 of 13419 endpoints miss, by 2.061 ns in all
           fail hold/func/fast_1p32V_m40C: -0.044504 ns (at least 0), ... g_memory[0].bank_memory.memory/A_DIN[17];
                3 of 13379 endpoints miss
   FAIL  goals        0 of 5 items passed, 0 s
           fail eco_instances: 731 (at most 250)

The fanout and port misses are gone, and the slew miss is back at F2's
figure. The worst setup endpoints are now the status bits alone
(``beam_data`` bits 30, 28, 31, 0 and 14 at -0.595 to -0.117 ns). The
goals other than ``eco_instances`` need the bench and the layout figures,
which this run left out. The following table compares the two runs.

============================  ==========  ==========
Figure                        E1          E2
============================  ==========  ==========
cells_added                   460         482
cells_removed                 249         249
Sum (limit 250)               709         731
Setup WNS, slow (ns)          -0.686      -0.595
Setup TNS, slow (ns)          -5.676      -2.061
Failing setup endpoints       21          18
Hold WNS, fast (ns)           -0.046      -0.045
Fanout over 8                 1 pin       none
Scan shift (8 chains)         pass        pass
============================  ==========  ==========

6. Not Run or Open
==================

Bench, gate simulation, coverage and mutants were not run on the ECO, and
power and IR could not run, because the patched copy still holds the base's
testbench and cases. The testbench reads ``tests/cases`` from the project
root, so the clamp cases of the patched copy are found only where the
patched testbench takes the case folder as an argument. The project's clock
report and floorplan check were not run on the ECO database.

These stay open on E2: the instance limit (731 against 250), the frozen
placement item (the 249 removed cells, which ``except`` does not list), the
setup misses of the status bits on ``beam_ready`` paths (-0.595 ns), the
base's own hold miss at the reference bank inputs and its slew miss on
``network.counter_decode``. DRC, LVS, rtl and the layout checks ran on E1
only. The comparison proves every reused net
with z3, but it finds the changed registers by random patterns, so a change
that shows under no pattern is left to sign-off's equivalence check. The
router rerouted 15,854 nets of the base, so every wire of the block changed.

7. Run E3 on the Closing Base
=============================

After E2 the limit's unit became whole samples and status word 3 no longer
reports the limit (design review C9 and the note above its table), and the
patched testbench takes its case folder as ``+cases``. Run E3 is ``make
eco`` at commit ``56ea2f2`` on the base database of run C3
(``build/flow``, copied from the clean run's folder). The comparison found
5 changed registers (the applied correction's bits 8 to 11 and beam data
bit 0), 10 new ones (8 limit bits, the flag and status bit 0) and 89 gates
to copy. Sign-off with ``signoff/sas_beamformer_eco.toml``
(``build/signoff_eco1``, 4 jobs, the checks named below) gave::

    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  frozen       4 of 6 items passed
            fail placement: 8 changes: _139172_ (removed), _139222_ (removed), ...
            fail listed: 1 frozen.except names that match no change: sequencer_unit.applied_correction*
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 179.63 ps (at most 150), egress.status_held_3[0]$_DFFE_PN0P_/CLK; 2 of 6249 pins over
    figures: setup_slack_ns=0.20273 hold_slack_ns=0.058924 eco_instances=115

The following table gives the change against the limit of 250 instances.

============================  ==========
Figure                        E3
============================  ==========
cells_added                   107
cells_removed                 8
cells_resized                 0
cells_moved                   0
Sum (limit 250)               115
Nets rerouted                 15,267
Setup WNS, slow (ns)          +0.203
Hold WNS, fast (ns)           +0.059
Scan shift (8 chains)         pass, 6,249 flops
============================  ==========

Structure, size, placement, routing, antenna and parasitics passed as
well; the goals check stopped because the bench was not in the run. Open
on E3: the 8 removed base gates are not listed under ``except`` (their
names change with every base, so the list must be written by the ECO
script), one ``except`` entry is stale, and two new flops hang on a clock
leaf far enough away that their clock pin slew reads 180 ps against the
150 ps limit at the typical corner, so they need a nearer leaf with room.
Bench, coverage and mutants of the clamp revision pass in CI; gate-level
simulation, the RTL comparison, crossings, power, IR, DRC and LVS were not
run on E3.


8. Runs E4 and E5: Flops Beside Their Leaves
============================================

E3's two clock slew misses were new flops joined to leaves 435 um and
1,041 um from the leaf's nearest sink. 267 of the base's 301 ``clk_core``
leaves drive the fanout limit of 8, and the 34 with room lie 230 to
1,040 um from the new registers. A placement estimate of the clock slew
on E3 read 0.13 ns where sign-off read 0.247 ns at slow, and 0.33 ns where
it read 0.217 ns, so an estimate cannot choose among the leaves.
``eco/eco.tcl`` now chooses each new flop's leaf by the distance from its
intended place to the nearest pin already on the leaf, and a flop further
than 40 um is placed beside that pin instead, so that the leaf's wire stays
as the base built it. The script also writes the removed base gates to
``build/eco/flow/reports/eco_removed.txt``, whose 8 names are now listed
under ``[frozen] except``, and the stale entry is gone.

Run E4 (``make eco`` on C3's base, sign-off in ``build/signoff_eco_record``
with every check but coverage, mutants, gate-level simulation, the RTL
comparison, crossings, macros, grid, DRC and LVS) passed frozen and clocks,
and failed on the data side of the moved flops::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst egress.status_held_3[0]$_DFFE_PN0P_/D 2.554 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.5197 ns (at least 0), nav_valid to config_unit.correction_limit[4]$_DFFE_PN0P_/D

The path ended in a one-drive ``o21ai`` gate that drove 900 um of wire to
the moved flop (1.847 ns at slow in the flow's estimate). E4's power and IR
did not run: the configuration named the workload ``test=workload``, and
the patched bench's runs carry their case folder. Both are fixed: each
moved flop gets an ``sg13g2_buf_8`` beside the driver of its D net and one
beside itself for its functional loads (20 buffers), and the workload is
named with its plusargs.

Run E5 is the same ECO with both fixes, signed off with the same checks
plus ``--record``, which wrote the revision's rows of
``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: setup_slack_ns=0.37476 hold_slack_ns=0.058069 power_mw=49.976 eco_instances=130

============================  ==========  ==========  ==========
Figure                        E3          E4          E5
============================  ==========  ==========  ==========
cells_added                   107         106         122
cells_removed                 8           8           8
cells_resized, cells_moved    0, 0        0, 0        0, 0
Sum (limit 250)               115         114         130
Nets rerouted                 15,267      n/a         14,723
Setup WNS, slow (ns)          +0.203      -0.520      +0.375
Hold WNS, fast (ns)           +0.059      +0.057      +0.058
Worst clock slew, typ (ps)    179.6       n/a         78.2
Frozen check                  fail        pass        pass
Power on the workload (mW)    not run     not run     49.98
Static IR drop                not run     not run     0.120% (1.45 mV)
============================  ==========  ==========  ==========

E5's 122 added cells are 91 copied gates, the 10 new flops, 20 buffers on
the moved flops' data wires and 1 buffer of the timing repair. Gate-level
simulation, the RTL comparison, crossings, DRC and LVS run in the release
run (Run Record: Release 1.0).


9. Run H1: Base Wires Left as Routed
====================================

9.1 Cause
---------

E5's detailed route laid out the whole block again. Its first pass ended
with as many markers as the base's own first route from empty wires, where
the base's routed repair, which reroutes a few hundred nets, starts from a
thousand. The router's summary lines after its first pass were:

.. code-block:: text

   base, detailed route (detail_route.log)        Number of violations = 14088   Total number of vias = 362584
   base, routed repair round 1 (5_2_eco.log)       Number of violations = 1103    Total number of vias = 360477
   clamp ECO E5, rebuilt in run R1 (eco.log)       Number of violations = 14391   Total number of vias = 364887
   clamp ECO H1 on the release base (eco.log)      Number of violations = 974     Total number of vias = 361862

Two steps of ``eco/eco.tcl`` caused it. ``pin_access`` ran on the whole
block before the last incremental global route, to give the new cells
access points. It computes the access points of every base cell afresh,
and the router takes up every net whose wire no longer ends on the access
point of its pin. ``repair_antennas`` ran on the global routes before the
router, with the base's wires in the database, so it read the routing as
detailed (``GRT-0121``) and left a wire made from the global route on each
net of the patch that it checked (193 of 205 nets). The router started
from those wires, which cut across their neighbours. The routing layers
(``-signal Metal2-Metal5 -clock Metal4-Metal5``) are those of the base's
detailed route. The thread count was 4, where the base's detailed route
uses 8; with every net taken up, it changes every result, but it does not
take nets up by itself.

Both steps were shown on the flow's ``gcd`` design of the same platform
(431 nets), with two nets touched and one added, as the following table
gives.

====================================  ==========  ======  ===========  ===========
Variant                               First pass  Vias    Signal nets  Clock nets
                                      markers             changed      changed
====================================  ==========  ======  ===========  ===========
Base, first route from guides         119         2,067   n/a          n/a
ECO without either step               26          2,135   3            2
ECO with ``pin_access`` on the block  123         2,082   115          3
ECO with ``repair_antennas`` first    145         2,146   19           4
====================================  ==========  ======  ===========  ===========

9.2 Attempts
------------

The following table lists the attempts. Trials H0a and H0b ran on the
base's routed database before its repair rounds (``build/flow/5_route.odb``),
with the patch computed against it, while the repair rounds of the base
were still running.

==========  ==================================================================
Attempt     Method
==========  ==================================================================
H0a         Every base net that keeps its wire is held as a special net with
            its wire copied as special shapes, and its own wire detached and
            put back after the route (``build/h3/dry``).
H0b         Neither ``pin_access`` nor the global-route wires; the router
            sees every net, as in the base's routed repair
            (``build/h3/dry3``).
H1          H0b on the release base, ``build/flow/6_final.odb``
            (``build/h3/eco``).
==========  ==================================================================

H0a left the router 486 markers after its first pass over 2,202 vias of
the patch alone, and 155 after six passes (125 shorts and 30 spacing
markers, all on Metal2) that the next four passes did not mend. They lie
where a held base wire crosses the access of a pin of the patch: the
router cannot move a held wire. Freeing the base nets named by the markers
for a second round failed, because the held route takes their guides, and
guides made again (by the global router, or copied back) did not cover
all their pins (``DRT-0218``, 12 of 59 nets). Holding the leaves of the new
flops as well and joining each flop by a stub routed to the nearest sink
of its leaf kept the leaf's wire on the ``gcd`` design, but extraction
broke one leaf apart where the stub's via and the leaf's met on the shared
pin, until the stub's via was taken out and the stub started from the
leaf's via. The held route was therefore given up for the release.

H0b's first pass ended with 982 markers over 361,356 vias and its second
with 571, the course of the base's own routed repair; it was stopped there
for H1. H1's router went from 974 markers to 566, 543, 11, 1 and 0 in six
passes.

9.3 Result
----------

H1 (``build/h3/eco``, the H0b script on ``build/flow/6_final.odb``, patch
equal to that of ``build/eco``) routed clean in six passes and passed
``check_antennas``. Its flow figures (``final_summary.rpt``, extracted)
and the comparison with the base are given in the following table.

=========================================  ==========  ==========
Figure                                     E5 (R1)     H1
=========================================  ==========  ==========
Base signal nets with changed wires        n/a         162
Base clock nets with changed wires         n/a         252
Base nets rerouted, all                    14,723      414
Router markers after the first pass        14,391      974
Setup WNS, slow, flow (ns)                 n/a         +0.341
Hold WNS, fast, flow (ns)                  n/a         +0.016
Loop slack, slow, flow (ns)                not         +2.140
                                           reported
Worst clk_core arrival change, slow (ns)   up to 0.16  -0.504
Worst clk_core arrival change, fast (ns)   n/a         -0.337
Antenna nets (check_antennas)              0           0
=========================================  ==========  ==========

Of the 252 clock nets, 10 are the leaves of the new flops. The others
carry the tree's ``clock_double`` rule, and the router wrote them back
from their old wires with their default-width segments widened and some
segments left out, as the base's routed repair found (Run Record: Repair on
Sign-off Parasitics, section 4). Every base sink then reads its clock 0.34
to 0.50 ns earlier. H1 is therefore worse for the clock than E5, and
``eco/eco.tcl`` stays as it was for the release. The base's own answer,
deleting the wires of every net with a non-default rule so that they are
routed afresh from their guides, is the next attempt, and it would still
change those nets.

The delay recursion loop's slack is reported by ``eco/eco_report.tcl``,
which ``make eco`` runs on the final database after ``eco/eco.tcl``: it
extracts the database as the base's final stage does and writes
``final_summary.rpt`` and ``final_loop.rpt`` to the ECO's reports. Run on
H1's database it gave the figures above (+2.140 ns at slow).

9.4 Check of the Base's Wires and Clock
---------------------------------------

``make check-eco-base`` compares the clamp revision with the base. The ECO
lists the clock leaves to which it joins a new flop in
``reports/eco_clock_leaves.txt`` of its flow folder, one net a line, with
``#`` starting a comment. The check fails when any of the following holds:

* a base clock net changed its wires and is not in the list;
* a listed leaf lost a segment, via or patch of the base (it may gain wire
  to its new flop);
* 500 or more base signal nets changed their wires or were removed;
* the ``clk_core`` arrival of a base sink moved by more than 5 ps at slow
  or fast, or by more than 15 ps on a sink of a listed leaf.

A missing list, or one that names no net, fails the check, because the ECO
always adds flops. A listed name that is not a routed base clock net fails
it too. ``scripts/wire_compare.py`` reads both DEF files and counts a net
as changed when a segment, via or patch of the base is missing in the clamp
revision (a net that only gained wire to a new pin is counted as extended).
``scripts/clock_compare.tcl`` reads each database with its extracted
parasitics, as the clock report does, writes the arrival and the clock net
of every ``clk_core`` sink, and compares the clamp revision's arrivals with
the base's. A sink belongs to a leaf as the base database connects it.

Release 1.1 allowed no changed base clock net, a limit that the leaves of
the new flops can never meet. The results of H1 below were taken under
that rule.

On the base against itself both parts passed (50,353 signal and 1,122
clock nets the same, 5,965 sinks within 0.0 ps). On H1 both failed:

.. code-block:: text

   FAIL   252 base clock nets changed, at most 0
   FAIL   arrival/slow   5965 base sinks, worst -0.5040 ns at g_lane[0].lane_unit.q_sine_high[14]$_DFF_PN0_/CLK, 5965 over 0.005 ns
   FAIL   arrival/fast   5965 base sinks, worst -0.3368 ns at g_lane[0].lane_unit.q_sine_high[13]$_DFF_PN0_/CLK, 5965 over 0.005 ns

The check with the leaf list ran on R5's databases, with the ten leaves
that R5's ECO log names (``clknet_tree_268``, 124, 143, 106, 287, 247, 159,
226, 271 and 221) written to the list by hand (``runs/r6/check_probe.txt``,
commit ``8826340``, build folder ``/var/cache/h6c_build``).
``make probe-eco-base`` derives three copies from a given ECO database,
reads each back from DEF, extracts it as the hand-off does and runs the
check on it.
The unchanged copy must pass, and each altered copy must fail with a line
that names the altered net. It started here from R5's base. The following
table gives the results, with the worst arrival change and the sinks over
their limit.

=======================================  =======================  ===============  ===============  =====
Database                                 Wires                    Arrival, slow    Arrival, fast    Check
=======================================  =======================  ===============  ===============  =====
Base against itself                      0 nets changed           0.0 ps, 0        0.0 ps, 0        pass
Base, copy through DEF                   0 nets changed           0.0 ps, 0        0.0 ps, 0        pass
Base, ``clknet_tree_275`` rerouted       1 unlisted clock net     +32.3 ps, 47     +16.3 ps, 23     fail
Base, ``clknet_tree_268`` segment moved  1 leaf lost base wire    -2.1 ps, 0       -0.8 ps, 0       fail
R5's clamp revision                      9 leaves lost base wire  -54.4 ps, 5,686  -47.0 ps, 4,954  fail
                                         544 other clock nets
                                         14,538 signal nets
=======================================  =======================  ===============  ===============  =====

``clknet_tree_275`` is not a leaf. It feeds the buffers of six leaves, one
of them the listed ``clknet_tree_268``, and its longest base segment that
is joined only at its ends (41 um on Metal5) was replaced by a detour
200 um aside. On ``clknet_tree_268`` a 50 um Metal2 segment was moved 2 um
aside. That copy is caught by the wire part alone: its sinks arrive up to
2.1 ps earlier, within the leaf limit, because the moved segment lost
coupling to its neighbours. The detours are drawn without regard to other
nets' wires, so the arrival figures of an altered copy only show that the
arrival part reacts. On R5's clamp revision the sinks of the listed leaves
moved by up to 44.1 ps at slow and 40.1 ps at fast (64 and 42 of 70 sinks
over 15 ps), and 13 of the 14,538 signal nets were removed. A missing list
and a list holding only a comment both failed the check. The probe's runs
on the new ECO's databases are in section 11.

9.5 Not Run or Open
-------------------

The aims are not met: no attempt kept the base's clock nets, and the
release keeps E5's script, which reroutes about 14,700 base nets. H0a
holds every base wire but leaves 155 markers; H1 stays under 500 changed
signal nets but moves every clock arrival. The check above is not yet part
of ``make signoff`` and would fail on E5's method. Sign-off did not run on
any attempt, and the check was not shown on a database with exactly one
clock net routed again. That was shown after run R5 (Run Record: Release
1.1, Runs R4 and R5, section 4.4).

10. Runs E6 and R4: Data Slew of the Patch
==========================================

10.1 Cause
----------

In run R3 the clamp revision read 39 pins over the 1.1 ns data transition
limit at slow, worst 1.667 ns, while the base passed with 1.073 ns. The ECO
ran no slew repair, and two kinds of net broke the limit:

* Reset nets. A flop placed beside its clock leaf had taken its reset net
  at the place of its logic, up to 1.2 mm away. The reset buffers
  ``place11279`` and ``place11247`` then drove their own flops and one new
  flop at the far end, 1.65 ns at every pin of those nets.
* Base gates with a new patch load. ``_110214_`` drove a base buffer and
  ``eco_cell_129`` (1.543 ns), ``_148118_`` and ``_117093_`` likewise
  (1.213 and 1.170 ns).

10.2 Fix
--------

``eco/eco.tcl`` gained three steps:

* A flop placed beside its leaf chooses its connections to existing nets
  again at its new place, from the same nets of equal function.
* After the first global route, each touched net that reads more than 80%
  of the limit and has a base driver gives its patch loads to an
  ``sg13g2_buf_8`` placed beside the driver, as for the moved flops' data
  wires. Base drivers and base loads stay as they are.
* ``repair_design`` runs on the patch's own nets, with a slew and
  capacitance margin of 20% as at placement. A touched net with base loads
  is held while it runs, because the resizer cannot place a buffer in
  front of a held cell (RSZ-3006, seen in the first trial).

The base's FIRM cells are also set FIRM again before the database is
written (Run Record: Release 1.1, Runs R4 and R5, section 3.3, gives the cause).

10.3 Trial E6
-------------

Run E6 ran the new ``eco/eco.tcl`` (commit ``5e0b2b7``) on R3's base
database and patch, up to the repair, on 4 threads. It placed 7 buffers
beside base drivers and ``repair_design`` 2 more, and no pin read over
1.1 ns on the global routes afterwards. The shorter reset nets also took
the worst setup slack before the timing repair from -0.664 ns to
+0.486 ns; hold before the repair was -0.449 ns in both. Detailed routing
and sign-off were not run on E6; run R4 is the full run.

10.4 Run R4
-----------

In run R4 the ECO placed the same 7 buffers beside base drivers and
``repair_design`` 2 more, and sign-off of the clamp revision passed its
electrical check: 0 pins over the 1.1 ns limit at slow, worst 1.074 ns at
the base pin ``_123432_/C1``, against 39 pins and 1.667 ns in R3. Setup
after the ECO is +0.393 ns and hold +0.054 ns, and the ECO changed 143
instances (Run Record: Release 1.1, Runs R4 and R5, section 4).


11. Trials H2a and H2b: Base Clock Wires Held
=============================================

11.1 Method
-----------

The fourth attempt keeps H1's route (no ``pin_access`` on the block and no
antenna repair on the global routes) and holds only the base clock nets.
``eco/eco.tcl`` now stops after the last global route and writes the
database, its DEF, the global route's guides and a route plan
(``reports/eco_route_plan.txt``): the 1,126 base clock nets of the
``clk_core`` and ``clk_sample`` trees, and for each new flop its leaf and
the leaf's nearest standard-cell sink. It also writes the leaves that gain
a flop to ``reports/eco_clock_leaves.txt``, which the base wire check
reads. ``eco/eco_route.tcl`` then routes in a session of its own:

* It reads the DEF, not the database. On the database the router stopped
  with a segmentation fault in ``updateDbAccessPoints`` once nets were held
  special.
* Each held clock net gets its shapes as special wires, which the router
  never reroutes, and its regular wire is detached while the router runs,
  because a special net came out of the route without it. The router reads
  a special rectangle as a path and extends it by half its width, so each
  rectangle is given as its centre line.
* A new flop's clock pin is moved to a stub net whose other end is a
  temporary pin on the leaf's Via1 pad at the nearest sink. The leaf's via
  there and its Metal2 within 0.24 um are left out of the special copy, so
  that the router reads no short between the two nets. After the route the
  stub's wire, which starts on the via's centre, is appended to the leaf's
  own wire and the flop's pin joins the leaf again. Each stub gets guides
  of its own, since the router leaves a net without guides unrouted.
* Antenna repair runs after the detailed route, as in the base.

Three causes found on the way are mended in ``eco/eco.tcl``. The
incremental global route destroys the wire of a net whose pins change, so
each leaf's wire waits on a copy net without pins until the route. A patch
cell whose signal pin lies under a held clock wire on Metal2 has no access
left (three shorts that no pass mended), so such a cell moves to the
nearest free place in its row or the three rows above and below, where no
signal pin lies under one (8 cells moved, up to 23 um). A flop placed beside
its leaf measured its distance from the sink's instance origin, which for an
SRAM lies up to 400 um from its clock pin; distances now count from the pin.

11.2 Results
------------

Both trials ran on R5's base database (build folder ``/var/cache/sas_build``),
on 4 threads. H2a (commit ``1dc107d``, the default rule) routed clean in
five passes and one antenna round of two. Its base wire
check found 148 base signal nets changed (135 with other wires, 13 removed
with the dead logic) and no base clock net, and the 10 listed leaves only
extended. Three sinks of ``clknet_tree_687`` arrived 5.5 ps late at slow,
0.5 ps over the limit: the SPEF gave that leaf 7.7 fF more coupling to the
rerouted net ``_062215_``, which a patch gate now reads. H2b (commit
``797a8da``) gives every net that the router draws anew a rule of double
spacing on Metal2 to Metal5, which leaves base wires as they are. It routed
clean in eleven passes and one antenna round of four, and the check passed. The
following table compares the trials with the release ECO of R4.

==========================================  ============  ============  ============  ============
Figure                                      R4 (E5)       H2a           H2b           H2c
==========================================  ============  ============  ============  ============
Router markers after the first pass         14,002        726           2,180         see text
Base signal nets changed or removed         14,538        148           253           308
Base clock nets changed                     549           0             0             0
Listed leaves, base wire kept               n/a           10 of 10      10 of 10      10 of 10
Worst base sink arrival, slow               -54.4 ps      +5.5 ps       +3.1 ps       +3.9 ps
Worst base sink arrival, fast               -47.0 ps      +2.1 ps       +1.5 ps       +1.6 ps
Worst sink of a listed leaf, slow / fast    -44.1 ps      +6.0 / 2.4    +7.7 / 3.0    +7.7 / 3.0
Setup WNS, slow, flow (ns)                  +0.393 (so)   +0.395        +0.454        +0.455
Hold WNS, fast, flow (ns)                   +0.054 (so)   +0.081        +0.081        +0.081
Loop slack, slow, flow (ns)                 +2.049        +2.107        +2.107        +2.107
``make check-eco-base``                     fail          fail          pass          pass
==========================================  ============  ============  ============  ============

R4's wire and arrival figures are those of the check with the leaf list on
R5's databases, which equal R4's (section 9.4), and "(so)" marks
sign-off's figures. The flow's figures are those of ``eco/eco_report.tcl``.

A preview sign-off of H2b's database (``signoff run`` on the clamp
configuration, 4 cores) failed two checks. The grid check found 330,192
supply pins on no net: the DEF carries no global connection rules, so the
fill and patch cells placed in the route's session stayed unconnected.
After a global connection on a copy, the routing check and DRC found three
Metal2 spacing violations (``M2.b``) where a rerouted net passed a held
clock net's ``RECT`` patch, which the wire path iterator does not return
and the special copy therefore lacked. LVS and every other check passed.
Commits ``2588e62`` and ``2272644`` give the power grid's connection rules
again and read the patches from the DEF (7,228 patches). H2c is the route
of commit ``2272644`` on H2b's inputs: the route ended with one marker for
several passes and then none, the routing check of sign-off passed, and
the base wire check passed. The probe of the check ran on H2c's database
and passed: the unchanged copy passed, and the copies with
``clknet_tree_275`` rerouted and with a segment of ``clknet_tree_106``
moved failed, naming their nets. On H2a's database the unchanged copy had
failed on the same 5.5 ps.

Release run R6 builds H2c's method from an empty build (Run Record:
Release 1.2, Run R6).

12. Trial W1: Wait Fix in the Same ECO
======================================

12.1 Change
-----------

Release 1.3 adds a second patch, ``eco/timeout_wait.patch``, applied to the
copy after ``eco/clamp.patch``. It keeps the time-out register
``sequencer_unit.timed_out`` from being set once the block's correction is
ready (review case C10), and the ECO makes both changes in one pass from the
base's routed database.

12.2 Cause of a Missed Register
-------------------------------

The first patch search on the new copy found the clamp's five changed
registers and not the time-out register. ``eco/cone_patch.py`` finds changed
registers by random simulation of both netlists, and the fix changes the
register's data input only while the correlator's 16-bit block number
equals the sequencer's, with a correction valid and a wait running. None of
the 4,096 patterns met all of these at once, so both signatures agreed.
Sign-off's equivalence check would have failed the database. The search
takes registers named with ``--changed`` as changed, and ``flow/eco.mk``
names ``sequencer_unit.timed_out``. Its cone is then copied with every
reused base net proved by z3, as for the other registers, and z3 refused
the nets that differ. The following lines are from ``build/eco/patch.rpt``
with the register named.

.. code-block:: text

   changed register data inputs                  6
   new registers                                10
   copied gates                                130
   reused nets proved by z3                    832
   reused nets refused by z3                    10

12.3 Removed Base Cells
-----------------------

The ECO removes 31 base cells where release 1.2 removed 13, and the
``[frozen]`` list of ``signoff/sas_beamformer_eco.toml`` was written again
from ``eco_removed.txt``. The 18 added names are 16 gates of the old
time-out decision (the comparison of ``wait_count + 1`` with the time-out
register, the nor and nand trees over ``config_unit.timeout``, and the gate
that held ``timed_out``), and two gates in the clamp's cone (``_152178_``,
a nand of ``applied_correction[11]``, and ``_152192_``, an inverter of
``correction_value[8]``), which the logic copied from this copy's synthesis
does not read.

12.4 Results
------------

Trial W1 ran ``make eco`` at commit ``b11fbc6`` with the frozen list of
``ffab8e2`` on a base rebuilt in the same session from a clean clone of
commit ``d489b91``, whose base sources equal release 1.2's. The ECO's route
inserted 14 antenna diodes in one repair round and then ended with no
violation. A preview ``signoff run`` of the clamp configuration on W1's
database gave SIGNOFF PASS with 30 checks passed (``runs/r7/w1_signoff_eco.txt``),
and its ``--record`` renewed the clamp revision's rows of
``runs/signoff.csv``. The wire comparison of the base wire check passed
(``runs/r7/w1_wire_compare.txt``). The clock arrival part of that check
needs the hand-off SPEF of both revisions and was left to run R7. The
following table compares W1 with H2c and R6, the release 1.2 ECO.

==========================================  ============  ============
Figure                                      H2c / R6      W1
==========================================  ============  ============
ECO instances (sign-off)                    143           204
Instances added, diodes left out            130           173
Antenna diodes of the route (not counted)   0             14
Base cells removed                          13            31
Base signal nets changed or removed         308           438
Base clock nets changed                     0             0
Listed leaves, base wire kept               10 of 10      10 of 10
Setup WNS, slow, flow (ns)                  +0.455        +0.466
Hold WNS, fast, flow (ns)                   +0.081        +0.081
Loop slack, slow, flow (ns)                 +2.107        +2.107
Setup, sign-off (ns)                        +0.519        +0.525
Hold, sign-off (ns)                         +0.081        +0.081
Power, sign-off (mW)                        50.24         50.24
==========================================  ============  ============

The sign-off count of 204 leaves out the antenna diodes, which a count from
the database's cell lists before the preview included (218). That count had
been written into the record first, where the record check would have
failed it by 7%. Sign-off's worst setup path is the base's stave memory
read (``g_stave[0].memory.memory/B_DOUT[0]``), so the clamp revision's setup
now equals the base's. The limit of 250 instances leaves 46 to spare.
