.. ===========================================================================
.. r4_release.rst : runs R4 and R5 of release 1.1
.. ===========================================================================

=======================================
Run Record: Release 1.1, Runs R4 and R5
=======================================

1. Changes since R3
===================

Run R3 left the clamp revision over the data transition limit, the base's
shift hold under the 50 ps aim at three scan input ports, 33 hold delay
cells no longer FIRM and the clock path limit at three times the routed
tree's worst edge (Run Record: Release 1.1 (Runs R2, R3), section 6). The
following table lists the changes made for them and where each is recorded.

==============================================  ===========================================
Change (commit)                                 Record
==============================================  ===========================================
ECO: moved flops take their reset net at the    Run Record: Clamp Revision as an ECO,
new place, patch loads leave base nets over     section 10
80% of the limit through a buffer beside the
driver, ``repair_design`` on the patch's nets
(``5e0b2b7``)
Routed shift repair reads the scan input        layout description, section 2.4
paths, which ``func.sdc`` declares false
(``5e0b2b7``)
FIRM cells set FIRM again after each            this record, section 3.3
legalization of ``route.tcl`` (``5e0b2b7``)
and after the antenna rounds of the detailed
route (``b454eda``)
Clock path transition limit 0.3 ns in both      layout description, section 2.5
modes' SDC (``5e0b2b7``)
``make signoff`` takes ``SIGNOFF_FLAGS``, so    ``flow/signoff.mk``
that the release run renews the record
(``3164c51``)
``lag_minus7`` goes on in test mode after a     testbench description, sections 5.1 and 7
reset of both domains (``14a02da`` to
``b979438``)
==============================================  ===========================================

2. Runs
=======

Run R4 is the release run of both revisions. A clean clone of commit
``3164c51`` with an empty ``build/`` ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from 22:49 to 00:57 UTC: synthesis, the base flow
to GDS with its repair rounds, the clamp ECO, the hand-off views of both
revisions, ``signoff run`` on both configurations side by side and the
project's checks, without a step by hand. Every flow tool ran on 4 threads,
detailed routing on 8 in the base flow. With ``--record`` sign-off wrote the
figures of this run to ``runs/signoff.csv`` instead of comparing them, and
the file was committed (``6ff0436``).

The release bars were then run with ``make -j2 release`` on a copy of R4's
``build/`` at commit ``6ff0436``, which adds the renewed record and the new
``lag_minus7`` test. The flow's stages rerun by content, and none of their
inputs had changed: the clamp revision's patched copy was made again, and
its RTL and constraints gave the same synthesis stamp, so no database was
rebuilt.

Run R5 is R4 with commit ``b454eda`` (section 3.3), made with ``make -j2
release`` on another copy of R4's ``build/``. The changed detailed route
script reruns the base from detailed routing on, then the clamp ECO, the
views and sign-off.

3. Base Revision
================

3.1 Sign-off
------------

Sign-off of R4's base (``build/signoff/base``, ``runs/r4/signoff_base.txt``)
ended::

    PASS  drc          3 of 3 items passed, 1964 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sas_beamformer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives sign-off's worst slack in each mode and corner,
against R3.

======  ==============  ============  ============  ============  ============
Mode    Corner          Setup, R3     Setup, R4     Hold, R3      Hold, R4
======  ==============  ============  ============  ============  ============
func    slow            +0.525        +0.525        +0.276        +0.276
func    typical         +1.883        +1.883        +0.156        +0.156
func    fast            +2.622        +2.622        +0.082        +0.082
shift   slow            +2.621        +2.621        +0.268        +0.356
shift   typical         +4.825        +4.825        +0.119        +0.208
shift   fast            +5.932        +5.932        +0.037        +0.087
======  ==============  ============  ============  ============  ============

Functional timing is that of R3, since the base flow is the same up to its
repair rounds. The shift repair now reads the paths from ``scan_in[*]``,
which ``func.sdc`` had kept false in that session, and shift hold at fast
rose from +0.037 to +0.087 ns. Both modes now meet the 50 ps aim at the fast
corner. The first repair round put delay cells on 121 scan data pins, and
the second found none under its 0.12 ns margin (``eco_shift.rpt``).

Sign-off's other figures of the base are clock latency 1.875 ns, clock skew
0.314 ns, port register skew 0.135 ns, clock slew 79.9 ps at typical, worst
data slew 1.073 ns at ``_123432_/C1`` (slow, limit 1.1 ns), IR drop 0.125%
(1.50 mV), power 50.16 mW on the workload, cell area 851,752 um2 and 0 DRC
violations. An STA session on the delivered netlist with the flow's slow
extraction and ``func.sdc``, its limit set to 1.0 ns, found 5 nets above
1.0 ns of slew.

3.2 Project checks
------------------

The project's checks of the base, as ``make signoff`` ran them, gave::

    check_floorplan: 1 failed (hold_delay_cells_firm: 870 of 875 FIRM, 5 not)
    clock_report: all passed (insertion 2.157 / 1.061 ns, skew 0.329 / 0.233 ns
                  at slow / fast, clock_transition 0.262 ns at
                  clkbuf_trunk_north/A, limit 0.30)
    SCAN SHIFT PASS: 8 chains, 1716 shift cycles
    RESET XCHECK PASS: 6 outputs
    handoff_sdc_check: func, passed; shift, passed
    handoff_model_check: passed (2466 port slacks, within 0.0001 ns)

The routed clock tree's worst transition of 0.262 ns meets the new clock
path limit of 0.3 ns, so the SDC now holds the tree at its routed quality.

3.3 Hold delay cells left PLACED
--------------------------------

``route.tcl`` now sets FIRM again every cell that was FIRM when it started,
after each of its legalizations. In R3, 33 hold delay cells had lost FIRM;
in R4, 5 did. An openroad session that read each stage's database found all
875 FIRM in ``5_1_grt.odb`` and 5 PLACED in ``5_route.odb`` and every later
stage: the antenna rounds of the detailed route (``detail_route.tcl``) call
``repair_antennas``, which legalizes with every cell PLACED. The repair
rounds on sign-off parasitics keep FIRM only for cells that were FIRM when
they start, so the 5 stayed PLACED. All 5 still lie within 100 um of their
SRAM pin. Commit ``b454eda`` sets FIRM again after the antenna rounds too,
and in run R5 all 875 stayed FIRM to the final database (section 6.2).

4. Clamp Revision
=================

4.1 ECO
-------

The ECO on R4's base added 101 instances of the patch (10 flip-flops), 20
buffers on the data wires of the flops placed beside their clock leaves, 7
buffers that take patch loads off base nets over 80% of the transition limit
and 2 buffers of ``repair_design``, and removed 13 base cells that only the
replaced logic read, 143 instances in all (limit 250). Each of the 10 new
flops now takes its reset net beside its new place (``config_unit.
correction_limit[4]`` joins ``net11494``). The ECO's own report, on the
flow's extraction, gives setup +0.384 ns at slow, hold +0.054 ns at fast and
the delay recursion loop's worst slack +2.049 ns at slow.

4.2 Sign-off
------------

Sign-off of the clamp revision (``build/signoff/eco``,
``runs/r4/signoff_eco.txt``) ended::

    PASS  frozen       6 of 6 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  drc          3 of 3 items passed, 2004 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sas_beamformer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The data transition limit, which R3 missed at 39 pins up to 1.667 ns, is
met: the worst data slew is 1.074 ns at ``_123432_/C1``, a base pin, and 4
nets lie above 1.0 ns (STA session as for the base). The following table
compares the clamp revision of R3 and R4.

=========================================  ================  ================
Figure                                     R3                R4
=========================================  ================  ================
Setup WNS (ns)                             +0.329            +0.393
Hold WNS (ns)                              +0.051            +0.054
Pins over the 1.1 ns data limit, slow      39                0
Worst data slew, slow (ns)                 1.667             1.074
Instances changed (limit 250)              139               143
Clock latency, skew (ns)                   1.861, 0.271      1.864, 0.273
Clock slew at typical (ps)                 94.8              95.5
IR drop                                    0.125%            0.125%
Power on the workload (mW)                 50.27             50.28
DRC                                        not finished      passed
=========================================  ================  ================

4.3 Project checks
------------------

The project's checks of the clamp revision gave::

    check_floorplan: 1 failed (hold_delay_cells_firm: 870 of 875 FIRM, the
                     base's 5)
    clock_report: all passed (insertion 2.126 / 1.024 ns, skew 0.287 / 0.193 ns
                  at slow / fast, clock_transition 0.251 ns, limit 0.30)
    SCAN SHIFT PASS: 8 chains, 1728 shift cycles
    RESET XCHECK PASS: 6 outputs
    handoff_sdc_check: func, passed; shift, passed
    handoff_model_check: passed (2466 port slacks, within 0.0001 ns)
    check-eco-base:
    FAIL   15074 base nets changed, at most 500
    FAIL   549 base clock nets changed, at most 0
    FAIL   arrival/slow  5965 base sinks, worst -0.0544 ns at egress.g_entry[4].stored[30]$_DFF_PN0_/CLK, 5688 over 0.005 ns
    FAIL   arrival/fast  5965 base sinks, worst -0.0470 ns at egress.g_entry[4].stored[30]$_DFF_PN0_/CLK, 4982 over 0.005 ns

The ECO's detailed route still lays out the whole block again, as the three
attempts of the Run Record: Clamp Revision as an ECO, section 9, found, and
base ``clk_core`` arrivals move by up to 0.054 ns at slow and 0.047 ns at
fast. ``make signoff`` reports the check as open, since it stands in
``signoff/pending``.

4.4 Base wire check on one rerouted clock net
---------------------------------------------

The base wire check had been shown passing on the base against itself and
failing on whole-block routes, but not on a database with exactly one clock
net routed again. After R5, the base's final DEF was copied and one segment
of the leaf clock net ``clknet_tree_124`` (``Metal3 ( 1589280 1569960 )
( 1607520 * )``) was replaced by a detour of about 600 um over Metal2 and
Metal3 with two vias. An openroad session read the copy with the kit's LEF
files into a database, ``flow/scripts/handoff_spef.tcl`` extracted it at the
three corners, and ``make check-eco-base ECO_FLOW_DIR=build/onenet/flow
ECO_HANDOFF_DIR=build/onenet/handoff`` compared it with R5's base. It
failed as it should, on that net and on its 7 sinks only
(``runs/r5/one_clock_net.txt``)::

    clock  nets    1126  same    1125  extended     0  changed      1  removed    0
    FAIL   1 base clock nets changed, at most 0
    FAIL   arrival/slow   5965 base sinks, worst +0.0568 ns at sequencer_unit.ping_start$_DFF_PN0_/CLK, 7 over 0.005 ns
    FAIL   arrival/fast   5965 base sinks, worst +0.0232 ns at sequencer_unit.ping_start$_DFF_PN0_/CLK, 7 over 0.005 ns

Every signal net and the other 1,125 clock nets read the same, and the other
5,958 sinks stayed within 5 ps, so the round trip through DEF moved nothing
else. The edited DEF and the scripts of this test are scratch files and are
not kept.

5. Tests of the Surviving Mutants
=================================

Sign-off's mutant draws left the same survivors in both revisions in R4:
26 of 30 caught over all modules and 15 of 20 in control logic (bars 85%
and 70%). ``lag_minus7`` was then extended with a reset of both domains in
mid-ping and a part in test mode (commits ``14a02da`` to ``b979438``, after
R4's commit). It catches two of them, ``network.stave_read_enable`` never
reset (control) and the reference bank wrapper's ``test_mode`` stuck at 0
(all modules). The other survivors are listed with their reasons in the
testbench description, section 7.

The following table gives the mutant checks with the new test. They ran
with ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on
commit ``b9ee93c``, whose testbench and cases are those of ``b979438``.

================  ===================  ===================  ==================
Configuration     All modules          Control              Coverage
================  ===================  ===================  ==================
base, R4          26 of 30 (86.7%)     15 of 20 (75%)       99.23% / 98.60%
base, b9ee93c     27 of 30 (90%)       16 of 20 (80%)       99.54% / 99.30%
clamp, R4         26 of 30 (86.7%)     15 of 20 (75%)       99.24% / 98.61%
clamp, b9ee93c    27 of 30 (90%)       16 of 20 (80%)       99.54% / 99.30%
================  ===================  ===================  ==================

The new test also passed gate-level simulation on R4's netlists of the base
(``signoff run signoff/sas_beamformer.toml --only lock,design,bench,gatesim``
at ``b9ee93c`` with R4's ``1_synth.v`` and final database, 22 of 22 items).
The release run at ``6ff0436`` (section 2) runs every check of both
revisions with it.

6. Release Bars and Run R5
==========================

6.1 Release bars
----------------

``make -j2 release`` at ``6ff0436`` on R4's build ran ``signoff run
--release`` on both configurations side by side from 01:25 to 01:41 UTC,
then the project's checks (``runs/r4/release_base.txt``,
``runs/r4/release_eco.txt``)::

    SIGNOFF PASS sas_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sas_beamformer-eco: 31 passed; not applicable: rebuilt, levels, faults
    make release: every check passed but those listed in signoff/pending

The record passed on both (19 of 19 and 20 of 20 figures against the
renewed ``runs/signoff.csv``). With the test-mode part of ``lag_minus7``
the mutant checks gave 27 of 30 and 16 of 20 in both revisions, coverage
99.54% of lines and 99.30% of branches, and gate-level simulation passed on
the synthesized and final netlists of both (22 of 22 and 24 of 24 items).
The project's checks gave the results of sections 3.2 and 4.3 again, the
floorplan item and the base wire check failing as listed in
``signoff/pending``.

6.2 Run R5
----------

R5 ran ``make -j2 release`` at commit ``b454eda`` on a copy of R4's
``build/`` from 01:26 to 03:24 UTC. The stages rerun by content from the
detailed route on, and the detailed route set the 5 cells FIRM again
(``detail_route: 5 of 890 FIRM cells set FIRM again``). Every later database
equals R4's but for those cells: the final netlists of both revisions are
identical to R4's, and their final DEF files differ from R4's in exactly 5
lines, the 5 cells' status (``FIXED`` for ``PLACED``). Sign-off's figures of
both revisions equal R4's, and only the test figures differ, by the new
test of section 5 (``runs/r5/release_base.txt``,
``runs/r5/release_eco.txt``)::

    SIGNOFF PASS sas_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sas_beamformer-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks (``runs/r5/project_checks.txt``) passed on both
revisions but for the clamp revision's base wire check, which gave R4's
figures. The floorplan check of each revision ended::

    pass   hold_delay_cells_firm        875 of 875 FIRM, 0 not
    check_floorplan: all passed

and ``make release`` ended::

    make release: open, listed in signoff/pending: eco:check-eco-base
    make release: every check passed but those listed in signoff/pending

The floorplan row was then removed from ``signoff/pending``.

7. Not Run or Open
==================

* The clamp revision's base wire check fails (section 4.3), in
  ``signoff/pending`` after three attempts.
* R5 did not start from an empty ``build/``: it reran R4's build by content
  from the detailed route on. R4 is the run from an empty ``build/``.
* Four control mutants and three of all modules survive the new test and
  are listed as not observable at the ports, each with a reason checked in a
  scratch copy of the RTL (testbench description, section 7).
