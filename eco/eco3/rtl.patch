Repair ECO (release 1.5): the register port holds an access from the fall of rst_n, and a CLEAR
at the sweep's last edge no longer sets sweep_active again.
Applied by make (patch -p1) after eco/rtl.patch, to a copy of rtl/ in build/eco3/src.

--- a/rtl/ksip.sv
+++ b/rtl/ksip.sv
@@ -102,11 +102,18 @@
   logic [31:0]         core_rdata;
   logic                cfg_core_ack;
   logic                cfg_core_reset;
+  logic                cfg_pin_reset;
+  logic                cfg_core_held;
 
   logic                unused_scan;
 
   // RESETS
-  ksip_reset_sync u_reset_sync (
+  // The core's state is cleared nine clk edges after its synchronizer first
+  // sees rst_n low. By then the front end has seen the pin through its own two
+  // cfg_clk flops (8 ns at 4.0 ns) and holds any access not yet acknowledged.
+  ksip_reset_sync #(
+    .STAGES (9)
+  ) u_reset_sync (
     .clk         (clk),
     .reset_n_pin (rst_n),
     .scan_mode   (scan_mode),
@@ -310,14 +317,24 @@
     .sync_out (cfg_core_ack)
   );
 
-  // The front end follows the synchronized core reset rather than the pin, so
-  // it never sees the core out of reset before the core is
+  // The front end takes the start of a core reset from the pin and its end
+  // from the synchronized core reset, so it never sees the core out of reset
+  // before the core is
+  ksip_reset_sync u_pin_reset_sync (
+    .clk         (cfg_clk),
+    .reset_n_pin (rst_n),
+    .scan_mode   (scan_mode),
+    .reset       (cfg_pin_reset)
+  );
+
   ksip_sync u_sync_core_reset (
     .clk      (cfg_clk),
     .async_in (reset),
     .sync_out (cfg_core_reset)
   );
 
+  assign cfg_core_held = cfg_pin_reset | cfg_core_reset;
+
   ksip_reg_frontend u_reg_frontend (
     .cfg_clk     (cfg_clk),
     .cfg_reset   (cfg_reset),
@@ -328,7 +345,7 @@
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_rdata   (reg_rdata),
-    .core_reset  (cfg_core_reset),
+    .core_reset  (cfg_core_held),
     .core_ack    (cfg_core_ack),
     .core_rdata  (core_rdata),
     .core_req    (cfg_core_req),
--- a/rtl/ksip_reg_frontend.sv
+++ b/rtl/ksip_reg_frontend.sv
@@ -11,7 +11,7 @@
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
 
-  input  logic        core_reset,         // synchronized
+  input  logic        core_reset,         // from the pin or the core, synchronized
   input  logic        core_ack,           // synchronized
   input  logic [31:0] core_rdata,         // held by the core while core_ack is high
   output logic        core_req,
@@ -79,12 +79,12 @@
           end
         end
         STATE_WAIT: begin
-          if (core_ack) begin
-            state <= STATE_ACKED;
-            reg_ack <= 1'b1;
-          end else if (core_reset) begin
+          if (core_reset) begin
             state <= STATE_HOLD;
             core_req <= 1'b0;
+          end else if (core_ack) begin
+            state <= STATE_ACKED;
+            reg_ack <= 1'b1;
           end
         end
         STATE_ACKED: begin
--- a/rtl/ksip_reset_sync.sv
+++ b/rtl/ksip_reset_sync.sv
@@ -1,16 +1,36 @@
 // Reset synchronizer: active-low pin reset to an active-high synchronous reset.
-module ksip_reset_sync (
+module ksip_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic reset_n_pin,
   input  logic scan_mode,
   output logic reset
 );
 
+  // stages[0] takes the pin and stages[1] drives the reset; a synchronizer of
+  // more than two stages puts its other flops between them
   logic [1:0] stages;
+  logic       last_d;
+
+  if (STAGES > 2) begin : gen_delay
+    logic [STAGES-3:0] delay;
+
+    always_ff @(posedge clk) begin
+      delay[0] <= stages[0];
+      for (int i = 1; i < STAGES - 2; i++) begin
+        delay[i] <= delay[i-1];
+      end
+    end
+
+    assign last_d = delay[STAGES-3];
+  end else begin : gen_direct
+    assign last_d = stages[0];
+  end
 
   // Assertion is synchronized too, because scan flops have no asynchronous reset
   always_ff @(posedge clk) begin
-    stages <= {stages[0], ~reset_n_pin};
+    stages <= {last_d, ~reset_n_pin};
   end
 
   // Test mode takes the reset straight from the pin
--- a/rtl/ksip_sequencer.sv
+++ b/rtl/ksip_sequencer.sv
@@ -372,7 +372,7 @@
     end else begin
       state <= state_next;
       sweep_word <= (state == STATE_SWEEP) ? sweep_word + 8'd1 : 8'd0;
-      sweep_active <= clear_request | (sweep_active & ~(clear_valid & (sweep_word == 8'd255)));
+      sweep_active <= (clear_request & ~sweep_active) | (sweep_active & ~(clear_valid & (sweep_word == 8'd255)));
     end
   end
 
