.. ===========================================================================
.. cluster_clock_tree.rst : trunk by query and cluster trees, run m
.. ===========================================================================

===============================================
Run Record: Clock Trunk by Query, Cluster Trees
===============================================

1. Run
======

Run ``m`` took a copy of the placed database of run F2
(``build/flow_f2/3_place.odb``, the frozen RTL on the frozen outline) from
the clock tree stage to the final views in ``build/flow_ct/t8/``, with the
``cts.tcl``, ``cts_trunk.tcl`` and ``cts_shift.tcl`` of this record, and
``route.tcl`` and ``finish.tcl`` unchanged. Every stage ran on 4 threads.
The detailed route ran from a copy of ``detail_route.tcl`` whose only change
is ``set_thread_count 4`` in place of 8, so the main flow's routing of the
same tree can differ in detail. The clock figures come from
``scripts/clock_report.tcl`` on the extracted SPEF files of
``build/flow_ct/t8/handoff``. Variants of the tree were judged at the clock
tree stage on the wire estimate of section 2.3 (``build/flow_ct/t1`` to
``t9``), and only run ``m`` was routed.

Run G1, the main run of the trunk of trial run ``l`` on the same placement,
is the starting point: it met the specification's limits at the slow
corner by 8 ps of insertion delay and 17 ps of skew::

    pass   insertion_delay/slow           2.992 ns (earliest 2.409), limit 3.00
    pass   skew/slow                      0.583 ns, limit 0.60
           late    2.992 ns  x    93.1 y   404.5  g_stave[7].memory.read_data[1]$_DFF_P_/CLK

2. Causes and Fixes
===================

2.1 The latest branch
---------------------

In run G1 a lane register was 14 cells from the ``clk_core`` pin: five
trunk repeaters (two of them 280 and 640 um apart up the ingress strip), the
gate tap, two levels that the tree builder put under that tap because it
fed 10 gates, the clock gate and five levels of the builder's H-tree below
it. Every other tap was padded to meet it, the ingress tap with 24 delay
buffers, and that tap held the latest sinks once routed.

The east region's clock gates now hang on a hub at their centre, fed from
the north channel spine node through a repeater of their own, so the hub is
three repeaters from the pin. The lane and delay generator gates drive
their cluster trees (section 2.2) from a buffer beside the gate, and a lane
register is 8 cells from the pin. The egress gates (63 registers each)
share a feed buffer per group of 8, which their shallower trees make up.
Before any padding, the latest lane register arrived at 2.16 ns at the
slow corner against 3.01 ns in the tree of run G1, both on the tree stage's
former estimate (Metal4's own values).

2.2 Cluster trees in place of the builder
-----------------------------------------

The tree builder's subtrees left up to 0.20 ns of spread inside one region
tap (``band_east``, 502 sinks) and used ``sg13g2_buf_16`` every 200 um
(1,648 of them on ``clk_core`` in run G1). Every tap and every gate now
heads a cluster tree: the sinks are halved along the longer side of their
bounding box into groups of at most 8 under an ``sg13g2_buf_8``, and those
buffers again under ``sg13g2_buf_16`` until at most 8 loads remain. The
SRAM clock pins are ordinary sinks of these trees and join the leaf of the
registers beside their pins. The widest spread inside a region tap fell to
0.09 ns at the tree stage (0.12 ns inside a lane gate's tree), and
``clk_core`` needs 995 buffers against 1,915, delay buffers included.

2.3 Wire estimate fitted to extraction
--------------------------------------

The extracted arrivals of run G1 were compared with the tree stage's
placement estimate on the same database, stage by stage. Short stages
agreed within 5 ps, but each trunk stage of about 1.2 mm read 0.05 ns slow
(0.299 against 0.247 ns), and the whole tree 0.267 ns late on average at
the slow corner. Padded branches, which are mostly cell delay, were read
correctly, so after routing they arrived last. Clock wires are now
estimated with half the resistance and 0.9 of the capacitance of Metal4,
the best of eight pairs tried on run G1 (per-branch error range 0.159 ns
against 0.227 ns).

2.4 Balance
-----------

Balancing on the sum of the slow and fast arrivals left the padded ingress
tap 0.2 ns late at the slow corner, because a chain of ``sg13g2_buf_2`` is
2.4 times slower there than at the fast corner and the trunk about 2.0
times. Branches are now compared on the slow arrival plus a quarter of the
fast one. A target that followed the latest branch rose by about 0.1 ns a
round, since some branch always overshot by a fraction of a buffer, and the
latest sink ended at 2.65 ns at the tree stage against 2.16 ns before
padding. The target is now fixed before any padding, and each gap is
rounded to whole buffers. A chain
inserted at one spot gained 0.18 ns once the legalizer spread it, so each
round now legalizes before the next one measures.

2.5 Sample clock and shift session
----------------------------------

``clk_sample`` took the builder's tree from its pin and reached 2.261 ns
with 0.634 ns of skew in run G1, because 32 ingress registers (the
discarded-word counters) sit in the east region and the 12 write clocks hung
on copies of ingress leaves.
It now takes the same spine and regions from its own pin, with a tap for
each channel third's two write clocks. ``cts_shift.tcl`` repaired the shift
paths on the platform's wire values, which put 488 delay cells on scan
data pins in run G1, and 412 on the tree of this record at its tree stage
(``build/flow_ct/t6``). On the estimate of section 2.3 it inserted one.

3. Results
==========

The clock report of run ``m`` on its extracted parasitics::

    clk_core: 5965 sinks, 15 SRAM clock pins, extracted
    pass   insertion_delay/slow           2.103 ns (earliest 1.814), limit 3.00
    pass   skew/slow                      0.290 ns, limit 0.60
           early   1.814 ns  x  2005.0 y  1712.3  sequencer_unit.focus_target[8]$_DFF_PN0_/CLK
           late    2.103 ns  x  1784.2 y  1001.7  g_stave[5].memory.read_data[8]$_DFF_P_/CLK
    pass   sram_lead/slow                 0.005 ns at g_stave[11].memory.memory/B_CLK, limit 0.10
    pass   insertion_delay/fast           1.001 ns (earliest 0.832), limit 3.00
    pass   skew/fast                      0.169 ns, limit 0.60
           early   0.832 ns  x  2048.2 y  1780.4  config_unit.next_previous_length[6]$_DFFE_PN0P_/CLK
           late    1.001 ns  x  2804.2 y  1062.2  egress.g_entry[8].stored[52]$_DFF_PN0_/CLK
    pass   sram_lead/fast                 0.007 ns at g_stave[11].memory.memory/B_CLK, limit 0.10
    clock_report: all passed

The latest sinks at the slow corner are the read registers of the
``north_east`` channel tap, which was padded with 7 delay buffers, and the
earliest the sequencer and configuration registers of ``band_east`` (3
buffers). The ingress tap, padded most (15 buffers), held the latest sinks
of run G1 and now ends 0.07 ns below the latest. The estimate
of section 2.3 read run ``m`` 0.029 ns late on average at the slow corner
and 0.079 ns early at the fast corner, with a per-branch error from -0.12 to
+0.09 ns at the slow corner, so the skew grew from 0.218 ns at the tree
stage to 0.290 ns.

The following table compares run ``m`` with runs F2 and G1. The
``clk_sample`` and shift-mode figures come from OpenSTA on the same
database and SPEF files, with ``func.sdc`` and ``shift.sdc``, the others
from ``clock_report.tcl`` and ``finish.tcl``.

==========================================  ==========  ==========  ==========
Figure                                      Run F2      Run G1      Run m
==========================================  ==========  ==========  ==========
``clk_core`` insertion delay, slow (ns)     3.201       2.992       2.103
``clk_core`` skew, slow (ns)                1.039       0.583       0.290
``clk_core`` insertion delay, fast (ns)     1.559       1.277       1.001
``clk_core`` skew, fast (ns)                0.535       0.207       0.169
SRAM lead, slow (ns)                        0.022       0.018       0.005
``clk_sample`` insertion delay, slow (ns)   2.222       2.261       1.384
``clk_sample`` skew, slow (ns)              0.588       0.634       0.268
``clk_sample`` insertion delay, fast (ns)   1.113       1.137       0.676
``clk_sample`` skew, fast (ns)              0.360       0.394       0.149
Cells from the pin to a lane register       n/a         14          8
``clk_core`` clock buffers                  n/a         1,915       995
Delay buffers, both clocks                  0           180         143
Scan hold delay cells                       243         488         1
Setup WNS, slow (ns)                        +0.180      +0.169      +0.349
Hold WNS, slow (ns)                         +0.115      +0.095      +0.083
Hold WNS, fast (ns)                         -0.042      +0.026      -0.028
Shift hold WNS, slow and fast (ns)          n/a         +0.268,     +0.234,
                                                        +0.046      +0.046
Router violations                           0           0           0
==========================================  ==========  ==========  ==========

Global routing ended without overflow, at -1.122 ns of setup before its
repair and +0.144 ns after it (run G1: -1.306 and +0.101). The following
table gives the stage times.

=========================  ========
Stage                      Time (s)
=========================  ========
``cts.tcl``                70
``cts_shift.tcl``          33
``route.tcl``              432
detailed route, 4 threads  2,050
``finish.tcl``             87
``clock_report.tcl``       41
=========================  ========

4. Open
=======

Hold misses by 0.028 ns at the fast corner on two inputs of the reference
memories (``correlator_unit.receiver.g_memory[0].bank_memory.memory/A_DIN[7]``
and ``g_memory[1]`` ``A_DIN[62]``), the endpoints that run F2 missed by
0.042 ns and run G1 met by 0.026 ns. The memory of bank 0 hangs on the
``band_west`` tap and its launching register (``receiver.memory_data[7]``)
on ``band_middle``, so their clock paths part at the north band spine node
and the 5% derates apply to both branches. Bank 1 and its launching
register share the ``band_middle`` tap. The repair on the global routes
left every hold endpoint at +0.081 ns or more on its own estimate, so the
miss comes from the difference between that estimate and the extraction.
The repair on sign-off parasitics (section 2.4 of the Clock Tree, Routing
and Hand-off document) was not run on run ``m``.

Not run on run ``m``: the sign-off command, DRC, LVS, the scan shift and
reset checks, and the hand-off Liberty views. The shift-mode figures above
come from OpenSTA, not from sign-off. The wire estimate of section 2.3 was
fitted on run G1 alone, and ``route.tcl`` still estimates clock wires with
Metal4's own values. The committed ``cts_trunk.tcl`` derives two values
that run ``m`` took as fixed numbers (the lower edge of the north band
region and the height of the ``clk_sample`` root). Rerun at the tree stage
(``build/flow_ct/t9``), it moves one east region register from
``east_middle`` to ``east_north`` and the ``clk_sample`` root 12 um up. The
``clk_core`` estimate is unchanged to the picosecond and ``clk_sample``
arrives 8 ps earlier.
