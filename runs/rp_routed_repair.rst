.. ===========================================================================
.. rp_routed_repair.rst : repair on sign-off parasitics, run rp
.. ===========================================================================

=====================================================
Run Record: Repair on Sign-off Parasitics (Run rp)
=====================================================

1. Run
======

Run ``rp`` took the routed database of run F2 (``5_route.odb``, equal to
its ``6_final.odb``) through the new stage ``eco_repair.tcl`` in
``build/flow_rp/``, then through the final stage, on 4 threads. Sign-off's
parasitics of the input were made by sign-off itself, with a copy of the
configuration that names the F2 database::

    signoff run build/flow_rp/eco_f2.toml --only parasitics --out build/flow_rp/eco_parasitics_f2

The SPEF files equal those of F2's full sign-off run but for the date line.
The result was judged with another copy of the configuration::

    signoff run build/flow_rp/signoff_rp.toml -j 4 \
        --only parasitics,slack,electrical,routing,antenna,placement --out build/flow_rp/signoff_3

2. Hold at the Fast Corner
==========================

Sign-off and the flow's final report read the same path on F2, to the
picosecond, so neither the extraction nor the SRAM's views differ between
them. Both load the kit's ``fast_1p32V_m55C`` view of the reference bank
and apply its hold time on ``A_DIN`` (0.382 ns rising, 0.330 ns falling):

.. code-block:: text

   sign-off   1.5585 ^ .../g_memory[0].bank_memory.memory/A_DIN[17]   -0.0421 slack (VIOLATED)
   flow       1.559  ^ .../g_memory[0].bank_memory.memory/A_DIN[17]   -0.042  slack (VIOLATED)

The endpoint is not held by ``dont_touch`` and its net is an ordinary
buffered net. The hold repair of ``route.tcl`` left it because the
global-route estimate read the same path 0.13 ns later. The net from
``place12404`` to ``place12403`` runs 460 um on Metal5; the estimate gave it
156 fF at the fast corner against 84 fF extracted, so the falling edge
arrived at 1.719 ns and the path had +0.131 ns of slack, above the 0.08 ns
margin. ``A_ADDR[6]`` and ``A_DIN[11]`` read +0.145 and +0.144 ns there.

The wrapper's own delay cells are not on these paths. The netlist of F2 has
875 ``hold_delay`` cells in ``2_floorplan.odb`` and none in
``3_1_global.odb``: timing-driven global placement keeps the resizer's
changes, and its repair takes the unprotected ``sg13g2_dlygate4sd3_1``
cells out with the other buffers. ``place12404`` and ``place12403`` are the
resizer's buffers that stand in their place.

3. Slew at the Slow Corner
==========================

The four pins are the decode net ``_040181_`` (a ``sg13g2_nor2_1`` that
drives ``network.counter_decode[3]`` and one inverter) and the stave memory
pin ``g_stave[6].memory.memory/B_ADDR[0]``. The decode net has a fanout of
two, so it is no decode that fans out across the array, and no duplicate
register is called for. Its cells stand 170 um apart, and the detailed
router took the net 520 um, by way of a column 130 um to the west. The
global-route estimate gave 1.967 ns of slew, just under the 20% margin of
``repair_design``, against 2.606 ns extracted. The same ``sg13g2_nor2_1``
also carried F2's worst setup path (+0.180 ns at slow). The address pin is
driven by a hold delay cell (``hold14294``, ``sg13g2_dlygate4sd3_1``) of
the clock tree stage.

4. Repair Stage
===============

``eco_repair.tcl`` loads the slow, typical and fast corners with
sign-off's SPEF files, runs ``repair_design`` at a margin of 10%,
``repair_timing -setup`` at 0.05 ns and puts delay cells in front of hold
endpoints below 0.03 ns, then legalizes the new cells with every other cell
locked, deletes the wires of the touched nets, routes them incrementally
and places fill again. Its figures before repair equal sign-off's on the
same database (``eco_before.rpt``).

Three trials were needed. The first left 146 clock nets open: the
detailed router started from the old wires of the nets with the
``clock_double`` rule, reported no violation, and left segments out. Sign-off found them as nets with partial
parasitics, and the clock arrivals without those wires produced a false
hold miss of -0.020 ns at ``correlator_unit.receiver.spare_data[20]``. The
stage now deletes the wires of every net with a non-default rule as well,
so those nets are routed afresh from their guides. The second trial passed
slack, but ``repair_design`` split two stave memory data nets that exceed
the fanout limit only through their antenna diodes, and its ``sg13g2_buf_1``
buffers drove four stave memories each (1.545 ns of slew against 0.595 ns
at slow). Such nets are now held while ``repair_design`` runs, and the one
pin that ``repair_design`` left (``g_stave[6]`` ``B_ADDR[0]``) gets a
buffer at the pin.

The final trial changed 16 cells: 11 delay cells
(``sg13g2_dlygate4sd1_1``), one slew buffer, one wire buffer of
``repair_design`` and three cells sized up (``_115623_``, ``_126898_`` to
``sg13g2_nor2_2``, ``_112433_`` to ``sg13g2_nor2b_2``). It rerouted 483
nets, 16 legalized cells moved at most 52 um, and one antenna diode was
added. The stage took 20 minutes, most of it in two passes of the
detailed router. The following table lists the delay cells.

==================================================  =====  =================
Endpoint                                            Cells  Deficit (ns)
==================================================  =====  =================
reference bank 0 ``A_DIN[17]``                      2      0.072
reference bank 0 ``A_ADDR[6]``                      1      0.052
reference bank 0 ``A_DIN[11]``                      1      0.047
reference bank 0 ``A_DIN[4]``                       1      0.004
``g_stave[0]`` ``A_DIN[13]``                        2      0.001
``g_stave[1]`` ``A_DIN[13]``                        1      0.009
``network.lane_read_data[14]`` ``SCD``              1      0.005
``correlator_unit.metric[21]`` ``SCD``              1      0.003
``correlator_unit.best_metric[21]`` ``SCD``         1      0.001
==================================================  =====  =================

The deficit is that of the first round against the 0.03 ns margin. The
second cell on ``A_DIN[17]`` came from the second round, since one
``sg13g2_dlygate4sd1_1`` added 0.054 ns there at the fast corner. The
second cell on ``g_stave[0]`` came from the third round, after the
endpoint had dropped below the margin again by 0.008 ns.

5. Results
==========

The following table compares sign-off's figures on F2 with those on the
repaired database (``build/flow_rp/signoff_3``), and gives the final
stage's own figures on the repaired database.

=====================================  ==========  ==========  ==========
Figure                                 F2          rp          rp, flow
=====================================  ==========  ==========  ==========
Setup WNS, func, slow (ns)             +0.180      +0.480      +0.480
Setup WNS, func, typical (ns)          +1.900      +1.898      n/a
Setup WNS, func, fast (ns)             +2.642      +2.640      +2.623
Hold WNS, func, slow (ns)              +0.115      +0.210      +0.210
Hold WNS, func, typical (ns)           +0.009      +0.110      n/a
Hold WNS, func, fast (ns)              -0.042      +0.034      +0.034
Setup WNS, shift, slow (ns)            +2.495      +2.553      n/a
Hold WNS, shift, slow (ns)             +0.266      +0.269      n/a
Hold WNS, shift, typical (ns)          +0.114      +0.128      n/a
Hold WNS, shift, fast (ns)             +0.025      +0.035      n/a
Hold endpoints missed                  3           0           0
Pins over slew limit (func and shift)  4           0           n/a
Router violations                      0           0           0
Cell area (um2)                        901,926     902,118     n/a
Utilization                            52.1%       52.1%       n/a
=====================================  ==========  ==========  ==========

Sign-off passed placement, antenna, electrical (19 of 19), parasitics,
slack (39 of 39) and routing (6 of 6) on the result:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  slack        39 of 39 items passed, 219 s
   PASS  routing      6 of 6 items passed, 228 s

The flow reports only the slow and fast corners in ``func`` mode, and
agrees with sign-off there within 17 ps. The stage's own figures before
repair equal sign-off's on F2 within 1 ps for hold at every corner and for
setup at slow, and within 24 ps for setup at typical and fast.

6. Not Checked
==============

The final stage ran from a scratch copy of ``finish.tcl`` that reads
``5_2_eco.odb``. The stage has not run inside ``make``: its rule is not in
``flow.mk`` yet, and until it is, the final stage finds no
``5_2_eco.odb``. It was run on F2 alone, not on a database with a new
clock tree. DRC, LVS, IR, power, clocks, gate-level simulation and
equivalence were not run on the result. The clock nets were routed again,
so the clock figures of the project's clock report can differ from F2's
and were not measured. The wrapper's hold delay cells are still removed by
timing-driven global placement, which this stage does not change.
