diff --git a/rtl/iseo_regs.sv b/rtl/iseo_regs.sv
index 519399b..0c1f03e 100644
--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -29,6 +29,7 @@ module iseo_regs (
   input  logic             status_config_error,
   input  logic             event_frame_done,
   input  logic             event_error,
+  input  logic             event_results_sent,
   output logic             irq,
 
   output logic             wmem_request,
@@ -45,7 +46,8 @@ module iseo_regs (
   // Register map
   // ------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C01;
+  // Bits 7:0 are feature bits: base function, residual add, results sent
+  localparam logic [31:0] ID_VALUE = 32'h15E0_7C05;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
@@ -106,10 +108,12 @@ module iseo_regs (
   logic        irq_enable_write;
   logic        config_enable;
   logic        config_clk;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_status_next;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_status_next;
   logic [1:0]  irq_enable;
   logic [1:0]  irq_enable_next;
+  logic        irq_enable_sent;
+  logic        irq_enable_sent_next;
   logic [31:0] frame_count;
 
   logic [4:0]  descriptor_index;
@@ -188,8 +192,8 @@ module iseo_regs (
         INDEX_CTRL:        read_value = {31'd0, ctrl_enable};
         INDEX_CONFIG:      read_value = {18'd0, cfg_in_channels, 4'd0, cfg_layers_m1};
         INDEX_STATUS:      read_value = {28'd0, status_config_error, status_clearing, status_running, status_busy};
-        INDEX_IRQ_STATUS:  read_value = {30'd0, irq_status};
-        INDEX_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
+        INDEX_IRQ_STATUS:  read_value = {29'd0, irq_status};
+        INDEX_IRQ_ENABLE:  read_value = {29'd0, irq_enable_sent, irq_enable};
         INDEX_FRAME_COUNT: read_value = frame_count;
         default:           read_value = 32'd0;
       endcase
@@ -283,13 +287,14 @@ module iseo_regs (
   // A new event wins over a clear in the same cycle
   assign irq_status_next[0] = event_frame_done || (irq_status[0] && !(irq_status_write && request_wdata[0]));
   assign irq_status_next[1] = event_error || (irq_status[1] && !(irq_status_write && request_wdata[1]));
+  assign irq_status_next[2] = event_results_sent || (irq_status[2] && !(irq_status_write && request_wdata[2]));
   assign irq_enable_next    = irq_enable_write ? request_wdata[1:0] : irq_enable;
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       ctrl_enable  <= 1'b0;
       stop_request <= 1'b0;
-      irq_status   <= 2'd0;
+      irq_status   <= 3'd0;
       irq          <= 1'b0;
       frame_count  <= 32'd0;
     end else begin
@@ -298,13 +303,25 @@ module iseo_regs (
       end
       stop_request <= ctrl_write && !request_wdata[0];
       irq_status   <= irq_status_next;
-      irq          <= |(irq_status_next & irq_enable_next);
+      irq          <= |(irq_status_next & {irq_enable_sent_next, irq_enable_next});
       if (event_frame_done) begin
         frame_count <= frame_count + 32'd1;
       end
     end
   end
 
+  // The RESULTS_SENT enable is a plain register on clk, outside the gated
+  // configuration group, so that a spare flip-flop can implement it
+  assign irq_enable_sent_next = irq_enable_write ? request_wdata[2] : irq_enable_sent;
+
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      irq_enable_sent <= 1'b0;
+    end else begin
+      irq_enable_sent <= irq_enable_sent_next;
+    end
+  end
+
   // ------------------------------------------------------------------
   // Configuration registers, clock gated
   // ------------------------------------------------------------------
diff --git a/rtl/iseo_tcn.sv b/rtl/iseo_tcn.sv
index 3822f84..a788777 100644
--- a/rtl/iseo_tcn.sv
+++ b/rtl/iseo_tcn.sv
@@ -72,6 +72,7 @@ module iseo_tcn (
   logic             status_config_error;
   logic             event_frame_done;
   logic             event_error;
+  logic             event_results_sent;
 
   logic             wmem_request;
   logic             wmem_write;
@@ -249,6 +250,7 @@ module iseo_tcn (
     .status_config_error (status_config_error),
     .event_frame_done    (event_frame_done),
     .event_error         (event_error),
+    .event_results_sent  (event_results_sent),
     .irq                 (irq),
     .wmem_request        (wmem_request),
     .wmem_write          (wmem_write),
@@ -487,7 +489,8 @@ module iseo_tcn (
     .res_valid           (res_valid),
     .res_ready           (res_ready),
     .res_data            (res_data),
-    .event_frame_done    (event_frame_done)
+    .event_frame_done    (event_frame_done),
+    .event_results_sent  (event_results_sent)
   );
 
   // ------------------------------------------------------------------
diff --git a/rtl/iseo_writeback.sv b/rtl/iseo_writeback.sv
index 3c0c5f0..7a7f274 100644
--- a/rtl/iseo_writeback.sv
+++ b/rtl/iseo_writeback.sv
@@ -42,7 +42,8 @@ module iseo_writeback (
   input  logic            res_ready,
   output logic [31:0]     res_data,
 
-  output logic            event_frame_done
+  output logic            event_frame_done,
+  output logic            event_results_sent
 );
 
   logic        layer_last;
@@ -65,6 +66,7 @@ module iseo_writeback (
   logic [4:0]  reserve_pointer;
   logic        fifo_empty;
   logic        output_load;
+  logic        results_pending;
 
   // ------------------------------------------------------------------
   // Layer settings
@@ -198,7 +200,8 @@ module iseo_writeback (
   // Output registers
   // ------------------------------------------------------------------
 
-  // res_ready drives only this load enable and the read pointer
+  // res_ready drives only this load enable, the read pointer and the
+  // results-sent registers below
   assign output_load = !res_valid || res_ready;
 
   always_ff @(posedge clk or negedge rst_core_n) begin
@@ -215,4 +218,24 @@ module iseo_writeback (
     end
   end
 
+  // ------------------------------------------------------------------
+  // Results sent
+  // ------------------------------------------------------------------
+
+  // A frame's last push arms the event. The event follows the transfer
+  // that leaves the FIFO and the output register empty.
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      results_pending    <= 1'b0;
+      event_results_sent <= 1'b0;
+    end else begin
+      event_results_sent <= res_valid && res_ready && !push && fifo_empty && results_pending;
+      if (push && result_last_channel) begin
+        results_pending <= 1'b1;
+      end else if (res_valid && res_ready && !push && fifo_empty) begin
+        results_pending <= 1'b0;
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/iseo_tcn_tb.sv b/tb/iseo_tcn_tb.sv
index cf9009e..e0d1c72 100644
--- a/tb/iseo_tcn_tb.sv
+++ b/tb/iseo_tcn_tb.sv
@@ -198,7 +198,7 @@ module iseo_tcn_tb;
   tcn_model    model;
   logic        ctrl_m    = 1'b0;
   logic [31:0] config_m  = '0;
-  logic [1:0]  ien_m     = '0;
+  logic [2:0]  ien_m     = '0;
   logic [31:0] desc_a_m[16];
   logic [31:0] desc_b_m[16];
 
@@ -220,6 +220,32 @@ module iseo_tcn_tb;
   int     irq_write_busy  = 0;
   longint irq_quiet_until = 0;
   bit     irq_seen        = 1'b0;
+  bit     irq_last        = 1'b0;
+  longint irq_rise_cyc    = -1;
+  longint irq_fall_cyc    = -1;
+  int     ien_writes      = 0;
+
+  // RESULTS_SENT scoreboard, predicted from the result port alone. An
+  // accept is an event when res_valid stays 0 for the next two cycles (the
+  // FIFO was empty and nothing was pushed in the accept cycle) and a
+  // frame's last beat left since the previous event.
+  int     sent_state          = 0;
+  bit     sent_pending        = 1'b0;
+  longint sent_accept         = -1;
+  bit     sent_accept_pending = 1'b0;
+  bit     sent_accept_inside  = 1'b0;
+  longint sent_event_cyc      = -1;
+  int     sent_events         = 0;
+  int     sent_frames         = 0;
+  int     sent_last_frames    = 0;
+  int     sent_most_frames    = 0;
+  int     sent_push_hits      = 0;
+  int     sent_seen           = 0;
+  int     sent_inside_hits    = 0;
+  int     sent_clearing       = 0;
+  bit     sent_clear_hit      = 1'b0;
+  bit     sent_irq_before     = 1'b0;
+  bit     sent_low_before     = 1'b0;
 
   // Scoreboard
   byte         in_frame[32];
@@ -404,6 +430,8 @@ module iseo_tcn_tb;
       out_beat = 0;
       frames_out++;
       done_cyc.push_back(cyc);
+      sent_pending = 1'b1;
+      sent_frames++;
       if (ingress_cyc > last_clear_cyc && irq_write_busy == 0 && fd_due_cyc < 0) fd_due_cyc = cyc + 4;
     end
   endfunction
@@ -420,16 +448,71 @@ module iseo_tcn_tb;
     fd_state      = 0;
     err_state     = 0;
     fd_due_cyc    = -1;
+    sent_state    = 0;
+    sent_pending  = 1'b0;
+    sent_accept   = -1;
+    sent_frames   = 0;
     cfg_open      = 1'b1;
     feat_low_flag = 1'b1;
     clear_mirrors();
   endfunction
 
+  // Enabled interrupt sources known to be 0
+  function automatic bit irq_known_low();
+    return (!ien_m[0] || (fd_state == 0 && fd_due_cyc < 0)) && (!ien_m[1] || err_state == 0) &&
+           (!ien_m[2] || sent_state == 0);
+  endfunction
+
+  function automatic void sent_event();
+    sent_pending     = 1'b0;
+    sent_events++;
+    sent_event_cyc   = sent_accept;
+    sent_last_frames = sent_frames;
+    if (sent_frames > sent_most_frames) sent_most_frames = sent_frames;
+    sent_frames = 0;
+    if (sent_accept_inside) sent_inside_hits++;
+    if (sent_state == 0 && ien_m[2]) sent_seen++;
+    // A clear in flight may land before or after the event
+    if (sent_clearing > 0) begin
+      sent_clear_hit = 1'b1;
+      sent_state     = 2;
+    end else sent_state = 1;
+    // irq is registered like the status bit: 0 one cycle after the accept,
+    // 1 two cycles after it
+    if (ien_m[2] && ien_writes == 0) begin
+      if (irq !== 1'b1)
+        fail($sformatf("irq is 0 two cycles after the result beat of cycle %0d that sets RESULTS_SENT",
+                       sent_accept));
+      if (sent_low_before && sent_irq_before !== 1'b0)
+        fail($sformatf("irq rose one cycle after the result beat of cycle %0d, before the event is registered",
+                       sent_accept));
+    end
+  endfunction
+
+  function automatic void sent_track(bit accept);
+    if (sent_accept >= 0) begin
+      if (res_valid === 1'b1) begin
+        if (cyc == sent_accept + 2 && sent_accept_pending) sent_push_hits++;
+        sent_accept = -1;
+      end else if (cyc >= sent_accept + 2) begin
+        if (sent_accept_pending) sent_event();
+        sent_accept = -1;
+      end
+    end
+    if (accept) begin
+      sent_accept         = cyc;
+      sent_accept_pending = sent_pending;
+      sent_accept_inside  = out_beat != 0;
+    end
+    sent_irq_before = irq === 1'b1;
+    sent_low_before = irq_known_low() && ien_writes == 0;
+  endfunction
+
   logic        res_hold = 1'b0;
   logic [31:0] res_held = '0;
 
   bit taken;
-  int s0, s1;
+  int s0, s1, s2;
 
   always @(posedge clk) begin
     taken = (rst_q2 === 1'b0);
@@ -456,6 +539,8 @@ module iseo_tcn_tb;
     if (res_valid === 1'b1 && res_ready === 1'b1) result_beat(res_data);
     else if (armed && !core_reset_window() && res_valid === 1'b1 && exp_data.size() == 0)
       fail("res_valid is 1 with no result frame due");
+    if (armed && !core_reset_window()) sent_track(res_valid === 1'b1 && res_ready === 1'b1);
+    else sent_low_before = 1'b0;
     if (rst_q1 === 1'b0 && rst_q2 === 1'b1) flush_core_state();
 
     // Interrupt level
@@ -464,15 +549,19 @@ module iseo_tcn_tb;
       fd_due_cyc = -1;
     end
     if (irq === 1'b1) irq_seen = 1'b1;
+    if (irq === 1'b1 && !irq_last) irq_rise_cyc = cyc;
+    if (irq !== 1'b1 && irq_last) irq_fall_cyc = cyc;
+    irq_last = irq === 1'b1;
     if (armed && !core_reset_window() && irq_write_busy == 0 && cyc >= irq_quiet_until) begin
       s0 = ien_m[0] ? fd_state : 0;
       s1 = ien_m[1] ? err_state : 0;
-      if ((s0 == 1 || s1 == 1) && irq !== 1'b1)
-        fail($sformatf("irq is 0 with IRQ_STATUS & IRQ_ENABLE nonzero (FRAME_DONE %0d ERROR %0d, enables %02b)",
-                       fd_state, err_state, ien_m));
-      else if (s0 == 0 && s1 == 0 && irq !== 1'b0)
-        fail($sformatf("irq is 1 with no enabled event (FRAME_DONE %0d ERROR %0d, enables %02b)",
-                       fd_state, err_state, ien_m));
+      s2 = ien_m[2] ? sent_state : 0;
+      if ((s0 == 1 || s1 == 1 || s2 == 1) && irq !== 1'b1)
+        fail($sformatf("irq is 0 with IRQ_STATUS & IRQ_ENABLE nonzero (FRAME_DONE %0d ERROR %0d RESULTS_SENT %0d, enables %03b)",
+                       fd_state, err_state, sent_state, ien_m));
+      else if (s0 == 0 && s1 == 0 && s2 == 0 && irq !== 1'b0)
+        fail($sformatf("irq is 1 with no enabled event (FRAME_DONE %0d ERROR %0d RESULTS_SENT %0d, enables %03b)",
+                       fd_state, err_state, sent_state, ien_m));
     end
   end
 
@@ -766,7 +855,7 @@ module iseo_tcn_tb;
     case (addr_kind(addr))
       K_CTRL:       if (strb[0]) ctrl_m = data[0];
       K_CONFIG:     config_m = strobe_merge(config_m, data, strb) & CONFIG_MASK;
-      K_IRQ_ENABLE: if (strb[0]) ien_m = data[1:0];
+      K_IRQ_ENABLE: if (strb[0]) ien_m = data[2:0];
       K_DESC_A:     desc_a_m[layer] = strobe_merge(desc_a_m[layer], data, strb) & DESC_A_MASK;
       K_DESC_B:     desc_b_m[layer] = strobe_merge(desc_b_m[layer], data, strb) & DESC_B_MASK;
       K_WEIGHT:     model.write_word((addr - ADDR_WEIGHT) / 16, addr[3:2], data, strb);
@@ -788,11 +877,12 @@ module iseo_tcn_tb;
       K_CONFIG:     data = config_m;
       K_STATUS:     mask = '0;
       K_IRQ_STATUS: begin
-        data = {30'b0, err_state == 1, fd_state == 1 || fd_due_cyc >= 0};
+        data = {29'b0, sent_state == 1, err_state == 1, fd_state == 1 || fd_due_cyc >= 0};
         if (err_state == 2) mask[1] = 1'b0;
+        if (sent_state == 2 || sent_accept >= 0) mask[2] = 1'b0;
         if (fd_state == 2 && fd_due_cyc < 0) mask[0] = 1'b0;
       end
-      K_IRQ_ENABLE: data = {30'b0, ien_m};
+      K_IRQ_ENABLE: data = {29'b0, ien_m};
       K_FRAME_COUNT: begin
         data = frames_out;
         if (frames_in != frames_out) mask = '0;
@@ -817,8 +907,15 @@ module iseo_tcn_tb;
     kind_t      kind = addr_kind(addr);
     bit         irq_reg = (kind == K_IRQ_STATUS || kind == K_IRQ_ENABLE);
     bit         clear_fd = (kind == K_IRQ_STATUS && strb[0] && data[0]);
+    bit         clear_sent = (kind == K_IRQ_STATUS && strb[0] && data[2]);
+    bit         enable_write = (kind == K_IRQ_ENABLE);
     int         start_in = frames_in, start_out = frames_out;
     if (irq_reg) irq_write_busy++;
+    if (enable_write) ien_writes++;
+    if (clear_sent) begin
+      sent_clearing++;
+      sent_clear_hit = 1'b0;
+    end
     if (clear_fd) fd_due_cyc = -1;
     axi_write_body(addr, data, strb, resp, cls, order, apart);
     if (cls == 1) begin
@@ -838,6 +935,12 @@ module iseo_tcn_tb;
         if (kind == K_IRQ_STATUS && strb[0] && data[1] && err_state == 1) err_state = 0;
       end
     end
+    if (clear_sent) begin
+      sent_clearing--;
+      if (cls == 0 && resp === RESP_OKAY) sent_state = sent_clear_hit ? 2 : 0;
+      else if (cls != 1 && sent_state != 0) sent_state = 2;
+    end
+    if (enable_write) ien_writes--;
     if (irq_reg) begin
       irq_write_busy--;
       irq_quiet_until = cyc + 6;
@@ -1200,7 +1303,7 @@ module iseo_tcn_tb;
   endtask
 
   task automatic clear_irq();
-    wr(ADDR_IRQ_STATUS, 3);
+    wr(ADDR_IRQ_STATUS, IRQ_ALL);
   endtask
 
   task automatic check_idle_registers_body();
@@ -1245,7 +1348,7 @@ module iseo_tcn_tb;
     end
     disable_engine();
     check_idle_registers();
-    rd_expect(ADDR_IRQ_STATUS, 1, RESP_OKAY, '1, "after the workload");
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RESULTS_SENT, RESP_OKAY, '1, "after the workload");
     clear_irq();
     rd_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, '1, "after the clear");
   endtask
@@ -2257,6 +2360,332 @@ module iseo_tcn_tb;
     check_idle_registers();
   endtask
 
+  // ==================================================================
+  // Test: RESULTS_SENT event
+  // ==================================================================
+
+  // Two beats a frame, pushed 32 cycles apart
+  task automatic slow_network();
+    n_layers = 1;
+    n_in     = 32;
+    set_layer(0, 8, 4, 1, 1'b0);
+    finish_network(0);
+  endtask
+
+  // One beat a frame
+  task automatic one_beat_network();
+    n_layers = 1;
+    n_in     = 4;
+    set_layer(0, 4, 2, 1, 1'b1);
+    finish_network(300);
+  endtask
+
+  task automatic expect_events(int from, int count, string what);
+    if (sent_events - from != count)
+      fail($sformatf("%0d RESULTS_SENT events %s, %0d expected", sent_events - from, what, count));
+  endtask
+
+  task automatic expect_irq(logic level, string what);
+    clk_wait(8);
+    if (irq !== level) fail($sformatf("irq is %b %s, %b expected", irq, what, level));
+  endtask
+
+  task automatic wait_frames_in(int count, int timeout = 20000);
+    longint start = cyc;
+    while (frames_in < count && cyc - start < timeout) @(posedge clk);
+    if (frames_in < count) fail($sformatf("only %0d of %0d frames accepted", frames_in, count));
+  endtask
+
+  task automatic wait_results_out(int timeout = 20000);
+    longint start = cyc;
+    while (exp_data.size() > 0 && cyc - start < timeout) @(posedge clk);
+    if (exp_data.size() > 0) fail($sformatf("%0d result beats not delivered", exp_data.size()));
+    clk_wait(4);
+  endtask
+
+  // Frames with RESULTS_SENT cleared after each event, so that irq shows
+  // the next event's own rise
+  task automatic run_frames_clearing(int frames, int timeout = 100000);
+    longint start = cyc;
+    feed(frames);
+    while (feed_left > 0 || drv_beat != 0 || drv_holding || exp_data.size() > 0 || in_beat != 0) begin
+      if (sent_state != 0 && sent_accept < 0) wr(ADDR_IRQ_STATUS, IRQ_RESULTS_SENT);
+      else @(posedge clk);
+      if (cyc - start > timeout) begin
+        fail($sformatf("results still missing after %0d cycles", timeout));
+        break;
+      end
+    end
+    clk_wait(4);
+  endtask
+
+  // Receiver held off: every fed frame is in the result FIFO after this
+  task automatic fill_held(int frames);
+    rx_mode = 3;
+    gap_pct = 0;
+    feed(frames);
+    wait_frames_in(frames_in + frames);
+    clk_wait(400);
+  endtask
+
+  task automatic test_results_sent();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    int          cls;
+    int          events;
+    int          latency;
+    int          kept_before = 0, kept_same = 0, cleared_after = 0;
+    longint      start;
+    longint      reset_low, reset_high;
+
+    // ID and its feature bits
+    rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
+    rd_raw(ADDR_ID, data, resp);
+    if (data[31:8] !== 24'h15E07C || !data[0] || data[1] || !data[2] || data[7:3] !== 0)
+      fail($sformatf("ID %08h: feature bits base, residual, results sent must read 1, 0, 1", data));
+
+    slow_network();
+    program_network();
+    one_beat_network();
+    program_weights();
+    slow_network();
+    program_descriptors();
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    rd_check(ADDR_IRQ_ENABLE);
+    rx_mode = 0;
+    gap_pct = 0;
+    enable_engine();
+
+    // Fast receiver: one frame, then frames back to back
+    events = sent_events;
+    run_frames(1);
+    expect_events(events, 1, "after one frame");
+    if (sent_inside_hits != 0) fail("RESULTS_SENT inside a result frame with a fast receiver");
+    expect_irq(1'b1, "after one frame");
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RESULTS_SENT, RESP_OKAY, '1, "after one frame");
+    wr(ADDR_IRQ_STATUS, IRQ_RESULTS_SENT);
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, RESP_OKAY, '1, "after clearing RESULTS_SENT alone");
+    expect_irq(1'b0, "after the clear");
+    events = sent_events;
+    run_frames_clearing(8);
+    expect_events(events, 8, "for 8 frames back to back with a fast receiver");
+    if (sent_inside_hits != 0) fail("RESULTS_SENT inside a result frame with a fast receiver");
+    clear_irq();
+
+    // Receiver held off: two frames share one event
+    fill_held(2);
+    expect_events(events + 8, 0, "with res_ready held at 0");
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, RESP_OKAY, '1, "with two frames held");
+    expect_irq(1'b0, "with two frames held");
+    rx_mode = 0;
+    wait_results_out();
+    expect_events(events + 8, 1, "after two held frames");
+    if (sent_last_frames != 2) fail($sformatf("the shared event covered %0d frames, 2 expected", sent_last_frames));
+    rd_check(ADDR_IRQ_STATUS);
+    clear_irq();
+
+    // Random receiver on back-to-back frames
+    rx_mode = 1;
+    rx_pct  = 40;
+    run_frames_clearing(12);
+    rx_mode = 0;
+    clear_irq();
+
+    // The held frame's last beat accepted in the cycle of the next frame's
+    // first push, swept across that cycle. The push cycle is found from
+    // res_valid, which rises two cycles after a push into an empty FIFO.
+    feed(1);
+    wait_frames_in(frames_in + 1);
+    start = last_ingress_cyc;
+    while (res_valid !== 1'b1) @(posedge clk);
+    latency = int'(cyc - start) - 2;
+    wait_results_out();
+    for (int offset = -3; offset <= 4; offset++) begin
+      fill_held(1);
+      clear_irq();
+      feed(1);
+      wait_frames_in(frames_in + 1);
+      // res_ready rises one cycle after rx_mode changes, and the second
+      // beat leaves one cycle after the first
+      start = last_ingress_cyc + latency + offset - 2;
+      while (cyc < start) @(posedge clk);
+      rx_mode = 0;
+      wait_results_out();
+    end
+    note($sformatf("push %0d cycles after the last feature beat; %0d accepts in a push cycle, %0d events inside a frame",
+                   latency, sent_push_hits, sent_inside_hits));
+    if (sent_push_hits == 0) fail("no last beat was accepted in the cycle of a push");
+    if (sent_inside_hits == 0) fail("no RESULTS_SENT event fell inside a result frame");
+    clear_irq();
+
+    // ENABLE = 0 after the last frame: the FIFO drains, then the event
+    fill_held(2);
+    events = sent_events;
+    disable_engine();
+    expect_events(events, 0, "before the drain");
+    rx_mode = 0;
+    wait_results_out();
+    expect_events(events, 1, "after the drain of a stopped engine");
+    expect_irq(1'b1, "after the drain of a stopped engine");
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RESULTS_SENT, RESP_OKAY, '1, "after the drain of a stopped engine");
+
+    // One-beat frames
+    one_beat_network();
+    program_descriptors();
+    enable_engine();
+    clear_irq();
+    events = sent_events;
+    run_frames_clearing(10);
+    expect_events(events, 10, "for 10 one-beat frames with a fast receiver");
+    fill_held(18);
+    clear_irq();
+    events = sent_events;
+    rx_mode = 0;
+    wait_results_out();
+    note($sformatf("18 one-beat frames held: %0d events, the first for %0d frames", sent_events - events,
+                   sent_most_frames));
+    if (sent_most_frames < 17) fail($sformatf("at most %0d frames shared an event, 17 expected with res_ready held", sent_most_frames));
+    rx_mode = 1;
+    rx_pct  = 30;
+    gap_pct = 20;
+    run_frames_clearing(40);
+    rx_mode = 0;
+    gap_pct = 0;
+
+    // Enable set and cleared around a pending bit
+    clear_irq();
+    wr(ADDR_IRQ_ENABLE, 0);
+    run_frames(1);
+    expect_irq(1'b0, "with the enable cleared");
+    rd_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_RESULTS_SENT, RESP_OKAY, '1, "with the enable cleared");
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    expect_irq(1'b1, "after the enable is set");
+    wr(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_ERROR);
+    expect_irq(1'b1, "from FRAME_DONE");
+    wr(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_irq(1'b0, "with only RESULTS_SENT set and not enabled");
+    wr(ADDR_IRQ_ENABLE, IRQ_ALL);
+    expect_irq(1'b1, "with every enable set");
+    rd_check(ADDR_IRQ_ENABLE);
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    clear_irq();
+    expect_irq(1'b0, "after the clear");
+
+    // IRQ_STATUS clear against a new event, the bit set before each try.
+    // irq tells where the clear landed: a dip before the event, a fall
+    // after it, or neither when both fall in one cycle. Writes land on
+    // every other clk edge, so each delay is tried with the frame started
+    // on either clk edge of an aclk cycle.
+    feed(1);
+    wait_frames_in(frames_in + 1);
+    start = last_ingress_cyc;
+    wait_results_out();
+    latency = int'(sent_event_cyc - start);
+    for (int step = 0; step < 58; step++) begin
+      int     delta = (latency > 24 ? latency - 24 : 0) + step / 2;
+      longint begin_cyc;
+      if (sent_state != 1) run_frames(1);
+      aclk_edge();
+      clk_wait(4 + step % 2);
+      if (irq !== 1'b1) fail("bench error: RESULTS_SENT not set before the clear");
+      begin_cyc = cyc;
+      feed(1);
+      wait_frames_in(frames_in + 1);
+      start = last_ingress_cyc;
+      while (cyc < start + delta) @(posedge clk);
+      wr(ADDR_IRQ_STATUS, IRQ_RESULTS_SENT);
+      wait_results_out();
+      clk_wait(4);
+      if (irq_fall_cyc > sent_event_cyc + 2) cleared_after++;
+      else if (irq_fall_cyc > begin_cyc) begin
+        kept_before++;
+        if (irq_rise_cyc != sent_event_cyc + 2)
+          fail($sformatf("irq rose at cycle %0d after a clear, 2 cycles after the accept of cycle %0d expected",
+                         irq_rise_cyc, sent_event_cyc));
+      end else kept_same++;
+      sent_state = irq === 1'b1;
+      rd_expect(ADDR_IRQ_STATUS, {29'b0, irq === 1'b1, 2'b0}, RESP_OKAY, IRQ_RESULTS_SENT, "after a clear near the event");
+    end
+    note($sformatf("clear against the event: %0d before, %0d in the same cycle, %0d after", kept_before, kept_same,
+                   cleared_after));
+    if (kept_same == 0 || kept_before == 0 || cleared_after == 0)
+      fail("the clear did not land before, with and after the event");
+
+    // AXI reset alone while the FIFO drains
+    disable_engine();
+    slow_network();
+    program_descriptors();
+    enable_engine();
+    clear_irq();
+    fill_held(2);
+    events = sent_events;
+    fork
+      axi_reset_pulse(8);
+      begin
+        while (aresetn !== 1'b0) @(posedge clk);
+        reset_low = cyc;
+        clk_wait(2);
+        rx_mode = 0;
+        while (aresetn !== 1'b1) @(posedge clk);
+        reset_high = cyc;
+      end
+    join
+    axi_reset_wait_end();
+    axi_read(ADDR_IRQ_STATUS, data, resp, cls, 0);
+    if (resp !== RESP_OKAY || data !== (IRQ_FRAME_DONE | IRQ_RESULTS_SENT))
+      fail($sformatf("IRQ_STATUS read in the first cycle after the AXI reset returned %02b/%08h, OKAY/00000005 expected",
+                     resp, data));
+    expect_events(events, 1, "with an AXI reset during the drain");
+    if (sent_event_cyc < reset_low || sent_event_cyc > reset_high)
+      fail("bench error: the event did not fall inside the AXI reset");
+    rd_check(ADDR_IRQ_STATUS);
+    rd_check(ADDR_IRQ_ENABLE);
+    expect_irq(1'b1, "after the AXI reset");
+
+    // Core reset alone while the FIFO drains: bit set, enable set, a frame
+    // pending. The next frame's first beat then leaves the FIFO empty and
+    // must not raise the event.
+    fill_held(2);
+    core_reset();
+    first_cycle_after_core_reset();
+    axi_read(ADDR_IRQ_STATUS, data, resp, cls, 0);
+    if (resp !== RESP_OKAY || data !== 0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after the core reset returned %02b/%08h", resp, data));
+    rd_expect(ADDR_IRQ_ENABLE, 0, RESP_OKAY, '1, "after the core reset");
+    program_descriptors();
+    wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+    rx_mode = 0;
+    enable_engine();
+    events = sent_events;
+    run_frames_clearing(3);
+    expect_events(events, 3, "for the first frames after the core reset");
+
+    // Core reset asserted in the cycle of the event's accept and after it
+    for (int offset = 0; offset < 4; offset++) begin
+      clear_irq();
+      fill_held(1);
+      rx_mode = 0;
+      while (!(exp_data.size() == 1 && res_valid === 1'b1 && res_ready === 1'b1)) @(posedge clk);
+      clk_wait(offset);
+      set_rst_n(1'b0);
+      clk_wait(5);
+      set_rst_n(1'b1);
+      first_cycle_after_core_reset();
+      axi_read(ADDR_IRQ_STATUS, data, resp, cls, 0);
+      if (resp !== RESP_OKAY || data !== 0)
+        fail($sformatf("IRQ_STATUS %02b/%08h in the first cycle after a core reset %0d cycles after the accept",
+                       resp, data, offset));
+      expect_irq(1'b0, "after the core reset");
+      program_descriptors();
+      wr(ADDR_IRQ_ENABLE, IRQ_RESULTS_SENT);
+      enable_engine();
+    end
+    disable_engine();
+    check_idle_registers();
+    $display("results_sent: %0d events, %0d seen rising from a clear bit, at most %0d frames an event",
+             sent_events, sent_seen, sent_most_frames);
+  endtask
+
   // ==================================================================
   // Command processes
   // ==================================================================
@@ -2464,6 +2893,7 @@ module iseo_tcn_tb;
       "config_error": test_config_error();
       "edges":        test_edges();
       "ordering":     test_ordering();
+      "results_sent": test_results_sent();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (model.unwritten_reads != 0) fail("bench error: the model read weight rows that were never written");
diff --git a/tb/iseo_tcn_tb_pkg.sv b/tb/iseo_tcn_tb_pkg.sv
index f35c6a8..860a70b 100644
--- a/tb/iseo_tcn_tb_pkg.sv
+++ b/tb/iseo_tcn_tb_pkg.sv
@@ -19,7 +19,8 @@ package iseo_tcn_tb_pkg;
   localparam logic [15:0] ADDR_DESC        = 16'h0100;
   localparam logic [15:0] ADDR_WEIGHT      = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE    = 32'h15E0_7C01;
+  localparam logic [31:0] ID_VALUE    = 32'h15E0_7C05;
+  localparam logic [31:0] IRQ_ALL     = 32'h0000_0007;
   localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
   localparam logic [31:0] DESC_A_MASK = 32'h9F7F_073F;
   localparam logic [31:0] DESC_B_MASK = 32'h01FF_01FF;
@@ -27,6 +28,15 @@ package iseo_tcn_tb_pkg;
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  // Feature bits of the ID low byte
+  localparam int FEATURE_BASE         = 1;
+  localparam int FEATURE_RESIDUAL     = 2;
+  localparam int FEATURE_RESULTS_SENT = 4;
+
+  localparam int IRQ_FRAME_DONE   = 1;
+  localparam int IRQ_ERROR        = 2;
+  localparam int IRQ_RESULTS_SENT = 4;
+
   localparam int STATUS_BUSY     = 1;
   localparam int STATUS_RUNNING  = 2;
   localparam int STATUS_CLEARING = 4;
