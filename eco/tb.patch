Functional ECO 1 (release 1.3): the bench checks RESULT_STALL_COUNT at 0x1C and ID 0x4B530202; the backpressure run ends with the new test result_stall
Applied by make (patch -p1) to a copy of tb/ in build/eco1/src
--- a/tb/ksip_tb.sv
+++ b/tb/ksip_tb.sv
@@ -35,9 +35,10 @@
   localparam logic [7:0] ADDR_BEAT_COUNT = 8'h10;
   localparam logic [7:0] ADDR_RESULT_COUNT = 8'h14;
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h18;
+  localparam logic [7:0] ADDR_RESULT_STALL_COUNT = 8'h1C;
   localparam logic [7:0] ADDR_PRIME = 8'h40;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B53_0201;
+  localparam logic [31:0] ID_VALUE = 32'h4B53_0202;
   localparam logic [31:0] GEOMETRY_RESET = 32'h0008_01FF;
 
   localparam int FLAG_GEOMETRY = 0;
@@ -58,6 +59,7 @@
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_PATTERN = 3;
+  localparam int READY_BURSTS = 4;
 
   localparam int CHECK_NONE = 0;
   localparam int CHECK_ID = 1;
@@ -213,6 +215,8 @@
   longint results_total = 0;
   longint stall_total = 0;
   int     stall_slack = 0;
+  longint result_stall_total = 0;
+  longint result_stall_before = 0;       // the total one edge earlier, for reads that lag the port
   bit     beat_at_previous_edge = 0;
 
   longint history_cycle [4];
@@ -282,6 +286,9 @@
   int  pattern_high = 1;
   int  pattern_count = 0;
   bit  pattern_in_low = 0;
+  int  burst_left = 0;
+  bit  burst_low = 0;
+  int  burst_long_percent = 5;
 
   int          slot_entry [PAIRS];
   int unsigned value_cap = 0;
@@ -454,6 +461,8 @@
     results_total = 0;
     stall_total = 0;
     stall_slack = 0;
+    result_stall_total = 0;
+    result_stall_before = 0;
     beat_at_previous_edge = 0;
     for (int i = 0; i < 4; i++) begin
       history_cycle[i] = -100;
@@ -554,6 +563,16 @@
         READY_HIGH: result_ready <= 1;
         READY_LOW: result_ready <= 0;
         READY_RANDOM: result_ready <= random_chance(RNG_RESULT, result_ready_percent);
+        READY_BURSTS: begin
+          // Low and high phases of 1 to 8 cycles, and now and then a stall of 60 to 400 cycles
+          if (burst_left == 0) begin
+            burst_low = !burst_low;
+            if (burst_low && random_chance(RNG_RESULT, burst_long_percent)) burst_left = random_range(RNG_RESULT, 60, 400);
+            else burst_left = random_range(RNG_RESULT, 1, 8);
+          end
+          burst_left--;
+          result_ready <= !burst_low;
+        end
         default: begin
           // Low and high phases of changing length, so release meets every phase of the credit loop
           pattern_count++;
@@ -846,6 +865,8 @@
     result_transfer = result_valid && result_ready;
     if (!discard && digit_valid && !digit_ready) stall_total++;
     if (rst_n && cycle <= release_cycle + 2 && digit_valid) stall_slack++;
+    result_stall_before = result_stall_total;
+    if (!discard && result_valid && !result_ready) result_stall_total++;
     if (result_valid && !(previous_result_valid && !previous_result_transfer)) result_offer_cycle = cycle;
     if (!discard && previous_checked && previous_result_valid && !previous_result_ready) begin
       if (!result_valid) fail("result_valid fell without a transfer");
@@ -1328,6 +1349,9 @@
     reg_read_word(ADDR_STALL_COUNT, data);
     if (longint'(data) < stall_total || longint'(data) > stall_total + stall_slack)
       fail($sformatf("%s: STALL_COUNT %0d, expected %0d to %0d", what, data, stall_total, stall_total + stall_slack));
+    reg_read_word(ADDR_RESULT_STALL_COUNT, data);
+    if (data !== 32'(result_stall_total))
+      fail($sformatf("%s: RESULT_STALL_COUNT %0d, expected %0d", what, data, result_stall_total));
   endtask
 
   // Core reset pulse with the streams offering junk, then fresh traffic from the first cycle after it
@@ -1762,6 +1786,7 @@
       fail($sformatf("%0d final beats accepted under back-pressure, expected %0d", finals_total - finals_before, QUEUE_DEPTH / 2));
     result_mode = READY_HIGH;
     wait_idle(20000, "long back-pressure");
+    check_counters("long back-pressure");
 
     stop_digits();
     geometry_write(512, 1, 3, 1, 0);
@@ -1774,6 +1799,7 @@
     if (beats_total - beats_before < 1024) fail("non-final passes stopped under result back-pressure");
     result_mode = READY_HIGH;
     wait_idle(20000, "back-pressure in digit-major order");
+    check_counters("back-pressure in digit-major order");
 
     // Release in every phase of the credit loop
     result_mode = READY_PATTERN;
@@ -1963,13 +1989,14 @@
     reg_expect(ADDR_BEAT_COUNT, 32'h0, "BEAT_COUNT reset value");
     reg_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT reset value");
     reg_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT reset value");
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'h0, "RESULT_STALL_COUNT reset value");
     wait_sweep_done();
     status_check(0, "sweep done");
 
     // Read-only and unmapped addresses
     reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, ID_VALUE, "ID after write");
-    unmapped = '{8'h1C, 8'h20, 8'h24, 8'h3C, 8'h80, 8'hBC, 8'hC0, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0D, 8'h41, 8'h42, 8'h43, 8'h7F};
+    unmapped = '{8'h20, 8'h24, 8'h3C, 8'h80, 8'hBC, 8'hC0, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0D, 8'h41, 8'h42, 8'h43, 8'h7F};
     foreach (unmapped[i]) begin
       reg_write_word(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%02h", unmapped[i]));
@@ -2054,6 +2081,7 @@
     reg_write_word(ADDR_BEAT_COUNT, 32'h1234_5678);
     reg_write_word(ADDR_RESULT_COUNT, 32'h1234_5678);
     reg_write_word(ADDR_STALL_COUNT, 32'h1234_5678);
+    reg_write_word(ADDR_RESULT_STALL_COUNT, 32'h1234_5678);
     reg_write_word(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after CLEAR");
     check_counters("counters after writes and CLEAR");
@@ -2593,12 +2621,184 @@
       while (reg_commands.size() != 0 || master_state != 0) @(negedge clk);
       core_cycles(20);
       status_check(2, $sformatf("random round %0d", round));
+      reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), $sformatf("random round %0d", round));
       status_clear(4'b1111);
     end
     stream_defaults();
     check_counters("random");
   endtask
 
+  // A read in traffic lies between the count two edges before the first edge that can see reg_req and the count
+  // when reg_ack rises
+  task automatic stall_read_window(string what);
+    int number;
+    longint low;
+    longint high;
+    logic [31:0] data;
+    bit aborted;
+    number = reg_issue(0, ADDR_RESULT_STALL_COUNT, '0, CHECK_NONE);
+    wait_request(number, 0.0);
+    low = result_stall_before;
+    @(posedge reg_ack);
+    high = result_stall_total;
+    reg_wait(number, data, aborted);
+    if (aborted) fail($sformatf("%s: RESULT_STALL_COUNT read aborted", what));
+    else if (longint'(data) < low || longint'(data) > high)
+      fail($sformatf("%s: RESULT_STALL_COUNT %0d, expected %0d to %0d", what, data, low, high));
+    else if (verbose)
+      note($sformatf("%s: RESULT_STALL_COUNT %0d within %0d to %0d", what, data, low, high));
+  endtask
+
+  task automatic test_result_stall();
+    logic [7:0] neighbours [$];
+    logic [31:0] data;
+    longint beats_before;
+    longint stalls_before;
+    int remaining;
+    int number;
+    bit aborted;
+    real length;
+    bring_up(40.0);
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'h0, "RESULT_STALL_COUNT after bring-up");
+    load_table(1);
+    value_cap = large_minimum;
+    wait_sweep_done();
+    entries_random_large();
+
+    // Random back-pressure with short and long stalls, the count exact once traffic stops
+    result_mode = READY_BURSTS;
+    stream_phase(512, 1, 3, 0, 1, 0);
+    if (result_stall_total == 0) fail("random back-pressure stalled no result beat");
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after a limb-major tile");
+    stream_phase(64, 4, 2, 1, 1, 0);
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after a digit-major tile");
+    burst_long_percent = 20;
+    stream_phase(1, 1, 1, 0, 80, 0);
+    stream_phase(5, 3, 1, 1, 6, 0);
+    burst_long_percent = 5;
+    check_counters("random back-pressure");
+
+    // Reads while results wait
+    stop_digits();
+    geometry_write(512, 1, 3, 0, 0);
+    push_tiles(1);
+    prefill_keys();
+    digit_hold = 0;
+    for (int i = 0; i < 16; i++) begin
+      result_mode = i % 2 == 0 ? READY_LOW : READY_BURSTS;
+      core_cycles(random_range(RNG_TEST, 20, 200));
+      stall_read_window($sformatf("read %0d during traffic", i));
+    end
+    result_mode = READY_BURSTS;
+    wait_idle(40000, "reads during traffic");
+    check_counters("reads during traffic");
+
+    // Writes ignored, unmapped neighbours read 0
+    reg_write_word(ADDR_RESULT_STALL_COUNT, 32'hFFFF_FFFF);
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after a write of all ones");
+    reg_write_word(ADDR_RESULT_STALL_COUNT, 32'h0);
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after a write of zero");
+    neighbours = '{8'h1D, 8'h1E, 8'h1F, 8'h3C, 8'h9C};
+    foreach (neighbours[i]) reg_expect(neighbours[i], 32'h0, $sformatf("unmapped 0x%02h", neighbours[i]));
+
+    // CLEAR with no traffic leaves the count
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "before CLEAR");
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after CLEAR");
+    wait_sweep_done();
+
+    // CLEAR in mid-tile while results wait, and the count runs on
+    stop_digits();
+    push_tiles(1);
+    prefill_keys();
+    beats_before = beats_total;
+    digit_hold = 0;
+    while (beats_total < beats_before + 400) @(negedge clk);
+    result_mode = READY_LOW;
+    stop_digits();
+    stalls_before = result_stall_total;
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    stall_read_window("during the sweep");
+    if (result_stall_total == stalls_before) fail("no result beat waited across CLEAR");
+    remaining = digit_queue.size();
+    digit_queue.delete();
+    key_skip = remaining;
+    push_tiles((remaining + tile_beats() - 1) / tile_beats());
+    digit_hold = 0;
+    core_cycles(100);
+    result_mode = READY_BURSTS;
+    wait_idle(40000, "tile after CLEAR");
+    check_counters("after CLEAR under back-pressure");
+
+    // Configuration reset alone, idle and then in mid-traffic
+    cfg_rst_n = 0;
+    #(RESET_MIN_NS);
+    cfg_rst_n = 1;
+    reg_expect(ADDR_RESULT_STALL_COUNT, 32'(result_stall_total), "after a configuration reset");
+    stop_digits();
+    push_tiles(1);
+    prefill_keys();
+    digit_hold = 0;
+    core_cycles(1500);
+    number = reg_issue(0, ADDR_RESULT_STALL_COUNT, '0, CHECK_NONE);
+    wait_request(number, 5.13);
+    cfg_rst_n = 0;
+    #(RESET_MIN_NS + 7.0);
+    cfg_rst_n = 1;
+    reg_wait(number, data, aborted);
+    wait_idle(40000, "configuration reset under back-pressure");
+    check_counters("configuration reset under back-pressure");
+
+    // Core reset, then a read in the first access after it
+    for (int round = 0; round < 5; round++) begin
+      length = round < 2 ? RESET_MIN_NS : RESET_MIN_NS + real'(random_range(RNG_TEST, 0, 40)) + 0.37;
+      if (round == 4) begin
+        scan_mode = 1;
+        core_cycles(4);
+      end
+      if (round != 0) begin
+        stop_digits();
+        geometry_write(64, 2, 3, round % 2, 0);
+        push_tiles(2);
+        prefill_keys();
+        result_mode = round == 1 ? READY_LOW : READY_BURSTS;
+        digit_hold = 0;
+        core_cycles(random_range(RNG_TEST, 400, 1200));
+      end
+      if (result_stall_total == 0) fail($sformatf("core reset %0d: no result stall counted before it", round));
+      stall_read_window($sformatf("before core reset %0d", round));
+      if (verbose) note($sformatf("core reset %0d for %0.2f ns with %0d result stalls", round, length, result_stall_total));
+      core_reset_begin();
+      if (round == 3) cfg_rst_n = 0;
+      #(length);
+      number = reg_issue(0, ADDR_RESULT_STALL_COUNT, '0, CHECK_NONE);
+      if (round == 3) begin
+        cfg_rst_n = 1;
+        #(3.31);
+      end
+      core_reset_end();
+      reg_wait(number, data, aborted);
+      if (aborted) fail($sformatf("core reset %0d: first access aborted", round));
+      else if (data !== 32'h0) fail($sformatf("core reset %0d: RESULT_STALL_COUNT 0x%08h in the first access after it", round, data));
+      result_mode = READY_BURSTS;
+      load_table(1);
+      wait_sweep_done();
+      if (round == 4) begin
+        scan_mode = 0;
+        core_cycles(8);
+      end
+      entries_random_large();
+    end
+
+    // Counting again after the resets
+    stream_phase(16, 4, 3, 1, 2, 0);
+    if (result_stall_total == 0) fail("no result stall counted after the core resets");
+    check_counters("after the core resets");
+    stream_defaults();
+    value_cap = 0;
+    status_check(0, "result stall");
+  endtask
+
   // TEST PROCESSES
 
   // One process per test keeps each generated function to a size the C++ compiler handles quickly
@@ -2649,6 +2849,7 @@
     wait (run_started);
     if (test_name == "backpressure") begin
       test_backpressure();
+      test_result_stall();
       run_finished = 1;
     end
   end
@@ -2701,6 +2902,14 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "result_stall") begin
+      test_result_stall();
+      run_finished = 1;
+    end
+  end
+
   // MAIN
 
   initial begin
@@ -2779,7 +2988,7 @@
 
     case (test_name)
       "workload", "digit_major", "small_tiles", "gaps", "keys", "backpressure", "primes", "limits", "config", "resets",
-      "reset_crossing", "random":
+      "reset_crossing", "random", "result_stall":
         run_started = 1;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
