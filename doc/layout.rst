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

The core tree is built in two levels. A trunk of ``sg13g2_buf_16``
repeaters, at most about 1.2 mm apart and placed by script, runs from the
``clk_core`` pin up the ingress strip and along both stave channels, the
north band and on into the east region. It ends in 16 taps: thirds of each
channel and of the north band, three in the east region, one for the
ingress strip and three for the clock gates. Every load is moved to the tap
of its region, and the tree builder then builds a subtree under each tap,
each gated net and ``clk_sample`` (``clock_tree_synthesis -clk_nets``).
Early taps and early clock gates are then delayed with ``sg13g2_buf_2``
buffers, matched on the sum of their slow and fast arrivals, since matching
the slow corner alone left 0.76 ns of skew at the fast one. The trunk
replaced a tree that the builder rooted at the sink centre and reached from
the pin through a 0.96 ns trunk of its own; its coordinates follow the
floorplan and change with it (runs/trunk_clock_trial.rst). The text below
describes the subtrees.

The tree builder is given the settings in the following table.

================================  ==========================================
Setting                           Value
================================  ==========================================
Buffers                           ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
Root buffer                       ``sg13g2_buf_16``
Leaf clusters                     at most 8 sinks
Distance between buffers          200 um
Obstruction awareness             off
Wire estimate                     Metal4, capacitance as in section 2.1
Non-default rule                  none while building
================================  ==========================================

The IHP Liberty files set a fanout limit of 8, which binds clock nets too.
Leaf clusters are therefore limited to 8 sinks. Buffers are placed every
200 um, because at 1,000 um the builder leaves unbuffered branch points that
drive 16 or 32 loads. A subtree root that still drives more than 8 loads is
split into slices of at most 8 with one extra buffer each, so every load of
that net gains the same level.

Obstruction awareness is off because the builder otherwise moves the branch
points that fall over the stave array out into the north band. The registers
of the south channels then hang on leaf wires of about 1 mm and arrive up to
0.25 ns after every other sink. Without it, a branch point over a macro is
legalized into the nearest rows, which lie in the channels. In the placement
estimate of trial run ``j`` this took the skew of ``clk_core`` from 0.97 to
0.71 ns and the latest arrival from 3.23 to 2.98 ns. Routed and extracted,
run ``j`` read 3.120 ns of insertion delay and 0.819 ns of skew at the slow
corner, against 3.260 and 0.886 ns for the same netlist built with
obstruction awareness, so both figures still miss their limits. A branch
buffer can still be legalized into the channel next to the one that holds
its loads, which leaves a leaf wire of about 600 um.

1.2 SRAM clock pins
-------------------

The tree builder puts macros on a tree of their own, which clocks them ahead
of the registers that they exchange data with. The SRAM clock pins are
therefore taken off before the tree is built. Once it is built, each pin
joins the leaf net that clocks most registers of its own memory wrapper,
among the wrapper's leaves that drive fewer than 8 loads. The macro is then
clocked with its capture registers.

A pin whose wrapper has no such leaf gets its own copy of a leaf buffer, fed
from the same parent net: a wrapper leaf whose parent drives fewer than 8
loads, or else the nearest leaf. The copy is sized down, to ``sg13g2_buf_4``
at the least, while the macro leads the mean of its wrapper's registers on
the same clock by more than 50 ps at the slow corner. In trial run ``j``
this applied only to the 12 write ports on ``clk_sample``, whose wrappers
hold no ``clk_sample`` register. In run ``d`` the parents of every
``g_stave[9]`` leaf already drove 8 loads, and the copy of a leaf of another
branch clocked the macro 0.37 ns ahead of its registers.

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
For each corner it also lists the five earliest and the five latest sinks
with their place, which shows where the tree is out of balance.

2. Timing Repair
================

2.1 Wire estimate
-----------------

Sign-off extracts with the platform's nominal OpenRCX rules and scales the
capacitance by 1.12 for its slow corner and by 0.88 for its fast corner. The
clock tree and routing stages estimate wires the same way, with their own
capacitance per layer for each corner. The nominal values were fitted by
least squares to the 3,968 signal nets of at least 200 um in the extracted
typical SPEF of run ``d``, against the wire length on each layer in its DEF.
The following table gives them in fF/um.

=========  ==========  =============  ============  ============
Layer      Platform    Fitted         Slow (1.12)   Fast (0.88)
=========  ==========  =============  ============  ============
Metal2     0.169       0.154          0.172         0.136
Metal3     0.183       0.153          0.171         0.135
Metal4     0.166       0.158          0.177         0.139
Metal5     0.086       0.186          0.208         0.164
=========  ==========  =============  ============  ============

The platform's Metal5 value is less than half of the extracted one. The read
network's nets from the hub to the stave channels run about a millimetre,
mostly on Metal5. Nets longer than 800 um were estimated at a median of 0.80
of their extracted capacitance. Repair on those estimates left 4.1 ns of
slew and 0.58 ns of setup slack missing at sign-off in run ``d``. Resistance
stays at the platform's values. The placement estimate of signal wires takes
the mean of Metal2 and Metal3, and the clock estimate Metal4, each for its
corner.

2.2 Functional repair
---------------------

After the tree is built, ``::clock_tree_built`` is set and the functional
SDC is read again, so that the port budgets count from the mean arrival of
the built tree. Setup and hold are then repaired with both corners loaded,
with margins of 0.05 ns (setup) and 0.08 ns (hold).

2.3 Shift repair
----------------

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

The crossings into the synchronizer first stages keep the bound of
``func.sdc`` in ``shift.sdc`` too (8.0 ns, ``-ignore_clock_latency``) and
have no hold check there, because the tester's two clocks have no phase
relation that the design relies on. Without it, the first stages of the
write pointer synchronizer missed hold in shift mode by up to 0.39 ns at
sign-off in run ``d``.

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
the global routes, on the estimate of section 2.1, with margins of 20% (slew
and capacitance), 0.1 ns (setup) and 0.08 ns (hold). The routed clock wires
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
the stages whose sources changed. ``make clean`` removes ``build/flow``,
``build/signoff`` and ``build/handoff``. ``make signoff`` builds every stage
to the GDS and the hand-off views, runs ``signoff run
signoff/sas_beamformer.toml``, ``scripts/check_floorplan.tcl`` on the final
database and ``scripts/clock_report.tcl`` on the extracted parasitics, and
fails at the end if any of them failed. Further checks join it as make
targets added to ``PROJECT_CHECKS``.
