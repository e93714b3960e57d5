.. ===========================================================================
.. p1_first_placement.rst : first placements and timing-driven placement
.. ===========================================================================

=======================================================
Runs P1 and P2: First Placement on the Planned Floorplan
=======================================================

1. Setup
========

The RTL of commit 7d9e0fa, with the RTL writers' edits then in the working
tree, was synthesized at two lanes and taken through the project's
floorplan, pin, scan replacement, power grid and placement stages into
``build/flow/3_place.odb``. Timing is read at the slow corner in ``func``
mode with 5% derates, 3% setup uncertainty, ideal clocks and placement
parasitics.

2. P1: Placement Not Driven by Timing
=====================================

Global placement without timing left the sequencer's status counters at 38
logic levels behind the synchronized sample-reset request, whose fanout of
several thousand flops was built as chains of ``sg13g2_buf_1`` with 0.9 ns
stages:

.. code-block:: text

   setup WNS, slow (ns)               -8.640
   setup TNS, slow (ns)            -2557.748
   delay loop slack, slow (ns)         1.436

The SRAM capture registers sat up to 1.7 mm from their macros' pins. A later
P1 pass with the placement repair reached -5.172 ns (TNS -2,212 ns) at two
lanes and -9.98 ns at three.

3. P2: Timing-Driven Global Placement
=====================================

Timing-driven global placement, now in ``flow/scripts/place.tcl``, pulled
the capture registers to their pins and the lane logic together. The
following table gives the figures before and after.

====================================  ===========  ===========
Figure                                P1           P2
====================================  ===========  ===========
Setup WNS, slow (ns)                  -5.172       -0.659
Setup TNS, slow (ns)                  -2,211.9     -10.3
Delay recursion loop slack (ns)       1.737        1.946
Standard cells                        48,183       48,007
Utilization (%)                       50.7         50.5
====================================  ===========  ===========

The remaining misses were in the RTL: the sequencer's dispatch chain
(29 levels into ``blocks_without_reference``), the lane products, the
configuration decode, the correlator's header judging and the egress output
mux. They were fixed in the RTL (run P3). Hold was not repaired at this stage
and was not judged.
