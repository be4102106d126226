--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -28,6 +28,7 @@
   input  logic             status_running,
   input  logic             status_clearing,
   input  logic             status_config_error,
+  input  logic             beats_inside,
   input  logic             event_frame_done,
   input  logic             event_error,
   input  logic             event_results_sent,
@@ -51,7 +52,7 @@
   // ------------------------------------------------------------------
 
   // Bits 7:0 are feature bits: base function, residual add, results sent
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C07;
+  localparam logic [31:0] ID_VALUE = 32'h15E0_7C0F;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
@@ -218,7 +219,7 @@
         INDEX_ID:          read_value = ID_VALUE;
         INDEX_CTRL:        read_value = {31'd0, ctrl_enable};
         INDEX_CONFIG:      read_value = {18'd0, cfg_in_channels, 4'd0, cfg_layers_m1};
-        INDEX_STATUS:      read_value = {28'd0, status_config_error, status_clearing, status_running, status_busy};
+        INDEX_STATUS:      read_value = {27'd0, !beats_inside, status_config_error, status_clearing, status_running, status_busy};
         INDEX_IRQ_STATUS:  read_value = {29'd0, irq_status};
         INDEX_IRQ_ENABLE:  read_value = {29'd0, irq_enable_sent, irq_enable};
         INDEX_FRAME_COUNT: read_value = frame_count;
--- a/rtl/iseo_tcn.sv
+++ b/rtl/iseo_tcn.sv
@@ -80,6 +80,8 @@
   logic             status_running;
   logic             status_clearing;
   logic             status_config_error;
+  logic             beats_inside;
+  logic             level_clock;
   logic             event_frame_done;
   logic             event_error;
   logic             event_results_sent;
@@ -327,6 +329,7 @@
     .status_running      (status_running),
     .status_clearing     (status_clearing),
     .status_config_error (status_config_error),
+    .beats_inside        (beats_inside),
     .event_frame_done    (event_frame_done),
     .event_error         (event_error),
     .event_results_sent  (event_results_sent),
@@ -590,7 +593,9 @@
     .res_data            (res_data),
     .event_frame_done    (event_frame_done),
     .event_results_sent  (event_results_sent),
-    .results_active      (results_active)
+    .results_active      (results_active),
+    .level_clk           (level_clock),
+    .beats_inside        (beats_inside)
   );
 
   // ------------------------------------------------------------------
@@ -627,11 +632,13 @@
   // Spare flip-flop clocks
   // ------------------------------------------------------------------
 
-  // The layout hangs its spare flip-flops on these gates, which run only
-  // in scan shift. Each enable is a register that holds 0 rather than a
-  // tie, so that timing analysis still sees a clock through the gate in
-  // every mode. A metal change that uses a spare flip-flop ties the
-  // gate's enable high.
+  // The layout hangs its spare flip-flops on these gates. Each enable is a
+  // register rather than a tie, so that timing analysis still sees a
+  // clock through the gate in every mode. This revision uses a clk spare
+  // flip-flop for the drained level: the clk gate's enable register loads
+  // 1 at the first edge after the core reset and the gate runs from then
+  // on. The aclk gate's enable register holds 0, so its spares run only in
+  // scan shift.
   logic            spare_clock_enable;
   logic            spare_aclk_enable;
   (* keep *) logic spare_clock;
@@ -641,7 +648,7 @@
     if (!rst_core_n) begin
       spare_clock_enable <= 1'b0;
     end else begin
-      spare_clock_enable <= 1'b0;
+      spare_clock_enable <= 1'b1;
     end
   end
 
@@ -660,6 +667,9 @@
     .gated_clk   (spare_clock)
   );
 
+  // The drained level's register runs on the clk spare gate
+  assign level_clock = spare_clock;
+
   iseo_clock_gate u_spare_aclk_gate (
     .clk         (aclk),
     .enable      (spare_aclk_enable),
--- a/rtl/iseo_writeback.sv
+++ b/rtl/iseo_writeback.sv
@@ -45,7 +45,10 @@
 
   output logic            event_frame_done,
   output logic            event_results_sent,
-  output logic            results_active
+  output logic            results_active,
+
+  input  logic            level_clk,
+  output logic            beats_inside
 );
 
   logic        layer_last;
@@ -291,6 +294,24 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Drained level
+  // ------------------------------------------------------------------
+
+  // A beat is inside while the FIFO or the output register holds one.
+  // The level passes through this one register and no other stage: the
+  // last push and BUSY's fall are one edge apart, so a STATUS read with
+  // BUSY = 0 still sees the beat. The register runs on the spare clock
+  // gate's output and resets to 0 (nothing inside, as after the FIFO's
+  // own reset); the register file inverts it into DRAINED.
+  always_ff @(posedge level_clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      beats_inside <= 1'b0;
+    end else begin
+      beats_inside <= res_valid || !fifo_empty;
+    end
+  end
+
   // ------------------------------------------------------------------
   // Engine clock demand
   // ------------------------------------------------------------------
