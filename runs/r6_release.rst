.. ===========================================================================
.. r6_release.rst : run R6 of release 1.2
.. ===========================================================================

===============================
Run Record: Release 1.2, Run R6
===============================

1. Changes since R4
===================

Release 1.1 signed off the base revision. The clamp revision passed
``signoff run``, but its ECO rewrote 15,074 base nets, 549 of them clock
nets, and moved base ``clk_core`` arrivals by up to 0.054 ns, so the
project's base wire check failed. Its timing views held one value for each
input arc, and shift mode had none. The following table lists the changes
and where each is recorded. The RTL, the outline and the base flow are
those of release 1.1.

==============================================  ===========================================
Change (commit)                                 Record
==============================================  ===========================================
ECO route in a session of its own with every    Run Record: Clamp Revision as an ECO,
base clock net held as special wires, new       section 11
flops joined by stubs from their leaf's via,
new nets at double spacing (``7df72a3`` to
``2272644``)
Base wire check: only the ECO's listed leaves   Run Record: Clamp Revision as an ECO,
may change, and only by gaining wire; fewer     section 9.4
than 500 base signal nets; leaf sinks within
15 ps (``a1ead95``); its probe
(``8826340``)
Timing views: input and output arcs as tables   integration notes, section 7.3
over the input and clock pin transitions,
late and early views of the shift mode, view
check with three driver cases in both modes
(``8a1b756``, ``5ab6613``)
==============================================  ===========================================

2. Run
======

Run R6 is a clean clone of commit ``2272644`` with an empty ``build/``, in
which ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran once from 06:45 to
08:45 UTC and exited 0 (``make signoff: every check passed``). Three earlier
starts of the same run (at ``0d5418c``, ``797a8da`` and ``2588e62``) were
stopped within half an hour each, because trials on R5's base changed the
ECO route (Run Record: Clamp Revision as an ECO, section 11). R6 therefore
started three hours into its session, not within the first hour.
``make release`` was not run on R6's build before the session's landing
time.

3. Base Revision
================

Sign-off: SIGNOFF PASS, 29 passed; setup +0.525 ns, hold +0.082 ns,
power 50.16 mW, cell area 851,750 um2. R6's base DEF and netlist equal
R5's (same checksums), so every base figure of R5 holds. Every project
check passed.

4. Clamp Revision
=================

4.1 ECO
-------

The ECO changed 143 instances (sign-off's ``eco_instances``), moved 8
patch cells clear of held clock wires on Metal2, held 1,126 base clock nets
with 7,228 patches, and routed 214 nets at double spacing. Its final DEF
equals that of trial H2c (same checksum). Flow figures: setup +0.455 ns
at slow, hold +0.081 ns at fast, loop slack +2.107 ns.

4.2 Sign-off
------------

SIGNOFF PASS, 30 passed; setup +0.519 ns, hold +0.081 ns, power
50.24 mW. R4 gave setup +0.393 ns and hold +0.054 ns.

4.3 Base wires and clock arrivals
---------------------------------

``make check-eco-base`` passed in R6. The following table compares it
with R4.

=========================================  ============  ============
Figure                                     R4            R6
=========================================  ============  ============
Base signal nets changed or removed        14,538        308
Base clock nets changed                    549           0
Leaves that gained a flop, base wire kept  n/a           10 of 10
Worst base sink arrival, slow / fast       -54.4 / -47.0 +3.9 / +1.6 ps
Worst leaf sink arrival, slow / fast       -44.1 / -40.1 +7.7 / +3.0 ps
ECO instances                              143           143
=========================================  ============  ============

The probe of the check ran on H2c's database, which equals R6's (section 11
of the clamp ECO record). It was not rerun on R6's build.

5. Timing Views
===============

The view checks of both revisions passed in R6 (``handoff_model_check:
passed``, 15,372 port slacks per revision). The per-case figures of R6 were
not yet copied into this record; those on R5's databases are in the
integration notes, section 7.3.

6. Not Run or Open
==================

``make release`` on R6's build, the per-case view figures of R6, a data
slew reading of the clamp revision in R6, and the probe on R6's own build
were not run or not recorded before the landing time. R6 did not start
within the first hour of its session.
