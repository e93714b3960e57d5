.. ===========================================================================
.. g1_trunk_routed.rst : pin-rooted trunk routed and extracted, run G1
.. ===========================================================================

=============================================
Run Record: Pin-rooted Trunk Routed (Run G1)
=============================================

1. Run
======

Run G1 took the placed database of run F2 (frozen RTL, frozen outline, the
same placement) through the clock tree stage of commit 5ebff80, with the
pin-rooted trunk of trial run ``l``, and on through global and detailed
routing, the final stage and the hand-off views (``make handoff``,
``build/flow``, 4 threads and 8 for detailed routing, 40 minutes). Sign-off
then ran every check but the testbench, gate-level simulation, coverage,
mutants and the RTL comparison (``build/signoff_g1``), and DRC and LVS in a
run of their own (``build/signoff_g1_decks``). The clock, floorplan and scan
scripts ran on its final database (``build/g1_checks``).

2. Results
==========

The trunk met both clock targets once routed and extracted, with little to
spare at the slow corner::

    clk_core: 5965 sinks, 15 SRAM clock pins, extracted
    pass   insertion_delay/slow           2.992 ns (earliest 2.409), limit 3.00
    pass   skew/slow                      0.583 ns, limit 0.60
           late    2.992 ns  x    93.1 y   404.5  g_stave[7].memory.read_data[1]$_DFF_P_/CLK
    pass   insertion_delay/fast           1.277 ns (earliest 1.070), limit 3.00
    pass   skew/fast                      0.207 ns, limit 0.60

The latest sinks are the stave read registers in the ingress strip on the
ingress tap, the earliest the sequencer and read network registers of the
north band's east tap. The global-route estimate of trial ``l`` read
2.934 ns and 0.442 ns, so the routed tree came out 0.06 ns later with
0.14 ns more skew.

Sign-off found hold met at every corner in both modes (+0.026 ns at the
fast corner in ``func``), setup met (+0.169 ns at slow), and one open
class::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst
                 g_stave[6].memory.memory/B_MEN 0.6598 ns (at most 0.5952),
                 g_stave[6].memory.memory/B_ADDR[0] 0.6326 ns (at most 0.5952)

The slack check failed only because its pending row no longer covers a
miss. The following table compares runs F2 and G1.

==================================  ===============  ===============
Figure                              Run F2           Run G1
==================================  ===============  ===============
Insertion delay, slow (ns)          3.201            2.992
Skew, slow (ns)                     1.039            0.583
Insertion delay, fast (ns)          1.559            1.277
Skew, fast (ns)                     0.535            0.207
Setup WNS, slow (ns)                +0.180           +0.169
Hold WNS, fast (ns)                 -0.042           +0.026
Slew misses, slow                   4 pins           6 pins
Power on the workload (mW)          n/a              67.7
Static IR drop                      passes           0.126%
Utilization                         52.1%            52.1%
DRC                                 not run          3 of 3
LVS                                 12 of 12         12 of 12
==================================  ===============  ===============

3. Open
=======

The slack at the clock targets is 8 ps and 17 ps at the slow corner, less
than a routing detour or the ECO can take. The slew misses moved from the
decode net of F2 to one stave memory's read address and enable pins, whose
Liberty limit (0.595 ns) is far below the cells' own. DRC passed on
G1's GDS (3 of 3, 42 minutes), as did LVS (12 of 12).
