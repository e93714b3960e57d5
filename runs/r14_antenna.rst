.. ===========================================================================
.. r14_antenna.rst : runs A1, R14 and T1, antennas inside the SRAMs
.. ===========================================================================

=======================================
Run Record: SRAM Antennas on the GDS
=======================================

1. Purpose
==========

Sign-off's antenna check reads each SRAM as its LEF abstract, which gives
a gate area for each input but not the wires inside the macro, and the
kit's KLayout antenna deck takes a gate as protected once any diode or
driver is on its net. Neither finds a gate inside an SRAM whose partial net
breaks the rule in the GDS. The GDS antenna check (Scan, Reset and Antenna
Checks, section 4) runs a copy of the kit's deck in which a layer's metal
counts for a gate until a diode or driver joins it on that layer or below.
These runs measure the delivered layout with it and try two fixes.

2. Run A1: the delivered layout
===============================

Run A1 is ``make gds`` in a clean clone of commit ``7959578`` (the flow of
run R13, and of this commit), from 17:47 to 18:49 UTC, and the check run by
hand on its GDS (MD5 ``5571faea...``) at commit ``270ce63``'s script, in 12
minutes on 4 threads. The script's judgement was then changed (commit
``4ab3864``) and run again on the same report
(``runs/r14/antenna_a1.txt``):

.. code-block:: text

   gate 220 or more   ratio  241.73 up to Metal4    polygon: (495.82,221.235;495.82,222.22;495.95,222.22;495.95,221.235)
   gate 220 or more   ratio  239.43 up to Metal4    polygon: (495.82,217;495.82,217.56;495.95,217.56;495.95,217)
   antenna: FAIL, 4 gate shapes at 220 or more, 8 from 200 to 220, 63 from 180 to 200, 0 markers of other rules

The four shapes lie inside stave memory 6. Probed on the SRAM's GDS with
KLayout's netlist extractor, their gate (0.2009 um2) connects to the input
whose label is ``A_BIST_ADDR<5>``. The net ``g_stave[6].memory.a_bist_address[3]``
ties that pin and seven more of the same memory low (``A_BIST_ADDR[3]`` to
``[8]``, ``A_BIST_DIN[0]`` and ``[1]``). The ratio is 0.9 on Metal1, 75.5
on Metal2, 162.1 on Metal3 and 3.3 on Metal4, and no diode or driver joins
the gate on Metal4 or below. The Metal3 term is 32.6 um2 of Metal3 on the
gate, almost all of it the route's (of the pins on the net, the LEF gives
only ``A_BIST_ADDR[3]`` Metal3 inside the SRAM, 3.7 um2). This
is the bad input on which the check was first seen to fail.

3. Run R14: a diode at every SRAM pin
=====================================

Commit ``270ce63`` put an ``sg13g2_antennanp`` at every SRAM input but the
clock pins (4,567), FIRM in the first four rows clear of the halo at the
free slot nearest the pin, and before global routing one at each SRAM clock
pin and beside each cell input that an SRAM output drives (509). Nets over
the Liberty fanout limit only through their diodes were held while the
resizer ran. Run R14 built it from an empty ``build/`` in a clean clone
with ``make -j2 signoff SIGNOFF_FLAGS=--record`` from 18:10 UTC. It stopped
at the repair on sign-off parasitics, which does not source the procedure
that holds those nets, and went on from there on the same build at commit
``ef576f9`` (that stage's text restored) from 18:54, with the later commits
of the check's script and the clamp revision's list of removed cells pulled
in while it ran. No flow stage's input changed between those commits.

The base reached GDS at 19:32. The following table gives its flow figures
against those of run A1, whose flow is run R13's.

====================================  ===========  ===========
Figure (flow reports)                 A1           R14
====================================  ===========  ===========
Setup WNS at global route, repaired   +0.111 ns    +0.115 ns
Setup WNS, slow, final                +0.505 ns    +0.470 ns
Hold WNS, fast, final                 +0.076 ns    +0.082 ns
Loop slack, slow, final               +1.594 ns    +1.936 ns
Antenna nets (check_antennas)         0            0
====================================  ===========  ===========

The GDS antenna check failed (``runs/r14/antenna_r14.txt``): two gate
shapes at 230.8 up to Metal3, none from 200 to 220 and 41 from 180 to 200.
Probed as in run A1, the gate lies inside stave memory 11 behind
``B_BIST_ADDR<7>``. Its partial net on Metal2 holds 44.7 um2 of Metal2 on
a gate of 0.2009 um2, of which 16.2 um2 is that pin's own wire and about
2.9 um2 the route's. The router joins ``B_BIST_ADDR[7]``, ``[3]`` and
``[2]``, which sit 0.51 um apart on one tie net, by Metal2 jogs at the pin
edge, so the own Metal2 of the other pins counts on this gate as well, and
it reaches the diodes in the rows through Metal3 and a Metal4 wire across
the halo.

The clamp revision did not build. The ECO's detailed route took 52
minutes, and its antenna round stopped with GRT-0080
(``runs/r14/eco_route_stop.txt``):

.. code-block:: text

   [WARNING GRT-0031] At least 2 pins in position (851.38um, 1763.43um), layer Metal2, port eco_clock_stub_pin_8.
   [ERROR GRT-0080] Invalid pin placement.

The position is the via of clock leaf ``clknet_tree_160`` on the capture
flop of ``read_data[56]`` of reference bank 0. Two new flops of the ECO had
that flop as their nearest sink (``build/eco/flow/reports/eco_route_plan.txt``),
so the temporary pins of their two clock stubs lay on the same via. The
detailed router takes that, but the global router that the antenna round
starts rejects two block pins at one place. Commit ``0de65ac`` took the diodes out of
the flow for the time; commit ``d9379b1`` puts them back, with the tie cells
of trial T1, and gives new flops with the same nearest sink one stub and
one pin (Run Record: Release 1.5, Runs R15 to R17).

4. Trial T1: a tie cell for each tied SRAM pin
==============================================

Trial T1 is the flow of run R14 (commit ``7c0090e``) with one change to
``place.tcl``, made in a scratch clone and not committed: before the
diodes, every SRAM input driven by a tie cell is moved to a net of its own
with a new tie cell of the same kind (3,692), placed FIRM at the free slot
nearest the pin as the diodes are, and the tie cells left without a load
are removed (477; the tie cells of the scan output ports stay), 3,215
cells more in all. No two SRAM pins then share a net. Its
first start removed the scan output ports' tie cells too and stopped in
scan stitching; the second ran from placement on a copy of R14's build
from 21:08 to 22:09 UTC, and the check from 22:10 to 22:26
(``runs/r14/antenna_t1.txt``):

.. code-block:: text

   antenna: PASS, 0 gate shapes at 220 or more, 0 from 200 to 220, 49 from 180 to 200, 0 markers of other rules

The following table gives its flow figures.

====================================  ===========  ===========
Figure (flow reports)                 R14          T1
====================================  ===========  ===========
Setup WNS at global route, repaired   +0.115 ns    +0.068 ns
Setup WNS, slow, final                +0.470 ns    +0.547 ns
Hold WNS, fast, final                 +0.082 ns    +0.081 ns
Loop slack, slow, final               +1.936 ns    +1.367 ns
Global route overflow                 0            0
====================================  ===========  ===========

The architecture's rule of at most eight pins for each tie cell holds with
one. T1's change and R14's diodes are in the flow from commit ``d9379b1``,
whose placement, tree and routes equal T1's (the same databases, DEF and
final report in run R15). The clamp revision built on T1's base with that
commit's ECO route, and the check passed on its GDS (47 shapes from 180 to
200); runs R15 to R17 then built and signed off both revisions (Run
Record: Release 1.5, Runs R15 to R17).

5. Not Run or Open
==================

* The check reports positions, not nets. Each net named here was traced by
  hand from the SRAM's GDS and the DEF.
* The layouts of runs A1, A1e and R14 are not delivered; run R15 replaces
  them.
