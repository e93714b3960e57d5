.. ===========================================================================
.. trunk_clock_trial.rst : pin-rooted core clock trunk, run l
.. ===========================================================================

==============================================
Run Record: Pin-rooted Core Clock Trunk
==============================================

1. Run
======

Run ``l`` took a copy of the placed database of run ``j``
(``build/flow_j/3_place.odb``, 48,455 standard cells) through the clock tree
stage in ``build/flow_l/``, with ``cts.tcl`` patched to source
``flow/scripts/cts_trunk.tcl`` in place of its own call to the tree builder
(``build/flow_l/cts_trunk.patch``). Every tool ran on 4 threads. Two versions
were run, as the following table gives.

=========  ====================================================================
Run        Content
=========  ====================================================================
``l1``     trunk and 15 taps, all clock gates on one east tap, taps balanced
           on the slow corner alone (report ``build/flow_l/run1_report``)
``l2``     as delivered: gate taps split, small taps off the builder's list,
           balance on the sum of both corners (``build/flow_l``)
=========  ====================================================================

2. Causes and Fixes
===================

2.1 Trunk to the sink centre
----------------------------

The tree builder roots its H-tree at the centre of the sinks and reaches it
from the ``clk_core`` pin through a buffered trunk (0.96 ns in run ``j``).
``cts_trunk.tcl`` now builds a trunk of its own from the pin, with
``sg13g2_buf_16`` repeaters placed by script at most 1.2 mm apart. The spine
climbs the ingress strip, and branches run along the row bands of both stave
channels and the north band, one of them on to the east region. Every
``clk_core`` load is moved to the tap of its region (three taps in each
channel and in the north band, three in the east region, one for the ingress
strip) and the clock gates to taps of their own. The builder then runs with
``-clk_nets`` on the tap nets, the gated nets and ``clk_sample``. Taps with
at most 8 loads (ingress strip, the correlator gates and the lane gates) are
left off that list and drive their loads directly.

2.2 Tap balance
---------------

The builder balances each listed net alone, so the latest sink of each tap
arrived between 1.08 ns (``south_west``) and 2.97 ns (``gates_east``) in the
tree stage's estimate of run ``l1``. Buffers (``sg13g2_buf_2``) are now put in front of
the early clock gates and then in front of the early taps, in rounds, until
every branch is within 0.15 ns of the latest. In run ``l1`` the taps were
matched at the slow corner, and the skew at the fast corner grew to
0.762 ns, because a buffer chain is about 2.1 times slower at the slow
corner and the trunk wire about 1.7 times. Run ``l2`` matches the sum of the
slow and fast arrivals, which splits that error between the corners, and it
needed 127 delay buffers against 194.

3. Results
==========

The following table compares the tree of run ``j`` (``build/flow_j``) with
runs ``l1`` and ``l2``. The clock figures come from
``scripts/clock_report.tcl`` on the placement estimate of the tree stage's
database (``4_2_cts_func.odb``), which uses the platform's wire values and
reads about 0.6 ns later than the extracted tree of run ``j``. The repair
figures come from the tree stage's log.

======================================  ==========  ==========  ==========
Figure                                  Run j       Run l1      Run l2
======================================  ==========  ==========  ==========
Insertion delay, slow (ns)              3.697       3.559       3.282
Skew, slow (ns)                         0.669       0.635       0.483
SRAM lead, slow (ns)                    0.055       0.057       0.072
Insertion delay, fast (ns)              2.291       2.127       1.940
Skew, fast (ns)                         0.519       0.762       0.614
SRAM lead, fast (ns)                    0.067       0.081       0.086
Latency in the stage's estimate (ns)    2.26-2.98   2.38-2.91   2.21-2.71
Delay buffers on the trunk              none        194         127
Hold buffers                            998         656         584
Setup WNS after repair, slow (ns)       +0.123      +0.052      +0.074
======================================  ==========  ==========  ==========

The tree stage's databases of runs ``j`` and ``l2`` were also routed
globally with the layers and adjustments of ``route.tcl``, without its
repair, and their parasitics were written from the global routes with the
tree stage's wire values (``estimate_parasitics -global_routing
-spef_file``, in ``build/flow_l/before_grt`` and ``build/flow_l/run2_grt``).
Both routed without the congestion error. The following table gives the
figures of ``scripts/clock_report.tcl`` on these files, next to the
extracted figures of run ``j``.

======================================  ==========  ==========  ==========
Figure                                  Run j,      Run j,      Run l2,
                                        extracted   global      global
                                                    route       route
======================================  ==========  ==========  ==========
Insertion delay, slow (ns)              3.120       4.061       2.934
Skew, slow (ns)                         0.819       1.344       0.442
SRAM lead, slow (ns)                    0.046       0.055       -0.005
Insertion delay, fast (ns)              1.539       2.016       1.192
Skew, fast (ns)                         0.463       0.856       0.174
SRAM lead, fast (ns)                    0.026       0.025       -0.001
======================================  ==========  ==========  ==========

The global-route estimate reads run ``j`` 0.94 ns later than its extraction.
Its latest sinks there are the read registers of the ``g_stave[2]`` channel
behind the branch buffer named in section 4 of the Run Record: Sign-off
Margins and Clock Balance, whose leaf wire crosses a stave memory. Run ``l2`` passes every item of the
script on this estimate::

    pass   insertion_delay/slow           2.934 ns (earliest 2.492), limit 3.00
    pass   skew/slow                      0.442 ns, limit 0.60
    pass   skew/fast                      0.174 ns, limit 0.60
    clock_report: all passed

Its latest sinks there are the stave read registers in the ingress strip
(``g_stave[0].memory.read_data[0]``, 2.934 ns) on the ingress tap, which
carries the longest delay chain. The earliest are the sequencer registers in
the east region (2.492 ns).

4. Open
=======

The trunk of run ``l2`` has not been routed in detail and extracted, so
its figures rest on estimates. On the placement estimate it still misses
insertion delay (3.282 ns) at the slow corner and skew (0.614 ns) at the
fast corner, and on the global-route estimate it passes with 0.066 ns to
spare on insertion delay.

The latest branch is set by the gated lane subtrees in the east region
(``g_lane[0].lane_unit.gated_clk``, 4 to 5 levels, 607 um of mean sink
wire), and every other tap is delayed to meet it. Before the balance the
ingress tap was 2.55 ns short of it on the sum of both corners, and the
channel taps 1.4 to 2.4 ns. Their chains hold the latest sinks once the
wires are routed. Balancing on an
estimate close to the routed one, or feeding the lane gates from a shorter
branch, would lower the insertion delay and the number of delay buffers.

The repeater coordinates and tap boxes are fixed numbers taken from the
floorplan and must follow any change of it. Section 1.1 of the Clock
Tree, Routing and Hand-off document still describes the builder's tree, and ``cts.tcl`` sources the trunk only
with the patch applied. ``cts_shift.tcl``, the global-route repair and the
sign-off run were not run on this tree, and neither were the fast corner's
hold after routing and the ``clk_sample`` tree, which the builder now gets
as a listed net.
