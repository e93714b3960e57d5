.. ===========================================================================
.. f1_first_full_pass.rst : first full pass to GDS and sign-off
.. ===========================================================================

==============================================
Run F1: First Full Pass to GDS and Sign-Off
==============================================

1. Run
======

``make signoff`` took the placed database of run P4 (RTL of commit
c1b72a7, two lanes) through the clock tree, global and detailed routing,
fill, GDS and the hand-off views in ``build/flow/``, then ran
``signoff run signoff/sas_beamformer.toml`` and the project's own checks.
The clock tree and global route stages ran with earlier, uncommitted
versions of their scripts, from before the fixes of trial run ``d``; the
detailed route and later stages used the versions of commit 25c530d. The full run took
about 50 minutes to GDS and 40 minutes of sign-off, with DRC the longest
check.

2. Layout Figures
=================

The following table gives the figures of the routed block.

====================================  =========================================
Figure                                Value
====================================  =========================================
Standard cells, without fill          52,365
Cell area                             896,907 um2
Macro area                            2,201,187 um2
Core                                  2,970.24 by 1,980.72 um (5.883 mm2)
Utilization, cells and macros         52.7%
Global route overflow                 0 (19.1% of resources used)
Router violations                     0
Antenna nets                          1 (``net12017``, Metal2, ratio 505)
Wire length                           4.84 m
====================================  =========================================

3. Sign-Off Results
===================

The following table gives each check that did not pass, with the tool's
line and the cause. Lock, design, bench, coverage, mutants, size,
placement, grid, macros, routing, LVS, corners, sdc, constrained and
exceptions passed.

============  ============================================================  ===================================================
Check         Tool's line (shortened)                                       Cause
============  ============================================================  ===================================================
structure,    ``Cannot add cell '\_152379__part1' because a signal with     The tie split at floorplan named 306 nets like
equiv,        the same name was already created``                          their cells, so the final netlist does not load.
crossings,                                                                  Fixed in ``floorplan.tcl`` for the next pass.
gatesim,
power, ir,
rtl
parasitics    ``306 of 52233 loaded nets have no or partial parasitics``    the same tie nets
antenna       ``net12017 on Metal2 at _120473_/A2 (ratio 505.19, at most    one net left after two repair rounds
              200.00)``
electrical    ``slew ... rotated_q[5] ... 3.013 ns (at most 2.507)``;       long read-network and lane nets repaired against
              ``capacitance ... place8827/X 384.2 fF (at most 300)``        the platform's Metal5 capacitance, half the
                                                                            extracted value
slack         ``hold/func/fast: -0.083764 ns ... ref_first to               input hold at the reference port and one SRAM
              correlator_unit.receiver.spare_first``, 23 endpoints;         enable; setup is met at every corner in both modes
              typical -0.029 ns
clocks        ``slew/func/typ: 253.5 ps (at most 150),                      a long leaf wire in the stave channel
              g_stave[6].memory.read_data[1]/CLK``
============  ============================================================  ===================================================

Because the final netlist did not load, the checks in the first row were run
again on a copy of the routed database with those 306 nets renamed
(``build/pass1_named/``), which changes no shape. On that copy structure,
equiv and gatesim passed, power was 69.1 mW on the workload and the static
drop 0.13% (fed along the TopMetal1 pins), crossings passed every crossing
and failed only a configuration entry that matched nothing (since removed),
and rtl reported 934 of 6,416 registers whose next state differs from the
RTL, clustered at the modulo-12 stave counter.

The checks that passed printed, among others:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 2797 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  sdc          23 of 23 items passed, 458 s
   PASS  constrained  19 of 19 items passed, 433 s
   PASS  ir           2 of 2 items passed, 498 s      (renamed copy)
   PASS  power        4 of 4 items passed, 335 s      (renamed copy)

Setup passed at the slow, typical and fast corners in both modes, so the
port budgets hold for setup; the only port-path miss is the hold of
``ref_first`` at the fast corner.

4. Project Checks
=================

The check loop of ``make signoff`` began to rebuild the layout, because a
flow script had been edited during the sign-off run, and was stopped. The
loop now holds the judged database. The four checks were then run by hand
on a copy of F1's database (``build/f1_keep/``).

=================  ==========================================================
Check              Result
=================  ==========================================================
floorplan          every item passes but the outline, since F1 predates the
                   frozen outline; utilization 52.7%, 156,201 fill cells
                   left out
clock              insertion 3.260 ns and skew 0.886 ns at slow (fail),
                   1.580 and 0.465 ns at fast; SRAM lead 0.093 ns
scan shift         8 chains traced, 6,240 of 6,240 scan flops on chains
reset X check      no control output unknown after reset (RTL)
=================  ==========================================================

5. Clock Tree
=============

The tree builder rooted the core tree at the sink centre, reached from the
pin by a buffered trunk, not at the pin as planned. The flow's report read
2.15 to 3.26 ns of insertion delay at the slow corner, 1.11 ns of skew, with
the latest sinks at the capture registers in the stave channels.

6. Next
=======

Trial run ``j`` (``runs/margin_clock_trial.rst``) fixed the tie names, the
capacitance estimate used by repair and the shift crossings, and brought
the slow-corner setup to +0.301 ns and the fast-corner hold to -0.004 ns
with sign-off's parasitics. Insertion delay (3.12 ns) and skew (0.82 ns)
still need the pin-rooted tree of the plan.
