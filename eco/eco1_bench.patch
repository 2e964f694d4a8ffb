--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 # ============================================================================
-# gen_cases.py : writes the case files of tests/cases
+# gen_cases.py : writes the release 1.1 case files
 # ============================================================================
 
 import argparse
@@ -11,11 +11,15 @@
 
 import tpe_ref
 from tpe_ref import (Engine, encode_arrival, encode_descriptor, COUNT_MAX,
-                     IDLE, OPEN, KIND_ARRIVAL, KIND_POST, KIND_DRAIN, KIND_WRITE, KIND_END)
+                     IDLE, OPEN, DONE, KIND_ARRIVAL, KIND_POST, KIND_DRAIN, KIND_WRITE, KIND_END)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
-COMMAND = "python3 model/gen_cases.py"
+COMMAND = "python3 build/eco1/model/gen_cases.py"
+
+# Release 1.1 files carry a prefix, so that no file of release 1.0 can stand
+# in for one of them
+CASE_PREFIX = "r11_"
 MASK64 = (1 << 64) - 1
 
 
@@ -142,8 +146,9 @@
         contents = {}
         for suffix, lines in (("stim", stimulus), ("cpl", expected["cpl"]),
                               ("rel", expected["rel"]), ("regs", expected["regs"])):
-            header = "// %s.%s.hex written by %s (seed %d)" % (self.name, suffix, COMMAND, self.seed)
-            contents["%s.%s.hex" % (self.name, suffix)] = "\n".join([header] + lines) + "\n"
+            name = "%s%s.%s.hex" % (CASE_PREFIX, self.name, suffix)
+            header = "// %s written by %s (seed %d)" % (name, COMMAND, self.seed)
+            contents[name] = "\n".join([header] + lines) + "\n"
         return contents
 
 
@@ -387,7 +392,8 @@
 MIX_STEPS    = 1400
 MIX_LEAST    = 5
 MIX_OUTCOMES = ("idle slot opened", "duplicate", "stale on open slot", "stale on done slot",
-                "open message aborted", "abort and one-packet completion", "done slot reopened",
+                "duplicate on done slot", "open message aborted", "abort and one-packet completion",
+                "done slot reopened",
                 "newer generation across the wrap", "older generation across the wrap",
                 "error: count 0", "error: count above 256", "error: packet at or above count",
                 "error: count differs from the open message", "error: ctr differs from the open message",
@@ -640,10 +646,113 @@
 
 
 # ============================================================================
+# resend_mix
+# ============================================================================
+
+RESEND_SLOTS    = 6
+RESEND_COUNTERS = 3
+RESEND_SEGMENTS = 3
+RESEND_STEPS    = 500
+RESEND_LEAST    = 20
+RESEND_OUTCOMES = ("duplicate on done slot", "stale on done slot", "duplicate", "stale on open slot",
+                   "done slot reopened", "open message aborted", "abort and one-packet completion",
+                   "error: count 0", "error: count above 256", "error: packet at or above count")
+
+
+def resend_gap(rng):
+    return rng.weighted([(55, 0), (20, 1), (15, 2), (10, 3)])
+
+
+def resend_copy(case, msg_id, slot):
+    # A resent packet of the finished message, now and then with other fields
+    rng = case.rng
+    if rng.chance(80):
+        return encode_arrival(msg_id, slot.gen, rng.below(slot.expected), slot.expected, slot.ctr, slot.tag)
+    count = rng.between(1, 256)
+    return encode_arrival(msg_id, slot.gen, rng.below(count), count, rng.below(256), rng.bits(16))
+
+
+def resend_step(case, msg_id, counters):
+    rng = case.rng
+    slot = case.engine.slices[msg_id >> 8].slots[msg_id & 0xFF]
+    newer = (slot.gen + rng.choice([1, 1, 2, 127])) % 256
+    older = (slot.gen - rng.choice([1, 2, 128])) % 256
+
+    if slot.state == IDLE:
+        return [mix_open(case, msg_id, rng.below(256), rng.choice(counters))]
+
+    if slot.state == OPEN:
+        action = rng.weighted([(60, "next"), (12, "duplicate"), (8, "older"), (12, "newer"), (8, "error")])
+        if action == "next":
+            missing = [pkt for pkt in range(slot.expected) if not slot.bitmap >> pkt & 1]
+            return [encode_arrival(msg_id, slot.gen, rng.choice(missing), slot.expected, slot.ctr, slot.tag)]
+        if action == "duplicate":
+            bits = [pkt for pkt in range(slot.expected) if slot.bitmap >> pkt & 1]
+            return [encode_arrival(msg_id, slot.gen, rng.choice(bits), slot.expected, slot.ctr, slot.tag)]
+        if action == "older":
+            return [encode_arrival(msg_id, older, 0, slot.expected, slot.ctr, slot.tag)]
+        if action == "newer":
+            return [mix_open(case, msg_id, newer, rng.choice(counters))]
+        return [mix_error(case, msg_id, slot, counters)]
+
+    action = rng.weighted([(35, "resend"), (15, "burst"), (12, "older"), (25, "newer"), (13, "error")])
+    if action == "resend":
+        return [resend_copy(case, msg_id, slot)]
+    if action == "burst":
+        return [resend_copy(case, msg_id, slot) for _ in range(rng.between(2, 5))]
+    if action == "older":
+        return [encode_arrival(msg_id, older, 0, 1, slot.ctr, slot.tag)]
+    if action == "newer":
+        return [mix_open(case, msg_id, newer, rng.choice(counters))]
+    kind = rng.weighted([(1, "zero"), (1, "large"), (1, "packet")])
+    if kind == "zero":
+        return [encode_arrival(msg_id, slot.gen, 0, 0, slot.ctr, slot.tag)]
+    if kind == "large":
+        return [encode_arrival(msg_id, slot.gen, rng.below(256), rng.between(257, 511), slot.ctr, slot.tag)]
+    return [encode_arrival(msg_id, slot.gen, rng.between(slot.expected, 255), slot.expected, slot.ctr, slot.tag)]
+
+
+def make_resend_mix():
+    case = Case("resend_mix", 4, store_limit=64)
+    rng = case.rng
+    msg_ids = [[index << 8 | low for low in rng.sample(range(256), RESEND_SLOTS)] for index in range(4)]
+    counters = [rng.sample(range(256), RESEND_COUNTERS) for _ in range(4)]
+
+    for segment in range(RESEND_SEGMENTS):
+        # Posts of a segment of their own, met by the completions that follow
+        for index in range(4):
+            for ctr in counters[index]:
+                count = case.counter(index << 8 | ctr).count
+                for _ in range(2):
+                    case.post(index << 8 | ctr, count + rng.between(1, 12))
+        case.drain()
+
+        # Arrivals, with a completed message often resent right behind the
+        # arrival that completed it
+        for _ in range(RESEND_STEPS):
+            index = rng.below(4)
+            msg_id = rng.choice(msg_ids[index])
+            for data in resend_step(case, msg_id, counters[index]):
+                slot = case.engine.slices[index].slots[msg_id & 0xFF]
+                before = (slot.state, slot.gen)
+                case.arrival(data, gap=resend_gap(rng))
+                finished = slot.state == DONE and before != (DONE, slot.gen)
+                if finished and rng.chance(60):
+                    for _ in range(rng.between(1, 3)):
+                        case.arrival(resend_copy(case, msg_id, slot), gap=resend_gap(rng))
+        case.drain()
+
+    missing = [name for name in RESEND_OUTCOMES if case.engine.outcomes[name] < RESEND_LEAST]
+    if missing:
+        raise SystemExit("resend_mix: fewer than %d arrivals of: %s" % (RESEND_LEAST, ", ".join(missing)))
+    return case
+
+
+# ============================================================================
 # Writing and checking
 # ============================================================================
 
-CASES = (make_workload, make_arrivals_mix, make_counters_mix)
+CASES = (make_workload, make_arrivals_mix, make_counters_mix, make_resend_mix)
 
 
 def write_cases(folder):
--- a/model/test_tpe_ref.py
+++ b/model/test_tpe_ref.py
@@ -101,14 +101,44 @@
         self.assertEqual((self.slot.state, self.slot.gen, self.slot.received), (OPEN, 5, 1))
         self.assertEqual(self.slice.aborts, 0)
 
-    def test_done_equal_or_older_is_stale(self):
+    def test_done_equal_is_duplicate(self):
         complete_one(self.engine, self.msg_id, 4, 0)
+        before = self.slot.word()
         self.assertEqual(complete_one(self.engine, self.msg_id, 4, 0), [])
+        self.assertEqual(self.slot.word(), before)
+        self.assertEqual((self.slice.duplicates, self.slice.stale), (1, 0))
+        self.assertEqual(self.slice.counters[0].count, 1)
+
+    def test_done_equal_with_other_fields_is_duplicate(self):
+        arrive(self.engine, self.msg_id, 4, 1, 2, ctr=3, tag=0x44)
+        arrive(self.engine, self.msg_id, 4, 0, 2, ctr=3, tag=0x44)
+        before = self.slot.word()
+        self.assertEqual(arrive(self.engine, self.msg_id, 4, 5, 9, ctr=8, tag=0x99), [])
+        self.assertEqual(arrive(self.engine, self.msg_id, 4, 0, 1, ctr=3, tag=0x44), [])
+        self.assertEqual(self.slot.word(), before)
+        self.assertEqual((self.slice.duplicates, self.slice.stale, self.slice.errors), (2, 0, 0))
+        self.assertEqual(self.slice.counters[3].count, 1)
+
+    def test_done_older_is_stale(self):
+        complete_one(self.engine, self.msg_id, 4, 0)
         self.assertEqual(arrive(self.engine, self.msg_id, 3, 0, 1), [])
+        self.assertEqual(arrive(self.engine, self.msg_id, 4 + 128, 0, 1), [])
         self.assertEqual(self.slot.state, DONE)
-        self.assertEqual(self.slice.stale, 2)
+        self.assertEqual((self.slice.stale, self.slice.duplicates), (2, 0))
         self.assertEqual(self.slice.counters[0].count, 1)
 
+    def test_reopened_slot_resends(self):
+        complete_one(self.engine, self.msg_id, 4, 0)
+        arrive(self.engine, self.msg_id, 5, 0, 2, ctr=1)
+        arrive(self.engine, self.msg_id, 4, 0, 1)
+        arrive(self.engine, self.msg_id, 5, 0, 2, ctr=1)
+        self.assertEqual((self.slice.stale, self.slice.duplicates), (1, 1))
+        arrive(self.engine, self.msg_id, 5, 1, 2, ctr=1)
+        arrive(self.engine, self.msg_id, 5, 1, 2, ctr=1)
+        arrive(self.engine, self.msg_id, 4, 0, 1)
+        self.assertEqual((self.slice.stale, self.slice.duplicates), (2, 2))
+        self.assertEqual(self.engine.outcomes["duplicate on done slot"], 1)
+
     def test_completion_fields(self):
         events = arrive(self.engine, 0x3FF, 200, 0, 1, ctr=0xAB, tag=0xCAFE)
         self.assertEqual(events[0], {"msg_id": 0x3FF, "gen": 200, "counter_id": 0x3AB, "tag": 0xCAFE,
@@ -208,7 +238,14 @@
         self.assertEqual(events[0]["aborted"], 1)
         complete_one(self.engine, 0x2C1, 1, 0)
         arrive(self.engine, 0x2C1, 1, 0, 3, ctr=4, tag=4)
-        self.assertEqual((self.slice.errors, self.slice.stale), (0, 2))
+        self.assertEqual((self.slice.errors, self.slice.stale, self.slice.duplicates), (0, 1, 1))
+
+    def test_error_comes_before_duplicate_on_done(self):
+        complete_one(self.engine, self.msg_id, 3, 1)
+        self.assertError(3, 0, 0)
+        self.assertError(3, 0, 257)
+        self.assertError(3, 2, 2)
+        self.assertEqual((self.slice.errors, self.slice.duplicates, self.slice.stale), (3, 0, 0))
 
     def test_errors_are_still_arrivals(self):
         self.assertError(3, 0, 0)
@@ -423,7 +460,7 @@
 
     def test_after_initialization(self):
         engine = Engine()
-        self.assertEqual(engine.read(0x0000), 0x54504500)
+        self.assertEqual(engine.read(0x0000), 0x54504501)
         self.assertEqual(engine.read(0x0004), 0x1)
         for address in (0x0010, 0x0014, 0x0018, 0x001C, 0x0100, 0x013C, 0x2000, 0x3FFC):
             self.assertEqual(engine.read(address), 0)
--- a/model/tpe_ref.py
+++ b/model/tpe_ref.py
@@ -45,7 +45,7 @@
 ADDR_RELEASES    = 0x001C
 ADDR_SLICE_BASE  = 0x0100
 ADDR_COUNT_BASE  = 0x2000
-ID_VALUE         = 0x54504500
+ID_VALUE         = 0x54504501
 STATUS_READY     = 0x1
 
 SLICE_STATUS_NAMES = ("DUPLICATES", "STALE", "ERRORS", "ABORTS")
@@ -274,6 +274,12 @@
                 self._complete(slice_, arrival.msg_id, slot)
             return
 
+        # A resent packet of a completed message, whatever its other fields
+        if slot.state == DONE and order == EQUAL:
+            slice_.duplicates += 1
+            self.outcomes["duplicate on done slot"] += 1
+            return
+
         if order != NEWER:
             slice_.stale += 1
             self.outcomes["stale on %s slot" % ("open" if slot.state == OPEN else "done")] += 1
@@ -464,10 +470,13 @@
         return self.slices[counter_id >> 8].counters[counter_id & 0xFF]
 
     def register_addresses(self, counter_ids):
-        addresses = [ADDR_ID, ADDR_STATUS, ADDR_ARRIVALS, ADDR_POSTS,
-                     ADDR_COMPLETIONS, ADDR_RELEASES]
+        # The slice status counters, which release 1.1 changed, come first, so
+        # that a miscount is the first difference that a case file shows
+        addresses = []
         for index in range(NUM_SLICES):
             addresses += [slice_status_address(index, which) for which in range(4)]
+        addresses += [ADDR_ID, ADDR_STATUS, ADDR_ARRIVALS, ADDR_POSTS,
+                      ADDR_COMPLETIONS, ADDR_RELEASES]
         for counter_id in sorted(counter_ids):
             addresses += [count_address(counter_id), threshold_address(counter_id)]
         return addresses
--- a/tb/tpe_top_tb.sv
+++ b/tb/tpe_top_tb.sv
@@ -27,6 +27,12 @@
   localparam int     CHECKED_LIMIT  = 32;
   localparam longint RUN_LIMIT      = 2_000_000;
   localparam real    HCLK_HALF_NS   = 1.25;
+  localparam int     RESEND_STREAM  = 320;
+  localparam int     SETTLE_CYCLES  = 16;
+  localparam int     FILL_EVENTS    = 6;
+
+  // Release 1.1 case files, which the patched generator writes at build time
+  localparam string  CASE_BASE      = "build/eco1/tests/cases/r11_";
 
   localparam logic [15:0] ADDR_ID          = 16'h0000;
   localparam logic [15:0] ADDR_STATUS      = 16'h0004;
@@ -36,7 +42,7 @@
   localparam logic [15:0] ADDR_RELEASES    = 16'h001C;
   localparam logic [15:0] ADDR_SLICE_BASE  = 16'h0100;
   localparam logic [15:0] ADDR_COUNT_BASE  = 16'h2000;
-  localparam logic [31:0] ID_VALUE         = 32'h5450_4500;
+  localparam logic [31:0] ID_VALUE         = 32'h5450_4501;
 
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
   localparam logic [1:0] TRANS_BUSY   = 2'b01;
@@ -57,6 +63,13 @@
   string model_case_names [$] = '{"walk_release", "walk_lost", "recompare", "abort_single", "slot_pending",
                                   "slot_u", "counter_pending", "counter_k2", "store_pending"};
 
+  // Cases of release 1.1's change of function
+  string resend_case_names [$] = '{"resend_done", "done_equal_bit_clear", "resend_older", "resend_pipeline",
+                                   "resend_between", "resend_stall_capture", "resend_abort_complete",
+                                   "resend_reopen", "resend_generation_wrap", "resend_banks",
+                                   "resend_status_read", "resend_bad_count", "id_revision"};
+  string resend_mix_names  [$] = '{"resend_mix", "resend_mix_held"};
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -167,6 +180,7 @@
   bit    bench_failed = 1'b0;
   int    cases_passed = 0;
   bit    ahb_stuck    = 1'b0;
+  string case_only    = "";
 
   // ==========================================================================
   // Reference state
@@ -358,6 +372,7 @@
   // ==========================================================================
   real arrival_rate      = 0.0;
   bit  workload_done     = 1'b0;
+  bit  resend_streaming  = 1'b0;
   int  worst_cpl_latency = -1;
   int  worst_rel_latency = -1;
 
@@ -632,7 +647,9 @@
           end
         end
         default: begin
-          if (distance != 8'd0 && distance < 8'd128)
+          if (distance == 8'd0)
+            model_duplicates[s]++;
+          else if (distance < 8'd128)
             model_open(s, slot, gen, pkt, count, ctr, tag);
           else
             model_stale[s]++;
@@ -1439,7 +1456,7 @@
     endfunction
 
     function automatic bit case_file_exists(input string name);
-      return count_records({"tests/cases/", name, ".stim.hex"}) >= 0;
+      return count_records({CASE_BASE, name, ".stim.hex"}) >= 0;
     endfunction
 
     task automatic run_case_file(input string name);
@@ -1448,7 +1465,7 @@
       int    cpl_records;
       int    rel_records;
       int    regs_records;
-      base         = {"tests/cases/", name};
+      base         = {CASE_BASE, name};
       stim_records = count_records({base, ".stim.hex"});
       cpl_records  = count_records({base, ".cpl.hex"});
       rel_records  = count_records({base, ".rel.hex"});
@@ -1571,7 +1588,7 @@
       valid_before    = arr_valid_cycles;
       workload_done   = 1'b0;
       if (!case_file_exists("workload")) begin
-        fail("tests/cases/workload.stim.hex is missing");
+        fail({CASE_BASE, "workload.stim.hex is missing"});
       end else begin
         fork
           begin
@@ -1699,7 +1716,7 @@
           send_arrival(arrival(base + 31, gen_b, 0, 1, 8, 16'h3131), gap);
           send_arrival(arrival(base + 30, gen_a + 1, 0, 1, 9, 16'h3232), gap);
 
-          // Stale after done
+          // Resend after done
           send_arrival(arrival(base + 40, gen_a, 0, 1, 7, 16'h4040), 0);
           send_arrival(arrival(base + 41, gen_b, 0, 1, 7, 16'h4141), gap);
           send_arrival(arrival(base + 40, gen_a, 0, 1, 7, 16'h4040), gap);
@@ -3878,6 +3895,556 @@
     endtask
 
     // ========================================================================
+    // Run: resend
+    // ========================================================================
+    // Slice tallies against counts worked out by hand, read ahead of the
+    // closing checks so that a miscount is the first failure of its case
+    task automatic expect_tallies(input int s, input int duplicates, input int stale, input int errors);
+      drain();
+      if (model_duplicates[s] != duplicates || model_stale[s] != stale || model_errors[s] != errors)
+        fail($sformatf("bench tallies of slice %0d are %0d %0d %0d, expected %0d %0d %0d", s, model_duplicates[s],
+                       model_stale[s], model_errors[s], duplicates, stale, errors));
+      read_expect(slice_addr(s, 0), duplicates, $sformatf("DUPLICATES[%0d]", s));
+      read_expect(slice_addr(s, 1), stale, $sformatf("STALE[%0d]", s));
+      read_expect(slice_addr(s, 2), errors, $sformatf("ERRORS[%0d]", s));
+    endtask
+
+    // With cpl_ready low, one-packet messages on spare slots fill the
+    // completion path down to the slice's egress, so that the next event
+    // holds U
+    task automatic fill_completion_path(input int s, input int first_slot);
+      drain();
+      cpl_ready_mode = READY_LOW;
+      for (int i = 0; i < FILL_EVENTS; i++)
+        send_arrival(arrival(s * MSG_SLOTS + first_slot + i, 1, 0, 1, 27, 16'hF000 + i), 0);
+      wait_accepted();
+      wait_cycles(20);
+    endtask
+
+    task automatic case_resend_done();
+      begin_case("resend_done");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int base;
+        int gen;
+        int duplicates;
+        base       = s * MSG_SLOTS;
+        gen        = below(256);
+        duplicates = 0;
+        send_post(descriptor(counter_of(s, 2), 2), 0);
+
+        // Every packet of a finished message again
+        send_message(base + 30, gen, 4, 2, 16'h3000 + s, 0);
+        for (int p = 0; p < 4; p++) begin
+          send_arrival(arrival(base + 30, gen, p, 4, 2, 16'h3000 + s), p);
+          duplicates++;
+        end
+
+        // Other fields are no error on a done slot
+        send_arrival(arrival(base + 30, gen, 9, 10, 7, 16'h3100), 0);
+        send_arrival(arrival(base + 30, gen, 255, 256, 2, 16'h3000 + s), 1);
+        send_arrival(arrival(base + 30, gen, 0, 1, 200, 16'hFFFF), 0);
+        duplicates += 3;
+
+        // One-packet message
+        send_arrival(arrival(base + 31, gen + 7, 0, 1, 3, 16'h3200), 0);
+        for (int i = 0; i < 3; i++) begin
+          send_arrival(arrival(base + 31, gen + 7, 0, 1, 3, 16'h3200), 2 * i);
+          duplicates++;
+        end
+
+        // Message over two bank words
+        send_message(base + 32, gen + 100, 66, 4, 16'h3300, 0);
+        send_arrival(arrival(base + 32, gen + 100, 65, 66, 4, 16'h3300), 0);
+        send_arrival(arrival(base + 32, gen + 100, 0, 66, 4, 16'h3300), 0);
+        duplicates += 2;
+        expect_tallies(s, duplicates, 0, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    task automatic case_resend_older();
+      begin_case("resend_older");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int base;
+        int gen;
+        int stale;
+        base  = s * MSG_SLOTS;
+        gen   = below(256);
+        stale = 0;
+
+        // Both ends of the older range
+        send_arrival(arrival(base + 40, gen, 0, 1, 5, 16'h4000), 0);
+        send_arrival(arrival(base + 40, gen - 1, 0, 1, 5, 16'h4000), 0);
+        send_arrival(arrival(base + 40, gen - 127, 0, 1, 5, 16'h4000), 1);
+        send_arrival(arrival(base + 40, gen + 128, 0, 1, 5, 16'h4000), 2);
+        send_arrival(arrival(base + 40, gen - 2, 0, 3, 6, 16'h4001), 0);
+        stale += 4;
+
+        // Right behind the last packet
+        for (int gap = 0; gap < 3; gap++) begin
+          send_arrival(arrival(base + 41 + gap, gen, 1, 2, 5, 16'h4100), 0);
+          send_arrival(arrival(base + 41 + gap, gen, 0, 2, 5, 16'h4100), 0);
+          send_arrival(arrival(base + 41 + gap, gen - 1, 0, 2, 5, 16'h4100), gap);
+          send_arrival(arrival(base + 41 + gap, gen + 200, 1, 2, 5, 16'h4100), 0);
+          stale += 2;
+        end
+
+        // The one resend, which release 1.0 counted as stale
+        send_arrival(arrival(base + 40, gen, 0, 1, 5, 16'h4000), 0);
+        expect_tallies(s, 1, stale, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // Resends while the finishing arrival is in U (back to back), in the
+    // pending write (one cycle apart) or just written (two and three)
+    task automatic case_resend_pipeline();
+      begin_case("resend_pipeline");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int base;
+        int duplicates;
+        base       = s * MSG_SLOTS;
+        duplicates = 0;
+        for (int gap = 0; gap < 4; gap++) begin
+          int gen;
+          int msg;
+          gen = below(256);
+          msg = base + 50 + 4 * gap;
+
+          // Opened and finished by one arrival
+          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), 0);
+          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), gap);
+          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), 0);
+
+          // Finished by its last packet
+          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h5100 + gap), 0);
+          send_arrival(arrival(msg + 1, gen, 0, 3, 10, 16'h5100 + gap), 0);
+          send_arrival(arrival(msg + 1, gen, 1, 3, 10, 16'h5100 + gap), 0);
+          send_arrival(arrival(msg + 1, gen, 1, 3, 10, 16'h5100 + gap), gap);
+          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h5100 + gap), 0);
+
+          // Another message of the slice between
+          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h5200 + gap), 0);
+          send_arrival(arrival(msg + 3, gen, 0, 1, 11, 16'h5300 + gap), 0);
+          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h5200 + gap), gap);
+          send_arrival(arrival(msg + 3, gen, 0, 1, 11, 16'h5300 + gap), 0);
+          duplicates += 6;
+        end
+
+        // Held in U behind a full completion path
+        fill_completion_path(s, 208);
+        for (int i = 0; i < 3; i++)
+          send_arrival(arrival(base + 70, 5, 0, 1, 12, 16'h5400), 0);
+        send_arrival(arrival(base + 71, 6, 1, 2, 12, 16'h5500), 0);
+        for (int i = 0; i < 3; i++)
+          send_arrival(arrival(base + 71, 6, i % 2, 2, 12, 16'h5500), 0);
+        wait_cycles(40);
+        cpl_ready_mode = READY_ALWAYS;
+        duplicates += 4;
+        expect_tallies(s, duplicates, 0, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // An abort and a completion from one arrival, then that arrival again
+    task automatic case_resend_abort_complete();
+      begin_case("resend_abort_complete");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        for (int gap = 0; gap < 4; gap++) begin
+          int msg;
+          int gen;
+          msg = s * MSG_SLOTS + 80 + gap;
+          gen = below(256);
+          send_arrival(arrival(msg, gen, 0, 3, 13, 16'h8000), 0);
+          send_arrival(arrival(msg, gen, 1, 3, 13, 16'h8000), 0);
+          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), 0);
+          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), gap);
+          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), 0);
+          send_arrival(arrival(msg, gen, 2, 3, 13, 16'h8000), gap);
+        end
+        expect_tallies(s, 8, 4, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    task automatic case_resend_reopen();
+      begin_case("resend_reopen");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int msg;
+        int gen;
+        int gap;
+        msg = s * MSG_SLOTS + 90;
+        gen = below(256);
+        gap = s % 3;
+
+        // Finished, resent, reopened by a newer generation
+        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), 0);
+        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), 0);
+        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), gap);
+        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);
+
+        // Old and new generation on the open slot, then on the done slot
+        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), gap);
+        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);
+        send_arrival(arrival(msg, gen + 1, 1, 3, 16, 16'h9001), gap);
+        send_arrival(arrival(msg, gen + 1, 2, 3, 16, 16'h9001), 0);
+        send_arrival(arrival(msg, gen + 1, 2, 3, 16, 16'h9001), 0);
+        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), gap);
+        send_arrival(arrival(msg, gen + 1, 1, 3, 16, 16'h9001), 0);
+
+        // Reopened and finished by one arrival
+        send_arrival(arrival(msg, gen + 2, 0, 1, 17, 16'h9002), 0);
+        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);
+        send_arrival(arrival(msg, gen + 2, 0, 1, 17, 16'h9002), gap);
+        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), 0);
+        expect_tallies(s, 5, 4, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // DUPLICATES and STALE of a slice read in turn while a stream counts.
+    // Each read lies between the bench's tally SETTLE_CYCLES before its
+    // issue and the tally at its answer.
+    task automatic status_reads(input int s, output logic [31:0] seen [2][$]);
+      int which;
+      which = 0;
+      while (resend_streaming) begin
+        logic [31:0] lower;
+        logic [31:0] upper;
+        logic [31:0] data;
+        int          outcome;
+        string       name;
+        name  = (which == 0) ? "DUPLICATES" : "STALE";
+        lower = (which == 0) ? model_duplicates[s] : model_stale[s];
+        wait_cycles(SETTLE_CYCLES);
+        bus_read(slice_addr(s, which), data, outcome);
+        upper = (which == 0) ? model_duplicates[s] : model_stale[s];
+        if (outcome != AHB_OKAY)
+          fail($sformatf("%s[%0d] read during resends answered %s", name, s, outcome_name(outcome)));
+        else if (data < lower || data > upper)
+          fail($sformatf("%s[%0d] reads %0d during resends, outside %0d to %0d", name, s, data, lower, upper));
+        else if (seen[which].size() > 0 && data < seen[which][$])
+          fail($sformatf("%s[%0d] reads %0d after %0d", name, s, data, seen[which][$]));
+        seen[which].push_back(data);
+        which = 1 - which;
+      end
+    endtask
+
+    task automatic case_resend_status_read();
+      begin_case("resend_status_read");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int          base;
+        int          gen;
+        logic [31:0] seen [2][$];
+        int          totals [2];
+        base = s * MSG_SLOTS;
+        gen  = below(256);
+        send_arrival(arrival(base + 100, gen, 0, 1, 18, 16'hA000), 0);
+        drain();
+
+        // Resends one a cycle, every eighth of an older generation
+        for (int i = 0; i < RESEND_STREAM; i++)
+          send_arrival(arrival(base + 100, (i % 8 == 7) ? gen - 1 : gen, 0, 1, 18, 16'hA000), 0);
+        resend_streaming = 1'b1;
+        fork
+          begin
+            wait_accepted();
+            resend_streaming = 1'b0;
+          end
+          status_reads(s, seen);
+        join
+        totals[0] = RESEND_STREAM - RESEND_STREAM / 8;
+        totals[1] = RESEND_STREAM / 8;
+        expect_tallies(s, totals[0], totals[1], 0);
+
+        // Some read of each landed while its count was moving
+        for (int which = 0; which < 2; which++) begin
+          int moving;
+          moving = 0;
+          foreach (seen[which][i])
+            if (seen[which][i] > 0 && seen[which][i] < totals[which])
+              moving++;
+          if (moving == 0)
+            fail($sformatf("no read of slice %0d status counter %0d landed while the resends counted", s, which));
+        end
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    task automatic case_resend_bad_count();
+      begin_case("resend_bad_count");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int msg;
+        int gen;
+        int gap;
+        msg = s * MSG_SLOTS + 110;
+        gen = below(256);
+        gap = s % 3;
+        send_message(msg, gen, 4, 19, 16'hB000, 0);
+
+        // Errors with the done generation, among resends
+        send_arrival(arrival(msg, gen, 0, 0, 19, 16'hB000), 0);
+        send_arrival(arrival(msg, gen, 1, 4, 19, 16'hB000), gap);
+        send_arrival(arrival(msg, gen, 0, 257, 19, 16'hB000), 0);
+        send_arrival(arrival(msg, gen, 3, 511, 19, 16'hB000), 0);
+        send_arrival(arrival(msg, gen, 4, 4, 19, 16'hB000), gap);
+        send_arrival(arrival(msg, gen, 200, 100, 19, 16'hB000), 0);
+        send_arrival(arrival(msg, gen, 2, 4, 19, 16'hB000), 0);
+        send_arrival(arrival(msg, gen - 1, 0, 0, 19, 16'hB000), gap);
+        send_arrival(arrival(msg, gen, 3, 4, 19, 16'hB000), 0);
+        expect_tallies(s, 3, 0, 6);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // A done slot's packet bit is clear, in a written bank word and in one
+    // never written, and the slot is left as it was
+    task automatic case_done_equal_bit_clear();
+      begin_case("done_equal_bit_clear");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        for (int round = 0; round < 2; round++) begin
+          int msg;
+          int gap;
+          msg = s * MSG_SLOTS + 96 + round;
+          gap = 2 * round;
+          send_arrival(arrival(msg, 3, 0, 2, 20, 16'h6001), 0);
+          send_arrival(arrival(msg, 3, 1, 2, 20, 16'h6001), 0);
+          send_arrival(arrival(msg, 3, 3, 4, 20, 16'h6001), gap);
+          send_arrival(arrival(msg, 3, 200, 256, 20, 16'h6001), gap);
+          send_arrival(arrival(msg, 3, 0, 2, 20, 16'h6001), gap);
+          send_arrival(arrival(msg, 3, 3, 4, 20, 16'h6001), 0);
+          send_arrival(arrival(msg, 4, 0, 1, 21, 16'h6002), gap);
+        end
+        expect_tallies(s, 8, 0, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // Two messages of a slice interleaved, each resend taking the other's
+    // pending write or the SRAM
+    task automatic case_resend_between();
+      begin_case("resend_between");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        int msg_a;
+        int msg_b;
+        int gen;
+        msg_a = s * MSG_SLOTS + 34;
+        msg_b = s * MSG_SLOTS + 35;
+        gen   = below(256);
+        send_arrival(arrival(msg_a, gen, 0, 2, 22, 16'h6A00), 0);
+        send_arrival(arrival(msg_b, gen, 0, 3, 23, 16'h6B00), 0);
+        send_arrival(arrival(msg_a, gen, 1, 2, 22, 16'h6A00), 0);
+        send_arrival(arrival(msg_b, gen, 1, 3, 23, 16'h6B00), 0);
+        send_arrival(arrival(msg_a, gen, 1, 2, 22, 16'h6A00), 0);
+        send_arrival(arrival(msg_b, gen, 2, 3, 23, 16'h6B00), 0);
+        send_arrival(arrival(msg_a, gen, 0, 2, 22, 16'h6A00), 0);
+        send_arrival(arrival(msg_b, gen, 2, 3, 23, 16'h6B00), 0);
+        expect_tallies(s, 3, 0, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // A resend read from the SRAM stalls in R behind another message's
+    // event, and is judged from the word captured in its first stalled cycle
+    task automatic case_resend_stall_capture();
+      begin_case("resend_stall_capture");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        for (int round = 0; round < 4; round++) begin
+          int msg_a;
+          int msg_b;
+          msg_a = s * MSG_SLOTS + 36 + 2 * round;
+          msg_b = msg_a + 1;
+          send_arrival(arrival(msg_a, 9, 0, 1, 24, 16'h6C00), 0);
+          fill_completion_path(s, 200 + 8 * round);
+          send_arrival(arrival(msg_b, 9, 0, 1, 24, 16'h6D00), 0);
+          send_arrival(arrival(msg_a, 9, 0, 1, 24, 16'h6C00), 0);
+          send_arrival(arrival(msg_a, 8, 0, 1, 24, 16'h6C00), 0);
+          wait_cycles(12 + 4 * round);
+          cpl_ready_mode = READY_ALWAYS;
+        end
+        expect_tallies(s, 4, 4, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // One-packet messages across the generation wrap, back to back and one
+    // cycle apart
+    task automatic case_resend_generation_wrap();
+      int gens [8] = '{255, 255, 0, 255, 0, 128, 127, 127};
+      begin_case("resend_generation_wrap");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        for (int gap = 0; gap < 2; gap++)
+          foreach (gens[i])
+            send_arrival(arrival(s * MSG_SLOTS + 112 + gap, gens[i], 0, 1, 25, 16'h7000 + i), gap);
+        expect_tallies(s, 6, 4, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // Resends into all four bank words of a finished 200-packet message
+    task automatic case_resend_banks();
+      int resent [4] = '{199, 0, 64, 130};
+      begin_case("resend_banks");
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        for (int gap = 0; gap < 3; gap++) begin
+          int msg;
+          int gen;
+          msg = s * MSG_SLOTS + 128 + gap;
+          gen = below(256);
+          for (int p = 0; p < 200; p++)
+            send_arrival(arrival(msg, gen, p, 200, 26, 16'h7100), 0);
+          foreach (resent[i])
+            send_arrival(arrival(msg, gen, resent[i], 200, 26, 16'h7100), gap);
+        end
+        expect_tallies(s, 12, 0, 0);
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    // The model-driven mix again, its completions taken at random
+    task automatic case_resend_mix_held();
+      begin_case("resend_mix_held");
+      cpl_ready_mode    = READY_RANDOM;
+      cpl_ready_percent = 40;
+      run_case_file("resend_mix");
+      end_case();
+    endtask
+
+    // Every ID read answers OKAY with the release's value
+    task automatic expect_id_reads(input int ids [$], input string what);
+      foreach (ids[i])
+        if (ahb_outcome[ids[i] % AHB_SLOTS] != AHB_OKAY || ahb_data_out[ids[i] % AHB_SLOTS] !== ID_VALUE)
+          fail($sformatf("ID %s (read %0d) answered %s with 0x%h, expected 0x%h", what, i,
+                         outcome_name(ahb_outcome[ids[i] % AHB_SLOTS]), ahb_data_out[ids[i] % AHB_SLOTS], ID_VALUE));
+    endtask
+
+    task automatic case_id_revision();
+      begin_case("id_revision");
+      for (int k = 0; k < 3; k++) begin
+        int ids [$];
+        int errors [$];
+
+        // As the core reset falls, while it is held, then in initialization
+        fork
+          core_reset_pulse(20 + 10 * k);
+        join_none
+        wait (rst_n === 1'b0);
+        for (int i = 0; i < 4; i++)
+          ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
+        ahb_wait(ids[$]);
+        expect_id_reads(ids, "as the core reset falls");
+        wait_cycles(6);
+        read_expect(ADDR_ID, ID_VALUE, "ID in the core reset");
+        wait (rst_n === 1'b1);
+        read_expect(ADDR_ID, ID_VALUE, "ID before the core is ready");
+        if (engine_up)
+          fail("the core was ready before the ID read that was to precede it");
+        wait_engine_up();
+        wait_core_ready();
+
+        // Behind ERROR responses of core registers
+        ids.delete();
+        errors.push_back(ahb_issue(count_addr(counter_of(k, 3)), 1'b0, '0, 3'd1));
+        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
+        errors.push_back(ahb_issue(count_addr(counter_of(k, 3)) + 16'd2, 1'b1, '0));
+        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
+        ahb_wait(ids[$]);
+        foreach (errors[i])
+          if (ahb_outcome[errors[i] % AHB_SLOTS] != AHB_ERROR)
+            fail($sformatf("bad core access %0d answered %s, expected ERROR", i,
+                           outcome_name(ahb_outcome[errors[i] % AHB_SLOTS])));
+        expect_id_reads(ids, "behind an ERROR");
+
+        // First transfers after a fabric reset
+        ids.delete();
+        fabric_reset_begin(1 + k);
+        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
+        void'(ahb_issue(ADDR_STATUS, 1'b0, '0));
+        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
+        fabric_reset_end();
+        ahb_wait(ids[$]);
+        expect_id_reads(ids, "after the fabric reset");
+        wait_core_ready();
+
+        // After a fabric reset that cuts a core access, while RESYNC is set
+        ids.delete();
+        void'(ahb_issue(count_addr(counter_of(k, 4)), 1'b0, '0));
+        repeat (2 + k)
+          @(negedge hclk);
+        fabric_reset_begin(1);
+        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
+        fabric_reset_end();
+        ahb_wait(ids[$]);
+        expect_id_reads(ids, "after a fabric reset that cut a core access");
+        wait_core_ready();
+      end
+      finish_checks();
+      end_case();
+    endtask
+
+    task automatic run_named_case(input string name);
+      case (name)
+        "resend_done":            case_resend_done();
+        "done_equal_bit_clear":   case_done_equal_bit_clear();
+        "resend_older":           case_resend_older();
+        "resend_pipeline":        case_resend_pipeline();
+        "resend_between":         case_resend_between();
+        "resend_stall_capture":   case_resend_stall_capture();
+        "resend_abort_complete":  case_resend_abort_complete();
+        "resend_reopen":          case_resend_reopen();
+        "resend_generation_wrap": case_resend_generation_wrap();
+        "resend_banks":           case_resend_banks();
+        "resend_status_read":     case_resend_status_read();
+        "resend_bad_count":       case_resend_bad_count();
+        "id_revision":            case_id_revision();
+        "resend_mix_held":        case_resend_mix_held();
+        default:                  case_from_file(name);
+      endcase
+    endtask
+
+    // +case=NAME runs one case of the list alone
+    function automatic bit case_wanted(input string name);
+      return case_only == "" || case_only == name;
+    endfunction
+
+    task automatic run_listed(input string names [$]);
+      int wanted;
+      wanted = 0;
+      foreach (names[i])
+        if (case_wanted(names[i]))
+          wanted++;
+      if (wanted == 0) begin
+        case_name = case_only;
+        fail($sformatf("test %s has no case %s", test_name, case_only));
+        $display("CASE %s FAIL %s", case_only, case_reason);
+        return;
+      end
+      foreach (names[i])
+        if (case_wanted(names[i]))
+          run_named_case(names[i]);
+    endtask
+
+    task automatic run_resend();
+      run_listed(resend_case_names);
+    endtask
+
+    task automatic run_resend_mix();
+      run_listed(resend_mix_names);
+    endtask
+
+    // ========================================================================
     // Main sequence
     // ========================================================================
     task automatic main();
@@ -3886,6 +4453,7 @@
         test_name = "workload";
       if ($value$plusargs("seed=%d", seed))
         rng_state = rng_state ^ 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
+      void'($value$plusargs("case=%s", case_only));
       model_reset();
 
       case (test_name)
@@ -3899,6 +4467,8 @@
         "registers":    run_registers();
         "credits":      run_credits();
         "model_cases":  run_model_cases();
+        "resend":       run_resend();
+        "resend_mix":   run_resend_mix();
         default: begin
           fail($sformatf("unknown test %s", test_name));
           $display("CASE %s FAIL %s", test_name, case_reason);
--- a/tests/unit/scoreboard/tb.sv
+++ b/tests/unit/scoreboard/tb.sv
@@ -195,6 +195,8 @@
           model_event(msg, slot, 1'b0);
         end
       end
+    end else if (slot_state[slot] == DONE && equal) begin
+      model_duplicates++;
     end else if (!newer) begin
       model_stale++;
     end else begin
--- a/tests/unit/top/tpe_top_unit_tb.sv
+++ b/tests/unit/top/tpe_top_unit_tb.sv
@@ -405,7 +405,7 @@
   localparam logic [15:0] ADDR_POSTS     = 16'h0014;
   localparam logic [15:0] ADDR_CPLS      = 16'h0018;
   localparam logic [15:0] ADDR_RELEASES  = 16'h001C;
-  localparam logic [31:0] ID_VALUE       = 32'h5450_4500;
+  localparam logic [31:0] ID_VALUE       = 32'h5450_4501;
 
   function automatic logic [15:0] slice_status_addr(input int s, input int k);
     return 16'(16'h0100 + 16 * s + 4 * k);
