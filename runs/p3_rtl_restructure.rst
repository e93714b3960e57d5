.. ===========================================================================
.. p3_rtl_restructure.rst : RTL restructured for the slow corner
.. ===========================================================================

==============================================
Run P3: RTL Restructured for 120 MHz
==============================================

1. Cause
========

Run P2 left 72 failing endpoints, every one a long decision in the RTL: the
dispatch conditions and the status counters behind them, the lane product
stage, the configuration decode from ``nav_data``, the correlator's slot and
header comparisons and the egress output choice, plus one flush net from the
sample-reset synchronizer to every unit.

2. Fix
======

Dispatch conditions became registers set one cycle ahead, and dispatch only
selects between two precomputed next states. Counter events, the focus
multiplier, the phase product and the lane products were split over two
stages without adding latency where the schedule needs none. Each unit
registers its own copy of the sample-reset request. The beam, navigation and
sample ports were compared cycle by cycle with the previous RTL over every
test and stayed identical. The recursion loop was left as it was.

3. Result
=========

Both placements used the same flow (``build/rtl_f/flow_base`` before and
``build/rtl_f/flow`` after). The following table gives the slack of each
unit at the slow corner after placement.

==========================  ============  ===========
Unit                        Before (ns)   After (ns)
==========================  ============  ===========
sequencer                   -0.659        +1.216
egress                      -0.069        +0.121
correlator                  +0.531        +0.958
reference receiver          -0.101        +0.857
lane 0 / lane 1             -0.573/-0.250 +0.466/+0.782
delay generator 0 / 1       +0.767/+0.926 +1.876/+2.012
configuration               -0.215        +0.704
``sample_first`` to
``sample_ready``            -0.047        -0.576
==========================  ============  ===========

WNS went from -0.659 to -0.576 ns and TNS from -10.337 to -0.576 ns, with one
failing endpoint left. Logic cells rose from 41,187 to 42,130 and placed cell
area by 1.6%. The recursion loop's slack is +1.970 ns.

The one path left is the feed-through from ``sample_first`` to
``sample_ready``. With 11.3 ns of input and output budget on a 25 ns period,
about 1.65 ns remain for two port buffers, a gate and the wire, and its slack
moved between +0.27 and -0.82 ns with placement alone. It was removed in the
RTL by registering ``sample_ready`` (run P4).
