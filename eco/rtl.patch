Functional ECO 1 (release 1.3): RESULT_STALL_COUNT at 0x1C and ID version 0x02.
Applied by make (patch -p1) to a copy of rtl/ in build/eco1/src; rtl/ stays as release 1.2.

--- a/rtl/ksip.sv
+++ b/rtl/ksip.sv
@@ -59,6 +59,7 @@
   logic                clear_valid;
   logic [7:0]          clear_word;
   logic                credit_return;
+  logic                result_stall;
   logic                invalid_prime_used;
 
   logic [3:0]          prime_index;
@@ -231,6 +232,7 @@
     .result_ready       (result_ready),
     .result_data        (result_data),
     .credit_return      (credit_return),
+    .result_stall       (result_stall),
     .invalid_prime_used (invalid_prime_used)
   );
 
@@ -291,7 +293,8 @@
     .invalid_prime       (invalid_prime_used),
     .beat_event          (beat_valid),
     .result_event        (credit_return),
-    .stall_event         (stall_event)
+    .stall_event         (stall_event),
+    .result_stall_event  (result_stall)
   );
 
   // REGISTER CROSSING
--- a/rtl/ksip_datapath.sv
+++ b/rtl/ksip_datapath.sv
@@ -23,6 +23,7 @@
   input  logic                result_ready,
   output logic [LANES*28-1:0] result_data,
   output logic                credit_return,
+  output logic                result_stall,
   output logic                invalid_prime_used
 );
 
@@ -159,7 +160,8 @@
     .result_valid  (result_valid),
     .result_ready  (result_ready),
     .result_data   (result_data),
-    .credit_return (credit_return)
+    .credit_return (credit_return),
+    .result_stall  (result_stall)
   );
 
   // ASSERTIONS
--- a/rtl/ksip_regs.sv
+++ b/rtl/ksip_regs.sv
@@ -38,7 +38,8 @@
   input  logic        invalid_prime,
   input  logic        beat_event,
   input  logic        result_event,
-  input  logic        stall_event
+  input  logic        stall_event,
+  input  logic        result_stall_event
 );
 
   localparam logic [2:0] STATE_IDLE           = 3'd0;
@@ -56,6 +57,7 @@
   localparam logic [7:0] ADDRESS_BEAT_COUNT   = 8'h10;
   localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h14;
   localparam logic [7:0] ADDRESS_STALL_COUNT  = 8'h18;
+  localparam logic [7:0] ADDRESS_RESULT_STALL_COUNT = 8'h1C;
 
   logic [2:0]  state;
   logic        armed;
@@ -98,9 +100,11 @@
   logic [31:0] beat_count;
   logic [31:0] result_count;
   logic [31:0] stall_count;
+  logic [31:0] result_stall_count;
   logic        beat_clk;
   logic        result_clk;
   logic        stall_clk;
+  logic        result_stall_clk;
 
   // CROSSING
   // The front end holds write, address and data stable while the request is
@@ -211,7 +215,7 @@
     read_value = 32'd0;
     case (access_addr)
       ADDRESS_ID: begin
-        read_value = {16'h4B53, 8'(LANES), 8'h01};
+        read_value = {16'h4B53, 8'(LANES), 8'h02};
       end
       ADDRESS_GEOMETRY: begin
         read_value = {4'd0, digit_major, 1'b0, last_digit, slots_minus_one, pairs_minus_one};
@@ -233,6 +237,9 @@
       ADDRESS_STALL_COUNT: begin
         read_value = stall_count;
       end
+      ADDRESS_RESULT_STALL_COUNT: begin
+        read_value = result_stall_count;
+      end
       default: begin
         if (select_prime)
           read_value = {prime_read_valid, 3'd0, prime_read_q};
@@ -344,6 +351,13 @@
     .gated_clk   (stall_clk)
   );
 
+  ksip_clock_gate u_gate_result_stall (
+    .clk         (clk),
+    .enable      (result_stall_event | reset),
+    .test_enable (test_enable),
+    .gated_clk   (result_stall_clk)
+  );
+
   always_ff @(posedge beat_clk) begin
     if (reset)
       beat_count <= 32'd0;
@@ -365,4 +379,11 @@
       stall_count <= stall_count + 32'd1;
   end
 
+  always_ff @(posedge result_stall_clk) begin
+    if (reset)
+      result_stall_count <= 32'd0;
+    else
+      result_stall_count <= result_stall_count + 32'd1;
+  end
+
 endmodule
--- a/rtl/ksip_result_queue.sv
+++ b/rtl/ksip_result_queue.sv
@@ -12,7 +12,8 @@
   output logic                result_valid,
   input  logic                result_ready,
   output logic [LANES*28-1:0] result_data,
-  output logic                credit_return
+  output logic                credit_return,
+  output logic                result_stall      // result_valid high and result_ready low, a cycle late
 );
 
   localparam int WIDTH         = LANES * 28;
@@ -133,9 +134,11 @@
     if (reset) begin
       result_valid <= 1'b0;
       credit_return <= 1'b0;
+      result_stall <= 1'b0;
     end else begin
       result_valid <= ~load | write_valid | ~empty;
       credit_return <= result_valid & result_ready;
+      result_stall <= result_valid & ~result_ready;
     end
   end
 
