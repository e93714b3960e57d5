.. ===========================================================================
.. p4_registered_ready.rst : placement with a registered sample_ready
.. ===========================================================================

================================================
Run P4: Placement with a Registered Sample Ready
================================================

1. Cause and Fix
================

After run P3 the only failing path was the feed-through from ``sample_first``
to ``sample_ready`` (-0.576 ns), which the port budgets cannot carry. The
ingress now raises ``sample_ready`` from a register, only for a word already
offered in the previous cycle, so the port takes at most one word in two
cycles. The bench still passes all 15 runs with 768 cycles per range sample.

2. Result
=========

The RTL of commit c1b72a7 was run through ``make place`` into
``build/flow/3_place.odb``. The following table compares it with P3.

====================================  ===========  ===========
Figure                                P3           P4
====================================  ===========  ===========
Setup WNS, slow, func (ns)            -0.576       +0.133
Setup TNS, slow, func (ns)            -0.576       0.000
Delay recursion loop slack (ns)       +1.970       +1.674
Standard cells                        48,820       48,455
Cell area (um2)                       789,736      785,350
Utilization, cells and macros (%)     50.8         50.8
====================================  ===========  ===========

The worst paths now run from ``beam_ready`` into the egress (+0.133 ns, 12
levels after the 4.2 ns input budget). The placed timing target of the plan
(within 0.42 ns of the period at the slow corner) is met.

.. code-block:: text

   setup WNS, slow (ns)                0.133
   setup TNS, slow (ns)                0.000
   delay loop slack, slow (ns)         1.674

3. Not Judged Here
==================

Clocks are ideal at placement, so hold is not repaired yet. The worst hold
slack read at this stage is -0.579 ns, from ``coefficient_write_data`` into
the coefficient SRAM, whose input hold time exceeds one delay cell at ideal
clocks. Hold is repaired after the clock tree.
