.. ===========================================================================
.. layout.rst : clock trees, routing and hand-off views, sas_beamformer
.. ===========================================================================

====================================================================
Sonar Line Beamformer Front End: Clock Tree, Routing and Hand-off
====================================================================

1. Clock Trees
==============

1.1 Structure
-------------

Both clocks enter within 100 um of the southwest corner, and each tree is
rooted at its port. ``clk_core`` reaches about 5,600 sinks: the registers of
every unit, 15 SRAM clock pins and 23 clock gates (``sg13g2_slgcp_1``). The
gates drive the lane, delay generator, correlator and egress FIFO registers,
and each gate drives one buffer, the root of its own subtree. ``clk_sample``
reaches about 300 ingress registers and the 12 write ports of the stave
memories.

The tree builder is given the settings in the following table.

================================  ==========================================
Setting                           Value
================================  ==========================================
Buffers                           ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
Root buffer                       ``sg13g2_buf_16``
Leaf clusters                     at most 8 sinks
Distance between buffers          200 um
Wire estimate                     Metal4 resistance and capacitance
Non-default rule                  none while building
================================  ==========================================

The IHP Liberty files set a fanout limit of 8, which binds clock nets too.
Leaf clusters are therefore limited to 8 sinks. Buffers are placed every
200 um, because at 1,000 um the builder leaves unbuffered branch points that
drive 16 or 32 loads. A subtree root that still drives more than 8 loads is
split into slices of at most 8 with one extra buffer each, so every load of
that net gains the same level.

1.2 SRAM clock pins
-------------------

The tree builder puts macros on a tree of their own, which clocks them ahead
of the registers that they exchange data with. The SRAM clock pins are
therefore taken off before the tree is built. Each is then driven by its own
copy of a leaf buffer, fed from the same parent net. That leaf is the one
that clocks most registers of the same memory wrapper, or else the nearest
one whose parent drives fewer than 8 loads. The copy is sized down, to
``sg13g2_buf_4`` at the least, while the macro leads the mean of its
wrapper's registers on the same clock by more than 50 ps at the slow corner.

1.3 Upper tree
--------------

Every clock net that feeds only buffers and clock gates gets the rule
``clock_double``, with twice the minimum width (0.40 um) and spacing
(0.42 um) on Metal4 and Metal5. The global router takes these nets onto the
clock layers, Metal4 and Metal5. Leaf nets keep the default rule and the
signal layers.

1.4 Limits
----------

The following table gives the limits that ``scripts/clock_report.tcl``
holds the core clock to. Insertion delay and skew are taken over every
``clk_core`` register clock pin and SRAM clock pin, clock gates left out, at
the slow and the fast corner. The SRAM lead is the mean arrival of the
registers in the memory's own wrapper minus the arrival at the macro pin.

=========================  ==========
Item                       Limit
=========================  ==========
Insertion delay            3.0 ns
Skew                       0.6 ns
SRAM lead                  0.1 ns
=========================  ==========

The script reads the extracted SPEF files of the hand-off when
``CHECK_SPEF_DIR`` names them, and otherwise the placement estimate. It
fails on any miss, and when the database, a corner's SPEF or any sink's
arrival is missing. The limits can be tightened through
``CLOCK_LIMIT_INSERTION``, ``CLOCK_LIMIT_SKEW`` and ``CLOCK_LIMIT_SRAM_LEAD``.

2. Timing Repair
================

After the tree is built, ``::clock_tree_built`` is set and the functional
SDC is read again, so that the port budgets count from the mean arrival of
the built tree. Setup and hold are then repaired with both corners loaded,
with margins of 0.05 ns (setup) and 0.08 ns (hold).

Shift paths are repaired in a session of their own with ``shift.sdc``,
because ``func.sdc`` holds ``scan_enable`` at 0. The resizer's hold repair
places its delay cells at the driver, where they would also lengthen
functional paths that this session cannot see. Delay cells
(``sg13g2_dlygate4sd1_1`` below a 0.25 ns deficit, ``sg13g2_dlygate4sd3_1``
above) are therefore inserted in front of the scan data pin (``SCD``)
alone, in up to four rounds, until every scan data pin has 0.08 ns of hold
slack. Functional ``D`` pins that miss in shift mode are listed in
``cts_shift_hold.rpt`` and left alone, since ``scan_enable`` does not
select them.

3. Routing
==========

Signals are routed on Metal2 to Metal5, with pin access on Metal1.
TopMetal1 and TopMetal2 carry no signal. The following table gives the
global-route capacity adjustments.

==========  ==========
Layer       Adjustment
==========  ==========
Metal2      0.65
Metal3      0.5
Metal4      0.15
Metal5      0.15
==========  ==========

Metal2 carries the pin access of every row and is kept the least loaded.
Global routing must end without overflow, or the stage stops. Slew,
capacitance, fanout (at most 8), setup and hold are then repaired again on
the global routes, with margins of 20% and 0.05 ns. The routed clock wires
move the gated subtrees against each other, and the nets from the read
network hub to the stave channels run about a millimetre, which the
placement estimate understates.

Antennas are repaired on the global routes with ``sg13g2_antennanp``
diodes, up to five rounds at a ratio margin of 30%. The detailed router runs
on exactly 8 threads, because its result depends on the thread count. Nets
that still break the antenna rule after detailed routing get diodes in up to
three further rounds at a margin of 10%, each followed by another detailed
route. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap) are placed last.

4. Final Views
==============

The final stage writes the database, DEF and netlist, then extracts
parasitics with the platform's OpenRCX rules. These rules are nominal only,
so the typical SPEF carries the extracted values and the slow and fast files
scale the capacitance by 1.12 and 0.88, as sign-off does for its maximum and
minimum RC corners. Each Liberty model is written in an openroad session
that loads that corner alone, from an SDC without ``set_driving_cell``. The
following table lists the files.

=====================================  =========================================
File                                   Content
=====================================  =========================================
``build/flow/6_final.odb``             routed database
``build/flow/6_final.def``             routed DEF
``build/flow/6_final.gds``             GDS, streamed by KLayout with the SRAMs
``build/flow/reports/6_final.png``     layout picture
``build/handoff/sas_beamformer.v``     netlist, fill cells left out
``build/handoff/sas_beamformer.lef``   abstract
``build/handoff/*_CORNER.lib``         timing model, slow, typ and fast
``build/handoff/*_CORNER.spef``        parasitics, slow, typ and fast
``build/handoff/*_func.sdc``,          constraints of both modes, without
``*_shift.sdc``                        ``set_driving_cell``
=====================================  =========================================

5. Make Targets
===============

The following table gives the targets of the layout flow. Each stage reads
the previous stage's database and writes its own, so it can be rerun alone.

================  ================================  ===========================
Target            Script                            Writes
================  ================================  ===========================
``cts``           ``cts.tcl``, ``cts_shift.tcl``    ``4_1_tree``, ``4_2_cts_func``,
                                                    ``4_cts.odb``
``route``         ``route.tcl``,                    ``5_1_grt.odb``,
                  ``detail_route.tcl``              ``5_route.odb``
``final``         ``finish.tcl``                    ``6_final.*``, netlist, LEF,
                                                    SPEF
``gds``           ORFS ``do-gds``                   ``6_final.gds``
``handoff``       ``handoff_liberty.tcl``           Liberty and SDC files
``check-clock``   ``scripts/clock_report.tcl``      pass or fail
``signoff``       all of the above                  verdicts
================  ================================  ===========================

A stage depends on the md5 sums of its scripts and constraints rather than
on their dates, so a fresh checkout next to a kept ``build/`` reruns only
the stages whose sources changed. ``make signoff`` builds every stage to
the GDS and the hand-off views, runs ``signoff run
signoff/sas_beamformer.toml``, ``scripts/check_floorplan.tcl`` on the final
database and ``scripts/clock_report.tcl`` on the extracted parasitics, and
fails at the end if any of them failed. Further checks join it as make
targets added to ``PROJECT_CHECKS``.
