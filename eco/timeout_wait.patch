diff -ruN eco_a/doc/testbench.rst eco_b/doc/testbench.rst
--- a/doc/testbench.rst
+++ b/doc/testbench.rst
@@ -122,7 +122,7 @@
 ``short_pings``      steady    none    pings without a reference, ping of 64n+6
 ``ref_timeout``      steady    none    a window that never arrives, time-out to zero, a
                                        correction ready in the cycle in which the
-                                       time-out expires
+                                       time-out expires and in each of the 12 before
 ``nav_errors``       steady    core    malformed packets, core reset in a packet
 ``lag_minus7``       steady    both    correlator finds lag -7 in every block, then
                                        pings in test mode
@@ -360,7 +360,7 @@
 ``reset_sample``                   87,691       1               0
 ``reset_sample +release=1``        87,691       1               0
 ``short_pings``                    154,495      1               0
-``ref_timeout``                    302,311      3               2
+``ref_timeout``                    949,278      16              15
 ``nav_errors``                     39,377       2               0
 ``lag_minus7``                     199,038      1               0
 ``phases``                         58,010       1               0
@@ -372,7 +372,8 @@
 after a ping start or before the first ping, so they check that ``E`` is zero
 there, that the flag is clear and that bits 15:8 of word 3 are zero. The
 limit of ``workload`` is 90, which never acts. In ``ref_timeout`` one packet
-follows the load at the time-out tie and one the load that clamps.
+follows the load at the time-out tie, one the load that clamps and one each
+load of the wait sweep.
 
 7. Limits
 =========
@@ -416,12 +417,13 @@
 The ports show neither the cycle in which a correction becomes ready nor the
 one in which the time-out expires. The time-out tie of ``ref_timeout`` rests
 on the correlator's latency and the lane slots of this RTL, which the case
-states (Beamformer Test Cases, section 3). The ports cannot tell a correction
-ready in cycle 111 of the wait from one ready in any cycle from 108 to 118,
-so a change of either that keeps the ready cycle there passes without a tie,
-and one that moves it out fails one of the two loads. Two faults were put
-into scratch copies, outside sign-off, to see the run fail. The following
-table gives the first failure of each.
+states (Beamformer Test Cases, section 3). At its two loads the ports cannot
+tell a correction ready in cycle 111 of the wait from one ready in any cycle
+from 108 to 118. The first load of the wait sweep that follows, with a
+time-out of 112, uses the correction, so the two together hold the ready
+cycle at exactly 111, and a change of the latency or of the slots that moves
+it fails the run. Two faults were put into scratch copies, outside sign-off,
+to see the run fail. The following table gives the first failure of each.
 
 ==========================================  ==================================================
 Fault                                       First failure
@@ -434,14 +436,19 @@
 Every other run passes with the RTL fault. The model's own unit test of the
 tie also fails with the model fault.
 
-The RTL dispatches beam 0 only in a lane slot, and loads zero there once the
-time-out has expired, however early the correction became ready. The slots
-of a two-lane design come in pairs 12 cycles apart, so a correction that is
-ready in one of the last cycles before the time-out expires, with no slot
-between, is dropped, where the block specification, section 2.5, uses it. A time-out of 112, with
-the correction of ``ref_timeout`` ready in cycle 111, loads zero in a scratch
-run. This difference from the specification is open, and no run of the
-testbench holds it.
+The RTL dispatches beam 0 only in a lane slot. The slots of a two-lane
+design come in pairs 12 cycles apart, so the frozen sequencer, which loads
+zero at the slot once the time-out has expired, dropped a correction ready
+in one of the last cycles before the expiry with no slot between, where the
+block specification, section 2.5, uses it. This revision's sequencer keeps
+the time-out from expiring once the correction is ready. The wait sweep of
+``ref_timeout`` holds the difference. With only the clamp change applied,
+the run fails at its first load (time-out 112):
+
+``BENCH FAIL word 58124: expected 200cffe9ce000466 received 200c000e36ffed62``
+
+which is beam 12 of range sample 64 of ping 0x0F75, the first beam word that
+``E`` of +768 changes.
 
 Some faults change nothing that the ports show, so no run can catch them.
 The following table gives the ones that the mutant checks of sign-off leave
diff -ruN eco_a/doc/verification.rst eco_b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -31,6 +31,25 @@
 case, loads zero there with the late count and no clamp. A second load with a
 longer time-out shows that the same correction is used and clamped.
 
+The same case then sweeps the time-out with the limit off. The correction is
+ready in cycle 111 of every wait, and the time-outs 112 to 123 place it in
+each of the 12 cycles before the expiry, so every phase of the two-lane slots
+is met. Two more loads have the time-outs 0 and 1 and drop the correction.
+The ready cycle is a property of the RTL and was measured with a probe of
+the sequencer (Beamformer Test Cases, section 3). The model's unit tests
+hold a correction ready in each of the 12 cycles before the expiry as used,
+one ready in the cycle of the expiry as late, and a time-out of 0 as 1.
+
+The sweep alone is also written as the case ``timeout_wait``, which holds no
+clamp and no other feature of this revision. It is not a bench run.
+``scripts/timeout_wait.sh DESIGN_JSON`` in the base tree runs it with this
+revision's testbench on the RTL that the given ``design.json`` lists
+(``design.json`` of the base, ``build/eco/src/design.json`` of this
+revision), and passes only when the last line is ``BENCH PASS``. The base
+sequencer judges the time-out at the lane slot of beam 0, so the script
+fails on the base revision at the load with the time-out 112, and passes on
+this revision.
+
 2. Test Case Files
 ==================
 
diff -ruN eco_a/model/cases.rst eco_b/model/cases.rst
--- a/model/cases.rst
+++ b/model/cases.rst
@@ -36,7 +36,7 @@
   ping has started;
 * the reference windows of a ping are offered once its first word has been
   accepted, except in ``early_reference`` and the late windows of
-  ``ref_timeout``, which wait for a beam word (section 3);
+  ``ref_timeout`` and ``timeout_wait``, which wait for a beam word (section 3);
 * in ``clamp``, a navigation word sent in mid-ping waits for beam 0 of the
   range sample just written to be received, and a word sent after a status
   request waits for that packet's four words, where the order matters.
@@ -68,7 +68,7 @@
 ========
 
 The following table lists the cases. Samples count every range sample in
-``sample.hex``, including those that a reset cuts off. The total is 2,966 range
+``sample.hex``, including those that a reset cuts off. The total is 4,773 range
 samples, of which about 100 are never formed because of the resets.
 
 ====================  ===============================  =======================  =======  ======================================
@@ -86,10 +86,12 @@
                       ping, then a new ping                                              reference after an abandoned ping
 ``short_pings``       first ping after reset, ping     70, 129                  199      block 0 corrected (-3), block 1 of the
                       longer than the previous one                                       second ping without reference
-``ref_timeout``       window that never arrives        64, 65, 4, 128, 129      390      late reference, correction 0, window
-                      within the 300-cycle time-out,   with two late windows             arriving in the next ping discarded,
-                      correction ready in the cycle                                      time-out tie and a correction ready
-                      in which the time-out expires                                      before it, in 3 status packets
+``ref_timeout``       window that never arrives        64, 65, 4, 128, 129      1229     late reference, correction 0, window
+                      within the 300-cycle time-out,   with two late windows,            arriving in the next ping discarded,
+                      correction ready in the cycle    6 of 129 and 65 with              time-out tie and a correction ready
+                      in which the time-out expires    late windows                      before it, the wait sweep, in 16
+                      and in each of the 12 cycles                                       status packets
+                      before it
 ``nav_errors``        malformed packets, core reset    24, reset, 24            48       malformed count 5, complete pair of an
                       inside a coefficient write                                         odd payload written, realignment
 ``lag_minus7``        true lag -7 in every block,      128, 129 with windows    518      correction -1792 at blocks 1 and 2,
@@ -104,6 +106,9 @@
 ``clamp``             correction limit and clamp       192, 193 and 129 with    771      applied ``E`` and flag in 14 status
                       flag, core reset after a         windows, 1, reset, 128,           packets, every beam word
                       clamp                            129 with windows, 1
+``timeout_wait``      the wait sweep of                129, 6 of 129 and 65     968      as in ``ref_timeout``, in 14 status
+                      ``ref_timeout`` alone, not a     with late windows                 packets
+                      bench run
 ====================  ===============================  =======================  =======  ======================================
 
 The control packet of ``workload`` writes 0x5A into the field that the base
@@ -178,6 +183,43 @@
 sample 64 has been received. The late count includes the late reference of
 ping 0x0F71.
 
+The pings after 0x0F74 sweep the time-out across the lane slots with the
+limit off (``wait_sweep`` in ``model/make_cases.py``). Each ping is the
+previous ping of the next, with micronavigation on and a late window for
+each of its blocks, released as in ping 0x0F74. The time-out of a load is
+sent once beam 0 of the load before it has been received, and a status
+packet is requested at every load. The correction of every load became ready
+in cycle 111 of the wait, with the first slot in cycle 10 and the next every
+12 cycles. This was measured with ``scripts/wait_probe.sv`` bound into the
+sequencer, on the RTL with and without the fix of the wait. A time-out of 0
+or 1 ends the wait before the correction is ready, so those two loads were
+measured in a copy of the case with every time-out of the sweep raised to
+300. The following table gives the loads.
+
+======  =====  ========  =====  ===  =====  ==========================================
+Ping    Block  Time-out  Ready  Lag  ``E``  Outcome
+======  =====  ========  =====  ===  =====  ==========================================
+0x0F75  0      112       111    +3   +768   used, ready 1 cycle before the expiry
+0x0F75  1      113       111    -4   -1024  used, 2 cycles before
+0x0F76  0      114       111    +5   +1280  used, 3 cycles before
+0x0F76  1      115       111    -2   -512   used, 4 cycles before
+0x0F77  0      116       111    +7   +1792  used, 5 cycles before
+0x0F77  1      117       111    -6   -1536  used, 6 cycles before
+0x0F78  0      118       111    +4   +1024  used, 7 cycles before, expiry at a slot
+0x0F78  1      120       111    -3   -768   used, 9 cycles before
+0x0F79  0      121       111    +6   +1536  used, 10 cycles before
+0x0F79  1      122       111    -5   -1280  used, 11 cycles before
+0x0F7A  0      123       111    +2   +512   used, 12 cycles before
+0x0F7A  1      0         111    -7   0      late, a time-out of 0 acts as 1
+0x0F7B  0      1         111    +1   0      late
+======  =====  ========  =====  ===  =====  ==========================================
+
+A correction ready 8 cycles before the expiry is the second load of ping
+0x0F74. The last ping has 65 range samples. The case ``timeout_wait`` holds
+the same pings after a ping 0x0F74 of 129 range samples without
+micronavigation, from reset and with the limit 0 in every control packet, so
+that it contains nothing that the base revision lacks. It is not a bench run.
+
 The second ping of ``workload`` has three blocks with a reference, so the
 header of window 2 arrives while both banks are taken and is held until block
 0 ends. Window 2 holds the first ping's own samples, which match nothing in
diff -ruN eco_a/model/make_cases.py eco_b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -451,25 +451,86 @@
     case.packet(ping_header(0x0F74, True, 128))
     tie = Scene(1605, 129)
     lags = {0: 5, 1: 6}
+    windows = [window_words(tie, block, 128, constant_lag(lags[block]), 1630 + block)
+               for block in range(2)]
+    case.ping(tie, [], {TIE_SAMPLE: late_window(case, 0x0F74, 0, windows[0]),
+                        64: after_load(case, TIE_SLOT + 1, 4),
+                        64 + TIE_SAMPLE: late_window(case, 0x0F74, 1, windows[1]),
+                        128: after_load(case, None, 4)})
+    case.check_corrections(0x0F74, lags)
 
-    def late_window(block):
-        def step():
-            words = window_words(tie, block, 128, constant_lag(lags[block]), 1630 + block)
-            case.window(0x0F74, block, words, len(case.expected()) - bf.BEAMS + 1 + TIE_BEAM)
-            case.model.correction_ready_in(block, TIE_CYCLE)
-        return step
+    # Every phase of the lane slots before the time-out, with the limit off
+    case.after_beam_zero(control_packet(0x5000, 64, WAIT_TIMEOUTS[0]))
+    number, length = wait_sweep(case, 0x0F75, 129, 1640)
+    case.finish(number, length, 1620, after_status=True)
+    return case
 
-    def after_load(timeout):
-        def step():
-            if timeout:
-                case.after_beam_zero(control_packet(0x5000, 64, timeout, 4))
-            case.status_requests(1, len(case.expected()) - bf.BEAMS + 1)
-        return step
 
-    case.ping(tie, [], {TIE_SAMPLE: late_window(0), 64: after_load(TIE_SLOT + 1),
-                        64 + TIE_SAMPLE: late_window(1), 128: after_load(0)})
-    case.check_corrections(0x0F74, lags)
-    case.finish(0x0F75, 129, 1620, after_status=True)
+# Time-outs of the wait sweep, one a load. With the correction ready in cycle
+# TIE_CYCLE of every wait, 112 to 123 place it in each of the 12 cycles
+# before the time-out expires, one for each phase of the lane slots. 119 is
+# left out because the tie ping already has it.
+WAIT_TIMEOUTS = (112, 113, 114, 115, 116, 117, 118, 120, 121, 122, 123, 0, 1)
+WAIT_LAGS     = (3, -4, 5, -2, 7, -6, 4, -3, 6, -5, 2, -7, 1)
+
+
+def wait_sweep(case, number, previous_length, seed):
+    """Late windows at two loads a ping, each ping the reference of the next.
+
+    The time-out of each load is sent once beam 0 of the load before it has
+    been received. Returns the number and length of the last ping."""
+    index = 0
+    while index < len(WAIT_TIMEOUTS):
+        loads = min(2, len(WAIT_TIMEOUTS) - index)
+        scene = Scene(seed + index, bf.BLOCK * loads + 1)
+        lags = {}
+        steps = {}
+        for block in range(loads):
+            load = index + block
+            lags[block] = WAIT_LAGS[load]
+            words = window_words(scene, block, previous_length, constant_lag(WAIT_LAGS[load]),
+                                 seed + 20 + load)
+            steps[bf.BLOCK * block + TIE_SAMPLE] = late_window(case, number, block, words)
+            following = WAIT_TIMEOUTS[load + 1] if load + 1 < len(WAIT_TIMEOUTS) else None
+            steps[bf.BLOCK * (block + 1)] = after_load(case, following, 0)
+
+        case.after_status(ping_header(number, True, previous_length))
+        case.ping(scene, [], steps)
+        case.check_corrections(number, lags)
+        index += loads
+        number += 1
+        previous_length = scene.length
+    return number, previous_length
+
+
+def late_window(case, ping, block, words):
+    """Window sent once beam TIE_BEAM of range sample TIE_SAMPLE of its block
+    has been received, so its correction is ready in cycle TIE_CYCLE."""
+    def step():
+        case.window(ping, block, words, len(case.expected()) - bf.BEAMS + 1 + TIE_BEAM)
+        case.model.correction_ready_in(block, TIE_CYCLE)
+    return step
+
+
+def after_load(case, timeout, limit):
+    """Time-out of the next load, then a status request, once beam 0 of the
+    load's range sample has been received."""
+    def step():
+        if timeout is not None:
+            case.after_beam_zero(control_packet(0x5000, 64, timeout, limit))
+        case.status_requests(1, len(case.expected()) - bf.BEAMS + 1)
+    return step
+
+
+def case_timeout_wait(lanes):
+    """The wait sweep of ref_timeout alone, from reset and with the limit off
+    throughout, so that it holds nothing that the base revision lacks."""
+    case = Case("timeout_wait", lanes)
+    setup(case, coefficient_set(1600, 50, 250), 0x5000, 64, 330, -11, timeout=WAIT_TIMEOUTS[0])
+    case.packet(ping_header(0x0F74, False, 0))
+    case.ping(Scene(2201, 129))
+    number, length = wait_sweep(case, 0x0F75, 129, 1640)
+    case.finish(number, length, 2210, after_status=True)
     return case
 
 
@@ -658,7 +719,7 @@
 
 CASES = (case_workload, case_stall_random, case_reset_core, case_reset_sample,
          case_short_pings, case_ref_timeout, case_nav_errors, case_lag_minus7,
-         case_phases, case_early_reference, case_clamp)
+         case_phases, case_early_reference, case_clamp, case_timeout_wait)
 
 
 # -----------------------------------------------------------------------------
diff -ruN eco_a/model/test_model.py eco_b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -281,6 +281,27 @@
             self.assertEqual(model.late_references, 0 if used else 1)
             self.assertIsNone(model.pending)
 
+    def wait_load(self, timeout, ready):
+        model = bf.BeamformerModel()
+        model.timeout = timeout
+        model.correction_ready_in(0, ready)
+        applied = self.load(model, 3)
+        return applied, model.late_references, model.correction_log[-1][3]
+
+    def test_ready_in_each_cycle_before_expiry(self):
+        # twelve cycles cover every phase of the two-lane slots
+        for timeout in (13, 111, 112, 118, 123, 16384):
+            for ready in range(timeout - 12, timeout):
+                self.assertEqual(self.wait_load(timeout, ready), (768, 0, "correlated"))
+            self.assertEqual(self.wait_load(timeout, timeout), (0, 1, "tie"))
+            self.assertEqual(self.wait_load(timeout, timeout + 1), (0, 1, "late"))
+
+    def test_timeout_zero_acts_as_one(self):
+        for timeout in (0, 1):
+            self.assertEqual(self.wait_load(timeout, 0), (768, 0, "correlated"))
+            self.assertEqual(self.wait_load(timeout, 1), (0, 1, "tie"))
+            self.assertEqual(self.wait_load(timeout, 111), (0, 1, "late"))
+
     def test_new_limit_leaves_applied_value(self):
         model = bf.BeamformerModel()
         self.assertEqual(self.load(model, -7), -1792)
diff -ruN eco_a/rtl/sequencer.sv eco_b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -322,7 +322,9 @@
   // ---------------------------------------------------------------------------
   // The wait starts in the first cycle in which the block's first beam could
   // go but for its correction, and then runs on regardless. The time-out is
-  // judged one cycle ahead against the register's current value.
+  // judged one cycle ahead against the register's current value. A correction
+  // that is ready before the time-out expires keeps it from expiring, because
+  // beam 0 may wait for a lane slot after that cycle.
   logic [16:0] wait_count_step;
 
   assign wait_count_step = 17'(wait_count) + 17'd1;
@@ -340,7 +342,7 @@
       if (!timed_out) begin
         wait_count <= wait_count_step[15:0];
       end
-      timed_out <= timed_out | (wait_count_step >= 17'(timeout));
+      timed_out <= timed_out | (~correction_ready & (wait_count_step >= 17'(timeout)));
     end else if (eligible && !correction_ready) begin
       waiting    <= 1'b1;
       wait_count <= 16'd1;
diff -ruN eco_a/scripts/wait_probe.sv eco_b/scripts/wait_probe.sv
--- a/scripts/wait_probe.sv
+++ b/scripts/wait_probe.sv
@@ -0,0 +1,56 @@
+// ============================================================================
+// wait_probe.sv : cycles of each correction wait in the sequencer
+// ============================================================================
+
+module wait_probe (
+  input logic        clk,
+  input logic [15:0] ping_number,
+  input logic [15:0] next_sample,
+  input logic [15:0] timeout,
+  input logic        waiting,
+  input logic        slot,
+  input logic        correction_ready,
+  input logic        timed_out,
+  input logic        dispatch
+);
+
+  int cycle      = 0;
+  int ready      = -1;
+  int first_slot = -1;
+
+  // Cycle 1 is the first with waiting high, as wait_count counts, and ready
+  // stays -1 when beam 0 goes before the correction.
+  always @(posedge clk) begin
+    if (waiting) begin
+      cycle = cycle + 1;
+      if (correction_ready && ready < 0) begin
+        ready = cycle;
+      end
+      if (slot && first_slot < 0) begin
+        first_slot = cycle;
+      end
+      if (dispatch) begin
+        $display("WAIT ping %04x sample %0d timeout %0d ready %0d first slot %0d dispatch %0d loads %s",
+                 ping_number, next_sample, timeout, ready, first_slot, cycle,
+                 timed_out ? "zero" : "correction");
+      end
+    end else begin
+      cycle      = 0;
+      ready      = -1;
+      first_slot = -1;
+    end
+  end
+
+endmodule
+
+bind sequencer wait_probe probe (
+  .clk              (clk),
+  .ping_number      (ping_number),
+  .next_sample      (next_sample),
+  .timeout          (timeout),
+  .waiting          (waiting),
+  .slot             (slot),
+  .correction_ready (correction_ready),
+  .timed_out        (timed_out),
+  .dispatch         (dispatch)
+);
