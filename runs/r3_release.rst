.. ===========================================================================
.. r3_release.rst : runs B1, R2 and R3 of release 1.1
.. ===========================================================================

=======================================
Run Record: Release 1.1 (Runs R2, R3)
=======================================

1. Changes
==========

Release 1.1 keeps the frozen RTL and outline of release 1.0 and changes the
flow, the constraints, the hand-off views and the clamp revision's test and
reports. The following table lists the changes and where each is
recorded.

==============================================  ===========================================
Change                                          Record
==============================================  ===========================================
875 hold delay cells of the SRAM wrappers       Run Record: Hold Delay Cells Kept (Run X1)
kept, FIRM at the halo edge in front of their
SRAM pin
Data transition limit 1.1 ns, clock path        layout description, section 2.5
limit 0.8 ns in both modes' SDC, repaired at
placement, after the tree and on sign-off
parasitics
Scan data pins repaired for hold in shift       layout description, section 2.4; this
mode on sign-off parasitics                     record, section 3
Timing views: late and early view per corner,   Run Record: Hand-off Views of the Base
within 0.1 ps of flat timing; view and SDC      Revision, section 7
checks in ``make signoff``
Test of the clamp's time-out tie (review case   review table, cases C4 and C10
C4)
Loop slack of the clamp revision, base wire     Run Record: Clamp Revision as an ECO,
and clock arrival check of the ECO              section 9
==============================================  ===========================================

2. Runs
=======

Run B1 rebuilt the sources of release 1.0 (commit ``63f9766``) with
``make gds`` on the machine of this release, to measure the base against
the new limits: hold in each mode and data slew on the flow's extraction of
the final database, with the SDC files of release 1.1 read over it.

Run R2 started from a clean clone of commit ``9ede150`` (the hold delay
cells and transition limits) with an empty ``build/`` and ``make gds``.
Before its repair rounds began, ``flow/scripts/eco_repair.tcl`` was given
the shift-mode repair of commit ``528ab8a`` and the stage's content stamp was
written for it, so the repair rounds ran the new script. The clone was then
moved to commit ``41b8294``, whose base inputs are the same files
(``make -n signoff`` listed no base stage), and ``make -j2 signoff`` built
the clamp revision and the views and ran sign-off on both.

Run R3 is the release run. It is R2 with commit ``3251b77``, which keeps
``sg13g2_buf_1`` out of the repair on sign-off parasitics (section 3). Its
clone took R2's build up to ``5_route.odb``, whose inputs are unchanged, so
``make gds`` ran the two repair rounds, the final stage and the GDS again.
The clone was then moved to commit ``0ab5792`` (the clamp configuration's
list of removed cells for this base) and ``make -j2 signoff`` was started at
18:51. At 19:21 it was stopped while the ECO's detailed route ran, so that
the base could be signed off beside that route, and the steps that remain of
``make signoff`` were run by hand with the same commands: ``signoff run``
of the base, the base's project checks, then, once ``eco/eco.tcl`` had
written its database, ``eco/eco_report.tcl``, the clamp revision's GDS and
views, ``signoff run`` of the clamp configuration in two parts
(``--only drc`` into ``build/signoff/eco_drc`` and every other check into
``build/signoff/eco``) and the clamp revision's project checks. The
project's checks ran with the scripts of commit ``6168742``, which corrects
two faults of the checks found in this run (section 4). Every flow tool ran
on 4 threads, detailed routing on 8 in the base flow and on 4 in the ECO, as
the scripts fix them.

3. Base Revision at the Flow's Final Stage
==========================================

The following table compares the base of release 1.0, rebuilt in B1, with
R2 and R3. Setup, hold and loop slack are the flow's final report
(``final_summary.rpt``); hold in each mode, data slew and clock transitions
were read by an openroad session on the final database with the flow's
extraction (``build/handoff/*.spef``) and the SDC files of release 1.1.
Sign-off's own figures of R3 are in section 4.

=========================================  ================  ================  ================
Figure                                     B1 (``63f9766``)  R2                R3
=========================================  ================  ================  ================
Setup WNS, slow (ns)                       +0.353            +0.511            +0.511
Hold WNS, func, fast (ns)                  +0.03             +0.08             +0.08
Hold WNS, shift, fast (ns)                 +0.01             +0.09             +0.09
Loop slack, slow (ns)                      +2.146            +2.108            +2.107
Hold delay cells of the wrappers kept      0 of 875          875 of 875        875 of 875
Hold buffers of the tree stage             533               221               221
Hold buffers at global route               14                16                16
Delay cells of the repair rounds, func     112               47                43
Delay cells of the repair rounds, scan     none              342               342
Worst data slew, slow (ns)                 2.29              1.39              1.07
Nets above 1.0 ns of slew, slow            465               6                 5
Pins above the 1.1 ns limit, slow          not counted       4                 0
Worst clock transition, slow (ns)          0.253             0.262             0.262
=========================================  ================  ================  ================

The delay cells of the SRAM wrappers serve: with them, hold repair after
the tree needs 221 buffers instead of 533, the repair rounds need 43 delay
cells on functional pins instead of 112, and functional hold at the fast
corner reads 0.08 ns instead of 0.03 ns. The lowest functional endpoints
are now SRAM inputs (``g_stave[3].memory.memory/B_ADDR[5]``, +0.08 ns).
Shift hold at the fast corner rose from 0.01 to 0.09 ns through the new
scan repair on sign-off parasitics, which put 223 delay cells on scan data
pins in the first round and 119 in the second. The second round routes the
clock nets with the ``clock_double`` rule again, which moves the arrivals,
so it finds pins that the first round had left above the margin.

In R2 the second repair round's ``repair_design`` put an ``sg13g2_buf_1``
(``wire15886``) on a net that sign-off's extraction of its input read at
1.92 ns. The new net had no parasitics in that session, and once routed the
buffer drove its three loads (``_127000_/B2`` and two others) at 1.39 ns,
over the 1.1 ns limit. R3 keeps ``sg13g2_buf_1`` out of that stage; its
first round then left no slew violation for the second, and its worst data
slew is 1.07 ns. The clock path limit of 0.8 ns is three times the routed
tree's worst transition (0.262 ns, at the input of the trunk repeater
``clkbuf_trunk_north``), because it was set from the placement estimate of
0.63 ns (layout description, section 2.5).

4. Sign-off of the Base
=======================

Sign-off ran on R3's base with ``signoff run signoff/sas_beamformer.toml -j 7
--out build/signoff/base``, the command of ``make signoff``, started by hand
at 19:23 so that it ran beside the clamp revision's detailed route (section
2). Its verdict and the slowest checks::

    PASS  gatesim      22 of 22 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  lvs          12 of 12 items passed, 1764 s
    PASS  rtl          7 of 7 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 4719 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 8202, recorded as 8218 (within 0.02)
    SIGNOFF FAIL sas_beamformer (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed (lock, design, bench, size, structure, placement,
crossings, parasitics, electrical, grid, slack, equiv, corners, antenna,
coverage, constrained, clocks, exceptions, sdc, macros, power, routing,
ir). The one failure is the record of ``runs/signoff.csv``, written from
release 1.0: the exceptions now cover 8,202 endpoints instead of 8,218,
since the netlist changed under them. Sign-off's figures of the base are
setup +0.525 ns, hold +0.037 ns, clock latency 1.875 ns, clock skew 0.312
ns, port register skew 0.134 ns, clock slew 79.9 ps at typical, IR drop
0.125% (1.50 mV), power 50.16 mW on the workload and cell area 851,650 um2.
The recorded figures were renewed with ``signoff run
signoff/sas_beamformer.toml --only exceptions --record`` on the same build,
and ``runs/signoff.csv`` is committed with them. A second run on the same
database with the renewed file and every check but DRC (``--only``, into
``build/signoff/base_again``) ended ``SIGNOFF PARTIAL sas_beamformer: 29
passed; not applicable: frozen, rebuilt, levels, faults; not run: drc``,
with ``PASS record 18 of 18``. No single run gave SIGNOFF PASS for the base.

Sign-off's worst slack in each mode and corner, from
``build/signoff/base/timing``, is given in the following table.

======  ==============  ==============  ==============
Mode    Corner          Setup (ns)      Hold (ns)
======  ==============  ==============  ==============
func    slow            +0.525          +0.276
func    typical         +1.883          +0.156
func    fast            +2.622          +0.082
shift   slow            +2.621          +0.268
shift   typical         +4.825          +0.119
shift   fast            +5.932          +0.037
======  ==============  ==============  ==============

The worst hold paths of shift mode start at the scan input ports
(``scan_in[0]`` to the scan data pin of ``egress.g_entry[12].stored[2]``,
+0.037 ns; ``scan_in[2]``, +0.043 ns). The shift repair of the routed
database reads ``shift.sdc`` over ``func.sdc``, whose false path from
``scan_in[*]`` stays in force, so it never saw these paths; the paths
between registers read +0.09 ns and more. The aim of 50 ps of hold at the
fast corner is therefore met in ``func`` (+0.082 ns) and missed at three
scan input ports in ``shift``.

The worst data slew that sign-off read is 1.073 ns at ``_123432_/C1``
(slow), against the 1.1 ns limit.

The project's checks of the base, run with ``make`` in the clone as
``make signoff`` runs them, gave::

    check_floorplan: 1 failed (hold_delay_cells_firm: 842 of 875 FIRM)
    clock_report: all passed (clock_transition 0.262 ns at clkbuf_trunk_north/A
                  over 8520 pins of 1126 nets, limit 0.80)
    SCAN SHIFT PASS: 8 chains, 1716 shift cycles
    RESET XCHECK PASS: 6 outputs
    handoff_sdc_check: func, passed; shift, passed
    handoff_model_check: passed (2466 port slacks compared)

The first runs of the floorplan check and the clock report on R3 failed on
faults of the checks themselves, both new in release 1.1. The floorplan
check took each of 31 delay cells whose SRAM pin the routed repair had put
its own delay cell in front of as driving no SRAM pin, and the clock report
stopped on an escaped net name that it passed to the timer as a quoted list
(``clock net g_lane\[0\].generator.gated_clk not found by the timer``).
Both were corrected (commit ``6168742``) and run again on the same
database, with the results above. 33 of the 875 hold delay cells are
PLACED instead of FIRM: the resizer at global route (``route.tcl``, 28
cells) and the next stages reset their status, though every one still lies
within 100 um of its SRAM pin. That item stands in ``signoff/pending``.

5. Clamp Revision
=================

The ECO on R3's base added 101 instances (10 flip-flops), removed 13 base
cells that only the replaced logic read (the 8 gates of release 1.0 and 5
placement buffers, now listed under ``[frozen]`` ``except``) and added 5 by
repair, and rerouted 210 nets of the patch before the detailed route. Its
final report (``eco/eco_report.tcl``, extracted) gives setup +0.288 ns at
slow, hold +0.056 ns at fast and the delay recursion loop's worst slack
+2.083 ns at slow. Sign-off's verdicts::

    build/signoff/eco (every check but drc)
    PASS  frozen       6 of 6 items passed, 373 s
    PASS  gatesim      24 of 24 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 933 s
    PASS  lvs          12 of 12 items passed, 1223 s
    FAIL  electrical   17 of 19 items passed, 172 s
            fail slew/func/slow_1p08V_125C: 39 pins over; worst ANTENNA_278/A 1.667 ns (at most 1.1)
            fail slew/shift/slow_1p08V_125C: 39 pins over; worst ANTENNA_278/A 1.667 ns (at most 1.1)
    FAIL  record       17 of 19 items passed, 0 s
            fail eco_instances: 139, recorded as 130 (within 2.6)
            fail excepted_endpoints: 8230, recorded as 8238 (within 0.02)
    SIGNOFF FAIL sas_beamformer-eco (not signed off): 28 passed; failed: electrical, record; not applicable: rebuilt, levels, faults; not run: drc

    build/signoff/eco_drc (drc alone)
    (started at 20:19 with the kit's extra rules, as the base's; at 21:36
    its front-end, well and six extra-rule decks had ended with no marker
    in their reports, and the back-end deck was still running, so there is
    no DRC verdict for the clamp revision)

Every other check passed (lock, design, bench, size, structure, placement,
antenna, crossings, grid, parasitics, slack, corners, equiv, macros,
coverage, clocks, constrained, exceptions, sdc, power, routing, ir, goals).
Sign-off's figures of the clamp revision are setup +0.329 ns, hold
+0.051 ns, 139 instances changed (126 added, 13 removed; limit 250), clock
latency 1.861 ns, clock skew 0.271 ns, port register skew 0.125 ns, clock
slew 94.8 ps at typical, IR drop 0.125% (1.49 mV), power 50.27 mW and cell
area 853,680 um2. The record failed on figures that the new base moves (139
instances against 130, 8,230 excepted endpoints against 8,238); they were
renewed with ``signoff run signoff/sas_beamformer_eco.toml --only
exceptions,frozen,goals --record`` and committed.

Sign-off found 39 pins over the 1.1 ns data transition limit at the slow
corner, in both modes, worst 1.667 ns at ``ANTENNA_278/A`` and the reset pin
of ``config_unit.correction_limit[4]``. They are the reset pins of new
flip-flops and of base flip-flops on the reset buffer nets that the new
flip-flops joined (``place11279``, ``place11247`` and others), and nets of
the patch (``eco_cell_131``, ``_110214_``). ``eco/eco.tcl`` repairs setup
and hold on the patch with every base net held, and no slew; release 1.0
met the Liberty's 2.507 ns, which these nets stay within. The item stands
in ``signoff/pending``.

The project's checks of the clamp revision gave::

    check_floorplan: 1 failed (hold_delay_cells_firm: 840 of 875 FIRM)
    clock_report: all passed (insertion 2.120 / 1.020 ns, skew 0.284 / 0.191 ns
                  at slow / fast, clock_transition 0.255 ns, limit 0.80)
    SCAN SHIFT PASS: 8 chains, 1728 shift cycles
    RESET XCHECK PASS: 6 outputs
    handoff_sdc_check: func, passed; shift, passed
    handoff_model_check: passed
    check-eco-base:
    FAIL   15155 base nets changed, at most 500
    FAIL   537 base clock nets changed, at most 0
    FAIL   arrival/slow  5965 base sinks, worst -0.0603 ns at egress.g_entry[4].stored[6]$_DFF_PN0_/CLK, 5741 over 0.005 ns
    FAIL   arrival/fast  5965 base sinks, worst -0.0493 ns at egress.g_entry[4].stored[30]$_DFF_PN0_/CLK, 4328 over 0.005 ns

The ECO keeps release 1.0's method, whose detailed route lays out the whole
block again (Run Record: Clamp Revision as an ECO, section 9), so the base
wire check fails as expected and stands in ``signoff/pending``. Against
R1's difference of up to 0.16 ns, the clamp revision's ``clk_core``
arrivals now move by at most 0.060 ns at slow and 0.049 ns at fast. The
check was run on the base against itself (every net and sink unchanged,
Run Record: Clamp Revision as an ECO, section 9.4); it was not run on a
database with a single clock net rerouted.

6. Not Run or Open
==================

* R3 did not start from an empty ``build/``: its base took R2's build up
  to the routed database (section 2), and ``make signoff`` was completed by
  hand in parts. A single ``make signoff`` from an empty ``build/`` was not
  run for release 1.1.
* The clamp revision misses the data transition limit at 39 pins
  (section 5) and the base wire check (section 5), both pending.
* Hold at three scan input ports in ``shift`` is below the 50 ps aim
  (+0.037 ns, section 4).
* 33 of the 875 hold delay cells (35 in the clamp revision) are no longer
  FIRM after global route (section 4).
* The clock path transition limit is three times the routed tree's worst
  edge (section 3).
* ``make release`` (the release bars) was not run for release 1.1.
* A CI trial of commit ``6168742`` on the loaded machine failed the clamp
  revision's mutant bar with 25 of 30 caught: mutant 18
  (``correlator_unit.computing`` stuck at 1), which an unloaded trial of
  ``41b8294`` had set aside as changing RAM pins only while idle, stayed a
  survivor because that analysis did not finish. The four other survivors
  (5, 13, 16 and 30 of ``mutants.csv``) have no better test yet.
