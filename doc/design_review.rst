.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

==========================
Design Review of the Plan
==========================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part in
it, who worked concrete cases through it. Every finding below was shown with a
failing case, and the plan was fixed before the RTL was written. The following
table gives each finding, its severity, the fix and the test or run that
covers it. Testbench runs are named as ``+test=NAME``.

====  ========  ==============================================  ==============================================  ============================================
Item  Severity  Failing case                                    Fix                                             Cover
====  ========  ==============================================  ==============================================  ============================================
R1    critical  A ping of 1,030 samples waits for ever for      A block has a reference only with               ``short_pings`` (first ping, 64n+6 samples,
                the reference of samples past the previous      micronavigation on and the block inside the     longer ping), ``ref_timeout``
                ping; the next ``sample_first`` then waits      previous ping; otherwise its correction is
                for the core.                                   zero. A late reference times out to zero.
R2    serious   A core reset in mid-bank shifts every later     ``ref_first`` marks a window header with ping   ``reset_core``, ``nav_errors``
                reference word; a reset in mid-packet decodes   and block; after a reset or a mismatch the
                payload as a header.                            receiver discards up to the next marker.
R3    serious   The correlator had no read slot into the        Column ``(t + 6) mod 12`` is the correlator's   RTL assertion in the read network over every
                stave memories.                                 slot; no lane uses it.                          run; corrections equal the model's
R4    serious   Ping-pong banks lost the 16-sample seam, so     Every window carries its full 80 samples,       ``lag_minus7``
                lag -8 lost a quarter of its products.          seam samples sent twice.
R5    serious   One bound or correction register for all        Each delay generator latches bound, range       ``workload`` (first 240 samples, block
                beams in flight let an early beam use the       and correction at beam start; the correction    boundaries at full rate)
                next sample's values.                           goes pending, tagged with its block.
R6    serious   The focus did not follow range.                 A focus scale per range sample, inverse to      ``workload`` (250 range samples, bit-exact)
                                                                range, scales each beam's curvature.
R7    serious   A core reset left the ingress waiting for       Reset requests synchronized on both edges;      ``reset_core``, ``reset_sample``
                ``sample_first`` while the demodulator held     the ingress accepts and discards until
                a mid-ping word.                                ``sample_first``.
R8    serious   Lanes that waited for data restarted in the     A global stave counter; lane ``k`` starts       ``phases`` with the read-port assertion
                same cycle and read one column together.        only when it equals ``k``.
R9    serious   SRAM input hold was budgeted at the wrong       A delay cell of about 0.7 ns on every SRAM      hold at slow and fast in the placed and
                corner.                                         input, inside the wrappers.                     routed timing runs
R10   serious   The floorplan did not fit its outline.          100 um ingress strip, 40 um halos, east         floorplan check in CI, placement run
                                                                region of full height.
R11   serious   A trunk to the sink centre gave about 4.0 ns    Tree rooted at the pin, top levels on Metal4    insertion and skew script after the tree
                of insertion delay against 3.0 ns.              and Metal5 with ``sg13g2_buf_16`` repeaters.
R12   moderate  The cell estimate omitted tie and hold cells.   Ties shared in wrappers, estimates restated,    first synthesis count in the run records
                                                                lane count set from synthesis.
====  ========  ==============================================  ==============================================  ============================================

2. Second Review
================

A second reading of the plan raised the following cases, each of which held
for the plan as written. The following table gives them and how the
specification now settles each.

====  ==============================================  ==============================================  ============================
Item  Failing case                                    Fix                                             Cover
====  ==============================================  ==============================================  ============================
S1    A window for the next ping, offered while the   Only older windows are discarded; a newer one   ``early_reference``
      current ping ends, was discarded, so a whole    is held with ``ref_ready`` low until it is
      ping lost micronavigation.                      expected.
S2    After a core reset in mid-packet, a held        ``nav_first`` marks the first word of a         ``nav_errors``
      payload word was parsed as a valid header.      packet; after a core reset the port discards
                                                      until ``nav_first``.
S3    The start delay with the correction added was   The start delay is clamped to the same bounds   ``workload`` (bit-exact taps
      not clamped, so a tap could leave the window.   in a pipeline stage before the recursion.       near range 0 with corrections)
S4    Returning Gray pointers to zero at ping start   Pointers run on across pings; only the ping     ``workload``, ``reset_core``,
      changed several bits at once.                   boundary passes by handshake; comparisons are   ``reset_sample``
                                                      ignored for 8 cycles after a flush.
S5    A sample reset withdrew a beam word already     The offered word stays until accepted; only     ``reset_sample`` with the
      offered on the beam port.                       queued words behind it are removed before the   stability check under
                                                      cut-short mark.                                 backpressure
====  ==============================================  ==============================================  ============================
