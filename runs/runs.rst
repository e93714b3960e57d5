.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=================
Implementation Runs
=================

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
=====  ==========  ==================  =============  ========  ==========  =======  =========  =====  ==========  ================================

A commit with ``+`` had uncommitted RTL edits of the day on top; ``c1b72a7-``
is the tree just before that commit, without the registered ``sample_ready``.
S1's area is the synthesized cell area at two lanes.
