.. ===========================================================================
.. r1_release.rst : release run of release 1.0, run R1
.. ===========================================================================

===================================
Run Record: Release 1.0 (Run R1)
===================================

1. Run
======

Run R1 is the release run of release 1.0, at commit ``66c46c7``. The
repository was cloned into ``/var/cache/sas_rel/repo`` with an empty
``build/`` and ``make signoff`` was started at 05:26 UTC. It built the base
revision from synthesis to GDS, the clamp revision by ``make eco`` on that
base, the hand-off views of both, and then ran ``signoff run`` on both
configurations side by side and the project's checks on each revision.
Every flow tool ran on 4 threads and detailed routing on 8; each sign-off
run used 7 cores.

``make release`` needs the same built files. The clone was copied with
``rsync -a`` (``build/signoff`` left out) into ``/var/cache/sas_rel/repo_rel``
at 07:26, as soon as ``make signoff`` had started its sign-off runs, and
``make -n release`` in the copy listed only the sign-off runs and the
checks, so no stage was built again there. A first ``make release`` in the
copy, side by side with the runs of ``make signoff``, was stopped after
19 minutes: the four sign-off runs and their DRC jobs held 41 of the
machine's 47 GB, and the DRC of the extra rules was still to grow. Nothing
had failed in it. ``make release`` was started again in the copy once both
runs of ``make signoff`` had given their verdicts, and ran beside that
make's project checks, which work in the other folder.

The base revision's final netlist and DEF are identical to those of run C3
(the same md5 sums without their date lines), so R1's base figures equal
C3's and C4's.

2. Results
==========

``make signoff`` ended with ``make signoff: every check passed`` at 08:36.
Sign-off's verdicts and the slowest checks::

    base (build/signoff/base)
    PASS  lvs          12 of 12 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 3504 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sas_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults

    clamp (build/signoff/eco)
    PASS  frozen       6 of 6 items passed, 497 s
    PASS  rtl          7 of 7 items passed, 1499 s
    PASS  lvs          12 of 12 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 3611 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sas_beamformer-eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both revisions passed too (lock, design, bench,
coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals). The project's
checks on each revision::

    base:  check_floorplan: all passed
           clock_report: all passed
           SCAN SHIFT PASS: 8 chains, 1716 shift cycles
           RESET XCHECK PASS: 6 outputs
    clamp: check_floorplan: all passed
           clock_report: all passed
           SCAN SHIFT PASS: 8 chains, 1730 shift cycles
           RESET XCHECK PASS: 6 outputs

``make release`` in the copy, started at 08:26, gave both verdicts with the
release bars (``report.json``: ``"release": true``, nothing open). At a
release of over 10,000 cells sign-off leaves the kit's extra DRC rules out;
the runs of ``make signoff`` above ran them and passed::

    base (build/signoff/release/base)
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  lvs          12 of 12 items passed, 1208 s
    SIGNOFF PASS sas_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults

    clamp (build/signoff/release/eco)
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  lvs          12 of 12 items passed, 1263 s
    SIGNOFF PASS sas_beamformer-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks passed again on both revisions, and ``make release``
ended with ``make release: every check passed`` (exit 0) at 08:58::

    base:  check_floorplan: all passed, clock_report: all passed,
           SCAN SHIFT PASS: 8 chains, 1716 shift cycles, RESET XCHECK PASS: 6 outputs
    clamp: check_floorplan: all passed, clock_report: all passed,
           SCAN SHIFT PASS: 8 chains, 1730 shift cycles, RESET XCHECK PASS: 6 outputs

The sign-off lines of all four runs are in ``runs/r1/`` (``signoff_*.txt``
and ``release_*.txt``), with the project's checks of ``make signoff`` in
``runs/r1/project_checks.txt``.

3. Figures
==========

The following table gives the figures of both revisions in R1. Sign-off's
figures are from ``build/signoff/base`` and ``build/signoff/eco``, the
clock figures from the project's clock report, the loop slack from the
flow's final report.

=======================================  ======================  ======================
Figure                                   Base                    Clamp
=======================================  ======================  ======================
Setup WNS, every corner and mode (ns)    +0.534                  +0.375
Hold WNS, every corner and mode (ns)     +0.032 (shift, fast)    +0.058 (shift, fast)
Hold WNS, func, fast (ns)                +0.059                  +0.058
Delay recursion loop slack, slow (ns)    +2.131                  not reported
Range-sample interval (cycles)           768                     768
Insertion delay, slow / fast (ns)        2.244 / 1.089           2.087 / 0.998
Skew, slow / fast (ns)                   0.435 / 0.258           0.267 / 0.163
SRAM clock lead, slow (ns)               0.023                   0.006
Worst clock slew, typical (ps)           78.1                    78.2
Worst data slew, slow (ns, limit)        0.586 (0.595)           0.576 (0.595)
Cell area (um2)                          835,927                 837,850
Power on the workload (mW)               49.87                   49.98
Static IR drop                           0.119% (1.42 mV)        0.120% (1.45 mV)
DRC markers                              0                       0
LVS                                      12 of 12                12 of 12
Mutants caught, all / control            26 of 30 / 15 of 20     26 of 30 / 15 of 20
Coverage, lines / branches               99.23% / 98.60%         99.24% / 98.61%
ECO instances (limit 250)                n/a                     130
=======================================  ======================  ======================

The clamp revision's loop slack is not reported, because the ECO stage
writes no final summary; its setup WNS bounds it.

4. Not Run or Open
==================

* The hand-off views' own checks (``make handoff``: the SDC check of each
  mode; ``make handoff-check-views-*``) are not part of ``make signoff``
  and did not run in R1. They ran on the same databases (runs C3 and E5;
  Run Record: Hand-off Views of the Base Revision, section 6): the SDC
  check passed with 0.1 ps, and the timing views read port slack up to
  0.324 ns too high, which stays open.
* The clamp revision's loop slack is not reported (section 3).
* The frozen check compares cells, pins and outline, not wires: the ECO's
  detailed route rerouted 14,723 nets of the base, clock nets among them.
* Hold at the fast corner has 32 ps in the base (``shift``) and 58 ps in
  the clamp revision.
* Sign-off checks no ``[[fault]]`` of the project's own (N/A in every run).
