.. ===========================================================================
.. r15_release.rst : runs R15 to R17 of release 1.5
.. ===========================================================================

==========================================
Run Record: Release 1.5, Runs R15 to R17
==========================================

1. Purpose
==========

Release 1.4 broke the antenna rule on gates inside stave memory 6, which
only the project's GDS antenna check shows (Run Record: SRAM Antennas on
the GDS). Commit ``d9379b1`` takes the fixes of run R14 and trial T1 into
the flow, and these runs lay out and sign off both revisions with them.
The RTL, constraints and clamp patch are those of release 1.4.

2. Flow Change
==============

Before global placement every SRAM input gets an ``sg13g2_antennanp``
diode, and every tied SRAM input a tie cell and net of its own, FIRM at the
free site nearest its pin in the first four rows clear of the halo
(Floorplan, section 5). Before global routing the SRAM clock pins and every
gate that an SRAM output drives get a diode (Clock Tree, Routing and
Hand-off, section 3). The place log of run R15 reads:

.. code-block:: text

   hold delay cells placed at their SRAM pins: 875
   tie cells for single SRAM pins: 3692, idle tie cells removed: 477
   antenna diodes placed at SRAM inputs: 4567
   antenna diodes placed at SRAM clock pins and outputs: 509

The ECO's route gives new flops with the same nearest sink one clock stub,
because two stub pins on one via stopped the global router of the ECO's
antenna round in run R14 (GRT-0080).

3. Run R15
==========

Run R15 is a clean clone of commit ``d9379b1`` with an empty ``build/`` and
the locked limits beside the checkout. It ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from 23:03 to 01:24 UTC. Its placement, tree,
routes, DEF and final report equal those of trial T1, built from the same
flow files. Sign-off gave SIGNOFF PASS for the base (29 checks passed) and
the clamp revision (30 checks passed), and the GDS antenna check passed on
both. The clamp revision's clock arrival check failed
(``runs/r15/eco_arrival_fail.txt``):

.. code-block:: text

   FAIL   arrival/slow/leaves            62 base sinks, worst +0.0185 ns at correlator_unit.receiver.g_memory[0].bank_memory.read_data[46]$_DFF_P_/CLK, 7 over 0.015 ns, 0 missing
   make signoff: failed: eco:check-eco-base

The seven sinks are those of ``clknet_tree_160``. The new flop
``config_unit.correction_limit[5]`` stood 11.4 um from that leaf's buffer,
and every sink of the leaf lay over 100 um away. Its stub was routed from
the via of the nearest sink (``read_data[46]`` of reference bank 0, 121 um
away), beside the leaf's own trunk, and the added wire delayed the leaf's
sinks by up to 18.5 ps at slow, against the limit of 15 ps for a listed
leaf. Commit ``ec252f7`` lets the stub start at the leaf buffer's output
as well, whichever pin of the leaf is nearest, and excludes flops joined
earlier in the same pass, which have no wire yet.

4. Run R16
==========

Run R16 pulled commit ``ec252f7`` into R15's clone and ran ``make -j2
signoff SIGNOFF_FLAGS=--record`` on the same build from 01:28 to 02:47
UTC. The base's inputs were unchanged, so make kept its databases, GDS and
views and redid its sign-off and project checks. The ECO's route plan
joined ``correction_limit[5]`` at ``clkbuf_tree_160/X``, and the other nine
flops at the same sinks as in R15. The base passed as in R15, and the
clamp revision's arrival check passed (``runs/r15/r16_eco_fail.txt``):

.. code-block:: text

   pass   arrival/slow/leaves            62 base sinks, worst +0.0101 ns at correlator_unit.receiver.g_memory[0].bank_memory.read_data[56]$_DFF_P_/CLK, 0 over 0.015 ns, 0 missing

The clamp revision's sign-off failed on one spot:

.. code-block:: text

   fail rules/Metal_Spacing/Metal2: 2 in build/signoff/eco/routing/violations.txt: clknet_tree_160 at 736.308 1640.705 um, clknet_tree_160 at 736.320 1640.705 um
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (736.41, 1640.70) in sas_beamformer
   SIGNOFF FAIL sas_beamformer-eco (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

The stub left the buffer's via through a jog of 25 nm to the west and came
back onto the via's track 0.17 um lower. Routed as a net of its own the
stub was legal, but joined to the leaf the two shapes form a notch of 0.17
um on one net. Commit ``df86a73`` closes each routing layer of every joined
leaf by half the layer's spacing in ``eco/eco_bridge.tcl`` and draws what
the closing adds as patches. Run by hand on R16's database, it filled
exactly that notch (x 736.395 to 736.420 um, y 1640.620 to 1640.790 um).

5. Run R17
==========

Run R17 pulled commit ``df86a73`` into the same clone and ran ``make -j2
signoff SIGNOFF_FLAGS=--record`` on the same build from 02:47 UTC.
It ended at 04:07 with ``make signoff: every check passed``. The ECO was
made again with the same route plan, and the bridge stage filled the one
notch:

.. code-block:: text

   eco_bridge: notch of clknet_tree_160 Metal2 x 736.395 to 736.420, y 1640.620 to 1640.790
   eco_bridge: 1 notches filled on 9 leaves

Sign-off (``runs/r15/signoff_base.txt``, ``signoff_eco.txt``): SIGNOFF PASS
for the base with 29 checks passed and for the clamp revision with 30
checks passed, DRC with all 862 KLayout rules and no marker. Every project
check of both revisions passed (``runs/r15/project_checks.txt``), the GDS
antenna check among them (``runs/r15/antenna_base.txt``,
``antenna_eco.txt``). The ``--record`` wrote both revisions' figures to
``runs/signoff.csv``.

6. Results
==========

The following table compares the base of release 1.4 (run R13) with that
of release 1.5 (runs R15 to R17, one base).

====================================  ================  ================
Figure (base)                         R13               R17
====================================  ================  ================
Setup WNS, func, slow                 +0.432 ns         +0.547 ns
Hold WNS, func, fast                  +0.076 ns         +0.081 ns
Loop slack, slow, extracted           +1.594 ns         +1.367 ns
Logic cells (sign-off's count)        42,615            42,615
Cell area, utilization                848,666 um2,      898,418 um2,
                                      51.2%             52.0%
Insertion delay, slow / fast          2.204 / 1.043 ns  2.093 / 1.017 ns
Skew, slow / fast                     0.449 / 0.235 ns  0.283 / 0.198 ns
Static IR drop, VSS                   0.128%            0.137%
Power on the workload                 50.30 mW          50.19 mW
GDS antenna, shapes at 200 or more    12 (run A1)       0
GDS antenna, shapes 180 to 200        63 (run A1)       49
====================================  ================  ================

The cell area grows by 49,752 um2, the diodes and tie cells among it, and
utilization stays inside the floorplan's band of 50 to 54%. The clock tree
differs from R13's because placement does, and its skew is lower.

The following table gives the clamp revision's figures of runs R13 and
R17.

====================================  ================  ================
Figure (clamp revision)               R13               R17
====================================  ================  ================
Instances changed by the ECO          144               145
Setup WNS, func, slow                 +0.392 ns         +0.547 ns
Hold WNS, func, fast                  +0.077 ns         +0.081 ns
Base signal nets changed or removed   335               324
Base sinks' arrival, slow / fast      +4.5 / +2.2 ps    +4.6 / +1.8 ps
Listed leaves' sinks, slow / fast     +7.3 / +3.3 ps    +10.1 / +4.3 ps
GDS antenna, shapes at 200 or more    18 (run A1e)      0
====================================  ================  ================

7. Not Run or Open
==================

* ``make release`` (sign-off's release bars) was not run on release 1.5.
* The shared stub for new flops with one nearest sink is not exercised by
  these runs: in each, every flop had a join point of its own.
* The GDS antenna check reports positions, not nets, and the 49 and
  47 gate shapes from 180 to 200 were not traced.
