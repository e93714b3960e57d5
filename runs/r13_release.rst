.. ===========================================================================
.. r13_release.rst : run R13 of release 1.4
.. ===========================================================================

================================
Run Record: Release 1.4, Run R13
================================

1. Purpose
==========

Commit ``e99b707`` corrects where a requested status packet falls among
beam words (interface specification, section 5.2; block specification,
section 2.6). The design was right and the documents were not. The commit
changes documents and the context lines and hunk offsets of
``eco/clamp.patch``, whose added and removed lines stay as they were, and
no RTL, test, constraint or flow file. The clamp revision's source copy is
made from the committed tree, so it is made again for any commit. Run R13
builds both revisions of that commit from an empty ``build/`` and applies
the sign-off and release bars to them, to show that the corrected patch
still applies and that the delivered results stay as in run R11.

2. Run
======

Run R13 is a clean clone of commit ``e99b707`` with an empty ``build/`` and
the locked limits beside the checkout. It ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from 15:27 to 17:47 UTC, and then ``make -j2
release`` on the same build from 17:47 to 18:14 UTC. The first ended with
``make signoff: every check passed``, the second with ``make release: every
check passed``. Make rebuilt nothing of the flow, the ECO or the views for
the release. The ``--record`` left ``runs/signoff.csv`` unchanged.

3. Results
==========

Sign-off (``runs/r13/signoff_base.txt``, ``signoff_eco.txt``): SIGNOFF PASS
for the base with 29 checks passed, and for the clamp revision with 30
checks passed. Release (``runs/r13/release_base.txt``,
``release_eco.txt``): SIGNOFF PASS with 30 and 31 checks passed, the record
among them. The release DRC ran 590 KLayout rules, since sign-off leaves
the kit's extra rules out of a release over 10,000 cells; the sign-off run
before it ran all 862 on the same GDS and found no marker.

Every figure of the four ``report.json`` files equals R11's sign-off of the
same revision, except the bench's simulation time. The project checks of
both make runs print the same lines as R11's, apart from folder names
(``runs/r13/project_checks.txt``, ``release_project_checks.txt``).

Every hand-off file of both revisions but the GDS and the SPEF equals
R11's byte for byte: netlist (base MD5
``d82729269ccd5b548fcf87aa3dad22c1``), LEF, pin order, SDC of both modes
and every late and early Liberty view. So do the final DEF of both
revisions, the ECO's list of removed cells and the flow's final report
(loop slack +1.594 ns). The SPEF files of every corner differ only in their
``*DATE`` line. The GDS files differ in their bytes; KLayout's layout
comparison (``klayout.db.LayoutDiff``, run by hand outside the project's
checks) found each revision's GDS equal to R11's, and found the base GDS
different from the clamp revision's GDS, as it must.

The clamp revision's control mutant score is 75% (15 of 20) in R11 and in
both R13 runs, and was 80% (16 of 20) in release run R12. In R12,
sign-off's proof of mutant 90 (``correlator_unit.requests_done`` stuck at
0) proved it equivalent in 11.9 s, within the proof's 15 s CPU limit. In
R11 and both R13 runs the log of that proof ends without a result, and the
mutant was simulated and survived. The testbench description, section 7, gives the
reason why the mutant is not observable at the ports.

4. Not Run or Open
==================

* The reset clear-arc report (``make report-reset-clear-arc-base``,
  ``-eco``) was not run again on R13's build. Its inputs (netlist, SDC and
  SPEF but the date line) equal R11's.
* The status packet's position among beam words is not checked by any
  bench run (testbench description, section 7).
* The open points of the README hold as after run R11.
