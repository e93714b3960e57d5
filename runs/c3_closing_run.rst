.. ===========================================================================
.. c3_closing_run.rst : closing run of the base revision, run C3
.. ===========================================================================

=============================================
Run Record: Closing Run of the Base (Run C3)
=============================================

1. Run
======

Run C3 is ``make signoff`` in the clone of run C1
(``/var/cache/sas_clean/repo``), which started from an empty ``build/`` at
commit ``bc76b32``. Between C1 and C3 only ``finish.tcl``,
``eco_repair.tcl`` and the repair rules of ``flow.mk`` changed (commits
``7da509b``, ``f969166``, ``c953c67``), so make kept the stages before the
repair and ran the two repair rounds, the final stage, the GDS, the
hand-off views, ``signoff run`` and the project's checks at commit
``c953c67``. The content of every stage's sources equals that of a clean
run at that commit. Every tool ran on 4 threads, detailed routing on 8.
The later commits of this session change documents, CI and the clamp
revision only.

2. Results
==========

Sign-off passed every check of the base revision but two pending rows that
no longer covered a miss (``electrical``, fixed since run G1, and
``record``). The following lines are sign-off's::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row sas_beamformer:electrical: remove the row
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2841 s
    SIGNOFF FAIL sas_beamformer (not signed off): 28 passed; failed: electrical; open: record

``runs/signoff.csv`` was then written from the same database by
``signoff run --record`` with every check but coverage, mutants, gate-level
simulation, the RTL comparison, DRC and LVS (``build/signoff_record``), and
both pending rows were removed. A single full run with the emptied pending
list has not been made.

The project's clock script on the extracted database::

    pass   insertion_delay/slow           2.244 ns (earliest 1.809), limit 3.00
    pass   skew/slow                      0.435 ns, limit 0.60
    pass   insertion_delay/fast           1.089 ns (earliest 0.831), limit 3.00
    pass   skew/fast                      0.258 ns, limit 0.60

The latest sinks at slow are the read network's address registers on the
north channel's east tap, the earliest the configuration and coefficient
registers on the north band's east tap.

The following table compares run G1 with run C3.

======================================  ==================  ==================
Figure                                  Run G1              Run C3
======================================  ==================  ==================
Insertion delay, slow (ns)              2.992               2.244
Skew, slow (ns)                         0.583               0.435
Insertion delay, fast (ns)              1.277               1.089
Skew, fast (ns)                         0.207               0.258
Setup WNS, slow (ns)                    +0.169              +0.534
Hold WNS, fast (ns), func / shift       +0.026 / +0.069     +0.059 / +0.032
Slew misses                             6 pins              0
Delay recursion loop, slack (ns)        +2.203              +2.131
Cell area (um2)                         899,830             835,927
Utilization                             52.1%               51.0%
Power on the workload (mW)              67.7                49.9
Static IR drop                          0.126%              0.119% (1.42 mV)
DRC, LVS                                3 of 3, 12 of 12    3 of 3, 12 of 12
======================================  ==================  ==================

The own cluster trees of run ``m`` took 995 clock buffers against 1,915,
which explains most of the lower area and power. The repair rounds placed
13 and 328 cells (7 and 327 of them hold delay cells).

3. Margins and Next Steps
=========================

Hold at the fast corner has 32 ps in ``shift`` and 59 ps in ``func``, and
the flow's own final report read one ``func`` endpoint (``beam_ready`` to
``egress.status_index[1]``) 8 ps short, where sign-off read it met. Both
come from the clock nets that each repair round routes again. The next
step is to route the clock nets once, with their rule, before the repair
rounds, and then keep their wires: that needs a detailed router that does
not leave rule nets open when it starts from their wires, or a check that
finds such opens and routes only those nets again. Setup has 0.53 ns, and
its worst paths end in weak gates driving long wires in the read network.

4. Run C4: Sign-Off with the Emptied Pending List
=================================================

Run C4 is ``make signoff`` at commit ``e1abe5b`` in the same clone, on run
C3's build. Between ``c953c67`` and ``e1abe5b`` no source of a flow stage
changed (documents, CI, the clamp revision, ``runs/signoff.csv`` and the
emptied ``signoff/pending``), so make ran only ``signoff run`` and the
project's checks. Sign-off's last lines::

    PASS  electrical   19 of 19 items passed, 121 s
    PASS  slack        39 of 39 items passed, 125 s
    PASS  lvs          12 of 12 items passed, 883 s
    PASS  drc          3 of 3 items passed, 2611 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sas_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The floorplan check, the clock report (insertion 2.244 ns and skew 0.435 ns
at slow, 1.089 ns and 0.258 ns at fast), the scan shift through 8 chains
(6,239 flops) and the four-state reset check passed on the same database.
This is the base revision's first SIGNOFF PASS. The build it judged was
started from an empty ``build/`` at ``bc76b32`` and continued at
``c953c67`` (section 1); the release run (Run Record: Release 1.0) builds
both revisions from an empty ``build/`` at one commit.
