Repair ECO (release 1.5): the bench expects the nine-flop core reset synchronizer, fails any reg_ack that
rises while the core is in reset, sorts accesses across a core reset by the in-reset edge, and adds the tests
reset_ack_race and clear_last_edge, which run after resets and config.
Applied by make (patch -p1) after eco/tb.patch, to a copy of tb/ in build/eco3/src.

--- a/tb/ksip_tb.sv
+++ b/tb/ksip_tb.sv
@@ -1,4 +1,6 @@
-module ksip_tb;
+module ksip_tb #(
+  parameter int RESET_SYNC_STAGES = 9       // clk flops of the core reset synchronizer
+);
 
   timeunit 1ns;
   timeprecision 1ps;
@@ -21,7 +23,9 @@
   localparam int ACK_BOUND = 16;
   localparam int PRIME_ACK_BOUND = 40;
   localparam real RESET_MIN_NS = 32.0;
-  localparam int RESET_SETTLE_EDGES = 5;
+  localparam int RESET_SETTLE_EDGES = RESET_SYNC_STAGES + 3;
+  localparam int RESET_HELD_EDGES = RESET_SYNC_STAGES + 2;
+  localparam int CFG_RESET_SETTLE_EDGES = 5;
   localparam int TEST_RESET_SETTLE_EDGES = 2;
   localparam int BANK_READ_EDGE = 3;
   localparam int BANK_WRITE_EDGE = 6;
@@ -167,6 +171,9 @@
 
   string test_name = "workload";
   int    seed = 1;
+  string next_test = "";                 // run in the same simulation after the first test, on its own seed
+  int    next_seed = 1;
+  bit    next_started = 0;
   int    max_errors = 1;
   int    error_count = 0;
   real   period_ns = 1.0;
@@ -182,6 +189,8 @@
   longint cycle = 0;
   int     core_low_edges = 0;
   longint release_cycle = -1000;
+  bit     core_held = 0;                 // the core counts as in reset
+  realtime core_held_time = 0;           // from this clk edge of the last core reset
   longint cfg_cycle = 0;
 
   bit          entry_valid [16];
@@ -325,7 +334,7 @@
   logic [31:0] previous_rdata = '0;
   int          cfg_low_edges = 0;
   int          cfg_high_edges = 0;
-  int          core_low_cfg_edges = 0;
+  realtime     reg_ack_rise_time = 0;
 
   // REPORTING
 
@@ -368,6 +377,13 @@
     return low + int'(random_below(stream, longint'(high - low + 1)));
   endfunction
 
+  function automatic void seed_streams(int value);
+    for (int i = 0; i < 4; i++) begin
+      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(4 * value + i + 1);
+      repeat (8) void'(next_random(i));
+    end
+  endfunction
+
   // WALK AND ARITHMETIC
 
   function automatic void walk_decode(int index, int pairs, int slots, int digits, bit order,
@@ -746,6 +762,7 @@
     bit in_reset;
     bit discard;
     int settle_edges;
+    int held_edges;
     int quiet_edges;
     int address;
     int digit;
@@ -771,18 +788,24 @@
     cycle = cycle + 1;
     in_reset = !rst_n;
 
-    // Test mode takes the reset from the pin, two edges ahead of the synchronizer
+    // Test mode takes the reset from the pin, RESET_SYNC_STAGES edges ahead of the synchronizer
     settle_edges = scan_mode ? TEST_RESET_SETTLE_EDGES : RESET_SETTLE_EDGES;
-    quiet_edges = scan_mode ? 0 : 2;
+    held_edges = scan_mode ? 1 : RESET_HELD_EDGES;
+    quiet_edges = scan_mode ? 0 : RESET_SYNC_STAGES;
     if (in_reset) begin
       core_low_edges++;
+      if (core_low_edges == held_edges) begin
+        core_held = 1;
+        core_held_time = $realtime;
+      end
     end else begin
       if (core_low_edges != 0) begin
         release_cycle = cycle;
-        sweep_zero_until = cycle + (scan_mode ? SWEEP_CYCLES - 2 : SWEEP_CYCLES + 1);
-        sweep_unknown_until = cycle + SWEEP_CYCLES + 8;
+        sweep_zero_until = cycle + SWEEP_CYCLES - 1 + (scan_mode ? 0 : RESET_SYNC_STAGES);
+        sweep_unknown_until = cycle + SWEEP_CYCLES + 6 + (scan_mode ? 0 : RESET_SYNC_STAGES);
       end
       core_low_edges = 0;
+      if (cycle >= release_cycle + quiet_edges) core_held = 0;
     end
     discard = in_reset || cycle <= release_cycle + quiet_edges;
 
@@ -838,7 +861,7 @@
     balance = keys_total - beats_total + (beat_at_previous_edge ? 1 : 0);
     if (in_reset) key_prediction = core_low_edges >= settle_edges ? 0 : 2;
     else if (cycle <= release_cycle + quiet_edges) key_prediction = 0;
-    else if (cycle == release_cycle + quiet_edges + 1) key_prediction = 2;
+    else if (cycle == release_cycle + quiet_edges + 1 && !scan_mode) key_prediction = 2;
     else key_prediction = balance < KEY_DEPTH ? 1 : 0;
     if (key_prediction != 2 && key_ready !== key_prediction[0])
       fail($sformatf("key_ready %b, expected %0d with %0d key pairs held", key_ready, key_prediction, balance));
@@ -864,7 +887,7 @@
     key_transfer = key_valid && key_ready;
     result_transfer = result_valid && result_ready;
     if (!discard && digit_valid && !digit_ready) stall_total++;
-    if (rst_n && cycle <= release_cycle + 2 && digit_valid) stall_slack++;
+    if (rst_n && cycle <= release_cycle + (scan_mode ? 2 : quiet_edges) && digit_valid) stall_slack++;
     result_stall_before = result_stall_total;
     if (!discard && result_valid && !result_ready) result_stall_total++;
     if (result_valid && !(previous_result_valid && !previous_result_transfer)) result_offer_cycle = cycle;
@@ -1037,7 +1060,7 @@
                 fail($sformatf("reg_ack for address 0x%02h came %0d cfg_clk edges after reg_req", master_command.address, reg_req_edges));
             end
             reg_done_data[active_number] = reg_rdata;
-            reg_done_ack_time[active_number] = $realtime;
+            reg_done_ack_time[active_number] = reg_ack_rise_time;
             reg_done_edges[active_number] = reg_req_edges;
             register_ack(master_command, reg_rdata);
             reg_req <= 0;
@@ -1067,19 +1090,16 @@
       cfg_low_edges = 0;
       cfg_high_edges++;
     end
-    if (!rst_n) core_low_cfg_edges++;
-    else core_low_cfg_edges = 0;
     if (!rst_n || !cfg_rst_n) last_reset_cfg_cycle = cfg_cycle;
     quiet = !cfg_rst_n || cfg_high_edges <= 2;
 
-    if (!cfg_rst_n && cfg_low_edges >= (scan_mode ? TEST_RESET_SETTLE_EDGES : RESET_SETTLE_EDGES) && reg_ack)
+    if (!cfg_rst_n && cfg_low_edges >= (scan_mode ? TEST_RESET_SETTLE_EDGES : CFG_RESET_SETTLE_EDGES) && reg_ack)
       fail("reg_ack high during the configuration reset");
     if (!quiet) begin
       if (reg_ack && !previous_ack && !previous_req) fail("reg_ack rose without a request");
       if (!reg_ack && previous_ack && previous_req) fail("reg_ack fell while reg_req was high");
       if (reg_ack && previous_ack && !previous_write && reg_rdata !== previous_rdata)
         fail("reg_rdata changed while reg_ack was high");
-      if (reg_ack && !previous_ack && core_low_cfg_edges >= 6) fail("reg_ack rose while the core was in reset");
     end
     previous_req = reg_req;
     previous_ack = reg_ack;
@@ -1087,6 +1107,13 @@
     previous_rdata = reg_rdata;
   end
 
+  // The window opens at the clk edge from which the core counts as in reset, and an acknowledge that rose
+  // before it may stay high through the reset
+  always @(posedge reg_ack) begin
+    reg_ack_rise_time = $realtime;
+    if (core_held) fail("reg_ack rose while the core was in reset");
+  end
+
   // TEST TASKS
 
   task automatic core_cycles(int count);
@@ -2418,7 +2445,7 @@
   task automatic test_reset_crossing();
     int number;
     int follow;
-    realtime release_time;
+    realtime held_time;
     logic [31:0] data;
     bit aborted;
     int unsigned first_q;
@@ -2435,11 +2462,11 @@
       core_reset_begin();
       #(RESET_MIN_NS);
       core_reset_end();
-      release_time = $realtime;
+      held_time = core_held_time;
       follow = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_NONE);
       reg_wait(number, data, aborted);
       if (aborted) fail("read held across a core reset was aborted");
-      else if (reg_done_ack_time[number] < release_time) begin
+      else if (reg_done_ack_time[number] < held_time) begin
         if (data !== prime_word(1, first_q)) fail($sformatf("read acknowledged before the core reset returned 0x%08h", data));
       end else if (data !== 32'h0) begin
         fail($sformatf("read replayed after the core reset returned 0x%08h at offset %0d", data, offset));
@@ -2456,10 +2483,10 @@
       core_reset_begin();
       #(RESET_MIN_NS);
       core_reset_end();
-      release_time = $realtime;
+      held_time = core_held_time;
       reg_wait(number, data, aborted);
       reg_read_word(ADDR_PRIME + 8'd16, data);
-      if (reg_done_ack_time[number] < release_time) begin
+      if (reg_done_ack_time[number] < held_time) begin
         if (data !== 32'h0) fail($sformatf("write acknowledged before the core reset left PRIME[4] 0x%08h", data));
       end else if (data !== prime_word(1, second_q)) begin
         fail($sformatf("write replayed after the core reset left PRIME[4] 0x%08h at offset %0d", data, offset));
@@ -2476,12 +2503,12 @@
       core_reset_begin();
       #(RESET_MIN_NS);
       core_reset_end();
-      release_time = $realtime;
+      held_time = core_held_time;
       reg_wait(number, data, aborted);
       reg_read_word(ADDR_GEOMETRY, data);
       if (data !== GEOMETRY_RESET) fail($sformatf("GEOMETRY 0x%08h after a write across the core reset", data));
       reg_read_word(ADDR_STATUS, data);
-      if (reg_done_ack_time[number] < release_time) begin
+      if (reg_done_ack_time[number] < held_time) begin
         if (data[0]) fail("geometry_refused set by a write acknowledged before the core reset");
       end else if (!data[0]) begin
         fail("write replayed into the sweep after the core reset was not refused");
@@ -2799,6 +2826,312 @@
     status_check(0, "result stall");
   endtask
 
+  // REGISTER ACCESSES RACING THE CORE RESET, CLEAR AT THE LAST SWEEP EDGE
+
+  // Run cfg_clk at exactly four clk periods with its rising edges phase_ns after those of clk. One low
+  // phase is stretched to move the edges, so that no cfg_clk cycle is shorter than four clk periods.
+  task automatic cfg_align(real phase_ns);
+    realtime clk_rise;
+    real offset;
+    real stretch;
+    @(posedge clk);
+    clk_rise = $realtime;
+    @(posedge cfg_clk);
+    offset = $realtime + cfg_period_ns / 2.0 + 2.0 * period_ns - clk_rise - phase_ns;
+    stretch = period_ns - (offset - period_ns * $floor(offset / period_ns));
+    if (stretch >= period_ns) stretch = stretch - period_ns;
+    cfg_period_ns = 4.0 * period_ns + 2.0 * stretch;
+    @(negedge cfg_clk);
+    cfg_period_ns = 4.0 * period_ns;
+    @(posedge cfg_clk);
+    offset = $realtime - clk_rise;
+    offset = offset - period_ns * $floor(offset / period_ns);
+    if (offset < phase_ns - 0.002 || offset > phase_ns + 0.002)
+      fail($sformatf("cfg_clk rises %0.3f ns after clk, expected %0.3f ns", offset, phase_ns));
+  endtask
+
+  // Queue an access so that reg_req rises at the next cfg_clk edge, and return the last clk edge before it
+  task automatic reg_issue_next_edge(bit write, logic [7:0] address, logic [31:0] data, output int number,
+                                     output longint request_edge);
+    @(negedge cfg_clk);
+    if (master_state != 0 || reg_commands.size() != 0 || reg_ack) fail("register master busy before a timed access");
+    number = reg_issue(write, address, data, CHECK_NONE);
+    @(posedge reg_req);
+    request_edge = cycle;
+  endtask
+
+  // Same, with reg_req rising at a cfg_clk edge that lies at least three clk periods ahead
+  task automatic reg_issue_at(realtime when, bit write, logic [7:0] address, logic [31:0] data, output int number,
+                              output longint request_edge);
+    if (when - $realtime > 3.0 * period_ns) #(when - $realtime - 3.0 * period_ns);
+    reg_issue_next_edge(write, address, data, number, request_edge);
+    if ($realtime < when - 0.001 || $realtime > when + 0.001)
+      fail($sformatf("reg_req rose at %0.3f ns, planned for %0.3f ns", $realtime, when));
+  endtask
+
+  task automatic race_prepare(int kind, int unsigned old_q);
+    wait_sweep_done();
+    if (kind == 2) status_clear(4'b1111);
+    else write_prime(3, old_q);
+  endtask
+
+  task automatic race_issue(int kind, output int number, output realtime request_time);
+    longint request_edge;
+    case (kind)
+      0: reg_issue_next_edge(1, ADDR_PRIME + 8'd12, 32'h8FFF_0001, number, request_edge);
+      1: reg_issue_next_edge(0, ADDR_PRIME + 8'd12, '0, number, request_edge);
+      default: reg_issue_next_edge(1, ADDR_GEOMETRY, geometry_word(16, 2, 2, 0), number, request_edge);
+    endcase
+    request_time = $realtime;
+  endtask
+
+  task automatic test_reset_ack_race();
+    string kind_name [3];
+    string read_name [3];
+    string mode_name;
+    int unsigned old_q;
+    int number;
+    realtime request_time;
+    real latency;
+    real fall_delay;
+    real ack_after_fall;
+    realtime fall_time;
+    bit acked_before;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit aborted;
+    int held_count;
+    int early_count;
+    int trials;
+    kind_name = '{"PRIME[3] write", "PRIME[3] read", "GEOMETRY write"};
+    read_name = '{"PRIME[3] reads", "the read returned", "geometry_refused is"};
+    bring_up(40.0);
+    load_table(1);
+    wait_sweep_done();
+    old_q = large_primes[0];
+    for (int mode = 0; mode < 2; mode++) begin
+      scan_mode = mode;
+      core_cycles(4);
+      if (mode == 1) mode_name = "test";
+      else mode_name = "functional";
+      held_count = 0;
+      early_count = 0;
+      trials = 0;
+      for (int phase = 0; phase < 4; phase++) begin
+        cfg_align(0.2 + 0.25 * real'(phase));
+        for (int kind = 0; kind < 3; kind++) begin
+          // PRIME writes at every phase, reads and GEOMETRY writes at one each
+          if ((kind == 1 && phase != 0) || (kind == 2 && phase != 2)) continue;
+
+          // Acknowledge latency of the access without a reset
+          race_prepare(kind, old_q);
+          race_issue(kind, number, request_time);
+          @(posedge reg_ack);
+          latency = $realtime - request_time;
+          reg_wait(number, data, aborted);
+          if (kind == 2) geometry_write(16, 2, 2, 0, 0);
+
+          // rst_n falls from 13 ns before to 1 ns after that acknowledge, in 0.5 ns steps. An acknowledge can
+          // race the core reset only within 11 ns after the fall, so the 29 steps cover every race at this phase.
+          for (int step = 0; step <= 28; step++) begin
+            fall_delay = latency - 13.0 + 0.5 * real'(step);
+            if (fall_delay < 0.0) continue;
+            race_prepare(kind, old_q);
+            race_issue(kind, number, request_time);
+            #(fall_delay);
+            fall_time = $realtime;
+            core_reset_begin();
+            #(RESET_MIN_NS);
+            core_reset_end();
+            reg_wait(number, data, aborted);
+            if (aborted) fail($sformatf("%s held across a core reset was aborted", kind_name[kind]));
+            acked_before = reg_done_ack_time[number] < core_held_time;
+            ack_after_fall = reg_done_ack_time[number] - fall_time;
+            trials++;
+            if (acked_before) early_count++;
+            else held_count++;
+            if (verbose)
+              note($sformatf("%s: rst_n fell %0.2f ns after reg_req, reg_ack %0.2f ns after the fall", kind_name[kind], fall_delay, ack_after_fall));
+            wait_sweep_done();
+            case (kind)
+              0: begin
+                reg_read_word(ADDR_PRIME + 8'd12, data);
+                expected = acked_before ? 32'h0 : 32'h8FFF_0001;
+              end
+              1: expected = acked_before ? prime_word(1, old_q) : 32'h0;
+              default: begin
+                reg_read_word(ADDR_GEOMETRY, data);
+                if (data !== GEOMETRY_RESET) fail($sformatf("GEOMETRY 0x%08h after a write racing the core reset", data));
+                reg_read_word(ADDR_STATUS, data);
+                data = {31'h0, data[0]};
+                expected = acked_before ? 32'h0 : 32'h1;
+              end
+            endcase
+            if (data !== expected)
+              fail($sformatf("%s racing the core reset in %s mode: %s 0x%08h, expected 0x%08h, rst_n fell %0.2f ns after reg_req and reg_ack rose %0.2f ns after the fall",
+                             kind_name[kind], mode_name, read_name[kind], data, expected, fall_delay, ack_after_fall));
+          end
+        end
+      end
+      note($sformatf("reset_ack_race in %s mode: %0d accesses, %0d acknowledged before the in-reset edge, %0d after the core reset",
+                     mode_name, trials, early_count, held_count));
+      if (early_count == 0 || held_count == 0) fail("the race sweep missed one side of the in-reset edge");
+      scan_mode = 0;
+      core_cycles(8);
+    end
+    status_clear(4'b1111);
+    load_table(1);
+    entries_random_large();
+    stream_phase(16, 2, 3, 0, 2, 0);
+    check_counters("reset_ack_race");
+    status_check(0, "reset_ack_race");
+  endtask
+
+  // Edges from the last clk edge before reg_req rises to the edge at which a CLEAR makes digit_ready fall,
+  // which is the edge the CLEAR executes at
+  task automatic clear_latency(output int latency);
+    int number;
+    longint request_edge;
+    logic [31:0] data;
+    bit aborted;
+    if (!digit_ready || digit_valid) fail("digit_ready low or digit_valid high before the timed CLEAR");
+    reg_issue_next_edge(1, ADDR_CONTROL, 32'h1, number, request_edge);
+    while (digit_ready) @(negedge clk);
+    latency = int'(cycle - request_edge);
+    reg_wait(number, data, aborted);
+    wait_sweep_done();
+    note($sformatf("CLEAR executes %0d edges after the last clk edge before reg_req", latency));
+  endtask
+
+  // Drop the beats of an abandoned tile and send new ones on the key pairs already sent
+  task automatic replace_tile();
+    int remaining;
+    remaining = digit_queue.size();
+    digit_queue.delete();
+    key_skip = remaining;
+    push_tiles((remaining + tile_beats() - 1) / tile_beats());
+  endtask
+
+  // After the sweep: a GEOMETRY write at a tile start is taken, and a CLEAR in mid-tile abandons the tile
+  task automatic clear_aftermath(string what);
+    longint beats_before;
+    status_check(0, what);
+    geometry_write(20, 3, 6, 0, 0);
+    replace_tile();
+    if (digit_queue.size() == 0) push_tiles(1);
+    prefill_keys();
+    beats_before = beats_total;
+    digit_hold = 0;
+    while (beats_total < beats_before + 50) @(negedge clk);
+    stop_digits();
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    status_check(1, $sformatf("%s, then CLEAR in mid-tile", what));
+    replace_tile();
+    wait_sweep_done();
+    digit_hold = 0;
+    wait_idle(20000, what);
+    status_check(0, $sformatf("%s, tile after the CLEAR in mid-tile", what));
+  endtask
+
+  task automatic test_clear_last_edge();
+    int latency;
+    int spacing;
+    int early;
+    int number;
+    int offset;
+    int ahead;
+    longint first_edge;
+    longint second_edge;
+    longint request_edge;
+    longint beats_before;
+    longint reference_edge;
+    longint release_edge;
+    realtime first_time;
+    realtime reference_time;
+    logic [31:0] data;
+    bit aborted;
+    bring_up(40.0);
+    load_table(1);
+    value_cap = large_minimum;
+    entries_random_large();
+    wait_sweep_done();
+    cfg_align(0.43);
+
+    // Execution edge of a CLEAR, timed with digit_ready high and no beat offered
+    stop_digits();
+    geometry_write(30, 2, 6, 0, 0);
+    push_tiles(2);
+    prefill_keys();
+    clear_latency(latency);
+
+    // Second CLEAR 65 or 66 cfg_clk cycles after the first, which executes in a full-rate stream that stops
+    // 0 to 3 edges before it. Spacing 66 with no early stop puts the second CLEAR on the edge at which the
+    // first sweep writes its last word, and the others place it from 4 edges before to 3 edges after.
+    for (int trial = 0; trial < 8; trial++) begin
+      spacing = trial < 4 ? 66 : 65;
+      early = trial % 4;
+      stop_digits();
+      if (geo_pairs != 30) begin
+        geometry_write(30, 2, 6, 0, 0);
+        replace_tile();
+      end
+      if (digit_queue.size() < tile_beats()) push_tiles(1);
+      prefill_keys();
+      beats_before = beats_total;
+      digit_hold = 0;
+      while (beats_total < beats_before + 100) @(negedge clk);
+      reg_issue_next_edge(1, ADDR_CONTROL, 32'h1, number, first_edge);
+      first_time = $realtime;
+      while (cycle < first_edge + latency - early - 1) @(negedge clk);
+      digit_hold = 1;
+      while (digit_ready && cycle < first_edge + latency + 4) @(negedge clk);
+      if (cycle != first_edge + latency) fail($sformatf("CLEAR in the stream executed %0d edges after reg_req, expected %0d", cycle - first_edge, latency));
+      reg_wait(number, data, aborted);
+      replace_tile();
+      reg_issue_at(first_time + real'(spacing) * 4.0 * period_ns, 1, ADDR_CONTROL, 32'h1, number, second_edge);
+      note($sformatf("second CLEAR executes %0d edges after the first, the stream stopped %0d edges before the first",
+                     second_edge - first_edge, early));
+      reg_wait(number, data, aborted);
+      while (cycle < second_edge + CLEAR_READY_BOUND) @(negedge clk);
+      clear_aftermath($sformatf("CLEAR %0d edges after a CLEAR", second_edge - first_edge));
+    end
+
+    // CLEAR during the sweep after a core reset. The sweep writes its last word at edge
+    // r + SWEEP_CYCLES + RESET_SYNC_STAGES - 1, and the requests are placed from 3 edges before to 3 after
+    // the one whose CLEAR executes there.
+    for (int trial = 0; trial < 7; trial++) begin
+      offset = SWEEP_CYCLES + RESET_SYNC_STAGES - 1 - latency - 3 + trial;
+      stop_digits();
+      wait_results_drained(20000, "before the core reset");
+      core_reset_begin();
+      #(RESET_MIN_NS);
+
+      // reg_req rises at a cfg_clk edge whose last clk edge is r + offset
+      @(posedge cfg_clk);
+      reference_time = $realtime;
+      reference_edge = cycle;
+      ahead = (offset + 6) / 4;
+      release_edge = reference_edge + 4 * ahead - offset;
+      while (cycle < release_edge - 1) @(negedge clk);
+      core_reset_end();
+      reg_issue_at(reference_time + real'(ahead) * 4.0 * period_ns, 1, ADDR_CONTROL, 32'h1, number, request_edge);
+      if (release_cycle != release_edge || request_edge != release_cycle + offset)
+        fail($sformatf("CLEAR requested at r+%0d, planned r+%0d", request_edge - release_cycle, offset));
+      note($sformatf("CLEAR after a core reset executes at r+%0d", request_edge + latency - release_cycle));
+      reg_wait(number, data, aborted);
+      while (cycle < request_edge + CLEAR_READY_BOUND) @(negedge clk);
+      write_prime(0, large_primes[0]);
+      entries_all(0);
+      clear_aftermath($sformatf("CLEAR at r+%0d", request_edge + latency - release_cycle));
+    end
+    load_table(1);
+    entries_random_large();
+    stream_phase(30, 2, 6, 0, 2, 0);
+    value_cap = 0;
+    check_counters("clear_last_edge");
+    status_check(0, "clear_last_edge");
+  endtask
+
   // TEST PROCESSES
 
   // One process per test keeps each generated function to a size the C++ compiler handles quickly
@@ -2910,6 +3243,24 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name != "reset_ack_race") wait (next_started);
+    if (test_name == "reset_ack_race") begin
+      test_reset_ack_race();
+      run_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name != "clear_last_edge") wait (next_started);
+    if (test_name == "clear_last_edge") begin
+      test_clear_last_edge();
+      run_finished = 1;
+    end
+  end
+
   // MAIN
 
   initial begin
@@ -2942,16 +3293,15 @@
 
     if ($value$plusargs("test=%s", plusarg_test)) test_name = plusarg_test;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("next_test=%s", next_test));
+    void'($value$plusargs("next_seed=%d", next_seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
-    for (int i = 0; i < 4; i++) begin
-      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(4 * seed + i + 1);
-      repeat (8) void'(next_random(i));
-    end
+    seed_streams(seed);
 
     // The configuration clock runs within 0.5% of 4 ns at a phase that changes from run to run
     cfg_period_ns = 4.0 * (1.0 + 0.001 * real'(int'(random_below(RNG_TEST, 9)) - 4));
@@ -2988,12 +3338,29 @@
 
     case (test_name)
       "workload", "digit_major", "small_tiles", "gaps", "keys", "backpressure", "primes", "limits", "config", "resets",
-      "reset_crossing", "random", "result_stall":
+      "reset_crossing", "random", "result_stall", "reset_ack_race", "clear_last_edge":
         run_started = 1;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (next_test != "" && next_test != "reset_ack_race" && next_test != "clear_last_edge")
+      fail($sformatf("unknown next test %s", next_test));
     wait (run_finished);
 
+    // A second test on its own random streams, with nothing left queued by the first
+    if (next_test != "") begin
+      run_finished = 0;
+      digit_queue.delete();
+      key_queue.delete();
+      key_skip = 0;
+      value_cap = 0;
+      stream_defaults();
+      seed_streams(next_seed);
+      test_name = next_test;
+      $display("test %s seed %0d", test_name, next_seed);
+      next_started = 1;
+      wait (run_finished);
+    end
+
     core_cycles(50);
     if (expected_results.size() != 0) fail($sformatf("%0d final beats without results at the end", expected_results.size()));
 
