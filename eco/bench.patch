--- a/tb/cqs_ref_model.sv
+++ b/tb/cqs_ref_model.sv
@@ -350,7 +350,8 @@
       return $sformatf("%s in cycles %0d to %0d", text, earliest, first_cycle);
     endfunction
 
-    protected function bit flag_allowed(bit flag, int count, int age, bit more_pending, longint earliest, longint first_cycle);
+    protected function bit flag_allowed(bit flag, int count, int age, bit more_pending, bit error, longint earliest,
+                                        longint first_cycle);
       foreach (count_thresholds[c]) begin
         if (count_thresholds[c].from_cycle > first_cycle || count_thresholds[c].to_cycle < earliest)
           continue;
@@ -362,7 +363,8 @@
             continue;
           count_limit = count_thresholds[c].value;
           age_limit = age_thresholds[a].value;
-          expected = (count_limit != 0 && count >= count_limit) || (age_limit != 0 && age >= age_limit) || !more_pending;
+          expected = (count_limit != 0 && count >= count_limit) || (age_limit != 0 && age >= age_limit) || !more_pending
+                     || error;
           if (expected == flag)
             return 1;
         end
@@ -382,6 +384,7 @@
       longint tick_high;
       bit flag;
       bit more_pending;
+      bit error;
       int count;
       int age;
       int count_before;
@@ -472,11 +475,13 @@
         end
       end
 
-      // solicited event
+      // solicited event, also set by a non-zero CQE status field (dword 3, bits 31:17)
       flag = word[160];
-      if (!flag_allowed(flag, expected_count, age, more_pending, earliest, first_cycle))
-        message = {message, $sformatf(" event flag %0d with count %0d, age %0d, more pending %0d, thresholds%s;",
-                                      flag, expected_count, age, more_pending, thresholds_between(earliest, first_cycle))};
+      error = response.word[127:113] != 15'h0;
+      if (!flag_allowed(flag, expected_count, age, more_pending, error, earliest, first_cycle))
+        message = {message, $sformatf(" event flag %0d with status %h, count %0d, age %0d, more pending %0d, thresholds%s;",
+                                      flag, response.word[127:113], expected_count, age, more_pending,
+                                      thresholds_between(earliest, first_cycle))};
       coalesce_count[q] = flag ? 0 : expected_count;
 
       if (message != "")
--- a/tb/imola_cqs_tb.sv
+++ b/tb/imola_cqs_tb.sv
@@ -129,6 +129,9 @@
   bit checks_on;
   int unsigned drive_state;
   int unsigned test_state;
+  int unsigned status_state;
+  int error_odds;
+  longint error_count;
 
   logic [159:0] cpl_items [$];
   logic [31:0] sqh_items [$];
@@ -244,12 +247,25 @@
 
   // words
 
+  // the status field has a generator of its own, so that the other draws of a
+  // run stay as they were before it took part
+  function automatic logic [14:0] error_status();
+    logic [14:0] status;
+    do
+      status = 15'(next_random(status_state));
+    while (status == 15'h0);
+    return status;
+  endfunction
+
   function automatic logic [159:0] completion_word(int queue);
     logic [159:0] word;
     word[31:0] = next_random(test_state);
     word[63:32] = next_random(test_state);
     word[95:64] = 32'h0;
     word[127:96] = next_random(test_state);
+    word[127:113] = 15'h0;
+    if (error_odds > 0 && next_random(status_state) % error_odds == 0)
+      word[127:113] = error_status();
     word[138:128] = 11'(queue);
     word[143:139] = 5'(next_random(test_state));
     word[159:144] = 16'(next_random(test_state));
@@ -421,6 +437,8 @@
           if (message != "")
             fail(message);
           dsc_count++;
+          if (dsc_data[127:113] != 15'h0)
+            error_count++;
           dsc_log.push_back('{queue: queue, cycle: cycle, word: dsc_data});
           if (engine_on) begin
             owed[queue]++;
@@ -550,6 +568,20 @@
       cpl_items.push_back(completion_word(queue));
   endtask
 
+  task automatic send_status(int queue, logic [14:0] status);
+    logic [159:0] word;
+    word = completion_word(queue);
+    word[127:113] = status;
+    cpl_items.push_back(word);
+  endtask
+
+  task automatic send_dword3(int queue, logic [31:0] dword3);
+    logic [159:0] word;
+    word = completion_word(queue);
+    word[127:96] = dword3;
+    cpl_items.push_back(word);
+  endtask
+
   task automatic send_credits(int queue, int amount);
     crd_items.push_back(credit_word(queue, amount));
   endtask
@@ -850,7 +882,7 @@
   endtask
 
   // latency probe: an idle queue with a credit and nothing else going on
-  task automatic probe_latency(int queue);
+  task automatic probe_latency(int queue, logic [14:0] status = 15'h0);
     int previous;
     wait_drained();
     if (model.credits(queue) == 0) begin
@@ -859,7 +891,7 @@
     end
     wait_cycles(QUIET_CYCLES + 4);
     previous = latency_checks;
-    send_completions(queue, 1);
+    send_status(queue, status);
     wait_drained();
     if (latency_checks == previous)
       fail($sformatf("latency probe on queue %0d was not taken", queue));
@@ -948,9 +980,11 @@
     engine_on = 1'b1;
     engine_batch = 4;
     tick_period = 850;
+    error_odds = 16;
     wait_inputs();
     stream_and_measure(queues, 5800, 1000, 4000, figure);
     wait_drained();
+    error_odds = 0;
     engine_on = 1'b0;
     check_counters();
     if (figure > RATE_LIMIT)
@@ -1164,11 +1198,13 @@
       stall_percent = 20;
     end
     traffic_done = 1'b0;
+    error_odds = 16;
     fork
       random_registers();
     join_none
     random_traffic(12000, 2);
     traffic_done = 1'b1;
+    error_odds = 0;
     while (registers_busy)
       next_cycle();
     release_all();
@@ -2619,6 +2655,274 @@
     case_end();
   endtask
 
+  // error status
+
+  // fields of the queue's capsules in the case so far, one character or entry each
+  task automatic expect_capsules(int queue, string what, string flags, string more, int counts [$], int ages [$]);
+    int index;
+    index = 0;
+    foreach (dsc_log[i]) begin
+      logic [191:0] word;
+      if (dsc_log[i].queue != queue)
+        continue;
+      word = dsc_log[i].word;
+      if (index >= flags.len()) begin
+        fail($sformatf("%s: capsule %0d of queue %0d, %0d expected", what, index, queue, flags.len()));
+        return;
+      end
+      if (word[160] !== (flags[index] == "1") || word[161] !== (more[index] == "1")
+          || int'(word[169:162]) != counts[index] || int'(word[179:170]) != ages[index])
+        fail($sformatf("%s: capsule %0d with status %h: flag %0d, more pending %0d, count %0d, age %0d, expected %s, %s, %0d, %0d",
+                       what, index, word[127:113], word[160], word[161], word[169:162], word[179:170],
+                       flags.substr(index, index), more.substr(index, index), counts[index], ages[index]));
+      index++;
+    end
+    if (index != flags.len())
+      fail($sformatf("%s: %0d capsules of queue %0d, %0d expected", what, index, queue, flags.len()));
+  endtask
+
+  // fields expected when nothing but the status field and the drain set the flag
+  task automatic expect_plain(int queue, string what, string errors);
+    string flags;
+    string more;
+    int counts [$];
+    int ages [$];
+    int count;
+    count = 0;
+    flags = "";
+    more = "";
+    for (int i = 0; i < errors.len(); i++) begin
+      bit last;
+      last = i == errors.len() - 1;
+      count++;
+      counts.push_back(count);
+      ages.push_back(0);
+      flags = {flags, (errors[i] == "E" || last) ? "1" : "0"};
+      more = {more, last ? "0" : "1"};
+      if (errors[i] == "E")
+        count = 0;
+    end
+    expect_capsules(queue, what, flags, more, counts, ages);
+  endtask
+
+  // P for a zero status field, E for a random non-zero one
+  task automatic send_pattern(int queue, string errors);
+    for (int i = 0; i < errors.len(); i++)
+      send_status(queue, (errors[i] == "E") ? error_status() : 15'h0);
+  endtask
+
+  task automatic hold_responses(int queue, string errors);
+    send_pattern(queue, errors);
+    wait_inputs();
+    wait_cycles(WRITTEN_CYCLES);
+  endtask
+
+  task automatic run_error_status();
+    int queue;
+    int overflows;
+    logic [31:0] value;
+    string errors;
+    string flags;
+    string more;
+    int counts [$];
+    int ages [$];
+
+    // the error stops coalescing, and a stale stamp would reach the age threshold
+    case_begin("error_mid_coalescing");
+    reg_write(ADDR_CNT_THRESH, 32'd8);
+    reg_write(ADDR_AGE_THRESH, 32'd5);
+    queue = fresh_queue();
+    hold_responses(queue, "PPEPPPP");
+    send_one_by_one(queue, 1);
+    pulse_ticks(2, 40);
+    send_one_by_one(queue, 1);
+    pulse_ticks(2, 40);
+    send_one_by_one(queue, 1);
+    pulse_ticks(6, 40);
+    send_one_by_one(queue, 1);
+    pulse_ticks(2, 40);
+    send_one_by_one(queue, 3);
+    expect_capsules(queue, "ages", "0010001", "1111110", {1, 2, 3, 1, 2, 3, 4}, {0, 2, 4, 0, 2, 2, 2});
+    reg_write(ADDR_CNT_THRESH, 32'd4);
+    reg_write(ADDR_AGE_THRESH, 32'd0);
+    queue = fresh_queue();
+    hold_responses(queue, "PEPPPPPPP");
+    send_credits(queue, 9);
+    wait_drained();
+    expect_capsules(queue, "count threshold 4", "010001001", "111111110", {1, 2, 1, 2, 3, 4, 1, 2, 3},
+                    {0, 0, 0, 0, 0, 0, 0, 0, 0});
+    check_counters();
+    case_end();
+
+    // errors at counts 254 and 255, and at 255 once the count has saturated
+    case_begin("error_at_count_limit");
+    reg_write(ADDR_CNT_THRESH, 32'd0);
+    reg_write(ADDR_AGE_THRESH, 32'd0);
+    reg_read(ADDR_CNT_OVF, value);
+    overflows = int'(value);
+    for (int variant = 0; variant < 3; variant++) begin
+      int plain;
+      plain = (variant == 0) ? 253 : (variant == 1) ? 254 : 256;
+      queue = fresh_queue(variant);
+      errors = "";
+      flags = "";
+      more = "";
+      counts.delete();
+      ages.delete();
+      for (int i = 0; i < plain; i++) begin
+        errors = {errors, "P"};
+        flags = {flags, "0"};
+        counts.push_back((i < 255) ? i + 1 : 255);
+      end
+      errors = {errors, "EP"};
+      flags = {flags, "11"};
+      counts.push_back((plain < 255) ? plain + 1 : 255);
+      counts.push_back(1);
+      for (int i = 0; i < plain + 2; i++) begin
+        more = {more, (i == plain + 1) ? "0" : "1"};
+        ages.push_back(0);
+      end
+      hold_responses(queue, errors);
+      send_credits(queue, plain + 2);
+      wait_drained();
+      expect_capsules(queue, $sformatf("error after %0d capsules", plain), flags, more, counts, ages);
+    end
+    reg_check(ADDR_CNT_OVF, 32'(overflows + 2));
+    check_counters();
+    case_end();
+
+    // only bits 31:17 of dword 3 count, each on its own
+    case_begin("status_bits");
+    queue = fresh_queue();
+    send_dword3(queue, 32'h0);
+    for (int b = 0; b < 32; b++)
+      send_dword3(queue, 32'h1 << b);
+    send_dword3(queue, 32'h0001_FFFF);
+    send_dword3(queue, 32'hFFFE_0000);
+    send_dword3(queue, 32'h0);
+    wait_inputs();
+    wait_cycles(WRITTEN_CYCLES);
+    send_credits(queue, 36);
+    wait_drained();
+    errors = "P";
+    for (int b = 0; b < 32; b++)
+      errors = {errors, (b >= 17) ? "E" : "P"};
+    errors = {errors, "PEP"};
+    expect_plain(queue, "single bits", errors);
+    queue = fresh_queue();
+    send_dword3(queue, 32'h0001_0000);
+    send_dword3(queue, 32'h0002_0000);
+    send_dword3(queue, 32'h8000_0000);
+    send_dword3(queue, 32'h0001_0000);
+    wait_inputs();
+    wait_cycles(WRITTEN_CYCLES);
+    send_one_by_one(queue, 4);
+    expect_plain(queue, "phase tag, bit 17, bit 31, one by one", "PEEP");
+    check_counters();
+    case_end();
+
+    // the last response of a queue, and a lone error on an idle queue
+    case_begin("error_on_last");
+    queue = fresh_queue();
+    hold_responses(queue, "PPE");
+    send_credits(queue, 3);
+    wait_drained();
+    expect_plain(queue, "error last of three", "PPE");
+    queue = fresh_queue();
+    hold_responses(queue, "EEE");
+    send_credits(queue, 3);
+    wait_drained();
+    expect_plain(queue, "three errors", "EEE");
+    queue = fresh_queue();
+    probe_latency(queue, error_status());
+    pulse_ticks(3, 40);
+    send_completions(queue, 1);
+    send_credits(queue, 1);
+    wait_drained();
+    expect_capsules(queue, "lone error", "11", "00", {1, 1}, {0, 0});
+    check_counters();
+    case_end();
+
+    // grants in a row, so that the second capsule reads the status row that the
+    // first has just written, with and without the output stalled
+    case_begin("error_back_to_back");
+    for (int variant = 0; variant < 12; variant++) begin
+      string pattern;
+      longint gap;
+      pattern = (variant % 3 == 0) ? "EPPP" : (variant % 3 == 1) ? "PEPP" : "EEPP";
+      queue = fresh_queue(variant % BANKS);
+      reg_write(quantum_address(queue), 32'd4);
+      hold_responses(queue, pattern);
+      dsc_block = variant >= 6;
+      send_credits(queue, 4);
+      wait_inputs();
+      wait_cycles(40);
+      dsc_block = 1'b0;
+      wait_drained();
+      expect_plain(queue, $sformatf("%s%s", pattern, (variant >= 6) ? " behind a stall" : ""), pattern);
+      gap = 0;
+      for (int i = 1; i < dsc_log.size(); i++)
+        if (dsc_log[i].cycle - dsc_log[i - 1].cycle > gap)
+          gap = dsc_log[i].cycle - dsc_log[i - 1].cycle;
+      if (variant == 0 || variant == 6)
+        $display("error_back_to_back: %s, longest gap %0d cycles", (variant == 0) ? "streaming" : "after a stall", gap);
+      dsc_log.delete();
+    end
+    queue = fresh_queue();
+    hold_responses(queue, "PEPP");
+    send_one_by_one(queue, 1);
+    pulse_ticks(3, 40);
+    send_credits(queue, 3);
+    wait_drained();
+    expect_capsules(queue, "error at age 3 in a row", "0101", "1110", {1, 2, 1, 2}, {0, 3, 0, 0});
+    check_counters();
+    case_end();
+
+    // status operations of both kinds on one row
+    case_begin("error_beside_sq_head");
+    for (int offset = 0; offset < 16; offset++) begin
+      queue = fresh_queue(offset % BANKS);
+      hold_responses(queue, "PEPP");
+      send_credits(queue, 4);
+      for (int i = 0; i < 8; i++) begin
+        wait_cycles((i == 0) ? offset : 1);
+        send_sq_head(queue, 16'h1000 * offset + i);
+      end
+      wait_drained();
+      expect_plain(queue, $sformatf("updates from cycle %0d", offset), "PEPP");
+    end
+    for (int targets = 1; targets <= 2; targets++) begin
+      queue_list_t flood;
+      queue = fresh_queue(5);
+      flood.push_back(queue);
+      if (targets == 2)
+        flood.push_back(fresh_queue(5));
+      hold_responses(queue, "PEPPEP");
+      start_flood(flood);
+      wait_cycles(8);
+      send_credits(queue, 6);
+      wait_descriptors(dsc_count + 6, 400);
+      stop_flood();
+      wait_drained();
+      expect_plain(queue, $sformatf("flood of updates to %0d queues", targets), "PEPPEP");
+    end
+    send_sq_head(queue, 16'hE0E0);
+    wait_inputs();
+    wait_cycles(20);
+    send_status(queue, error_status());
+    send_credits(queue, 1);
+    wait_drained();
+    if (dsc_log[dsc_log.size() - 1].word[79:64] !== 16'hE0E0)
+      fail($sformatf("SQ head %h after the flood, expected e0e0", dsc_log[dsc_log.size() - 1].word[79:64]));
+    reg_write(ADDR_CNT_THRESH, 32'd8);
+    reg_write(ADDR_AGE_THRESH, 32'd16);
+    check_counters();
+    case_end();
+
+    case_name = "latency_probe";
+    probe_latency(fresh_queue());
+  endtask
+
   // run
 
   initial begin : main
@@ -2698,6 +3002,8 @@
     flood_busy = 1'b0;
     traffic_done = 1'b0;
     registers_busy = 1'b0;
+    error_odds = 0;
+    error_count = 0;
     model = new();
 
     test_name = "workload";
@@ -2706,6 +3012,7 @@
     void'($value$plusargs("seed=%d", seed));
     test_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     drive_state = 32'h2545_F491 ^ (seed * 32'h0003_0005 + 7);
+    status_state = 32'h6A09_E667 ^ (seed * 32'h0007_0003 + 5);
 
     // power-up
     wait_cycles(4);
@@ -2724,6 +3031,7 @@
       "races": run_races();
       "link_storm": run_link_storm();
       "sq_head": run_sq_head();
+      "error_status": run_error_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2736,6 +3044,7 @@
     case_end();
     $display("%0d cycles, %0d descriptors, more pending clear with a further response %0d times, oldest accepted %0d cycles before",
              cycle, dsc_count, model.lone_flags, model.lone_flag_worst);
+    $display("%0d descriptors with a non-zero status field", error_count);
     if (errors == 0)
       $display("BENCH PASS");
     else
