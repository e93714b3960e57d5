.. ===========================================================================
.. c1_clean_run.rst : clean run of the closing flow and the repair rounds
.. ===========================================================================

=======================================================
Run Record: Clean Run C1 and the Repair Rounds
=======================================================

1. Run
======

Run C1 was ``make signoff`` in a fresh clone of commit ``bc76b32`` with an
empty ``build/`` (``/var/cache/sas_clean/repo``), the first run of the
clock trunks of run ``m`` and of the repair stage of run ``rp`` inside
``make``. Synthesis to detailed routing took 20 minutes and gave the same
placement as run F2. The final stage then stopped with a segmentation
fault::

    Signal 11 received
     2# sta::Path::minMax(sta::StaState const*) const in /usr/local/bin/openroad.bin

The loop report read the slack of a path end after ``report_checks`` had
freed it. The order was changed (commit ``7da509b``, the old order crashes
on G1's database too), and the same make resumed at that commit; no stage
before the final one had changed.

2. Repair after the Clock Nets Move
===================================

The repair stage mended the 2 hold endpoints of the routed database
(-0.027 ns at fast) with 7 delay cells and 3 slew buffers, and its own
session then read +0.031 ns. Sign-off of the final database disagreed::

    FAIL  slack        34 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.043657 ns, network.counter_decode[1]$_DFF_PN0_/Q
           to network.lane_read_data[20]$_DFF_PN0_/D
      fail hold/func/fast_1p32V_m40C: -0.095557 ns, config_unit.coefficient_write_data[2]$_DFFE_PN0P_/Q
           to coefficients.memory/A_DIN[2]; 50 of 13327 endpoints miss
      fail hold/shift/fast_1p32V_m40C: -0.088223 ns, g_stave[11].memory.read_data[28]$_DFF_P_/Q
           to g_stave[11].memory.read_data[31]$_DFF_P_/SCD; 38 of 12460 endpoints miss

The flow's own final report gave the same figures. The stage routes every
net with the ``clock_double`` rule again, because the detailed router left
146 of them open when it started from their old wires (run ``rp``), and the
new clock routes moved the arrivals: the coefficient memory's clock pin now
arrives 0.30 ns after its data registers at the fast corner. Every other
check that ran passed: structure, equivalence, crossings, gate-level
simulation, RTL comparison, power, IR, clocks, routing, LVS, coverage and
mutants. DRC was stopped with the run.

Three ways of closing the repair were tried on C1's databases.

=====  ==============================================  =============================================
Trial  Change                                          Result (sign-off)
=====  ==============================================  =============================================
rp2    rule taken off the clock nets, their wires      2 clock nets open (``clknet_tree_341``,
       kept, only the touched nets routed again        ``clknet_tree_510``), Metal5 minimum area on
                                                       them; slack and slew met
rp3    a second round on sign-off's extraction of      setup -40 fs and hold -0.7 ps, one endpoint
       the first round's result, same margins          each; 149 delay cells; every other item met
C3     second round at 0.15 ns setup and 0.08 ns       see the run table
       hold margin
=====  ==============================================  =============================================

In rp3 the second round read +0.072 ns of setup on the path above before
its own routing, and the routed result 0.000 ns, so the second routing of
the clock nets still moved that path by 0.07 ns. The margins of the last
round now cover such a move.

3. Not Checked
==============

Runs rp2 and rp3 were judged by sign-off's parasitics, routing, slack,
electrical and antenna checks only. DRC did not run on C1.
