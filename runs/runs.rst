.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

===================
Implementation Runs
===================

The following table lists every run that decided something. Timing is at the
slow corner in ``func`` mode with 5% derates; hold is not judged before the
clock tree. Area is placed standard-cell area.

=====  ==========  ==================  =============  ========  ==========  =======  =========  =====  ==========  ================================
Run    Commit      Change              Stage reached  WNS (ns)  TNS (ns)    Hold     Overflow   DRC    Area (um2)  Record
=====  ==========  ==================  =============  ========  ==========  =======  =========  =====  ==========  ================================
S1     7d9e0fa     LANES 2, 3, 4       synthesis      n/a       n/a         n/a      n/a        n/a    659,000     ``s1_lane_count.rst``
P1     7d9e0fa+    first floorplan     placement      -5.172    -2,211.9    n/a      n/a        n/a    781,720     ``p1_first_placement.rst``
P2     7d9e0fa+    timing-driven GP    placement      -0.659    -10.3       n/a      n/a        n/a    770,897     ``p1_first_placement.rst``
P3     c1b72a7-    RTL restructured    placement      -0.576    -0.576      n/a      n/a        n/a    783,124     ``p3_rtl_restructure.rst``
P4     c1b72a7     registered ready    placement      +0.133    0.000       n/a      n/a        n/a    785,350     ``p4_registered_ready.rst``
d      c1b72a7-    trial to GDS        GDS, part of   -0.582    -5.417      -0.067   0          0      n/a         ``clock_route_trial.rst``
                                       sign-off
F1     c1b72a7     first full pass     sign-off       +0.258    0.000       -0.084   0          0      896,907     ``f1_first_full_pass.rst``
j      c1b72a7     margins, clocks     part of        +0.301    0.000       -0.004   0          0      898,273     ``margin_clock_trial.rst``
                                       sign-off
P5     0242ff3     RTL and outline     placement      +0.158    0.000       n/a      n/a        n/a    790,249     ``runs.rst`` (this table)
                   frozen
l      c1b72a7     pin-rooted tree     clock tree     +0.074    n/a         n/a      n/a        n/a    n/a         ``trunk_clock_trial.rst``
F2     0242ff3     frozen RTL and      sign-off but   +0.180    0.000       -0.042   0          0      901,926     ``f2_frozen_pass.rst``
                   outline             DRC
G1     5ebff80     pin-rooted trunk    sign-off but   +0.169    0.000       +0.026   0          0      899,830     ``g1_trunk_routed.rst``
                   routed              bench
m      5ebff80+    own trunks and      GDS, own       +0.349    0.000       -0.028   0          0      n/a         ``cluster_clock_tree.rst``
                   cluster trees       checks
rp     5ebff80+    repair on sign-off  part of        +0.480    0.000       +0.034   0          0      n/a         ``rp_routed_repair.rst``
                   parasitics (F2)     sign-off
C1     bc76b32,    clean run, repair   sign-off but   -0.044    -0.044      -0.096   0          0      n/a         ``c1_clean_run.rst``
       7da509b     in make             DRC
rp3    c953c67-    second repair       part of        -0.000    -0.000      -0.001   0          0      n/a         ``c1_clean_run.rst``
                   round (C1)          sign-off
C3     c953c67     closing run of the  sign-off, own  +0.534    0.000       +0.032   0          0      835,927     ``c3_closing_run.rst``,
                   base, two repair    checks                                                                      ``c3_paths.rst``
                   rounds
E3     56ea2f2     clamp ECO on C3's   part of        +0.203    0.000       +0.059   0          n/a    837,460     ``eco_clamp.rst``
                   base, 115 cells     sign-off
C4     e1abe5b     C3 with the         sign-off, own  +0.534    0.000       +0.032   0          0      835,927     ``c3_closing_run.rst``
                   emptied pending     checks; PASS
E4     e1abe5b+    new flops beside    part of        -0.520    -0.520      +0.057   0          n/a    n/a         ``eco_clamp.rst``
                   their leaves        sign-off
E5     e1abe5b+    buffers on the      part of        +0.375    0.000       +0.058   0          n/a    837,850     ``eco_clamp.rst``
                   moved flops' wires  sign-off
R1     66c46c7     release 1.0, both   sign-off,      +0.534    0.000       +0.032   0          0      835,927     ``r1_release.rst``
                   revisions from an   release, own
                   empty build/        checks; PASS
X1     63f9766+    hold delay cells    placement      +0.25     0.000       n/a      n/a        n/a    n/a         ``x1_hold_cells.rst``
                   kept (trials)
B1     63f9766     release 1.0         GDS, own       +0.353    0.000       +0.01    0          n/a    n/a         ``r3_release.rst``
                   sources rebuilt     readings
R2     41b8294     release 1.1 base,   GDS, own       +0.511    0.000       +0.08    0          n/a    n/a         ``r3_release.rst``
                   first build         readings
R3     0ab5792     release 1.1, both   sign-off, own  +0.525    0.000       +0.037   0          0      851,650     ``r3_release.rst``
                   revisions           checks
E6     5e0b2b7     ECO slew repair on  ECO global     +0.486    0.000       -0.449   n/a        n/a    n/a         ``eco_clamp.rst``
                   R3's base           route (trial)
R4     3164c51     release 1.1 from    sign-off, own  +0.525    0.000       +0.082   0          0      851,752     ``r4_release.rst``
                   empty build/        checks; PASS
R5     b454eda     FIRM kept after     release bars,  +0.525    0.000       +0.082   0          0      851,752     ``r4_release.rst``
                   antenna rounds      own checks;
                                       PASS
H2a    1dc107d     ECO route, base     ECO detailed   +0.395    0.000       +0.081   n/a        0      n/a         ``eco_clamp.rst``
                   clocks held         route (trial)
H2b    797a8da     H2a, new nets at    ECO detailed   +0.454    0.000       +0.081   n/a        0      n/a         ``eco_clamp.rst``
                   double spacing      route (trial)
H2c    2272644     H2b, supply pins    ECO detailed   +0.455    0.000       +0.081   n/a        0      n/a         ``eco_clamp.rst``
                   and clock patches   route (trial)
R6     2272644     release 1.2 from    sign-off, own  +0.525    0.000       +0.082   0          0      851,750     ``r6_release.rst``
                   empty build/        checks; PASS
W1     ffab8e2     wait fix in the     ECO detailed   +0.466    0.000       +0.081   n/a        0      n/a         ``eco_clamp.rst``
                   ECO, base rebuilt   route (trial)
W2     73d598d     mended RTL, trial   ECO, preview   -6.988    -6.988      +0.081   0          0      852,100     ``r8_release.rst``
                                       sign-off FAIL
R8     54bb817     release 1.4 from    sign-off, own  +0.432    0.000       +0.076   0          0      848,666     ``r8_release.rst``
                   empty build/        checks; base
                                       PASS
R9     449aab9     R8 with the ECO's   sign-off, own  +0.432    0.000       +0.076   0          0      848,666     ``r8_release.rst``
                   line-end bridges    checks; PASS
R10    a784fce     FIRM after antenna  base route,    +0.505    0.000       +0.076   0          0      848,666     ``r8_release.rst``
                   round, clean run    floorplan
                                       check
R11    e9952a9     release 1.4 from    sign-off, own  +0.432    0.000       +0.076   0          0      848,666     ``r11_release.rst``
                   empty build/        checks; PASS
R12    642b0e6     make release on     release        +0.432    0.000       +0.076   0          0      848,666     ``r11_release.rst``
                   R11's build         sign-off, own
                                       checks; PASS
R13    e99b707     status placement    sign-off and   +0.432    0.000       +0.076   0          0      848,666     ``r13_release.rst``
                   documents, empty    release, own
                   build/              checks; PASS
A1     7959578     GDS antenna check   base GDS, own  +0.505    0.000       +0.076   0          0      n/a         ``r14_antenna.rst``
                   on R13's flow       check; FAIL
R14    270ce63 to  diodes at every     base GDS, own  +0.470    0.000       +0.082   0          0      n/a         ``r14_antenna.rst``
       7c0090e     SRAM pin            check FAIL;
                                       ECO stopped
T1     7c0090e+    R14 and a tie cell  base GDS, own  +0.547    0.000       +0.081   0          0      n/a         ``r14_antenna.rst``
                   for each tied SRAM  check PASS
                   pin
R15    d9379b1     release 1.5 from    sign-off, own  +0.547    0.000       +0.081   0          0      898,418     ``r15_release.rst``
                   empty build/        checks; clamp
                                       arrival FAIL
R16    ec252f7     ECO stub at the     sign-off, own  +0.547    0.000       +0.081   0          0      898,418     ``r15_release.rst``
                   leaf's buffer, on   checks; clamp
                   R15's build         notch FAIL
R17    df86a73     ECO notch fill, on  sign-off, own  +0.547    0.000       +0.081   0          0      898,418     ``r15_release.rst``
                   R15's build         checks; PASS
=====  ==========  ==================  =============  ========  ==========  =======  =========  =====  ==========  ================================

A commit with ``+`` had uncommitted edits of the day on top (RTL for the P
runs, flow scripts for runs m and rp); a commit with ``-`` is the tree just
before it (``c1b72a7-`` without the registered ``sample_ready``, ``c953c67-``
with the second repair round at the first round's margins). E4 and E5 ran
``eco/eco.tcl`` as committed next (E4 without the buffers on the moved
flops' data wires). R1's row is the base revision; its clamp revision's
figures equal E5's (Run Record: Release 1.0). X1 is the trial of ways to
keep the SRAM wrappers' hold delay cells (placement only, setup from the
placement estimate). B1, R2 and R3 are described in the Run Record: Release
1.1 (Runs R2, R3), and R4 and R5 in the Run Record: Release 1.1, Runs R4
and R5. B1's and R2's figures are the flow's final report and readings on
its extraction. The rows of R3 and R4 are the base's sign-off, and the
clamp revision's figures are in their records. E6's row is the ECO's timing
on the global routes before its timing repair, with every base net held. The
rows of H2a to H2c are the clamp revision's flow figures after the ECO's
detailed route, on R5's base, and W1's row the same on a base rebuilt from
commit ``d489b91``. R6's row is the base's sign-off. W2's row is the clamp revision's preview sign-off, whose
worst setup is the reset path of section 2 of its record. The rows of R8
and R9 are the base's sign-off, R9 on R8's databases with the ECO's new
stage. R10's row is its base flow's final report, before it was stopped in
its ECO. R11's row is the base's sign-off, from one ``make signoff`` with an
empty ``build/``. R12's row is the base's release
sign-off on R11's build. R13's row is the base's sign-off from an empty
``build/``, followed by the release bars on the same build. The rows of A1,
R14 and T1 are the base's flow final report (OpenRCX extraction), with the
GDS antenna check (Scan, Reset and Antenna Checks, section 4). R14 is a
trial whose ECO stopped, and T1 the trial that this flow took up. The rows
of R15 to R17 are the base's sign-off, which R16 and R17 made again on
R15's unchanged base.
S1's area is the synthesized cell area at two lanes. From run d on, setup and
hold are sign-off's (or the flow's with sign-off's extraction scaling) at
the slow and fast corners, and DRC counts the router's markers; run F1's
KLayout DRC and LVS also passed. Run P5 is the placement of the frozen RTL
on the frozen outline (core 2,989.44 by 1,992.06 um), made by the CI flow
in a clean checkout; its loop slack is +2.238 ns and its utilization 50.2%
before the tree and repair.
