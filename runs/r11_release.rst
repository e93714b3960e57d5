.. ===========================================================================
.. r11_release.rst : runs R11 and R12 of release 1.4
.. ===========================================================================

================================
Run Record: Release 1.4, Run R11
================================

1. Purpose
==========

Runs R8 and R9 (Run Record: Release 1.4, Run R8) left one project check
open in both revisions: two hold delay cells of the SRAM wrappers were
PLACED instead of FIRM, and commit ``a784fce`` set them FIRM again after the
base repair's antenna rounds. Run R10 built only the base of that commit.
R9 had also run the ECO's bridge stage by hand on R8's database. Run R11
makes both revisions from an empty ``build/`` with one ``make`` at the
commit that was on the main line, and run R12 applies the release bars to
its results.

2. Runs
=======

Run R11 is a clean clone of commit ``e9952a9`` (RTL, flow and ECO scripts
of ``a784fce``, with documents only after it) with an empty ``build/`` and
the locked limits beside the checkout, in which ``make -j2 signoff
SIGNOFF_FLAGS=--record`` ran from 08:58 UTC: the base to its final
database by 09:45, the clamp ECO (with ``eco/eco_bridge.tcl``) by 10:15,
the hand-off views of both revisions by 10:22, sign-off of both side by
side to 10:54 (DRC 1,878 s and 1,904 s), and the project checks to 11:01.
The make ended with:

.. code-block:: text

   make signoff: every check passed

Its ``--record`` wrote ``runs/signoff.csv`` again with the same content as
R9's record, so the file did not change.

Commit ``069eaaf`` then emptied ``signoff/pending``, and commit ``642b0e6``
added the report of section 5. Both were pulled into R11's checkout. Run
R12 is ``make -j2 release`` in that checkout on R11's build, from 11:50 to
12:16 UTC. Make rebuilt nothing of the flow, the ECO or the views (the
clamp revision's source copy was written again for the new commit, with its
synthesis stamp unchanged). The stand-alone SDC checks were up to date from
R11 and did not run again; every other project check ran again. It ended
with:

.. code-block:: text

   make release: every check passed

3. Base Revision
================

R11's base gave SIGNOFF PASS with 29 checks passed (``runs/r11/signoff_base.txt``):
setup +0.432 ns (func, slow), hold +0.076 ns (func and shift, fast), power
50.30 mW, IR drop 0.128% (1.54 mV, VSS), cell area 848,666 um2, lock
passed. Every check item of its ``report.json`` reads as in R8's but for
folder names, and every figure but the bench's simulation time. Its ``6_final.def`` equals R10's, and so differs from R8's
only in the status of the two hold delay cells; its ``6_final.v`` equals
R8's (MD5 ``d82729269ccd5b548fcf87aa3dad22c1``). The flow's final report
gave a loop slack of +1.594 ns. The floorplan check passed:

.. code-block:: text

   pass   hold_delay_cells_firm        875 of 875 FIRM, 0 not
   check_floorplan: all passed

The clock report (insertion 2.204 and 1.043 ns, skew 0.449 and 0.235 ns,
SRAM lead 0.035 ns, clock path transition 0.273 ns), scan shift (8 chains,
6,242 flops, 1,718 shift cycles), the reset check (6 outputs), the
correction wait run (123,960 words, 56 status words, 747,499 core cycles),
the stand-alone SDC (410 and 442 port slacks within 0.1 ps) and the timing
views (15,354 port slacks, within +2.6 and -2.8 ps) passed with R8's
figures (``runs/r11/project_checks.txt``).

4. Clamp Revision
=================

R11's clamp revision gave SIGNOFF PASS with 30 checks passed
(``runs/r11/signoff_eco.txt``): 144 ECO instances (133 added, 11 removed;
22 antenna diodes not counted), setup +0.392 ns (func, slow), hold +0.077
ns (func and shift, fast), power 50.39 mW, IR drop 0.128% (1.54 mV, VSS),
frozen 6 of 6, lock passed, coverage 99.54% of lines and 99.30% of
branches, mutants 26 of 30 and 15 of 20. The ECO's removed cells
(``build/eco/flow/reports/eco_removed.txt``) are the 11 of the frozen
list, and the bridge stage closed the one gap that R8 had left:

.. code-block:: text

   clknet_tree_156 Metal3 x 487.680 to 488.160, y 1763.580 gap 0.280 um

Routing and DRC found no marker. The ECO's final report gave a loop slack
of +1.594 ns. The project checks passed: floorplan (875 of 875 FIRM),
clock report, scan shift (8 chains, 6,252 flops, 1,728 shift cycles),
reset check, correction wait, SDC, views, and the base wires (335 base
signal nets changed or removed, no base clock net, 10 of 10 leaves
extended) and ``clk_core`` arrivals (+4.5 ps at slow and +2.2 ps at fast,
+7.3 ps and +3.3 ps on the listed leaves). The figures equal R9's; the
views' table of the integration notes, section 7.3, holds for R11 in both
revisions.

5. Reset Clear Arc
==================

Sign-off times no path through a flop's asynchronous clear, so the path
from ``rst_core_n`` through the core reset's synchronizer in the sample
domain to ``sample_ready`` had no figure. Commit ``642b0e6`` adds
``flow/scripts/reset_clear_arc.tcl`` and ``make
report-reset-clear-arc-base`` and ``-eco``, which time it in OpenSTA with
its preset and clear arcs turned on, on the delivered netlist, SDC and
SPEF, one corner a session. On R11's build (``runs/r11/reset_clear_arc.txt``):

==========  ==========  ==========
Corner      Base (ns)   Clamp (ns)
==========  ==========  ==========
slow        2.932       2.932
typical     1.677       1.677
fast        1.026       1.026
==========  ==========  ==========

Both modes give the same figure. The slow path runs through the
synchronizer's second flop (0.937 ns from its clear), a NAND and an
inverter to the output buffer. The same script with the arcs left off
found no path and stopped with an error (exit 1), as the report is meant
to do when a changed netlist leaves nothing to report. The printed slack
(-4.94 ns at slow) applies the reset ports' 8.0 ns bound less the port's
output delay of a clocked path; sign-off passes, so it does not judge this
path. What the figure means for the port is stated in the integration
notes, section 5.

6. Release Run R12
==================

``signoff run --release`` gave SIGNOFF PASS for both revisions, 30 and 31
checks passed, the record check among them (19 of 19 and 20 of 20 figures
within 2% of ``runs/signoff.csv``; ``runs/r11/release_base.txt`` and
``release_eco.txt``). Its DRC ran 590 KLayout rules, with the note that the
kit's extra rules are not run for a release of over 10,000 cells; R11's
sign-off ran all 862 rules on the same GDS and found no marker. Every
figure of the release runs equals R11's but one: the clamp revision's
control mutant score is 80% (16 of 20), since sign-off's proof of mutant
90 found it equivalent in R12, where R11's ended without a result and left
it a survivor (Run Record: Release 1.4, Run R13, section 3). The project checks of ``make
release`` passed (``runs/r11/release_project_checks.txt``).

7. Not Run or Open
==================

* The path of section 5 stays outside sign-off; a ``clk_sample`` edge
  within its delay after ``rst_core_n`` falls can take a word that the
  flush then drops, which no bench run checks.
* The stand-alone SDC checks were not run again in R12 (up to date from
  R11).
