.. ===========================================================================
.. r8_release.rst : run R8 of release 1.4
.. ===========================================================================

===============================
Run Record: Release 1.4, Run R8
===============================

1. Faults and Mends
===================

Four functional faults of release 1.3 (commit ``230f819``) are mended in
the base RTL (commit ``73d598d``), so both revisions are laid out again.
The following table gives each fault, its cause and its mend.

==============================  ==========================================  ==========================================
Fault                           Cause                                       Mend
==============================  ==========================================  ==========================================
Cut-short mark of a sample      The sample reset clears the ingress's ping  A register of the sample reset, taken
reset names a ping that never   toggle at once, and the cleared toggle      from its pin through a reset synchronizer
ran, or range sample 0, after   passed its synchronizer in the cycle        on ``clk_core``, holds the ping start.
an odd number of ping starts    before the core's flush, so a ping          It is set at least one edge before the
                                started on it.                              toggle can pass its two stages.
A sample word taken in the      The core reset reached the sample domain    The core reset enters the sample domain
first sample cycles of a core   through a plain two-stage synchronizer,     through a reset synchronizer, so
reset is lost                   so ``sample_ready`` stayed high for one     ``sample_ready`` falls with
                                or two edges and the flush dropped the      ``rst_core_n``.
                                word.
Discarded sample word count     The core's copy was cleared by the core     The copy and its synchronizer are
reads 0 after a core reset,     reset and loaded only under pointer         cleared only by the sample reset and
then the old count returns      valid, 8 cycles after any flush.            load every cycle.
Base drops a correction that    The time-out register was set when the      The register is not set while the
is ready before the time-out    count reached the time-out, even with the   correction is ready, as the clamp
expires (review case C10)       correction ready, and the next lane slot    revision's second patch did in release
                                then loaded zero.                           1.3.
==============================  ==========================================  ==========================================

Each fault has a case in the base testbench, written from the
specifications, that fails on the RTL of release 1.3 (a scratch copy of the
tree with ``rtl/`` of ``230f819``) and passes on this RTL. The failing
lines are the following.

.. code-block:: text

   reset_sample:  BENCH FAIL word 10368: expected 800000000d520018 received 800000000d520000 (test reset_sample, core cycle 33166)
   nav_errors:    BENCH FAIL sample_ready high during core reset (test nav_errors, core cycle 20479)
   reset_core:    BENCH FAIL sample_ready high during core reset (test reset_core, core cycle 50580)
   ref_timeout:   BENCH FAIL word 58124: expected 200cffe9ce000466 received 200c000e36ffed62 (test ref_timeout, core cycle 351428)
   timeout_wait:  BENCH FAIL word 24716: expected 200cffe9ce000466 received 200c000e36ffed62 (test timeout_wait, core cycle 149648)

Word 10368 of ``reset_sample`` is the cut-short mark, which names range
sample 0 (``0000``) of ping 0x0D52 where the model gives range sample 24
(``0018``). The port check of ``nav_errors`` ends that run first. In
scratch copies of the testbench without it, the same run showed the count
after the core reset and the lost first word:

.. code-block:: text

   BENCH FAIL status word 4: expected 400000000000000a mask ffffffffffffffff received 4000000000000000 (test nav_errors, core cycle 20514)
   BENCH FAIL word 3200: expected 0000ff3f08000989 received 0000ff8a2effce18 (test nav_errors, core cycle 22090)

Word 3200 is the first beam word of the ping whose first sample word was
taken in the reset and dropped. The reference model already followed the
specifications in all four cases and was not changed; its unit tests gained
checks of each. The clamp revision's patch was rebuilt on the new base by a
three-way merge of its release 1.3 copy, so its wait fix and sweep now come
from the base. Its RTL is the base RTL with the clamp change alone.

2. Runs
=======

Trial W2 is a clean clone of commit ``73d598d`` (the mended RTL, before
the new cases) with an empty ``build/``, in which ``make -j2`` of the
sign-off inputs ran from 03:33 to 05:02 UTC: the base flow took 62 minutes,
the clamp ECO and the hand-off views of both revisions 27 more. A preview
``signoff run`` of the clamp configuration on its database, with every check
but the testbench, coverage, mutants, gate-level simulation and the record,
failed one check:

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 130 s
           fail output_setup/shift/slow_1p08V_125C: -6.988 ns (at least 0), rst_core_n to sample_ready; 1 of 76 endpoints miss, by 6.988 ns in all

The new reset synchronizer of the core reset in the sample domain had been
given the test bypass of the other reset synchronizers. In shift it made a
path of logic from ``rst_core_n`` to ``sample_ready`` (2.988 ns at slow),
which the reset ports' bound of 8.0 ns, less the port's output delay of
12.0 ns, could not meet. A bound written for that path alone would have
exceeded the specification's longest ``set_max_delay`` (8.0 ns), and a
false path would have left an asynchronous input without a bound. The
request is data in the ingress and resets no register, so it needs no
bypass: commit ``54bb817`` ties its test input low. Its flops still take
``rst_core_n`` as their asynchronous reset, so ``sample_ready`` falls with
the pin in every mode, and the timer does not trace that clear arc. Every
other check that ran passed, among them the frozen check with the list of
commit ``274e836``, DRC (36 minutes), LVS, antenna, IR and power (50.55
mW), except the goals, which need the testbench's figure that a preview
without the testbench does not measure. The preview counted 139 ECO
instances.

Run R8 is a clean clone with an empty ``build/``, in which ``make -j2
signoff SIGNOFF_FLAGS=--record`` ran. A first start at commit ``9b6d094``
(04:22 UTC, within the first hour of the session) was stopped at 05:15 in
its base repair, because the path above needed the RTL change. The second
start, at commit ``54bb817``, ran from 05:16 UTC, 1 hour 50 minutes into the
session: the base to 06:17, the ECO to 06:49 and the hand-off views to
07:00, then sign-off of both revisions. Commit ``f2e5eeb``, which writes
the frozen list again from R8's own ECO, was pulled into its checkout
before its sign-off began. It changes no input of a flow stage.

R8's sign-off of the clamp revision failed one item of its routing check:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 569 s
           fail rules/Metal_Spacing/Metal3: 1 in build/signoff/eco/routing/violations.txt: clknet_tree_156 at 487.920 1763.580 um

The stub that joins the new flop ``config_unit.correction_limit[5]`` to
its leaf left the leaf's via at x 487.68 um through a Metal2 jog and came
back onto the leaf's Metal3 track at x 488.16 um, 0.28 um from the end of
the leaf's wire. The router drew the stub as a net of its own, to which that
gap is legal, but once the stub joined the leaf the two via pads of one net
stood closer than the Metal3 spacing. Trial W2's stubs had met no such gap.
Commit ``449aab9`` adds a stage after the ECO route, ``eco/eco_bridge.tcl``,
which closes every gap on one track of a joined leaf where no other wire
fits, with a segment between the two line ends, so the leaf only gains wire.
It found the one gap (``build/eco/flow/reports/eco_bridges.txt``). The
stage writes the final netlist from the database as well. The route's own
netlist still held the ten temporary input ports of the stubs
(``eco_clock_stub_pin_0`` to ``9``), and so did the clamp revision's
hand-off netlist of R8 and of W2. The hand-off netlists of earlier
releases were not looked at for them.

Run R9 continues R8's build at commit ``449aab9``: the new stage and the
ECO's final report ran by hand on R8's routed ECO database, as the
recipe of ``flow/eco.mk`` runs them after the route, and then ``make -j2
-o build/eco/flow/6_final.odb signoff SIGNOFF_FLAGS=--record`` from 07:19 UTC
rebuilt the clamp revision's GDS and hand-off views and signed off both
revisions again. The base database is R8's.

R8's make ended at 07:49 UTC with ``make signoff: failed: eco:signoff
base:check-floorplan eco:check-floorplan``. R9's sign-off ran from 07:26 to
08:07 and its make ended at 08:15 with ``make signoff: every check passed
but those listed in signoff/pending``, after commit ``2073b69`` had listed
the floorplan check's miss there. R9's checkout had no copy of the locked
limits beside it, so its lock check was N/A where R8's passed. Its record
(``--record``) renewed ``runs/signoff.csv``. Run R10, a clean clone of
commit ``a784fce`` with an empty ``build/``, started ``make -j2 signoff
SIGNOFF_FLAGS=--record`` at 07:44 UTC. Its base flow ended at 08:38 with
the same flow figures as R8 (setup +0.505 ns, loop +1.594 ns), and the
repair's log shows the two cells set FIRM again. The floorplan check on
its ``6_final.odb`` passed:

.. code-block:: text

   pass   hold_delay_cells_firm        875 of 875 FIRM, 0 not
   check_floorplan: all passed

Its ``6_final.def`` differs from R8's only in the status of the two cells
(``PLACED`` against ``FIXED``), and its ``6_final.v`` equals R8's (MD5
``d82729269ccd5b548fcf87aa3dad22c1``). R10 was in the clamp revision's ECO
when this release landed, which stopped it, so it has no sign-off.


3. Base Revision
================

R8's base gave SIGNOFF PASS with 29 checks passed: setup +0.432 ns (func,
slow), hold +0.076 ns (func and shift, fast), power 50.30 mW, IR drop
0.128%, cell area 848,666 um2 (``runs/r8/signoff_base.txt``). The flow's
final report gave a loop slack of +1.594 ns at slow. Of the project's
checks, the clock report, scan shift (8 chains, 6,242 flops, 1,718 shift
cycles, no mismatch), the reset check, both correction wait runs
(123,960 words, 56 status words, 747,499 core cycles), the stand-alone SDC
and the timing views passed. The floorplan check failed one item:

.. code-block:: text

   FAIL   hold_delay_cells_firm        873 of 875 FIRM, 2 not {g_stave\[8\].memory.write_delay.g_delay\[40\].delay_cell} {g_stave\[9\].memory.write_delay.g_delay\[40\].delay_cell}

Both cells were FIRM in ``5_route.odb`` and PLACED in ``5_2_eco.odb``, at
the same place and with the same master. The first repair round set FIRM
again after its detailed placement, but its antenna round then inserted 13
diodes, whose placement set the two cells PLACED. Commit ``a784fce`` sets
FIRM again after the antenna rounds. It changes the base flow from that
stage on, so it is laid out only by run R10. The clamp revision inherits
the two PLACED cells, and its floorplan check fails on them too. Both
failures stand in ``signoff/pending``.

R9 signed off the same base database again: SIGNOFF PASS with 28 checks passed (the
lock check N/A), with the figures of R8 to the last digit
(``runs/r8/r9_signoff_base.txt``), and the same project checks passed and
failed.

4. Clamp Revision
=================

R8's clamp revision failed sign-off on the stub's gap, seen by two checks
(``runs/r8/signoff_eco.txt``):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 569 s
   FAIL  drc          3 of 4 items passed, 2316 s
           fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (487.92, 1763.58) in sas_beamformer

Every other check passed, with 144 ECO instances (133 added, 11 removed;
the route's 22 antenna diodes are not counted), setup +0.392 ns and hold
+0.077 ns. R8's base wire check passed with 335 base signal nets changed
or removed, no base clock net changed and all 10 listed leaves extended,
and the base sinks' ``clk_core`` arrivals moved by at most +4.5 ps at slow
and +2.2 ps at fast, +7.3 ps and +3.3 ps on the listed leaves.

In R9 the new stage closed the one gap, and the clamp revision gave
SIGNOFF PASS with 29 checks passed (``runs/r8/r9_signoff_eco.txt``). Its
figures equal R8's but for the two checks above: setup +0.392 ns (func,
slow, from the core reset's synchronizer to a lane register, the base's
worst path too, at +0.432 ns there), hold +0.077 ns (func and shift, fast), power
50.39 mW, IR drop 0.128%, 144 ECO instances, coverage 99.54% of lines and
99.30% of branches, mutants 26 of 30 and 15 of 20. R9's base wire check gave R8's figures, the
bridge being a wire on a listed leaf, and its clock report, scan shift (8
chains, 6,252 flops, 1,728 shift cycles), reset check, correction wait run,
SDC and view checks passed (``runs/r8/r9_project_checks.txt``). The
floorplan check failed on the two hold delay cells inherited from the base.

5. Against Release 1.2
======================

The following table compares the runs of release 1.4 with run R6 of
release 1.2, the last full sign-off. Release 1.3 had no completed release
run. Figures of R6 are from its record.

===================================  ==================  ==================
Figure                               R6 (base / clamp)   R8, R9 (base / clamp)
===================================  ==================  ==================
Sign-off                             PASS / PASS         PASS / PASS (R9);
                                                         PASS / FAIL (R8)
Setup, sign-off (ns)                 +0.525 / +0.519     +0.432 / +0.392
Hold, sign-off, fast (ns)            +0.082 / +0.081     +0.076 / +0.077
Loop slack, flow (ns)                +2.107 / +2.107     +1.594 / +1.594
Data transition, worst (ns)          1.073 / 1.073       1.026 / 1.026
Clock path transition (ns)           0.262 / 0.251       0.273 / 0.273
ECO instances                        143                 144
Base signal nets changed             308                 335
Base clock nets changed              0                   0
Base sink arrival, slow / fast (ps)  +3.9 / +1.6         +4.5 / +2.2
Leaf sink arrival, slow (ps)         +7.7                +7.3
Power (mW)                           50.16 / 50.24       50.30 / 50.39
Views, ``sg13g2_buf_4`` (ps)         within 0.1          within 0.1
Views, ``sg13g2_buf_1`` (ps)         +2.4 / -2.6         +2.6 / -2.8
Correction wait sweep (C10)          not in the bench    passes in both
Floorplan check                      pass / pass         FAIL / FAIL (FIRM)
===================================  ==================  ==================

The worst setup path of both revisions now runs from the core reset's
synchronizer to a lane register. R6's base database equalled those of
release runs R4 and R5, so its transition and view figures are theirs. Trial W2's base flow gave +0.500 ns setup, +0.081 ns hold and
+1.511 ns loop slack on the RTL before commit ``54bb817``.

6. Not Run or Open
==================

Run R11 and release run R12 (Run Record: Release 1.4, Run R11) closed the
first three items below and gave the fourth a figure from the project's own
report.

* The floorplan check fails in both revisions of R8 and R9 on two hold
  delay cells that are PLACED instead of FIRM (section 3). The flow fix
  passed the check on R10's base only.
* No run has made both revisions with the ECO's new stage in one ``make``
  from an empty ``build/``: R9 ran the stage by hand on R8's routed ECO
  database, and R10 was stopped before its ECO.
* ``make release`` was not run.
* The asynchronous path from ``rst_core_n`` through the clear of the
  sample domain's request synchronizer to ``sample_ready`` is not timed,
  because the timer does not trace clear arcs. Gate-level simulation of
  ``nav_errors`` and ``reset_core`` on the final netlists checks
  ``sample_ready`` at every sample edge of a core reset.
* The hand-off netlists of the clamp revision before release 1.4 were not
  checked for the stubs' temporary ports.
