.. ===========================================================================
.. r7_release.rst : run R7 of release 1.3
.. ===========================================================================

===============================
Run Record: Release 1.3, Run R7
===============================

1. Changes since R6
===================

Release 1.3 keeps the base revision's RTL, outline and flow of release 1.2
and corrects review case C10 in the clamp revision. The following table
lists the changes and where each is recorded.

==============================================  ===========================================
Change (commit)                                 Record
==============================================  ===========================================
Second patch of the clamp revision,             review table, case C10; clamp revision's
``eco/timeout_wait.patch``: the time-out is     testbench description, section 7
not set once the correction is ready
(``6abeb7c``)
Wait sweep in the clamp revision's              Beamformer Test Cases, section 3, in the
``ref_timeout``, the case ``timeout_wait``,     clamp revision's copy
model self-checks (``9e76e8c``)
Correction wait checks of ``make signoff`` on   Scan, Reset and Correction Wait Checks,
both revisions; the base's failure listed in    section 3
``signoff/pending`` (``4de0063``)
Patch search takes named registers as changed   Run Record: Clamp Revision as an ECO,
(``b11fbc6``); frozen list and record           section 12
written again (``ffab8e2``, ``6d58515``)
==============================================  ===========================================

2. Run
======

Run R7 is a clean clone of commit ``6d58515`` with an empty ``build/``, in
which ``make -j2 release`` started at 18:42 UTC, 4 hours into its session.
It did not start within the first hour, because the wait fix, its test and
its ECO were made earlier in the same session. A first start at commit
``ffab8e2`` (17:32 UTC) was stopped at 18:42 during its base route. The
preview sign-off of trial W1 had counted 204 ECO instances where the
record held 218, a count taken from the database's cell lists with the
antenna diodes, and the record check would have failed by 7%. Commit
``6d58515`` renews the record from that preview.

A ``make release`` of commit ``d489b91`` (release 1.2 with its records),
started at 14:43 UTC in a clean clone, was stopped at 16:51 during its ECO
after its base database had served trial W1. Release 1.2 therefore has no
``make release`` run.

3. Base Revision
================

R7's base flow ended at 20:50 UTC. Its ``6_final.def`` and ``6_final.v``
equal those of the base rebuilt from commit ``d489b91`` for trial W1 (MD5
``b8bda92cf5d30232902a117fc3d0b4f8`` and
``f30517829535a397c0e305d9e7a0d66f``), so the base database of release 1.3
is that on which W1 was made. The sign-off of R7's base and the project's
checks had not run when this record was written; the base's last sign-off
is R6's (SIGNOFF PASS), on the same RTL and flow.

4. Clamp Revision
=================

Not yet recorded from R7. The preview of trial W1 is in the clamp ECO
record, section 12.

5. Review Case C10
==================

The wait sweep was written from the block specification, section 2.5. The
clamp revision's model already follows that section at every load of the
sweep: it drops a correction ready in cycle ``max(T, 1)`` of the wait or
later, and uses it otherwise. It needed no change, and its unit tests now
hold a correction ready in each of the 12 cycles before the expiry as used,
one ready as it expires as late, and time-outs of 0 and 1 as 1. Every
committed case of the clamp revision but ``ref_timeout`` stayed byte for
byte the same, and the first 49,920 expected words of ``ref_timeout``
too. A probe of the sequencer outside the testbench measured the ready
cycle of every sweep load as 111, with the first lane slot in cycle 10 and
then pairs 12 cycles apart, on the frozen, the fixed and the base RTL.

On the frozen RTL with only the clamp patch, the extended run failed at its
first sweep load (time-out 112):

.. code-block:: text

   fail run/test=ref_timeout,cases=cases: BENCH FAIL word 58124: expected 200cffe9ce000466 received 200c000e36ffed62 (test ref_timeout, core cycle 351428)

Word 58124 is beam 12 of range sample 64 of ping 0x0F75, the first beam
word that the correction of +768 changes. With the fix the run passes. The
bench time of all 12 runs rose from 16.2 to 20.7 s (``rtl_simulation_s``),
within the 40 s that sign-off allows.

The clamp revision's RTL with both patches also passed all 11 runs of the
base revision's testbench on the base's cases, built with Verilator outside
sign-off (a copy of ``scripts/timeout_wait.sh`` pointed at the base's
testbench and cases). The base's cases hold the limit field at zero, but
``nav_errors`` at 90, which never acts.

The project's checks ran on the development build before R7.
``make check-timeout-wait-base`` failed as expected (``BENCH FAIL word
24716``, the same beam word as above, in the case ``timeout_wait``), and
``make check-timeout-wait-eco`` passed (123,960 words, 56 status words,
747,499 core cycles).

6. Not Run or Open
==================

R7 was still in the clamp revision's ECO when its session reached its
landing time, so its sign-off at the release bars, its project checks, the
clock arrival part of the base wire check with the wait fix and the timing
view figures of release 1.3 are not recorded. Release 1.3 therefore has no
completed release run, and its clamp revision's figures are those of the
preview W1. R7 did not start within the first hour of its session.
Review case C10 stays in the base revision as its erratum, and the seven
surviving mutants stay listed (the preview W1 left the same seven).
