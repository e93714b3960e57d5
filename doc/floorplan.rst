.. ===========================================================================
.. floorplan.rst : outline, macros, pins, power grid and scan, sas_beamformer
.. ===========================================================================

=============================================
Sonar Line Beamformer Front End: Floorplan
=============================================

1. Outline
==========

The block is one flat level in a rectangle of about 1.5:1. The core is sized
for 52% utilization (standard cells and macros over the core area) from the
macro area and the standard cell area expected after scan insertion, the
clock tree and repair. The following table gives the derivation.

==========================================  ================================
Item                                        Value
==========================================  ================================
Stave memories, 12 x 685.49 x 219.77 um     1.808 mm2
Reference memories, 2 x 784.48 x 191.34 um  0.300 mm2
Coefficient memory, 784.48 x 118.78 um      0.093 mm2
Macros                                      2.201 mm2
Standard cells after scan, tree, repair     0.897 mm2 (run F1)
Core at 52%                                 5.958 mm2
Core at 1.5:1                               2,989.5 x 1,993.0 um
Core, on the site and row grid              2,989.44 x 1,992.06 um
Sites and rows                              6,228 sites of 0.48 um, 527 rows of 3.78 um
Die margin, x and y                         10.08 um and 11.34 um
Die                                         3,009.60 x 2,014.74 um
==========================================  ================================

The block has no power ring, so the die margin holds only the signal pins.
The margins are whole numbers of tracks (0.48 um across, 0.42 um up) and the
lower one is a whole number of rows, so rows and tracks line up with the
die. The outline was frozen at RTL freeze from the cell area measured after
the clock tree and repair of run F1 (896,907 um2), for 52.0% utilization.
The earlier outline of the plan's estimate, 2,970.24 by 1,980.72 um, was
used up to run F1.

2. Regions and Macros
=====================

2.1 Regions
-----------

The floorplan follows the data flow from west to east and from the north
edge down. The following table gives the regions in core coordinates.

==============  =============================  ================================
Region          Place (um)                     Content
==============  =============================  ================================
Ingress strip   x 0 to 100, full height        sample ingress, pointer logic
Stave array     x 140.00 to 2,316.47,          12 stave memories and their
                y 40.00 to 1,259.08            channels
East region     x 2,356.47 to 2,970.24,        read network hub, beam lanes,
                y 0 to 1,821.94                delay generators, beam egress
North band      x 100 to 2,356.47,             correlator, sequencer,
                y 1,299.08 to 1,749.38         configuration
North row       flush with the north edge      reference and coefficient
                                               memories
==============  =============================  ================================

The widths add up as follows: 100 um of ingress strip, a 40 um halo, three
stave memories of 685.49 um with two 60 um column gaps, and another 40 um
halo take 2,356.47 um, which leaves 613.77 um for the east region. Up the
core, a 40 um halo, four rows of 219.77 um, two 140 um channels and the
60 um gap between the pairs take 1,259.08 um. With a halo of 40 um above
the array and below the north row, the north band is 450.30 um high.

2.2 Macro placement
-------------------

Every SRAM has its signal pins along one long edge, which is the south edge
in orientation N. Stave memories face their channel with that edge, so the
lower row of each pair is flipped (FS) and the upper row is upright (N). The
north row is upright, with its pins facing the logic below. Macros are
found by master name, and stave memories are taken in the order of their
instance names (``g_stave[0]`` to ``g_stave[11]``). The following table
gives the lower left corners in core coordinates.

=======================  ===========  ===========  ======  ====================
Macro                    x (um)       y (um)       Orient  Place
=======================  ===========  ===========  ======  ====================
stave memory 0, 2, 4     140.00,      679.54       FS      north pair, lower
                         885.49,
                         1,630.98
stave memory 1, 3, 5     as above     1,039.31     N       north pair, upper
stave memory 6, 8, 10    as above     40.00        FS      south pair, lower
stave memory 7, 9, 11    as above     399.77       N       south pair, upper
reference memory 0       140.00       1,789.38     N       north row, west
reference memory 1       1,084.48     1,789.38     N       north row
coefficient memory       2,185.76     1,861.94     N       north row, east
=======================  ===========  ===========  ======  ====================

The two reference memories stand 160 um apart and the second ends
316.80 um short of the coefficient memory. The reference and navigation
pins enter through these two gaps.

2.3 Halos
---------

Every macro has a halo of 40 um. Rows are cut under each macro and its halo,
and a placement blockage covers the same area, because global placement
alone would crowd cells into the 60 um gaps that legalization then has to
move far away. The gaps between columns and between the pairs therefore
hold no cells and serve as routing channels. Each 140 um channel keeps a
60 um band of rows for the registers, tie cells and hold delays of its six
memories.

3. Pins
=======

Pins are placed by interface, in bus order, on Metal3 along the west and
east edges and on Metal2 along the north and south edges. The following
table gives the first pin and the pitch in die coordinates.

========================  =====  ==================  ========  ================
Ports                     Edge   First pin (um)      Pitch     Order
========================  =====  ==================  ========  ================
``clk_core``,             W      y 24.00             12.00     as listed
``clk_sample``,
``rst_core_n``,
``rst_sample_n``
``sample_*``              W      y 560.00            5.04      valid, ready,
                                                               first, data 0-31
``ref_*``                 N      centred in the      1.92      valid, ready,
                                 first gap                     first, data 0-63
``nav_*``                 N      centred in the      3.84      valid, ready,
                                 second gap                    first, last,
                                                               data 0-31
``beam_*``                E      y 760.00            5.04      valid, ready,
                                                               data 0-63
``scan_in[7]``,           S      x 40.00             20.16     as listed
``scan_out[7]``
``test_mode``,            S      x 2,400.00          20.16     then scan_in[N],
``scan_enable``                                                scan_out[N] for
                                                               N = 0 to 6
========================  =====  ==================  ========  ================

Both clocks and both resets lie within 100 um of the southwest corner,
where the chip's clock generator sits. Chain 7 holds the ingress registers,
so its pins sit under the ingress strip.

4. Power Grid
=============

4.1 Structure
-------------

The grid uses Metal1 rails, Metal5 and TopMetal1. TopMetal2 belongs to the
chip. The following table gives the layers.

==============  ========  ========  ==========================================
Layer           Width     Pitch     Use
==============  ========  ========  ==========================================
Metal1          0.44 um   3.78 um   rails on every row
TopMetal1       2.2 um    75.6 um   vertical straps over the whole core, VDD
                                    at 18.9 um from the core edge and VSS
                                    37.8 um further; these are the block's
                                    supply pins
Metal5          2.0 um    30.0 um   over each SRAM only, VDD at 10 um from the
                                    macro edge and VSS 15 um further
==============  ========  ========  ==========================================

Rails connect to the TopMetal1 straps through stacked vias. The SRAM supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 over the
whole macro, with ``VDD!`` only on the 47 um band at the pin edge. The
Metal5 stripes cross them and rise to TopMetal1. The 30 um pitch puts at
least one VDD stripe on the ``VDD!`` band in both orientations.

4.2 Sizing
----------

The grid is sized for 50 mA/mm2 of cell current. A rail carries the
current of 3.78 um of row, 0.19 uA/um, and has 0.31 ohm/um (0.135 ohm/sq at
0.44 um). Between straps 75.6 um apart its drop is at most
i r L^2 / 8 = 0.04 mV. Each rail crossing passes 14 uA through a via stack
of about 18 ohm, another 0.3 mV. A TopMetal1 strap carries 3.8 uA/um at
0.0095 ohm/um. The strap pitch is set by the routing it blocks rather than
by drop: each stack takes the tracks under a 2.2 um strap on Metal2 to
Metal4, about 3% of the vertical tracks.

4.3 Integration
---------------

The block's own drop is below 1 mV (0.1% of 1.2 V), which leaves almost all
of the 3% budget to the chip. The IR analysis feeds each net along the full
length of its TopMetal1 pins, which assumes that the chip lands a TopMetal2
strap of each net on every TopMetal1 pin at least every 200 um. At that
pitch the block's TopMetal1 adds at most 0.2 mV.

5. Placement
============

Global placement is timing driven and keeps the resizer's changes. The scan
flip-flops are stitched only after it, so their shift paths do not weigh the
nets. The following table gives the settings.

=================================  ==========================================
Setting                            Value
=================================  ==========================================
Target density                     0.55, timing driven
Cell padding                       1 site on each side
Signal layers                      Metal2 to Metal5, clocks the same
Tracks, Metal1 to Metal5           0.48 um across, 0.42 um up
Timing corner for reports          slow, 1.08 V, 125 C, with 5% derates
=================================  ==========================================

Synthesis buffers are removed before placement, by name, so that the hold
delay cells of the SRAM wrappers stay. Before global placement each delay
cell is put in the row at the halo edge straight in front of the SRAM pin
that it drives, in pin order along the row, so the wire from its register
carries the distance and the cell drives only the stub across the halo.
The cells are FIRM from then on. Timing-driven placement and the resizer
remove any buffer that is not fixed, and a dont_touch cell cannot be used
instead, because the resizer stops with RSZ-3006 when it buffers the net in
front of a dont_touch load. Synthesis leaves one tie cell of each
kind, which is split so that no tie cell drives more than eight pins. Each
new tie cell (``NAME_partN``) drives a net named ``NAME_partN_net``, because
a SPEF reader takes the nodes of a net that shares an instance's name for
that instance's pins, and sign-off then found no parasitics on 275 tie nets.

An SRAM's own wires and gates stand behind each of its pins, and neither
sign-off's antenna check nor the flow's reads them, since both see the SRAM
as its LEF abstract (Scan, Reset and Antenna Checks, section 4). Before
global placement, every SRAM input therefore gets an ``sg13g2_antennanp``
diode (``sram_input_diode_N``), and every SRAM input that a tie cell holds
gets a tie cell of its own (``sram_pin_tie_N``, on net
``sram_pin_tie_N_net``). Each is placed FIRM at the free site nearest its
pin in the first four rows clear of the halo, beside the hold delay cells,
ties first and then diodes, in pin order. A tie cell of its own keeps the
router from joining adjacent pins of one tie net by Metal2 at the pin edge,
which would put the SRAM's wires behind several pins on one gate until the
net reached the diode's layer. Tie cells that then drive nothing are
removed; those that drive a port stay. The clock pins get their diodes
after the tree is built (Clock Tree, Routing and Hand-off, section 3).

The fanout limit of 8 from the Liberty files is set on the design before
the electrical repair after placement, as it is before the repair on the
global routes.

6. Scan
=======

Every flip-flop is replaced by its scan twin before the power grid is built.
Chains are stitched after global placement, by clock domain and by
location: the flip-flops of a domain are ordered along a serpentine over
100 um bands and cut into chains of equal length, each starting at the end
nearer its scan input. The following table gives the chains.

=========  ============  ===============================
Chain      Clock         Ports
=========  ============  ===============================
0 to 6     clk_core      ``scan_in[N]``, ``scan_out[N]``
7          clk_sample    ``scan_in[7]``, ``scan_out[7]``
=========  ============  ===============================

No chain ends on the first stage of a synchronizer or on a reset
synchronizer, since the scan output would then be a second load of that
stage. A flip-flop whose D or reset input starts in the other domain or at
a port is moved away from the end of its chain.

7. Floorplan Check
==================

``scripts/check_floorplan.tcl`` holds the placed or the routed database to
this document (``make check-floorplan``, ``CHECK_ODB`` names another
database). It fails on any of the items in the following table, and when
the database cannot be read.

=========================  ===================================================
Item                       Rule
=========================  ===================================================
Utilization                cells and macros over the core within 50% to 54%
                           (35% to 70% with ``OUTLINE_FROZEN=0``, for trials
                           of another outline). Fill, decap and tap cells
                           (LEF class ``CORE SPACER`` or ``CORE WELLTAP``)
                           are not counted.
Outline                    core 2,989.44 by 1,992.06 um, aspect 1.5 to 1
                           within 0.01
Macros                     12 stave and 3 north row memories, inside the
                           core, fixed, in N or FS only
Stave pin edges            each faces another stave memory's pin edge across
                           a 140 um channel
North row                  upright and flush with the north edge
Halos                      no standard cell within 40 um of a macro
Pin sides                  every signal port on its interface's edge, clocks
                           and resets within 100 um of the southwest corner,
                           ``nav_*`` and ``ref_*`` pins over the gaps of the
                           north row
Layers                     signal pins and routed wires on Metal5 or below,
                           routing layers limited to Metal5, supply wires on
                           Metal1, Metal5 and TopMetal1 only
Scan chains                each chain traced from its scan input to its scan
                           output through buffers and delay cells, on one
                           clock, chain 7 on clk_sample, every scan
                           flip-flop in a chain, no chain ending on a
                           synchronizer or reset stage, no flip-flop without
                           scan
=========================  ===================================================
