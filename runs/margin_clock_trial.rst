.. ===========================================================================
.. margin_clock_trial.rst : sign-off margins and clock balance, run j
.. ===========================================================================

===================================================
Run Record: Sign-off Margins and Clock Balance
===================================================

1. Run
======

Run ``j`` took the netlist of the first full pass (``build/flow/1_synth.v``,
``LANES`` = 2) from the floorplan to the final views in ``build/flow_j/``,
with the fixes below, against the findings of trial run ``d`` (clock tree,
route and views). Its placement equals that of the full pass (setup WNS
+0.133 ns at the slow corner, 48,455 standard cells), apart from the names
of the tie nets. The detailed router ran on 8 threads, every other stage on
4. The sign-off command was run with a copy of the configuration that names
the files of ``build/flow_j``::

    signoff run build/flow_j/signoff_trial.toml -j 4 \
        --only timing,placement,macros,grid,routing,antenna --out build/flow_j/signoff

2. Causes and Fixes
===================

2.1 Nets without parasitics
---------------------------

Sign-off found no parasitics on 302 nets of run ``d``. All of them shared
their name with an instance: 275 tie nets made by ``split_ties`` in
``floorplan.tcl`` (``_148662__part10``) and 27 SRAM clock nets made by
``cts.tcl``, which a SPEF reader takes for pins of that instance. The tie
nets are now named ``NAME_partN_net``. ``cts.tcl`` had already been fixed.

2.2 Wire estimate
-----------------

The capacitance per layer of the extracted typical SPEF of run ``d`` was
fitted against the routed length on each layer of its DEF (3,968 signal
nets of at least 200 um, 27% rms residual). Metal2 to Metal4 came out 5 to
16% below the platform's values, but Metal5 at 0.186 fF/um against 0.086.
Nets longer than 800 um were estimated at a median of 0.80 of their
extracted capacitance, before the 12% of sign-off's slow corner. The read
network's nets from the hub to the stave channels run mostly on Metal5, as
does the one below, which broke the slew and capacitance limits::

    _048001_   Metal5 1,040 um, Metal4 596 um, Metal3 68 um   398 fF extracted (typ)

``cts.tcl`` and ``route.tcl`` now set the fitted capacitance, times 1.12 at
the slow and 0.88 at the fast corner, with the platform's resistance. The
global-route repair of run ``j`` then found 105 slew and 61 capacitance
misses and put 146 buffers on 161 nets (run ``d``: 95 and 39). Its setup
margin went from 0.05 to 0.1 ns, and its hold margin from 0.05 to 0.08 ns.

2.3 Clock tree
--------------

The extracted clock of run ``d`` spread from 2.217 ns (``g_lane[1]``, behind
its clock gate) to 2.949 ns at the slow corner. The late tail (144 sinks
above 2.80 ns) was the read registers and capture registers of the south
stave channels. Their leaf buffers sat in the channel, but the branch point
that fed them sat 1 mm away in the north band::

    clkbuf_leaf_389_clk_core_regs   x 1304.6  y  359.1  6 loads  2.947 ns
    clkbuf_6_9_0_clk_core_regs      x 1256.6  y 1394.8  8 loads  2.379 ns

The tree builder had moved the branch points that fall over the stave array
out of its blockages. ``cts.tcl`` now builds the tree with
``-no_obstruction_aware``, and the detailed placer moves those buffers into
the nearest rows, in the channels (largest move 286 um). In the placement
estimate after the tree, the latency of ``clk_core`` then spread from 2.26
to 2.98 ns (skew 0.71 ns) against 2.25 to 3.23 ns (0.97 ns) with the
builder's default, both on the estimate of section 2.2.

2.4 SRAM clock pins
-------------------

In run ``d`` the SRAM clock pin of ``g_stave[9]`` was driven by a copy of a
leaf buffer of another branch, clocked at 2.395 ns against a mean of
2.744 ns for its own registers, because the parents of its own leaves
already drove 8 loads. A clock pin on ``clk_core`` now joins the leaf net
that clocks most registers of its wrapper, where that leaf drives fewer than
8 loads. All 15 did in run ``j``. The 12 write ports on ``clk_sample`` still
get a copied leaf buffer, since their wrappers hold no ``clk_sample``
register.

2.5 Shift-mode crossings
------------------------

``shift.sdc`` had no crossing exceptions, so the first synchronizer stages
were held to hold checks between the two shift clocks::

    fail hold/shift/slow_1p08V_125C: -0.38784 ns (at least 0),
         ingress.write_pointer_gray[7]$_DFF_PN0_/Q to
         sequencer_unit.write_pointer_sync.first_stage[7]$_DFF_PN0_/D

The crossings now get the bound of ``func.sdc`` (8.0 ns,
``-ignore_clock_latency``) with ``set_false_path -hold``, to the same five
groups of first stages. In the shift session of ``cts_shift.tcl`` no first
stage is left below the hold margin (26 in the full pass).

2.6 Floorplan check
-------------------

``scripts/check_floorplan.tcl`` stopped on a routed database at its wire
check, and counted fill cells in the utilization. It now reads the layers of
each routed wire path by path, leaves out cells of LEF class ``CORE SPACER``
and ``CORE WELLTAP``, and traces scan chains through delay cells as well as
buffers. On the final database of run ``d`` it passed every item, with a
utilization of 52.4% (156,747 fill cells left out). It still fails on a bad
input: on ``build/flow_j/2_floorplan.odb`` (before placement) it failed 10
items and exited 1, and on a missing database it stopped with ``ORD-0007``.

3. Results
==========

The following table gives the figures of run ``d`` (older netlist), of the
full pass in ``build/flow`` (same netlist as run ``j``, scripts before these
fixes) and of run ``j``. Sign-off figures come from the command above, the
others from ``finish.tcl`` (capacitance scaled as sign-off scales it) and
from ``scripts/clock_report.tcl`` on the extracted SPEF. For the full pass
the sign-off run had not ended when this was written.

======================================  ==========  ==========  ==========
Figure                                  Run d       Full pass   Run j
======================================  ==========  ==========  ==========
Nets without parasitics (sign-off)      302         not run     0
Global route WNS before repair (ns)     -0.821      -0.276      -0.966
Global route WNS after repair (ns)      -0.168      0.055       0.064
Router violations                       0           0           0
Setup WNS, slow (ns)                    -0.582      0.258       0.301
Hold WNS, fast (ns)                     -0.067      -0.102      -0.007
Hold TNS, fast (ns)                     -0.173      -1.218      -0.011
Shift hold WNS, slow (sign-off, ns)     -0.388      not run     pass
Worst slew, slow (ns)                   4.131       3.01        2.586
Worst capacitance, slow (fF)            842         380         301.1
Worst fanout (sign-off)                 16          not run     pass
Clock pin slew, typ (sign-off, ps)      258.8       not run     pass
Insertion delay, slow (ns)              2.949       3.260       3.120
Skew, slow (ns)                         0.732       0.886       0.819
SRAM lead, slow (ns)                    0.371       0.093       0.046
Insertion delay, fast (ns)              1.467       1.580       1.539
Skew, fast (ns)                         0.446       0.465       0.463
SRAM lead, fast (ns)                    0.239       0.068       0.026
Utilization, routed (own check)         stopped     not run     52.7%
======================================  ==========  ==========  ==========

The global-route figures of run ``j`` are on the new estimate, which reads
0.69 ns worse than the old one before repair. The worst slew of run ``j`` at
a logic pin is 2.586 ns (``fanout13288/A``), and at an SRAM input 0.707 ns
(``g_stave[5]`` ``A_MEN``, limit 0.595). The signoff verdict of run ``j``
was::

    PASS  placement, antenna, parasitics, corners, routing, grid, macros,
          constrained, clocks, exceptions, sdc
    FAIL  slack        hold/func/fast_1p32V_m40C: -0.004039 ns,
                       correlator_unit.sum_real[9]$_DFF_P_/Q to
                       correlator_unit.data_tag[7]$_DFF_PN0_/SCD; 2 endpoints
    FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over
                       capacitance/func/slow_1p08V_125C: place9928/X 301.1 fF
                       slew/func/typ_1p20V_25C: g_stave[9].memory.memory/A_CLK
                       0.5527 ns (at most 0.476)
    figures: setup_slack_ns=0.30072 hold_slack_ns=-0.004042

The following table gives the stage times of run ``j``. The detailed route
includes two antenna rounds (23 nets, then 2).

=========================  ========
Stage                      Time (s)
=========================  ========
``place.tcl``              268
``cts.tcl``                108
``cts_shift.tcl``          48
``route.tcl``              571
``detail_route.tcl``       1,604
``finish.tcl``             70
sign-off (six groups)      350
``clock_report.tcl``       46
=========================  ========

4. Open
=======

The clock of run ``j`` still misses two of the project's limits at the slow
corner: insertion delay 3.120 ns against 3.0 and skew 0.819 ns against 0.6.
Without obstruction awareness the long leaf wire moved rather than went
away. A branch buffer was legalized into the south channel, 600 um from the
leaf that it feeds in the channel above::

    clkbuf_leaf_417_clk_core_regs   x 1314.7  y  967.7  8 loads  3.118 ns
    clkbuf_7_19_0_clk_core_regs     x 1300.8  y  366.7  4 loads  2.833 ns
    clkbuf_5_4_0_clk_core_regs      x 1326.7  y  952.6  4 loads  2.443 ns

Moving each branch buffer with two or more loads to the centre of its loads
before legalization was tried once at the clock tree stage (17 buffers
moved). Its estimate was worse (latency 2.38 to 3.23 ns, skew 0.84 ns), and
it was not kept. The builder still roots its tree at the centre of the
sinks, reached from the ``clk_core`` pin through a buffered trunk and delay
buffers (0.96 ns to ``clk_core_regs`` in run ``j``), so the tree of the plan,
rooted at the pin with repeaters about every millimetre, is still not built.
The earliest sinks are the correlator's capture registers behind their clock
gate (2.301 ns).

Hold misses by 0.004 ns at the fast corner on two endpoints, the worst a
scan data pin (``correlator_unit.data_tag[7]``), and the flow's own report
agrees (-0.007 ns). Eight pins break the slew limit at the slow corner: SRAM
inputs (``g_stave[5]`` ``A_MEN`` at 0.707 ns against 0.595) and a few repair
buffers (2.59 ns against 2.51). The write clock pin
of ``g_stave[9]`` (``A_CLK``, on a copied leaf buffer of ``clk_sample``) has
0.55 ns of slew at the typical corner against 0.476.

The sign-off command read the changed ``shift.sdc`` for the full pass too,
since the pass reached its hand-off views after the change.

Not run on run ``j``: the function, logic, crossings, power, drop and deck
checks of the sign-off command, the scan shift and reset checks, and the
Liberty views. The wire estimate of section 2.2 was fitted on run ``d``
alone, and ``cts_shift.tcl`` still repairs on the platform's values.
