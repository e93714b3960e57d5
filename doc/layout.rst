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
rooted at its port. ``clk_core`` reaches about 5,960 sinks: the registers of
every unit, 15 SRAM clock pins and, through 23 clock gates
(``sg13g2_slgcp_1``), the lane, delay generator, correlator and egress FIFO
registers. ``clk_sample`` reaches 289 ingress registers and the 12 write
ports of the stave memories.

Each tree is built by ``cts_trunk.tcl`` in three parts: a trunk of
``sg13g2_buf_16`` repeaters, one tap for each region of the floorplan, and a
cluster tree below every tap and every clock gate. The repeaters and the
region boxes are derived from the placed macros, the rows and the clock
pin, so the tree follows any change of the floorplan. The following table
gives the core trunk as placed on the frozen outline, in die coordinates.

===========  ==============================  ==================  =============
Repeater     Place                           x, y (um)           Driven by
===========  ==============================  ==================  =============
root         ingress strip, at the pin       60.0, 23.8          ``clk_core``
spine_south  ingress strip, south channel    60.0, 341.1         root
spine_north  ingress strip, north channel    60.0, 980.7         root
spine_band   ingress strip, north band       60.0, 1,541.2       spine_north
south        south channel, middle column    1,238.3, 341.1      spine_south
north        north channel, middle column    1,238.3, 980.7      spine_north
band         north band, middle column       1,238.3, 1,541.2    spine_band
east_feed    north channel, middle column    1,238.3, 980.7      spine_north
east         east region, north channel      2,366.9, 980.7      north
===========  ==============================  ==================  =============

The spine runs up the centre of the ingress strip rows to the centre of
each stave channel and of the north band, and each branch runs east along
the row band of its channel, so every repeater lands in rows. The longest
stage, from east_feed to the east region's gate hub, is about 1.4 mm.

The core registers go to 13 region taps: the ingress strip, the thirds of each channel pair and of the north band (split
at the centres of the column gaps), and three in the east region (split
halfway between the pairs and at 20 um above the stave array). A tap stands
at the centre of its sinks. ``clk_sample`` takes the same spine and region
boxes from its own pin, with a tap for each region that holds ingress
registers and a tap in each channel third for the write ports of its two
stave memories, because those wrappers hold no ``clk_sample`` register.

The clock gates head the latest branches, since their registers sit at the
far end of the die from the pin and each gate adds a level. The east
region's 20 gates hang on a hub at their centre, fed through ``east_feed``,
so that a lane register is 8 cells from the pin: root, spine_north,
east_feed, the hub, the gate, the gate's root buffer and two cluster levels.
A gate that clocks more than 64 registers (the lanes and delay generators)
hangs on the hub directly. The 16 egress gates, with 63 registers each,
share a feed buffer per group of 8, which costs them the level that their
shallower cluster tree saves. The three correlator gates hang on a hub in
the north band, fed from its branch repeater. Every gate drives one
``sg13g2_buf_16`` beside it, the root of its cluster tree.

A cluster tree puts the sinks of a net into compact groups of at most 8 by
halving the set along the longer side of its bounding box, with an
``sg13g2_buf_8`` at the centre of each group. The group buffers are grouped
again the same way under ``sg13g2_buf_16`` buffers until the net drives at
most 8 loads. A lane's 320 registers take 3 levels below the gate, where
the tree builder's H-tree took 5 and left up to 0.2 ns of spread inside a
region tap. The tree builder is not used.

1.2 Balance
-----------

Delay buffers (``sg13g2_buf_2``) go in front of early branches in two
steps: each egress gate up to the latest gate of its feed buffer, then each
tap, deep clock gate and feed buffer up to the latest branch of its clock.
The target is the latest branch before any delay is added, and each round
adds the gap rounded to whole buffers of 0.12 ns, so that no branch ends up
more than half a buffer past the target. Each round legalizes its buffers
before the next measures, because a chain inserted at one spot gains wire
when the legalizer spreads it.

Branches are compared on their latest slow arrival plus a quarter of their
latest fast one. A chain of delay buffers is about 2.4 times slower at the
slow corner than at the fast one, the trunk about 2.0 times, so a branch
matched on the sum of both corners arrived up to 0.25 ns late at the slow
corner, where the limits are tight.

The arrivals are taken from the placement estimate with the clock wires set
to half the resistance and 0.9 of the capacitance of Metal4, times the
corner's capacitance scale of section 2.1. Against the extracted clock of
run G1 (pin-rooted trunk, routed) the estimate with Metal4's own values read
each 1.2 mm trunk stage about 0.05 ns slow and the whole tree 0.27 ns late
on average at the slow corner, while stages under 300 um agreed within
1 ps on average.
``cts_shift.tcl`` estimates wires the same way.

1.3 SRAM clock pins
-------------------

The read clocks of the stave memories and the clocks of the north row
memories are sinks of the core cluster trees like any register, in the tap
of the region that holds the pin. Each joins the leaf group of the
registers nearest its pin. In the channels these are the read address
registers that drive the memory and the capture registers of the two facing
memories. Because a region tap is balanced within about 0.1 ns, the macro
is also clocked with the rest of the registers of its wrapper. The write
clocks are clocked with the ingress registers, through their own taps
(section 1.1).

1.4 Upper tree
--------------

Every clock net that feeds only buffers and clock gates gets the rule
``clock_double``, with twice the minimum width (0.40 um) and spacing
(0.42 um) on Metal4 and Metal5. The global router takes these nets onto the
clock layers, Metal4 and Metal5. Leaf nets keep the default rule and the
signal layers.

1.5 Limits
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

2.4 Repair on sign-off parasitics
---------------------------------

The estimates of section 2.1 hold on average, not on every net. In run F2
the global-route estimate gave a 460 um reference bank data net 156 fF at
the fast corner, against 84 fF extracted, so three reference bank inputs
read +0.13 ns of hold slack at global route and missed by up to 0.042 ns
once extracted. A decode net that the detailed router took 520 um between
cells 170 um apart read 1.97 ns of slew at global route and 2.61 ns
extracted, over its limit of 2.51 ns.

The routed database is therefore repaired once more, on the parasitics
that sign-off itself extracts from it (``signoff run --only parasitics``
on ``5_route.odb``). The stage loads the slow, typical and fast corners
with their SPEF files and runs no wire estimate, which would replace the
extracted values. New nets have no parasitics in this session, so the
stage puts its own cells at the pin they serve, where the new net stays
short. The following table gives the margins.

===============================  ==================  ==================
Repair                           First round         Second round
===============================  ==================  ==================
Slew and capacitance             10% of the limit    10% of the limit
Setup                            0.05 ns             0.15 ns
Hold, on top of the 0.05 ns      0.03 ns             0.08 ns
uncertainty
===============================  ==================  ==================

Slew and capacitance are repaired by ``repair_design``. Nets that exceed
the Liberty fanout limit of 8 only through their antenna diodes are held
meanwhile, because sign-off does not count diodes and the resizer's
splitting buffers would drive long wires that it cannot see. A load pin
still over its slew limit then gets an ``sg13g2_buf_2`` at the pin.

A hold endpoint whose setup slack is at least 1.0 ns gets a delay cell
(``sg13g2_dlygate4sd1_1``, or ``sg13g2_dlygate4sd3_1`` above a 0.15 ns
deficit) in front of its pin, placed at the pin, in up to four rounds. The
resizer's own hold repair puts its cell at the driver, where the new net
takes the old wire, so it would count the repair as larger than it is.
Endpoints with less setup room are left to ``repair_timing -hold``.

The functional constraints hide the shift paths, which the clock tree
stage repairs on the placement estimate only. After the functional repair,
``shift.sdc`` is therefore read over ``func.sdc`` and every scan data pin
with less than 0.12 ns of hold gets a delay cell in front of it alone,
placed at the pin, in up to four rounds; ``func.sdc`` is then read again.
The false path of ``func.sdc`` from ``scan_in[*]`` is removed in that
reading, because it would hide the paths from the scan input ports, which
read +0.037 ns at the fast corner in run R3 and +0.087 ns in run R4. New
nets have no parasitics in this session, so ``repair_design`` would size a
new buffer against its load pins alone; ``sg13g2_buf_1`` is kept out of the
stage for that reason (run R2 of the Run Record: Release 1.1).

Every cell that is not new or resized is locked while the new cells are
legalized, so nothing else moves. The wires of every net on a new or
resized cell are deleted, together with those of every net with the
``clock_double`` rule, which the detailed router leaves open when it
starts from their old wires. Those nets are routed again by the
incremental global router and the detailed router (4 threads), antennas
get up to three further rounds, and fill cells are placed again.

The clock nets routed again in this way take other paths than in the full
detailed route, which moves the clock arrivals. In run C1 one round left
fast-corner hold at -0.096 ns on 50 endpoints (coefficient memory data
inputs), where it had been -0.027 ns before the round. The stage therefore
runs twice, each time on sign-off's extraction of its input: the first
round writes ``5_2_eco.odb`` and the second ``5_3_eco.odb``. In the second
round the clock nets are routed again from the same guides beside the same
signal wires, so their arrivals change much less. On C1's database they
still moved one setup path by 0.07 ns (run rp3, which ended 40 fs short of
setup and 0.7 ps short of hold), so the second round repairs to the wider
margins of the table above. Each round's report
``eco_before.rpt`` gives the slack of each corner before repair, which must
equal sign-off's on the input, and ``eco_changes.rpt`` lists every new or
resized cell.

2.5 Transition limits
---------------------

Both modes' SDC files set a data transition limit of 1.1 ns and a clock
path limit of 0.3 ns, in place of the library's 2.507 ns. The cell tables
of the slow corner are characterized at input transitions up to 0.641,
1.263 and 2.507 ns, so a slower edge is interpolated over one 1.24 ns step
and its delay is the least accurate in the path. An edge of 1.1 ns stays
below the 1.263 ns point with the 5% late derate on it (1.155 ns), and is
13% of the 8.333 ns period. Placement and the clock tree stage repair to
80% of the limit (0.88 ns) and the repair on sign-off parasitics to 90%.

The slowest clock edges are at the inputs of the trunk repeaters, which
stand about a millimetre apart. Routed and extracted they read 0.25 ns (the
base built from the sources of release 1.0) and 0.262 ns at the slow corner
(run R3), so the limit of 0.3 ns holds the tree at its routed quality with
38 ps to spare, and again 0.262 ns in run R4. Releases up to run R3 set
0.8 ns, from the placement estimate of the tree, which gives those inputs
0.63 ns; the limit is judged on the built tree only, so that estimate does
not bind it. Sign-off holds every clock pin to 150 ps at the typical
corner. OpenSTA applies a clock path limit to ideal clocks only.
``scripts/clock_report.tcl`` therefore reads the limit from ``func.sdc`` and
holds every pin of both built trees to it.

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

Before global routing, an ``sg13g2_antennanp`` diode is added at each SRAM
clock pin that the tree drives, in the first row clear of the halo in front
of the pin, and beside every cell input that an SRAM output drives
(``sram_output_diode_N``), and the legalizer finds each a free site. With
the diodes at the SRAM inputs (Floorplan, section 5) every net across an
SRAM's edge then has a diode near the SRAM, which its antenna ratio in the
GDS needs (Scan, Reset and Antenna Checks, section 4).

Antennas are repaired on the global routes with ``sg13g2_antennanp``
diodes, up to five rounds at a ratio margin of 30%. The detailed router runs
on exactly 8 threads, because its result depends on the thread count. Nets
that still break the antenna rule after detailed routing get diodes in up to
three further rounds at a margin of 10%, each followed by another detailed
route. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap) are placed last,
and taken out again for the repair of section 2.4.

4. Final Views
==============

The final stage reads the repaired database of section 2.4
(``5_3_eco.odb``). It writes the database, DEF and netlist, extracts
parasitics with the platform's OpenRCX rules for its own timing reports and
reports the worst slack of the delay recursion loop (``final_loop.rpt``).
The hand-off views are then written from the final database by the scripts
in the following table, each in an openroad session of its own. The OpenRCX
rules are nominal only, so the typical SPEF carries the extracted values and
the slow and fast files scale the capacitance by 1.12 and 0.88, as sign-off
does for its maximum and minimum RC corners. Each Liberty model is written
in a session that loads that corner alone. The integration notes give what
each view holds and how it was read back.

=====================================  ==========================  =========================================
File                                   Script                      Content
=====================================  ==========================  =========================================
``sas_beamformer.gds``                 ORFS ``do-gds``             GDS, streamed by KLayout with the SRAMs
``sas_beamformer.v``                   ``finish.tcl``              netlist, fill cells left out
``sas_beamformer.lef``,                ``handoff_abstract.tcl``    abstract, pin order
``sas_beamformer_pins.txt``
``sas_beamformer_CORNER.spef``         ``handoff_spef.tcl``        parasitics, slow, typ and fast
``sas_beamformer_MODE.sdc``            ``handoff_sdc.tcl``         stand-alone constraints, func and shift
``sas_beamformer_CORNER.lib``          ``handoff_liberty.tcl``     timing model, slow, typ and fast
=====================================  ==========================  =========================================

The base revision's views go to ``build/handoff/`` and the clamp revision's
to ``build/eco/handoff/``.

5. Make Targets
===============

The following table gives the targets of the layout flow. Each stage reads
the previous stage's database and writes its own, so it can be rerun alone.

==================  ================================  ===========================
Target              Script                            Writes
==================  ================================  ===========================
``cts``             ``cts.tcl``, ``cts_shift.tcl``    ``4_1_tree``, ``4_2_cts_func``,
                                                      ``4_cts.odb``
``route``           ``route.tcl``,                    ``5_1_grt.odb``,
                    ``detail_route.tcl``,             ``5_route.odb``,
                    ``eco_repair.tcl`` (twice)        ``5_2_eco.odb``, ``5_3_eco.odb``
``final``           ``finish.tcl``                    ``6_final.*``, netlist
``gds``             ORFS ``do-gds``                   ``6_final.gds``
``handoff``         ``handoff_*.tcl``                 views of both revisions
``eco``             ``eco/eco.tcl``                   clamp revision, ``build/eco/flow``
``check-clock``     ``scripts/clock_report.tcl``      pass or fail
``signoff``         all of the above, both revisions  verdicts
``release``         as ``signoff``, release bars      verdicts
==================  ================================  ===========================

A stage depends on the md5 sums of its scripts and constraints rather than
on their dates, so a fresh checkout next to a kept ``build/`` reruns only
the stages whose sources changed (Run Record: Rebuild from Content).
``make clean`` removes ``build/flow``, ``build/signoff``, ``build/handoff``
and ``build/eco``. ``make signoff`` builds both revisions to the GDS and
their hand-off views, runs ``signoff run`` on ``signoff/sas_beamformer.toml``
and ``signoff/sas_beamformer_eco.toml`` side by side on 7 cores each, then
the project's own checks on each revision's final database (floorplan,
clock, scan shift, and the reset check on each revision's RTL), and fails at
the end if any of them failed. ``make release`` does the same with
``signoff run --release``.
