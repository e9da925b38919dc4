--- a/tb/cqs_ref_model.sv
+++ b/tb/cqs_ref_model.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] ADDR_SQH_DROP = 16'h002C;
   localparam logic [15:0] ADDR_CRD_DROP = 16'h0030;
   localparam logic [15:0] ADDR_QUANTUM = 16'h2000;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;
 
   typedef struct {
     logic [159:0] word;
@@ -87,7 +87,6 @@
 
     int crd_ovf;
     int cnt_ovf;
-    int cpl_drop;
     int sqh_drop;
     int crd_drop;
 
@@ -124,7 +123,6 @@
       tick_total = 0;
       crd_ovf = 0;
       cnt_ovf = 0;
-      cpl_drop = 0;
       sqh_drop = 0;
       crd_drop = 0;
       descriptors = 0;
@@ -132,12 +130,9 @@
 
     // input streams
 
+    // dword 2 is not checked, and the capsule writes its own stamps there
     function void completion(longint cycle, logic [159:0] word);
       int q;
-      if (word[95:64] != 32'h0) begin
-        cpl_drop = saturate_counter(cpl_drop + 1);
-        return;
-      end
       q = int'(word[138:128]);
       entries_used += (responses[q].size() == 0) ? 2 : 1;
       responses[q].push_back('{word: word, accepted: cycle});
@@ -236,7 +231,7 @@
         ADDR_AGE_THRESH: return 32'(age_threshold());
         ADDR_CRD_OVF: return 32'(expected_crd_ovf());
         ADDR_CNT_OVF: return 32'(cnt_ovf);
-        ADDR_CPL_DROP: return 32'(cpl_drop);
+        ADDR_CPL_DROP: return 32'h0;
         ADDR_SQH_DROP: return 32'(sqh_drop);
         ADDR_CRD_DROP: return 32'(crd_drop);
         default: return 32'h0;
--- a/tb/imola_cqs_tb.sv
+++ b/tb/imola_cqs_tb.sv
@@ -19,6 +19,7 @@
   localparam int TICK_SPACING = 32;
   localparam real RATE_LIMIT = 2.0;
   localparam int WRITTEN_CYCLES = 64;
+  localparam int DRAIN_LIMIT = 4000;
 
   typedef int queue_list_t [$];
 
@@ -130,6 +131,8 @@
   int unsigned drive_state;
   int unsigned test_state;
   int unsigned status_state;
+  int unsigned dword2_state;
+  longint dword2_count;
   int error_odds;
   longint error_count;
 
@@ -257,11 +260,24 @@
     return status;
   endfunction
 
+  // dword 2 as a back-end fills it, SQ head and SQ ID, in three completions of
+  // four. It has a generator of its own, so that the other draws of a run stay
+  // as they were before it took part.
+  function automatic logic [31:0] back_end_dword2();
+    logic [15:0] head;
+    logic [15:0] sq_id;
+    if (next_random(dword2_state) % 4 == 0)
+      return 32'h0;
+    head = 16'(next_random(dword2_state));
+    sq_id = 16'(next_random(dword2_state));
+    return {sq_id, head};
+  endfunction
+
   function automatic logic [159:0] completion_word(int queue);
     logic [159:0] word;
     word[31:0] = next_random(test_state);
     word[63:32] = next_random(test_state);
-    word[95:64] = 32'h0;
+    word[95:64] = back_end_dword2();
     word[127:96] = next_random(test_state);
     word[127:113] = 15'h0;
     if (error_odds > 0 && next_random(status_state) % error_odds == 0)
@@ -351,7 +367,7 @@
       if (cpl_fire) begin
         int queue;
         queue = int'(cpl_data[138:128]);
-        if (!crd_fire && core_ready && cpl_data[95:64] == 32'h0 && model.response_total == 0
+        if (!crd_fire && core_ready && model.response_total == 0
             && dsc_valid !== 1'b1 && cycle - last_activity > QUIET_CYCLES && ahb_active == 0
             && cycle - ahb_last_cycle > QUIET_CYCLES && model.credits(queue) > 0
             && cycle - release_cycle > INIT_CYCLES + QUIET_CYCLES) begin
@@ -363,6 +379,8 @@
           latency_armed = 1'b0;
         end
         model.completion(cycle, cpl_data);
+        if (cpl_data[95:64] != 32'h0)
+          dword2_count++;
         void'(cpl_items.pop_front());
         cpl_count++;
         if (cpl_first < 0)
@@ -1702,13 +1720,16 @@
       crd_items.push_back(credit_word(other, 100) | (32'h1 << bit_index));
     wait_inputs();
     wait_cycles(60);
-    if (dsc_log.size() != 0)
-      fail("a dropped completion was sent");
+    if (count_for(queue) != 4)
+      fail($sformatf("%0d of 4 completions with dword 2 set were sent", count_for(queue)));
     send_completions(queue, 1);
     send_completions(other, 1);
     wait_drained();
-    if (count_for(queue) != 1 || dsc_log[0].word[79:64] !== 16'h1234)
-      fail("a dropped SQ-head update took effect");
+    if (count_for(queue) != 5)
+      fail($sformatf("%0d descriptors of queue %0d, 5 expected", count_for(queue), queue));
+    foreach (dsc_log[i])
+      if (dsc_log[i].queue == queue && dsc_log[i].word[79:64] !== 16'h1234)
+        fail("a dropped SQ-head update took effect");
     if (count_for(other) != 0)
       fail("a dropped credit return took effect");
     send_credits(other, 1);
@@ -2945,6 +2966,251 @@
     probe_latency(fresh_queue());
   endtask
 
+  // dword 2
+
+  task automatic send_dword2(int queue, logic [31:0] dword2);
+    logic [159:0] word;
+    word = completion_word(queue);
+    word[95:64] = dword2;
+    cpl_items.push_back(word);
+  endtask
+
+  function automatic logic [31:0] nonzero_dword2();
+    logic [31:0] dword2;
+    do
+      dword2 = back_end_dword2();
+    while (dword2 == 32'h0);
+    return dword2;
+  endfunction
+
+  // the queue's capsules in the case so far, each with the block's own stamps
+  task automatic expect_stamps(int queue, int count, logic [15:0] head, string what);
+    int seen;
+    seen = 0;
+    foreach (dsc_log[i]) begin
+      if (dsc_log[i].queue != queue)
+        continue;
+      if (dsc_log[i].word[79:64] !== head || dsc_log[i].word[95:80] !== dsc_log[i].word[159:144])
+        fail($sformatf("%s: capsule %0d of queue %0d has dword 2 %h, expected SQ ID %h and SQ head %h",
+                       what, seen, queue, dsc_log[i].word[95:64], dsc_log[i].word[159:144], head));
+      seen++;
+    end
+    if (seen != count)
+      fail($sformatf("%s: %0d capsules of queue %0d, %0d expected", what, seen, queue, count));
+  endtask
+
+  task automatic probe_dword2(int queue, logic [31:0] dword2);
+    int previous;
+    wait_drained(DRAIN_LIMIT);
+    send_credits(queue, 1);
+    wait_inputs();
+    wait_cycles(QUIET_CYCLES + 4);
+    previous = latency_checks;
+    send_dword2(queue, dword2);
+    wait_drained(DRAIN_LIMIT);
+    if (latency_checks == previous)
+      fail($sformatf("latency probe on queue %0d with dword 2 %h was not taken", queue, dword2));
+  endtask
+
+  task automatic run_dword2();
+    int queue;
+    int other;
+    int before_sqh;
+    int before_crd;
+    longint target;
+    logic [31:0] value;
+    logic [31:0] patterns [8];
+    queue_list_t queues;
+
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0000_FFFF, 32'hFFFF_0000, 32'h0001_0000, 32'h0,
+                 32'hFFFF_FFFF};
+
+    case_begin("dword2_all_ones");
+    queue = fresh_queue();
+    send_sq_head(queue, 16'h5A5A);
+    foreach (patterns[i])
+      send_dword2(queue, patterns[i]);
+    wait_inputs();
+    wait_cycles(WRITTEN_CYCLES);
+    if (dsc_log.size() != 0)
+      fail("a queue without credits sent");
+    send_credits(queue, 8);
+    wait_drained(DRAIN_LIMIT);
+    expect_stamps(queue, 8, 16'h5A5A, "held, then sent in a row");
+    for (int bank = 0; bank < BANKS; bank++) begin
+      queue = fresh_queue(bank);
+      send_credits(queue, 4);
+      wait_inputs();
+      repeat (4)
+        send_dword2(queue, 32'hFFFF_FFFF);
+      wait_drained(DRAIN_LIMIT);
+      expect_stamps(queue, 4, 16'h0, $sformatf("streamed in bank %0d", bank));
+    end
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    probe_dword2(fresh_queue(), 32'hFFFF_FFFF);
+    check_counters();
+    case_end();
+
+    // a word offered through the reset and one offered late in initialization
+    // are each the first taken, in cycle R+256
+    case_begin("dword2_after_reset");
+    queue = fresh_queue();
+    other = fresh_queue();
+    fork
+      reset_core(2);
+      begin
+        next_cycle();
+        send_dword2(other, 32'hFFFF_FFFF);
+      end
+    join
+    send_dword2(other, 32'h0001_0000);
+    wait_core_ready();
+    if (cpl_first != release_cycle + INIT_CYCLES)
+      fail($sformatf("completion held through the reset taken in cycle R+%0d", cpl_first - release_cycle));
+    wait_inputs();
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    send_credits(other, 2);
+    wait_drained(DRAIN_LIMIT);
+    expect_stamps(other, 2, 16'h0, "held through the reset");
+    reset_core(3);
+    while (in_reset || cycle < release_cycle + INIT_CYCLES - 2)
+      next_cycle();
+    send_dword2(queue, 32'hFFFF_FFFF);
+    send_dword2(queue, nonzero_dword2());
+    send_credits(queue, 2);
+    wait_core_ready();
+    if (cpl_first != release_cycle + INIT_CYCLES || crd_first != release_cycle + INIT_CYCLES)
+      fail($sformatf("offers made in cycle R+254 taken in cycles R+%0d and R+%0d",
+                     cpl_first - release_cycle, crd_first - release_cycle));
+    wait_drained(DRAIN_LIMIT);
+    expect_stamps(queue, 2, 16'h0, "first after the reset");
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    check_counters();
+    case_end();
+
+    // 255 idle queues hold one response each, so two entries are free, and two
+    // completions with dword 2 set follow in consecutive cycles. With four free
+    // entries both are taken and a third waits.
+    case_begin("dword2_two_free");
+    for (int variant = 0; variant < 4; variant++) begin
+      int first;
+      int second;
+      int fill;
+      wait_drained(DRAIN_LIMIT);
+      if (model.entries_used != 0)
+        fail($sformatf("model holds %0d entries before variant %0d", model.entries_used, variant));
+      queues.delete();
+      fill = (variant == 3) ? 254 : 255;
+      for (int i = 0; i < fill; i++)
+        queues.push_back(fresh_queue());
+      foreach (queues[i])
+        send_dword2(queues[i], nonzero_dword2());
+      wait_inputs();
+      first = (variant == 1) ? queues[7] : fresh_queue();
+      second = (variant == 0 || variant == 3) ? fresh_queue() : first;
+      target = cpl_count + ((variant == 3) ? 2 : 1);
+      send_dword2(first, 32'hFFFF_FFFF);
+      send_dword2(second, nonzero_dword2());
+      if (variant == 3)
+        send_dword2(fresh_queue(), 32'hFFFF_FFFF);
+      wait_accepted(target, READY_DELAY, $sformatf("variant %0d", variant));
+      check_stalled(200, $sformatf("variant %0d, buffer full after completions with dword 2 set", variant));
+      send_credits(queues[0], 1);
+      wait_descriptors(dsc_count + 1, 200);
+      wait_accepted(target + 1, READY_DELAY, "entries freed by a descriptor");
+      foreach (queues[i])
+        if (i > 0)
+          send_credits(queues[i], 1);
+      release_all();
+      wait_drained(DRAIN_LIMIT);
+      release_all();
+      wait_drained(DRAIN_LIMIT);
+    end
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    check_counters();
+    case_end();
+
+    // the other two input streams still drop words with a reserved bit set
+    case_begin("dword2_reserved_bits");
+    reg_read(ADDR_SQH_DROP, value);
+    before_sqh = int'(value);
+    reg_read(ADDR_CRD_DROP, value);
+    before_crd = int'(value);
+    queue = fresh_queue();
+    other = fresh_queue();
+    send_credits(queue, 14);
+    send_sq_head(queue, 16'h1234);
+    wait_inputs();
+    wait_cycles(20);
+    for (int bit_index = 11; bit_index < 16; bit_index++) begin
+      sqh_items.push_back(sq_head_word(queue, 16'hBEEF) | (32'h1 << bit_index));
+      send_dword2(queue, 32'hFFFF_FFFF);
+      send_dword2(other, 32'hFFFF_FFFF);
+    end
+    sqh_items.push_back(sq_head_word(queue, 16'hBEEF) | 32'h0000_F800);
+    for (int bit_index = 11; bit_index < 16; bit_index++)
+      crd_items.push_back(credit_word(other, 100) | (32'h1 << bit_index));
+    for (int bit_index = 28; bit_index < 32; bit_index++)
+      crd_items.push_back(credit_word(other, 100) | (32'h1 << bit_index));
+    crd_items.push_back(credit_word(other, 100) | 32'hF000_F800);
+    wait_inputs();
+    wait_cycles(WRITTEN_CYCLES);
+    expect_stamps(queue, 5, 16'h1234, "beside dropped SQ-head updates");
+    if (count_for(other) != 0)
+      fail("a dropped credit return took effect");
+    send_sq_head(queue, 16'h4321);
+    wait_inputs();
+    wait_cycles(20);
+    send_dword2(queue, 32'hFFFF_FFFF);
+    wait_drained(DRAIN_LIMIT);
+    if (dsc_log[dsc_log.size() - 1].word[79:64] !== 16'h4321)
+      fail($sformatf("SQ head %h after the dropped updates, expected 4321", dsc_log[dsc_log.size() - 1].word[79:64]));
+    reg_check(ADDR_SQH_DROP, 32'(before_sqh + 6));
+    reg_check(ADDR_CRD_DROP, 32'(before_crd + 10));
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    send_credits(other, 5);
+    wait_drained(DRAIN_LIMIT);
+    if (count_for(other) != 5)
+      fail($sformatf("%0d of 5 completions with dword 2 set sent on a queue whose credits came late", count_for(other)));
+    check_counters();
+    case_end();
+
+    // Two queues of each bank send capsules under an SQ-head update in every
+    // cycle, to each of them in turn. One more capsule of each after the flood
+    // must carry the last update that the queue took, which a status write-back
+    // drained out of order would lose.
+    case_begin("dword2_beside_sq_head");
+    for (int bank = 0; bank < BANKS; bank++) begin
+      queue_list_t targets;
+      targets.push_back(fresh_queue(bank));
+      targets.push_back(fresh_queue(bank));
+      foreach (targets[i])
+        repeat (4)
+          send_dword2(targets[i], 32'hFFFF_FFFF);
+      wait_inputs();
+      wait_cycles(WRITTEN_CYCLES);
+      start_flood(targets);
+      foreach (targets[i])
+        send_credits(targets[i], 4);
+      wait_descriptors(dsc_count + 8, 400);
+      stop_flood();
+      wait_drained(DRAIN_LIMIT);
+      foreach (targets[i]) begin
+        send_dword2(targets[i], nonzero_dword2());
+        send_credits(targets[i], 1);
+      end
+      wait_drained(DRAIN_LIMIT);
+      foreach (targets[i])
+        if (count_for(targets[i]) != 5)
+          fail($sformatf("bank %0d: %0d of 5 capsules of queue %0d", bank, count_for(targets[i]), targets[i]));
+    end
+    check_counters();
+    case_end();
+
+    case_name = "latency_probe";
+    probe_dword2(fresh_queue(), nonzero_dword2());
+  endtask
+
   // run
 
   initial begin : main
@@ -3026,6 +3292,7 @@
     registers_busy = 1'b0;
     error_odds = 0;
     error_count = 0;
+    dword2_count = 0;
     model = new();
 
     test_name = "workload";
@@ -3035,6 +3302,7 @@
     test_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     drive_state = 32'h2545_F491 ^ (seed * 32'h0003_0005 + 7);
     status_state = 32'h6A09_E667 ^ (seed * 32'h0007_0003 + 5);
+    dword2_state = 32'hBB67_AE85 ^ (seed * 32'h0005_0007 + 3);
 
     // power-up
     wait_cycles(4);
@@ -3053,10 +3321,22 @@
       "races": run_races();
       "link_storm": run_link_storm();
       "sq_head": run_sq_head();
-      "error_status": run_error_status();
+      // Sign-off takes twelve runs at most, and this is the twelfth, so the
+      // cases of dword 2 follow those of the status field in it.
+      "error_status": begin
+        run_error_status();
+        run_dword2();
+      end
+      "dword2": run_dword2();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // every completion is stored on this version, whatever its dword 2
+    case_begin("final_registers");
+    reg_check(ADDR_CPL_DROP, 32'h0);
+    reg_check(ADDR_VERSION, VERSION_VALUE);
+    case_end();
+
     case_name = "latency_idle_queue";
     case_errors = errors - latency_errors;
     if (latency_checks == 0)
@@ -3067,6 +3347,7 @@
     $display("%0d cycles, %0d descriptors, more pending clear with a further response %0d times, oldest accepted %0d cycles before",
              cycle, dsc_count, model.lone_flags, model.lone_flag_worst);
     $display("%0d descriptors with a non-zero status field", error_count);
+    $display("%0d of %0d completions taken with dword 2 set", dword2_count, cpl_count);
     if (errors == 0)
       $display("BENCH PASS");
     else
