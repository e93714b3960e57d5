.. ===========================================================================
.. f2_frozen_pass.rst : frozen RTL on the frozen outline to GDS
.. ===========================================================================

=================================================
Run F2: Frozen RTL on the Frozen Outline to GDS
=================================================

1. Run
======

``make handoff`` took the frozen RTL (commit 0242ff3) from synthesis to
GDS and the hand-off views on the frozen outline (core 2,989.44 by
1,992.06 um), with the flow fixes of trial run ``j`` (tie net names,
capacitance fitted to extraction for repair, shift crossings) and the tree
builder's clock tree of commit b09d01d. The pin-rooted trunk of run ``l``
was committed after this run's clock tree stage and is not in it. Sign-off
then ran every check but DRC, coverage and mutants
(``build/signoff_f2/``); DRC takes about 47 minutes on this die and was
left for the next full run. Coverage and mutants pass on this RTL in CI.

2. Figures
==========

The following table compares the run with run F1.

=========================================  ===============  ===============
Figure                                     F1               F2
=========================================  ===============  ===============
Core (um)                                  2,970.24 x       2,989.44 x
                                           1,980.72         1,992.06
Utilization after tree and repair          52.7%            52.1%
Cell area (um2)                            896,907          901,926
Global route overflow                      0                0
Router violations                          0                0
Antenna nets (flow)                        1                0
Setup WNS, slow (ns)                       +0.258           met (flow +0.180)
Hold WNS, fast (ns)                        -0.084           -0.042 (3 endpoints)
Worst slew at slow (ns, limit 2.507)       3.013            2.606 (4 pins)
Clock pin slew at typical                  253.5 ps         passes
Nets without parasitics                    306              0
Core insertion delay, slow (ns)            3.260            3.201
Core skew, slow (ns)                       0.886            1.039
SRAM clock lead, slow (ns)                 0.093            0.022
=========================================  ===============  ===============

3. Sign-Off Results
===================

On F2 these checks passed: lock, design, bench, size, placement, grid,
macros, routing, antenna, corners, sdc, constrained, exceptions,
parasitics, clocks, structure, equiv, crossings, gatesim, power, IR, LVS
(12 of 12) and rtl. The rtl comparison, which failed on F1 from two register merges,
passes on the frozen RTL:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 624 s
           fail pending/*: nothing fails under the pending row sas_beamformer:rtl: remove the row

The only failing item of each of those checks was a pending row of F1 that
had nothing left to cover, and the rows were removed. Two checks stay
open:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst network.counter_decode[3]$_DFF_PN0_/D 2.606 ns (at most 2.507)
   OPEN  slack        38 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.042094 ns (at least 0), correlator_unit.receiver.memory_data[17]$_DFFE_PP_/Q
                to correlator_unit.receiver.g_memory[0].bank_memory.memory/A_DIN[17]; 3 of 13327 endpoints miss

The project's checks on F2's database: floorplan passes every item
(utilization 52.1%, outline and aspect ratio), scan shift passes on all
8 chains (1,716 shift cycles, 6,240 flops), and the clock report fails on
insertion delay and skew at the slow corner, as the table gives.

4. Cause of the Clock Misses
============================

The tree builder's tree reaches its sink centre from the pin through a
trunk of its own, and the latest sinks are the capture registers in the
stave channels. The pin-rooted trunk of run ``l`` read 2.934 ns and 0.442 ns
at the global-route estimate on run ``j``'s placement, against 4.061 and
1.344 ns for the builder's tree on the same estimate, and it is the next
run's clock tree.
