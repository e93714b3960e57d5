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
R7    serious   A core reset left the ingress waiting for       The core reset reaches the ingress through a    ``reset_core``, ``reset_sample`` (mark after
                ``sample_first`` while the demodulator held     reset synchronizer. The sample reset reaches    an odd number of ping starts), ``nav_errors``
                a mid-ping word.                                the core as a request that every unit           (core reset on an offered first word,
                                                                registers, and through a reset synchronizer     ``sample_ready`` at every sample edge of the
                                                                that holds ping starts. The ingress accepts     reset, discarded count after it)
                                                                and discards until ``sample_first``.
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

3. Review of the Clamp Revision
===============================

The specification of the correction limit (block specification, section 2.5,
in the clamp revision) was read against the requirements alone by a reviewer
who had no part in it, before its RTL was written. The reviewer worked the
limit changing in mid-ping, a clamp at a block boundary with a correction
pending, a core reset between setting the limit and reading status, and the
limit's extreme values. No finding was of high severity. The following table
gives each finding and how the specification now settles it. After the
first ECO trials the limit's unit was changed from 1/16 of a sample to
whole samples, the unit of the correlator's lag. A finer unit makes four
low bits of the applied correction live, which the base revision removes,
and so changes the dispatch adder and the start offsets of both lanes
(about 190 gates and 8 registers, run E1 of the Run Record: Clamp Revision
as an ECO). The text was read again against the cases above after the
change.

====  ========  ==============================================  ==============================================  ============================
Item  Severity  Failing case                                    Fix                                             Cover
====  ========  ==============================================  ==============================================  ============================
C1    medium    A limit of 16 and a lag of 3: "the flag is      The flag and ``E`` are written at the same      ``clamp``, status monitor
                set in the cycle after a load" reads two ways,  edge, the one that ends the load cycle; a
                and one of them reports a clamped ``E`` with    status packet taken in that cycle reports the
                the flag clear.                                 old values of both.
C2    medium    The load cycle is not visible at the ports,     Rules at the ports: a control packet ending     ``clamp`` (packets paced on
                so a test cannot place a control packet or a    before the first sample word of range sample    beam and status words)
                status request against it.                      ``64 (k + 1)`` applies to that load, one
                                                                ending after its first beam word applies from
                                                                the next load; status after that beam word
                                                                reports the new values.
C3    medium    The shared-resource table had no row for the    Rows for control packet and load, clamp and     interface specification,
                limit against a load, the flag against the      status packet, clamp and core reset, time-out   section 6
                status snapshot, or the flag against a reset.   and correction ready.
C4    medium    A correction that becomes ready in the cycle    The time-out wins a tie; zero is loaded and a   ``ref_timeout`` in the clamp
                in which the time-out expires could be used     late reference is counted. The base             revision (ready in the cycle
                or dropped; the flag now shows the difference.  specification states the same rule.             in which the time-out
                                                                                                                expires, and ready before it)
C5    medium    After a core reset the applied correction's     A core reset clears ``E`` (both revisions).     ``clamp`` (status after the
                value was given nowhere.                                                                        core reset)
C6    low       A flag kept until a core reset cannot be        Kept as a design choice, with its reason in     ``clamp`` (flag across status
                cleared by reading, and the reset also turns    the specification: a clamp is seen by every     packets and a ping start)
                the limit off.                                  reader of status.
C7    low       The limit's name ``L`` clashed with             Renamed ``E_max``.                              none needed
                ``L_prev``, the lag ``l`` and ``LANES``.
C8    low       "Limited before it is loaded" allowed a clamp   "Limited as it is loaded", with the limit in    ``clamp`` (limit changed in
                when the correction became pending, with an     force in the load cycle.                        mid-ping)
                older limit.
C9    low       Status showed neither the limit nor whether a   Not adopted. The limit in status would add      none
                reset had turned it off.                        about 100 gates and 8 registers to an ECO
                                                                limited to 250 instances; a core reset shows
                                                                in status as counters returned to zero.
C10   low       The sequencer judges the time-out when beam 0   Fixed in the base RTL, from which the clamp     wait sweep of ``ref_timeout``
                of block ``k + 1`` reaches its lane slot. A     revision takes it: a correction ready before    in the base testbench
                correction that becomes ready up to 11 cycles   the expiry keeps the time-out from expiring.
                before the time-out expires is dropped when
                the next slot falls after it, where the
                specification has it used.
====  ========  ==============================================  ==============================================  ============================

