.. ===========================================================================
.. s1_lane_count.rst : trial synthesis at two, three and four lanes
.. ===========================================================================

=========================================
Run S1: Trial Synthesis and Lane Count
=========================================

1. Runs
=======

The RTL at commit 7d9e0fa was synthesized with the project's ORFS settings
(``flow/config.mk``: slang front end, ``ABC_AREA = 1``, buffers removed after
ABC) at each lane count, flat and hierarchically, under
``build/synth_lanes_N/``. Cells are counted without buffers, tie cells and
the SRAM hold delay cells.

2. Results
==========

The following table gives the counts.

=======  ======================  ===================  ===========================
LANES    Cells, hierarchical     Cell area (mm2)      Cells, flat
=======  ======================  ===================  ===========================
2        44,906                  0.659                40,647 to 41,187
3        56,236                  0.789                52,301
4        66,707                  0.914                not run
=======  ======================  ===================  ===========================

At three lanes the hierarchical count breaks down as beam lanes about 6,900
each, correlator 9,400, delay generators 3,100 each, sequencer 4,400, egress
3,650, ingress 3,600, read network 3,500 and configuration 1,070.

3. Decision
===========

``LANES = 2`` comes nearest the 32,000-cell estimate and is used. It is still
about 29% over the estimate (41,187 flat). The plan's unit estimates were low
for the lanes (four 16 by 12 multipliers each), the correlator (884
accumulator flops and the receiver) and the egress FIFO (1,040 flops), and
they left out the wrappers' hold delay cells. The estimate is corrected to
about 41,000 logic cells at two lanes; the design is not cut to meet it. Two
lanes give 1,536 / 2 = 768 cycles per range sample, inside the 800-cycle need.
