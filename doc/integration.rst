.. ===========================================================================
.. integration.rst : integration notes for the chip, sas_beamformer
.. ===========================================================================

=====================================================
Sonar Line Beamformer Front End: Integration Notes
=====================================================

1. Revisions
============

``sas_beamformer`` is a flat hard block in IHP SG13G2 of 3,009.60 by
2,014.74 um with 15 SRAM macros, a 120 MHz core clock and an asynchronous
40 MHz sample clock. It is delivered in two revisions. Both have the cell
name ``sas_beamformer``, the same outline, the same pins in the same order
and the same supply pins, so a chip reads either without a change to its own
netlist or floorplan. The following table gives the revisions.

=========  ==============================================  =======================
Revision   Content                                         Views
=========  ==============================================  =======================
base       the committed RTL, built by ``make`` to          ``build/handoff/``
           ``build/flow/6_final.odb``
clamp      the base's routed database changed by the        ``build/eco/handoff/``
           functional ECO script, ``build/eco/flow/``
=========  ==============================================  =======================

The clamp revision limits the micronavigation correction that enters the
delay recursion to a limit set in the reserved 8-bit field of the control
packet (word 2, bits 15:8) and sets the reserved status flag (status word 3,
bit 0) when the limit acts. In the base revision the field is ignored and the
flag reads zero. Both revisions meet the correction wait of the block
specification, section 2.5, and with the limit at zero the clamp revision
behaves as the base.

The chip chooses a revision by the folder whose GDS, LEF, Liberty, netlist,
SPEF and SDC files it reads. The two folders must never be mixed. Because
the cell name is common to both, every instance of the block on one chip is
of the same revision.

2. Pins
=======

Signal pins lie on the die edge, on Metal3 along the west and east edges and
on Metal2 along the north and south edges, each 1 um deep into the die.
Positions are pin centres in die coordinates, with the origin at the
southwest corner. Order 1 is the southern pin of the west and east edges and
the western pin of the north and south edges. ``sas_beamformer_pins.txt`` in
each hand-off folder gives every pin (edge, order, pin name, layer, x and y
in um), written by query from the final database. The following table
summarizes it.

====  ========  ==========================================  ======  =====================  =========
Edge  Order     Pins                                        Layer   First, last (um)       Pitch (um)
====  ========  ==========================================  ======  =====================  =========
W     1 to 4    ``clk_core``, ``clk_sample``,               Metal3  y 23.94, 60.06         12.18
                ``rst_core_n``, ``rst_sample_n``
W     5 to 39   ``sample_valid``, ``sample_ready``,         Metal3  y 559.86, 731.22       5.04
                ``sample_first``, ``sample_data[0]`` to
                ``[31]``
N     1 to 67   ``ref_valid``, ``ref_ready``,               Metal2  x 951.36, 1,078.08     1.92
                ``ref_first``, ``ref_data[0]`` to ``[63]``
N     68 to     ``nav_valid``, ``nav_ready``,               Metal2  x 1,980.00, 2,114.40   3.84
      103       ``nav_first``, ``nav_last``,
                ``nav_data[0]`` to ``[31]``
E     1 to 66   ``beam_valid``, ``beam_ready``,             Metal3  y 760.20, 1,087.80     5.04
                ``beam_data[0]`` to ``[63]``
S     1 to 2    ``scan_in[7]``, ``scan_out[7]``             Metal2  x 39.84, 60.00         20.16
S     3 to 18   ``test_mode``, ``scan_enable``, then        Metal2  x 2,400.00, 2,702.40   20.16
                ``scan_in[N]``, ``scan_out[N]`` for
                N = 0 to 6
====  ========  ==========================================  ======  =====================  =========

The functions of the ports and the stream protocols are given in the
Beamformer Interface Specification. Every input is timed with an
``sg13g2_buf_4`` driver, every output with a 10 fF load and the beam outputs
with 20 fF.

3. Clocks
=========

3.1 Latency and skew
--------------------

Both clocks enter at the southwest corner, and each tree is rooted at its
pin. Port budgets count from the mean arrival of the clock at the block's
registers, so a neighbour that exchanges data with the block must be clocked
at that mean. The chip's tree must therefore feed the block's clock pin
earlier than the neighbour's registers by the mean arrival of the following
table, and its skew budget must allow for the spread of the block's port
registers about that mean. Figures are from run R16, measured by the
clock comparison of ``make check-eco-base`` on the extracted databases of
both revisions, with ``sg13g2_buf_4`` driving each clock pin and with 5%
derates; the typical corner and ``clk_sample`` were not measured by it. The
ECO keeps every base clock wire, so the two columns differ only by the new
flops on their leaves.

==============================  ================  ================
Figure                          ``clk_core``,     ``clk_core``,
                                base              clamp
==============================  ================  ================
Period, func                    8.333 ns          8.333 ns
Period, shift                   40 ns             40 ns
Mean arrival, slow              1.943 ns          1.944 ns
Mean arrival, fast              0.918 ns          0.918 ns
Earliest to latest, slow        1.811 to 2.093    1.813 to 2.094
                                ns                ns
Earliest to latest, fast        0.819 to 1.017    0.819 to 1.018
                                ns                ns
Skew, slow                      0.283 ns          0.281 ns
Skew, fast                      0.198 ns          0.199 ns
Sinks                           5,968             5,978
==============================  ================  ================

The specification's limits for ``clk_core`` are 3.0 ns of insertion delay
and 0.6 ns of skew, both met. The clock script measures ``clk_core`` only.

3.2 Constraints
---------------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
clocks are asynchronous, and every crossing is bounded inside the block, so
the chip needs no exception between them for the block's sake. In the
delivered SDC every port delay counts from the clock edge at the block's
clock pin. It is the budget moved by the arrival at the reference register
that the flow budgets were measured from, as the following table gives
(figures from the SDC files of runs C3 and E5).

============  ==============================  ==============================
Clock         ``-max``, late arrival at slow  ``-min``, early arrival at fast
============  ==============================  ==============================
clk_core      1.9729 ns (clamp 1.9457 ns)     0.8578 ns (clamp 0.8202 ns)
clk_sample    1.2883 ns (clamp 1.2927 ns)     0.5110 ns (clamp 0.5172 ns)
============  ==============================  ==============================

An input delay is the budget plus the arrival, and an output delay the
budget minus the arrival. The ``nav_valid`` input of the base thus has ``-max`` 5.2729
and ``-min`` 0.8578 ns.

4. Power
========

4.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um
wide, over the full height of the core. Each net has a strap every 75.6 um,
and the two nets alternate 37.8 um apart. The following table gives them in
die coordinates.

=====  =======  ===================  ==========================
Net    Straps   x of the first edge  y
=====  =======  ===================  ==========================
VSS    40       27.88 um             10.71 to 2,003.62 um
VDD    39       65.68 um             11.12 to 2,003.62 um
=====  =======  ===================  ==========================

The block's LEF obstructs Metal1 to TopMetal1 over the whole outline, and
TopMetal2 is left to the chip. No supply ring is provided.

4.2 Feed and IR drop
--------------------

The chip must feed each net from its own TopMetal2 straps, which cross the
block horizontally and land on every TopMetal1 strap of their net through
TopVia2, at most 200 um apart along it. The block's IR analysis assumes
exactly that feed, along the full length of every strap (Sonar Line
Beamformer Front End: Floorplan, section 4). Under that assumption the
block's static drop is 1.64 mV (0.137% of 1.2 V, on VSS; 1.48 mV on VDD)
on the workload at 50.19 mW, about 42 mA per net (run R16 of the base; the
clamp revision, run R17: 1.64 mV at 50.29 mW. The specification allows
3% per net, 36 mV, in all. The drops of the levels add, so the chip's grid must keep its own drop to
the TopMetal1 straps within 34.3 mV. A wider strap
pitch than 200 um is not covered by the analysis.

5. Resets
=========

Both resets are active low and asynchronous. Each is asserted at once in its
own domain and released through a two-stage synchronizer there, so the
domain leaves reset on the second rising edge of its clock after the pin
rises, and its clock must run. ``rst_core_n`` also enters the sample domain
through a reset synchronizer on ``clk_sample``, so ``sample_ready`` falls
with the pin and the ingress stays flushed until the second ``clk_sample``
edge after the pin rises. ``rst_sample_n`` reaches the core as a request
through a two-stage synchronizer on ``clk_core``, on which every core unit
flushes in the same cycle. It also passes a reset synchronizer on
``clk_core``, which holds ping starts and clears the core's copy of the
discarded sample word count from the first ``clk_core`` edge after the pin
falls. The following table gives what each reset does.

================  ============  ============================================  =====================
Port              Domain        Other domain while asserted                   Held low at least
================  ============  ============================================  =====================
``rst_core_n``    clk_core      ingress clears its pointers and toggles and   no limit of the
                                holds ``sample_ready`` low                    block's own
``rst_sample_n``  clk_sample    core holds ping starts, abandons the ping     3 ``clk_core``
                                and clears its pointer copies                 cycles (25 ns)
================  ============  ============================================  =====================

The least width of ``rst_sample_n`` follows from the core's request
synchronizer, which can miss a shorter pulse and then leave the core out of
the flush. ``rst_core_n`` reaches both domains through reset synchronizers,
which take it asynchronously, so it needs no width beyond the minimum pulse
of the flip-flops' reset pins. The resets may be asserted and released in any
order and at any time. No port accepts a transfer while the logic behind it
is in reset, and after either reset the sample port discards words until
``sample_first``. The discarded sample word count in status is cleared only
by ``rst_sample_n``. A core reset leaves it, and a status packet shows it from
the first cycle after the core reset. The full behaviour is
given in the Sonar Line Beamformer Front End: Block Specification, section
4.4. In the delivered SDC each reset port has an 8.0 ns bound from the pin
to its first registers and no hold check. With ``test_mode`` high the
synchronizers whose output resets registers are bypassed, and each reset pin
reaches those registers directly. The core reset's request in the sample
domain is used only as data and keeps its synchronizer.

The fall of ``rst_core_n`` reaches ``sample_ready`` through the clear of
that synchronizer's flops in at most 2.93 ns at the slow corner, 1.71 ns at
the typical and 1.07 ns at the fast corner, in both modes and both
revisions (``make report-reset-clear-arc-base`` and ``-eco``, on the
databases of run R16).
Sign-off does not time this path, because its timer traces no clear arc.
The reset is asynchronous to ``clk_sample``, so a ``clk_sample`` edge that
comes within that time after the fall can still find ``sample_ready`` high
at the port while the ingress already flushes; a word taken at that edge
can then be lost. No timing on the chip's side removes this window.

6. Scan
=======

The block has full scan in eight chains. Chains 0 to 6 hold the core
registers and chain 7 the ingress registers, so no chain changes clock and
no chain needs a lockup latch inside the block. A chip that joins chains of
different clocks must place its own lockup latch between them. The following
table gives the chains (lengths from runs C4 and E5, by the project's scan
shift check). The clamp revision's 10 new flip-flops join the ``clk_core``
chain nearest to each.

======  ==============  ==================  ==================  ================================
Chain   Clock           Flip-flops, base    Flip-flops, clamp   Ports
======  ==============  ==================  ==================  ================================
0       ``clk_core``    850                 850                 ``scan_in[0]``, ``scan_out[0]``
1       ``clk_core``    850                 852                 ``scan_in[1]``, ``scan_out[1]``
2       ``clk_core``    850                 850                 ``scan_in[2]``, ``scan_out[2]``
3       ``clk_core``    850                 850                 ``scan_in[3]``, ``scan_out[3]``
4       ``clk_core``    850                 851                 ``scan_in[4]``, ``scan_out[4]``
5       ``clk_core``    850                 850                 ``scan_in[5]``, ``scan_out[5]``
6       ``clk_core``    850                 857                 ``scan_in[6]``, ``scan_out[6]``
7       ``clk_sample``  289                 289                 ``scan_in[7]``, ``scan_out[7]``
======  ==============  ==================  ==================  ================================

In shift, both clock pins carry the tester's 25 MHz clock in phase,
``test_mode`` and ``scan_enable`` are high and both resets are high. Each
scan port has a budget of 12 ns of the 40 ns period. A load takes at least
857 shift cycles in the clamp revision and 850 in the base. The shift
simulation through every chain passed with no mismatch on both databases
(1,716 cycles on the base in runs C4, R3 and R4, 1,730 on the clamp
revision in run E5 and 1,728 in runs R3 and R4) (Sonar Line Beamformer Front End:
Scan, Reset and Antenna Checks, section 1).

7. Views
========

7.1 Files
---------

``make handoff-base`` writes the base revision's views, ``make
handoff-eco`` the clamp revision's, and ``make handoff`` both. Each view is
written from the final database in an openroad session of its own. The
following table gives the files.

==========================================  =====================================================
File                                        Content and source
==========================================  =====================================================
``sas_beamformer.gds``                      copy of the final GDS, streamed by KLayout with the
                                            SRAM layouts
``sas_beamformer.lef``                      abstract (``write_abstract_lef
                                            -bloat_occupied_layers``), pins and obstructions
``sas_beamformer_pins.txt``                 pin order, by query of the block terminals
``sas_beamformer.v``                        netlist of the final database, fill cells left out
``sas_beamformer_CORNER.spef``              OpenRCX extraction, typical as extracted, slow and
                                            fast with capacitance scaled by 1.12 and 0.88
``sas_beamformer_CORNER.lib``               late timing view of the func mode, for max analysis
                                            (section 7.3)
``sas_beamformer_CORNER_early.lib``         early timing view of the func mode, for min analysis
``sas_beamformer_shift_CORNER.lib``         late timing view of the shift mode
``sas_beamformer_shift_CORNER_early.lib``   early timing view of the shift mode
``sas_beamformer_MODE.sdc``                 func and shift constraints at the block boundary,
                                            plain SDC
==========================================  =====================================================

CORNER is slow (1.08 V, 125 C), typ (1.2 V, 25 C) or fast (1.32 V, -40 C,
with the SRAM views at -55 C), and MODE is func or shift. Each timing view
is written and checked in a session that has only its own corner loaded.

7.2 Constraints
---------------

The delivered SDC is written by OpenSTA from the flow's constraints and the
final database, so it holds no ``source``, procedure, variable or condition.
Its port delays are numbers (section 3.2), and it sets no driving cell, which
is the chip's own. Before a hand-off folder is complete, a fresh ``sta``
session reads each SDC alone with the netlist and SPEF and must give every
port the flow's setup slack at slow and hold slack at fast within 5 ps. On
the databases of runs C3 and E5 the largest difference was 0.1 ps in both
modes and both revisions. The file
is exact for setup at the slow corner and hold at the fast corner. At the
typical corner, and for setup at fast and hold at slow, it keeps the slow
and fast arrivals, and it was not compared there.

7.3 Timing views
----------------

Each mode and corner has two Liberty views of the cell ``sas_beamformer``.
The chip reads the late view for max (setup) analysis and the early view for
min (hold) analysis of the same corner and mode, in OpenSTA for example:

.. code-block:: tcl

   read_liberty -corner slow -max sas_beamformer_slow.lib
   read_liberty -corner slow -min sas_beamformer_slow_early.lib

The shift views are read the same way with the delivered shift SDC. The two
views of a mode have the same setup and hold arcs at the inputs. At each
output the late view holds the latest clock-to-output path and the early
view the earliest, because one Liberty arc holds one delay. The late view
must therefore never be read alone for both analyses, because output hold
would then be judged on the latest path and read up to 1.088 ns too much
slack at ``sample_ready``.

The views are meant to be timed under the chip's own 5% derates on cell
delays, as the delivered SDC sets them. Their check arcs already hold the
block's derated internal paths, and the chip's derates act on the
clock-to-output arcs. Every input's setup and hold arcs are tables over the
transition at the input pin and at its clock pin, and every clock-to-output
arc is a table over the clock pin's transition and the load. The following
table gives the points of the tables.

=====================  ==========================================  ==============
Index                  Points                                      Last point
=====================  ==========================================  ==============
data input transition  0.005, 0.01, 0.02, 0.04, 0.07, 0.11, 0.16,  SDC data limit
                       0.23, 0.32, 0.45, 0.62, 0.85, 1.1 ns
clock pin transition   0.01, 0.02, 0.04, 0.07, 0.11, 0.16, 0.22,   SDC clock path
                       0.3 ns                                      limit
output load            0.001, 0.0234, 0.039, 0.0648, 0.108, 0.18,  as written
                       0.3 pF
=====================  ==========================================  ==============

An ``sg13g2_buf_16`` driver gives the block's inputs edges from 0.010 ns
(fast) and an ``sg13g2_buf_1`` edges up to 0.297 ns (slow, ``nav_first``,
whose pin carries 0.046 pF), so the points span the drivers that a chip
would use and the chip's own wires up to the SDC's limits. The load
dependence is that of the written model. With twice the delivered loads the
views of commit ``63f9766`` stayed within 0.4 ps of flat timing (Run Record:
Hand-off Views of the Base Revision, section 7).

The views are built for each mode and corner as follows.

#. ``write_timing_model`` writes a model of the final database under the
   delivered SDC of the mode. Its check arcs hold one value each, and its
   output arcs a table over the load.
#. Flat timing of the delivered netlist and SPEF and timing of the model
   under a top of the block's ports give the slack of every port, clock
   and edge at each pair of data and clock pin transition, with the ports
   as ideal ramps. Each table entry is the model's value moved by the
   model's slack above flat timing at that point. A check arc moves by the
   difference itself, and a clock-to-output arc by the difference over the
   derate that acts on it (1.05 late, 0.95 early).
#. An ideal ramp leaves out the resistance of a port's wire inside the
   block, which a view's single pin capacitance cannot hold. The views of
   step 2 are therefore timed with ``sg13g2_buf_4`` on every input and
   clock pin, and every table of a port arc is moved by its difference from
   flat timing with the same driver. For ``nav_first`` this is 6 ps.

Step 2 reads a port that reaches the registers of one clock only by the
slack of the port itself. Where a port reaches two clocks, as the resets do,
each clock's paths are searched, because a Liberty arc has a table for each
clock pin. On release run R5's base database both ways gave the same slack
within 0.1 ps as a path search of every port.

Before the hand-off folder is signed off, the views of every mode and
corner are timed against flat timing with the delivered SDC in three driver
cases: ``sg13g2_buf_4`` on every input and clock pin, ``sg13g2_buf_1`` on
every data input with ``sg13g2_buf_4`` on the clock pins, and
``sg13g2_buf_1`` on every input and clock pin (``make
handoff-check-views-base`` and ``-eco``, part of ``make signoff``). A view
may read at most 5 ps more and at most 0.15 ns less slack than flat timing
at any port. A missing view or report, a port that only one side times, an
unread line and a case with no port compared each fail the check. The
following table gives the largest difference, views minus flat slack, over
every port, clock, edge, corner and check, in run R16.

=====  ==========================  ==============  ==============
Mode   Drivers                     Base            Clamp
=====  ==========================  ==============  ==============
func   ``sg13g2_buf_4``            +0.1 / -0.1 ps  +0.1 / -0.1 ps
func   ``sg13g2_buf_1`` on data,   +1.8 / -2.5 ps  +1.7 / -2.6 ps
       ``sg13g2_buf_4`` on clocks
func   ``sg13g2_buf_1``            +1.8 / -2.5 ps  +1.8 / -2.6 ps
shift  ``sg13g2_buf_4``            +0.1 / -0.1 ps  +0.1 / -0.1 ps
shift  ``sg13g2_buf_1`` on data,   +2.3 / -2.7 ps  +2.4 / -2.6 ps
       ``sg13g2_buf_4`` on clocks
shift  ``sg13g2_buf_1``            +2.4 / -2.7 ps  +2.3 / -2.6 ps
=====  ==========================  ==============  ==============

Each revision compares 15,354 port slacks. In the base, the largest optimism
with ``sg13g2_buf_1`` is at a ``nav_first`` setup (func) and a
``scan_in[5]`` hold (shift), and the largest pessimism at ``rst_sample_n``
(func) and ``scan_in[3]`` (shift). On release run R5's databases, with
``sg13g2_buf_2``, ``sg13g2_buf_8`` or ``sg13g2_buf_16`` on every input and
clock pin, outside the check, the views stayed within
2.5 ps of flat timing in both revisions, both modes and every corner. The
views of release 1.1, whose input check arcs held one value each and whose
output arcs did not follow the clock edge, read up to 0.073 ns (base,
``rst_core_n``) and 0.076 ns (clamp, ``nav_first``) more setup slack than
flat timing at slow with ``sg13g2_buf_1`` on the data inputs. With that
driver on the clock pins as well they read up to 0.050 ns more output setup
slack (``sample_ready``), and shift mode had no view.

The check was seen to fail on a copy of the base views in which one entry
of ``nav_first``'s hold table (func, slow, early view, 0.32 ns data and
0.16 ns clock transition) was lowered by 0.05 ns. Only the case with
``sg13g2_buf_1`` on every pin reaches that entry, and make stopped with
exit 2:

.. code-block:: text

   FAIL   func  slow  sg13g2_buf_1      nav_first        clk_core   hold  rise optimistic by 0.0363 ns
   15372 port slacks compared, optimism limit 0.005 ns, pessimism limit 0.150 ns
   handoff_model_check: 1 failed

The command was ``make handoff-check-views-base
CHECK_VIEWS=DIR/MODE_CORNER.lib CHECK_EARLY_VIEWS=DIR/MODE_CORNER_early.lib``,
which checks other files with MODE and CORNER in their names.

On release run R5's base database, the views of both modes and their check
took 11.1 minutes, one session after another on 4 threads, against 3.0
minutes for the func views of release 1.1 and their check. ``make signoff``
thus takes about 8 minutes more for each revision, and less where make runs
two sessions at once.

The reset ports' setup arcs are moved onto the 8.0 ns bound of section 5,
so the chip must keep the delivered ``set_max_delay`` on them. Timed as a
plain setup check against the clock instead, they are pessimistic by about
the block's clock latency. The scan ports have no arc in the func views,
because their paths are false in that mode, and ``test_mode`` and
``scan_enable`` have none in either mode, because both SDC files hold them
constant. The clock pins keep the model's clock tree arcs as written, with
one value each and without the derates. They give the chip the block's
register arrivals for reports and are not compared.

8. Sign-off State
=================

Release 1.5 lays out both revisions of release 1.4 again with antenna
diodes and tie cells at the SRAM pins, so that the GDS meets the antenna
rule with the SRAMs' own wires and gates counted (Scan, Reset and Antenna
Checks, section 4). Run R15 built commit ``d9379b1`` from an empty
``build/`` with ``make signoff``: SIGNOFF PASS for both revisions, but the
clamp revision's clock arrival check failed on one leaf. Run R16 built
commit ``ec252f7`` on R15's build with ``make signoff``. Its clamp revision failed sign-off on one Metal2 notch at a
clock stub. Run R17 built commit ``df86a73`` on the same build with ``make
signoff`` (Run Record: Release 1.5, Runs R15 to R17): SIGNOFF PASS for both
revisions, and every project check of both passed. ``make release`` was not
run on release 1.5.

9. Not Signed Off
=================

The following items are outside sign-off or open.

* The path from ``rst_core_n`` through the clear of the core reset's
  synchronizer in the sample domain to ``sample_ready`` is not timed by
  sign-off (section 5 gives its delay from the project's own report).
* The timing views were compared with flat timing for drivers from
  ``sg13g2_buf_1`` to ``sg13g2_buf_16`` at the block's pins (section 7.3).
  A slower edge, as a long chip wire brings, is covered by their tables up
  to the SDC's transition limits, but was not compared with flat timing of
  such a wire.
* The IR figure assumes the TopMetal2 feed of section 4.2 along every
  strap; sign-off was not given the chip's own feed points.
* The clamp revision's ``clk_core`` arrivals were compared with the base's
  at slow and fast only (section 3.1): in run R16 the base sinks moved by
  at most +4.6 ps at slow and +1.8 ps at fast, and by +10.1 ps and +4.3 ps on the sinks of the 9 leaves that gained a new flop.
