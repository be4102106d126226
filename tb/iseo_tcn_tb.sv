// ====================================================================
// iseo_tcn_tb.sv
// Self-checking top-level testbench of Iseo-TCN
// ====================================================================

`timescale 1ns/1ps

module iseo_tcn_tb;

  import iseo_tcn_tb_pkg::*;

  // ==================================================================
  // Clocks, resets and ports
  // ==================================================================

  real      period_ns   = 8.333;
  realtime  drive_delay = 1.0;
  realtime  aclk_rise_t = -1.0;
  logic     clk         = 1'b0;
  logic     aclk        = 1'b0;
  logic     rst_n       = 1'b0;
  logic     aresetn     = 1'b0;

  logic        feat_valid = 1'b0;
  logic        feat_ready;
  logic [31:0] feat_data  = '0;
  logic        res_valid;
  logic        res_ready  = 1'b0;
  logic [31:0] res_data;
  logic        irq;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_bvalid;
  logic        axi_bready  = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr  = '0;
  logic        axi_rvalid;
  logic        axi_rready  = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic       scan_en   = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  iseo_tcn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .irq         (irq),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // aclk is clk divided by two, both rising at the same instant
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    half = period_ns / 2.0;
    // Inputs change a fifth of a period after the edge, so that flip-flops
    // behind the design's clock gates never see them change at their edge
    drive_delay = period_ns / 5.0;
    forever begin
      #(half);
      clk  = 1'b1;
      aclk = !aclk;
      if (aclk) aclk_rise_t = $realtime;
      #(half);
      clk = 1'b0;
    end
  end

  // ==================================================================
  // Run control
  // ==================================================================

  string           test_name       = "workload";
  int              seed            = 1;
  int              errors          = 0;
  longint          cyc             = 0;
  longint          watchdog_cycles = 300000;
  longint unsigned rng_state       = 64'h9E37_79B9_7F4A_7C15;

  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s cycle %0d: %s", test_name, cyc, msg);
    if (errors == 40) finish_bench();
  endfunction

  function automatic void note(string msg);
    $display("NOTE %s cycle %0d: %s", test_name, cyc, msg);
  endfunction

  // xorshift64*, the same sequence in every simulator
  function automatic int unsigned rnd();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return int'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic aclk_edge();
    if (!(aclk === 1'b1 && $realtime == aclk_rise_t)) @(posedge aclk);
  endtask

  // ==================================================================
  // Reset views, as the specification times them
  // ==================================================================

  // A reset is taken at the second rising edge after assertion, so the
  // second stage of these shift registers is low while it is taken.
  logic   rst_q1 = 1'b1, rst_q2 = 1'b1, rst_q3 = 1'b1;
  logic   ar_q1  = 1'b1, ar_q2  = 1'b1;
  longint core_taken_cyc[$];
  longint core_release_cyc = -1;
  bit     armed     = 1'b0;
  bit     axi_armed = 1'b0;

  always @(posedge clk) begin
    cyc    <= cyc + 1;
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    rst_q3 <= rst_q2;
    if (rst_q1 === 1'b0 && rst_q2 === 1'b1) core_taken_cyc.push_back(cyc);
    if (rst_q1 === 1'b1 && rst_q2 === 1'b0) begin
      core_release_cyc = cyc;
      armed = 1'b1;
    end
    if (cyc == watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  always @(posedge aclk) begin
    ar_q1 <= aresetn;
    ar_q2 <= ar_q1;
    if (ar_q1 === 1'b1 && ar_q2 === 1'b0) axi_armed = 1'b1;
  end

  function automatic bit core_reset_window();
    return rst_n !== 1'b1 || rst_q1 !== 1'b1 || rst_q2 !== 1'b1;
  endfunction

  // ==================================================================
  // Bench state: register mirrors, engine state, reference model
  // ==================================================================

  tcn_model    model;
  logic        ctrl_m    = 1'b0;
  logic [31:0] config_m  = '0;
  logic [1:0]  ien_m     = '0;
  logic [31:0] desc_a_m[16];
  logic [31:0] desc_b_m[16];

  bit     cfg_open        = 1'b1;   // engine disabled and idle
  bit     model_active    = 1'b0;
  bit     feat_low_flag   = 1'b1;   // feat_ready must be 0
  longint feat_low_until  = 0;
  bit     axi_fast        = 1'b0;
  bit     axi_abort       = 1'b0;
  int     wr_stage        = 0;
  int     rd_stage        = 0;
  int     accesses        = 0;

  // Interrupt tracking: 0 clear, 1 set, 2 unknown
  int     fd_state        = 0;
  int     err_state       = 0;
  longint fd_due_cyc      = -1;
  longint last_clear_cyc  = -1;
  int     irq_write_busy  = 0;
  longint irq_quiet_until = 0;
  bit     irq_seen        = 1'b0;

  // Scoreboard
  byte         in_frame[32];
  int          in_beat        = 0;
  int          in_beats_frame = 1;
  longint      in_done_cyc[$];
  logic [31:0] exp_data[$];
  bit          exp_last[$];
  int          out_beat       = 0;
  int          frames_in      = 0;
  int          frames_out     = 0;
  longint      done_cyc[$];
  int          max_outstanding = 0;
  longint      last_ingress_cyc = 0;

  // Network under construction
  int n_layers = 1;
  int n_in     = 4;
  int n_cout[16];
  int n_taps[16];
  int n_dil[16];
  int n_shift[16];
  int n_relu[16];
  int n_wbase[16];
  int n_sbase[16];
  int n_wmag[16];
  int n_smag[16];

  function automatic void clear_mirrors();
    ctrl_m   = 1'b0;
    config_m = '0;
    ien_m    = '0;
    for (int l = 0; l < 16; l++) begin
      desc_a_m[l] = '0;
      desc_b_m[l] = '0;
    end
  endfunction

  // ==================================================================
  // Feature front end
  // ==================================================================

  int feed_left     = 0;
  int drv_beats     = 1;
  int drv_beat      = 0;
  int drv_pause_at  = -1;
  int gap_pct       = 0;
  int long_gap_pm   = 0;
  int feat_mag      = 128;
  int gap_left      = 0;
  bit drv_holding   = 1'b0;

  function automatic logic [31:0] random_beat();
    logic [31:0] beat;
    for (int i = 0; i < 4; i++) beat[8 * i +: 8] = 8'(rnd_range(-feat_mag, feat_mag - 1));
    return beat;
  endfunction

  // Each driver samples at the edge and changes its outputs drive_delay later
  bit drv_taken    = 1'b0;
  bit drv_in_reset = 1'b1;

  always @(posedge clk) begin
    drv_taken    = drv_holding && feat_ready === 1'b1;
    drv_in_reset = rst_n !== 1'b1;
    #(drive_delay);
    if (drv_taken) begin
      drv_holding = 1'b0;
      drv_beat    = drv_beat + 1;
      if (drv_beat >= drv_beats) drv_beat = 0;
      feat_valid = 1'b0;
      feat_data  = rnd();
    end
    if (drv_in_reset) begin
      // The front end shares rst_n and restarts at a frame boundary
      drv_holding = 1'b0;
      drv_beat    = 0;
      gap_left    = 0;
      feat_valid  = 1'b0;
    end else if (!drv_holding) begin
      if (gap_left > 0) gap_left--;
      else if (drv_beat == 0 && feed_left == 0) ;
      else if (drv_beat == drv_pause_at) ;
      else if (gap_pct > 0 && rnd_range(0, 99) < gap_pct)
        gap_left = (rnd_range(0, 999) < long_gap_pm) ? rnd_range(40, 400) : rnd_range(0, 3);
      else begin
        if (drv_beat == 0) feed_left--;
        feat_valid  = 1'b1;
        feat_data   = random_beat();
        drv_holding = 1'b1;
      end
    end
  end

  // ==================================================================
  // Result receiver
  // ==================================================================

  int rx_mode    = 0;    // 0 always ready, 1 random, 2 random with long stalls, 3 held off
  int rx_pct     = 60;
  int stall_left = 0;

  bit rx_in_reset = 1'b1;

  always @(posedge clk) begin
    rx_in_reset = rst_n !== 1'b1;
    #(drive_delay);
    if (rx_in_reset) begin
      res_ready  = 1'b0;
      stall_left = 0;
    end else begin
      case (rx_mode)
        0: res_ready = 1'b1;
        1: res_ready = rnd_range(0, 99) < rx_pct;
        2: begin
          if (stall_left > 0) begin
            stall_left--;
            res_ready = 1'b0;
          end else if (rnd_range(0, 999) < 1) begin
            stall_left = rnd_range(100, 1000);
            res_ready  = 1'b0;
          end else res_ready = rnd_range(0, 99) < rx_pct;
        end
        default: res_ready = 1'b0;
      endcase
    end
  end

  // ==================================================================
  // Stream monitor and scoreboard
  // ==================================================================

  function automatic int outstanding_limit();
    int beats = (model.layers > 0) ? model.out_channels() / 4 : 1;
    if (beats < 1) beats = 1;
    return FIFO_BEATS / beats + 4;
  endfunction

  function automatic void ingress_beat(logic [31:0] data);
    byte result[32];
    int  beats;
    if (!model_active) begin
      fail("feature beat accepted while the engine is disabled");
      return;
    end
    for (int i = 0; i < 4; i++) in_frame[4 * in_beat + i] = byte'(data[8 * i +: 8]);
    in_beat++;
    if (in_beat < in_beats_frame) return;
    in_beat = 0;
    model.step(in_frame, result);
    beats = model.out_channels() / 4;
    for (int b = 0; b < beats; b++) begin
      exp_data.push_back({result[4 * b + 3], result[4 * b + 2], result[4 * b + 1], result[4 * b]});
      exp_last.push_back(b == beats - 1);
    end
    frames_in++;
    in_done_cyc.push_back(cyc);
    last_ingress_cyc = cyc;
    if (fd_state == 0) fd_state = 2;
    if (frames_in - frames_out > max_outstanding) max_outstanding = frames_in - frames_out;
    if (frames_in - frames_out > outstanding_limit())
      fail($sformatf("%0d frames accepted with no result delivered, more than the engine can hold (interface section 5.1)",
                     frames_in - frames_out));
  endfunction

  function automatic void result_beat(logic [31:0] data);
    bit last;
    if (exp_data.size() == 0) begin
      fail($sformatf("result beat %08h with no result frame due", data));
      return;
    end
    if (data !== exp_data[0]) begin
      fail($sformatf("result frame %0d beat %0d: expected %08h, seen %08h", frames_out, out_beat,
                     exp_data[0], data));
    end
    last = exp_last[0];
    void'(exp_data.pop_front());
    void'(exp_last.pop_front());
    out_beat++;
    if (last) begin
      longint ingress_cyc = in_done_cyc.pop_front();
      out_beat = 0;
      frames_out++;
      done_cyc.push_back(cyc);
      if (ingress_cyc > last_clear_cyc && irq_write_busy == 0 && fd_due_cyc < 0) fd_due_cyc = cyc + 4;
    end
  endfunction

  function automatic void flush_core_state();
    exp_data.delete();
    exp_last.delete();
    in_done_cyc.delete();
    in_beat       = 0;
    out_beat      = 0;
    frames_in     = 0;
    frames_out    = 0;
    model_active  = 1'b0;
    fd_state      = 0;
    err_state     = 0;
    fd_due_cyc    = -1;
    cfg_open      = 1'b1;
    feat_low_flag = 1'b1;
    clear_mirrors();
  endfunction

  logic        res_hold = 1'b0;
  logic [31:0] res_held = '0;

  bit taken;
  int s0, s1;

  always @(posedge clk) begin
    taken = (rst_q2 === 1'b0);
    if (taken) begin
      if (feat_ready !== 1'b0) fail("feat_ready is not 0 while the core reset is taken (interface section 5.3)");
      if (res_valid !== 1'b0) fail("res_valid is not 0 while the core reset is taken (interface section 5.3)");
      if (irq !== 1'b0) fail("irq is not 0 while the core reset is taken (interface section 5.3)");
    end
    if (armed && !taken) begin
      if ($isunknown(feat_ready) || $isunknown(res_valid) || $isunknown(irq))
        fail("feat_ready, res_valid or irq is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data is unknown while res_valid");
      if (res_hold && (res_valid !== 1'b1 || res_data !== res_held))
        fail($sformatf("result beat changed before res_ready: %08h became %0b/%08h (interface section 3.1)",
                       res_held, res_valid, res_data));
      if (scan_out !== 8'h00) fail("scan_out is not 0 in functional mode (interface section 2)");
      if ((feat_low_flag || cyc < feat_low_until) && feat_ready !== 1'b0)
        fail("feat_ready is 1 while the engine is stopped or clearing its history (interface section 5.1)");
    end
    res_hold = armed && !taken && res_valid === 1'b1 && res_ready !== 1'b1;
    res_held = res_data;

    if (feat_valid === 1'b1 && feat_ready === 1'b1) ingress_beat(feat_data);
    if (res_valid === 1'b1 && res_ready === 1'b1) result_beat(res_data);
    else if (armed && !core_reset_window() && res_valid === 1'b1 && exp_data.size() == 0)
      fail("res_valid is 1 with no result frame due");
    if (rst_q1 === 1'b0 && rst_q2 === 1'b1) flush_core_state();

    // Interrupt level
    if (fd_due_cyc >= 0 && cyc >= fd_due_cyc) begin
      fd_state   = 1;
      fd_due_cyc = -1;
    end
    if (irq === 1'b1) irq_seen = 1'b1;
    if (armed && !core_reset_window() && irq_write_busy == 0 && cyc >= irq_quiet_until) begin
      s0 = ien_m[0] ? fd_state : 0;
      s1 = ien_m[1] ? err_state : 0;
      if ((s0 == 1 || s1 == 1) && irq !== 1'b1)
        fail($sformatf("irq is 0 with IRQ_STATUS & IRQ_ENABLE nonzero (FRAME_DONE %0d ERROR %0d, enables %02b)",
                       fd_state, err_state, ien_m));
      else if (s0 == 0 && s1 == 0 && irq !== 1'b0)
        fail($sformatf("irq is 1 with no enabled event (FRAME_DONE %0d ERROR %0d, enables %02b)",
                       fd_state, err_state, ien_m));
    end
  end

  // ==================================================================
  // AXI4-Lite monitor
  // ==================================================================

  longint aw_hs[$];
  longint w_hs[$];
  longint ar_hs[$];
  bit     b_shown = 1'b0, r_shown = 1'b0;
  logic [1:0]  b_resp_held = '0, r_resp_held = '0;
  logic [31:0] r_data_held = '0;
  longint b_first_cyc = -1, r_first_cyc = -1;

  bit ax_taken;
  bit core_held;

  always @(posedge aclk) begin
    ax_taken  = (ar_q2 === 1'b0);
    core_held = (rst_q2 === 1'b0 && rst_q3 === 1'b0);
    if (ax_taken) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("an AXI ready or valid output is not 0 while the AXI reset is taken (interface section 5.3)");
    end
    if (core_held && armed) begin
      if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) ||
          (axi_arvalid && axi_arready === 1'b1))
        fail("AXI address or data accepted while the core reset is taken (interface section 5.3)");
    end
    if (axi_armed && !ax_taken) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("an AXI ready or valid output is unknown");

      // Write response
      if (axi_bvalid === 1'b1) begin
        if (!b_shown) begin
          if (aw_hs.size() == 0 || w_hs.size() == 0) fail("write response with no write outstanding");
          b_shown     = 1'b1;
          b_resp_held = axi_bresp;
          b_first_cyc = cyc;
        end else if (axi_bresp !== b_resp_held) fail("bresp changed while bvalid was waiting for bready");
        if (axi_bready) begin
          if (aw_hs.size() > 0) void'(aw_hs.pop_front());
          if (w_hs.size() > 0) void'(w_hs.pop_front());
          b_shown = 1'b0;
        end
      end else if (b_shown) fail("bvalid fell before bready");

      // Read response
      if (axi_rvalid === 1'b1) begin
        if (!r_shown) begin
          if (ar_hs.size() == 0) fail("read response with no read outstanding");
          r_shown     = 1'b1;
          r_resp_held = axi_rresp;
          r_data_held = axi_rdata;
          r_first_cyc = cyc;
        end else if (axi_rresp !== r_resp_held || axi_rdata !== r_data_held)
          fail("rdata or rresp changed while rvalid was waiting for rready");
        if (axi_rready) begin
          if (ar_hs.size() > 0) void'(ar_hs.pop_front());
          r_shown = 1'b0;
        end
      end else if (r_shown) fail("rvalid fell before rready");

      if (axi_awvalid && axi_awready === 1'b1) aw_hs.push_back(cyc);
      if (axi_wvalid && axi_wready === 1'b1) w_hs.push_back(cyc);
      if (axi_arvalid && axi_arready === 1'b1) ar_hs.push_back(cyc);
    end
    if (ax_taken) begin
      aw_hs.delete();
      w_hs.delete();
      ar_hs.delete();
      b_shown = 1'b0;
      r_shown = 1'b0;
    end
  end

  // 0: normal; 1: in flight at a core reset, SLVERR; 2: either
  function automatic int reset_class(longint accepted, longint shown);
    int cls = 0;
    foreach (core_taken_cyc[i]) begin
      longint t = core_taken_cyc[i];
      if (t >= accepted && t < shown - 2) cls = 1;
      else if (t >= accepted && t < shown && cls == 0) cls = 2;
    end
    return cls;
  endfunction

  // ==================================================================
  // AXI4-Lite master
  // ==================================================================

  longint last_wr_accept = -1;
  longint last_rd_accept = -1;

  // order: 0 address and data together, 1 address first, 2 data first.
  // Returns drive_delay after the edge of the response.
  task automatic axi_write_body(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp, output int cls, input int order = -1,
                                input int apart = -1, input int b_delay = -1);
    bit     aw_done = 1'b0, w_done = 1'b0;
    bit     aw_taken, w_taken, b_taken;
    int     aw_wait = 0, w_wait = 0, b_wait;
    longint first_hs = -1;
    longint shown = -1;
    int     guard = 0;
    cls  = 0;
    resp = 2'bxx;
    if (order < 0) order = axi_fast ? 0 : rnd_range(0, 3) % 3;
    if (apart < 0) apart = rnd_range(1, 4);
    if (order == 1) w_wait = apart;
    if (order == 2) aw_wait = apart;
    b_wait = (b_delay >= 0) ? b_delay : (axi_fast ? 0 : rnd_range(0, 2));
    aclk_edge();
    wr_stage = 0;
    #(drive_delay);
    forever begin
      if (!aw_done && aw_wait == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = addr;
      end
      if (!w_done && w_wait == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strb;
      end
      if (b_wait == 0 && (axi_fast || (aw_done && w_done))) axi_bready = 1'b1;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (aw_done && w_done && b_wait > 0) b_wait--;

      @(posedge aclk);
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken  = axi_wvalid && axi_wready === 1'b1;
      b_taken  = axi_bvalid === 1'b1 && axi_bready;
      if (axi_bvalid === 1'b1 && aw_done && w_done && shown < 0) begin
        shown = cyc;
        cls   = reset_class(first_hs, cyc);
      end
      if (b_taken) resp = axi_bresp;
      if ((aw_taken || w_taken) && first_hs < 0) first_hs = cyc;
      if (aw_taken) wr_stage |= 1;
      if (w_taken) wr_stage |= 2;
      if (aw_taken && (w_done || w_taken)) last_wr_accept = first_hs;
      if (w_taken && (aw_done || aw_taken)) last_wr_accept = first_hs;
      #(drive_delay);

      if (axi_abort) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        cls = 3;
        break;
      end
      if (b_taken) begin
        axi_bready = 1'b0;
        break;
      end
      if (aw_taken) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr  = 16'(rnd());
      end
      if (w_taken) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata  = rnd();
        axi_wstrb  = 4'(rnd());
      end
      if (++guard > 4000) begin
        fail($sformatf("AXI write to %04h got no response", addr));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        break;
      end
    end
    if (aw_done && w_done) accesses++;
    wr_stage = 0;
  endtask

  task automatic axi_read_body(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output int cls, input int r_delay = -1);
    bit     ar_done = 1'b0;
    bit     ar_taken, r_taken;
    int     r_wait;
    longint hs = -1;
    longint shown = -1;
    int     guard = 0;
    cls  = 0;
    resp = 2'bxx;
    data = 'x;
    r_wait = (r_delay >= 0) ? r_delay : (axi_fast ? 0 : rnd_range(0, 2));
    aclk_edge();
    rd_stage = 0;
    #(drive_delay);
    forever begin
      if (!ar_done) begin
        axi_arvalid = 1'b1;
        axi_araddr  = addr;
      end
      if (r_wait == 0 && (axi_fast || ar_done)) axi_rready = 1'b1;
      if (ar_done && r_wait > 0) r_wait--;

      @(posedge aclk);
      ar_taken = axi_arvalid && axi_arready === 1'b1;
      r_taken  = axi_rvalid === 1'b1 && axi_rready;
      if (axi_rvalid === 1'b1 && ar_done && shown < 0) begin
        shown = cyc;
        cls   = reset_class(hs, cyc);
      end
      if (r_taken) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      if (ar_taken) begin
        hs       = cyc;
        rd_stage = 1;
        last_rd_accept = cyc;
      end
      #(drive_delay);

      if (axi_abort) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        cls = 3;
        break;
      end
      if (r_taken) begin
        axi_rready = 1'b0;
        break;
      end
      if (ar_taken) begin
        ar_done     = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr  = 16'(rnd());
      end
      if (++guard > 4000) begin
        fail($sformatf("AXI read of %04h got no response", addr));
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        break;
      end
    end
    if (ar_done) accesses++;
    rd_stage = 0;
  endtask

  // ==================================================================
  // Register access with expectations
  // ==================================================================

  typedef enum int {K_ID, K_CTRL, K_CONFIG, K_STATUS, K_IRQ_STATUS, K_IRQ_ENABLE, K_FRAME_COUNT,
                    K_DESC_A, K_DESC_B, K_WEIGHT, K_NONE} kind_t;

  function automatic kind_t addr_kind(logic [15:0] addr);
    logic [15:0] word = addr & 16'hFFFC;
    case (word)
      ADDR_ID:          return K_ID;
      ADDR_CTRL:        return K_CTRL;
      ADDR_CONFIG:      return K_CONFIG;
      ADDR_STATUS:      return K_STATUS;
      ADDR_IRQ_STATUS:  return K_IRQ_STATUS;
      ADDR_IRQ_ENABLE:  return K_IRQ_ENABLE;
      ADDR_FRAME_COUNT: return K_FRAME_COUNT;
      default: ;
    endcase
    if (word >= 16'h0100 && word < 16'h0180) return word[2] ? K_DESC_B : K_DESC_A;
    if (word >= 16'h2000 && word < 16'h4000) return K_WEIGHT;
    return K_NONE;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value = old;
    for (int b = 0; b < 4; b++) if (strb[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic logic [1:0] expected_write_resp(logic [15:0] addr);
    case (addr_kind(addr))
      K_CONFIG, K_DESC_A, K_DESC_B, K_WEIGHT: return cfg_open ? RESP_OKAY : RESP_SLVERR;
      K_NONE:  return RESP_SLVERR;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic void mirror_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    int layer = (addr - ADDR_DESC) / 8;
    case (addr_kind(addr))
      K_CTRL:       if (strb[0]) ctrl_m = data[0];
      K_CONFIG:     config_m = strobe_merge(config_m, data, strb) & CONFIG_MASK;
      K_IRQ_ENABLE: if (strb[0]) ien_m = data[1:0];
      K_DESC_A:     desc_a_m[layer] = strobe_merge(desc_a_m[layer], data, strb) & DESC_A_MASK;
      K_DESC_B:     desc_b_m[layer] = strobe_merge(desc_b_m[layer], data, strb) & DESC_B_MASK;
      K_WEIGHT:     model.write_word((addr - ADDR_WEIGHT) / 16, addr[3:2], data, strb);
      default: ;
    endcase
  endfunction

  // Expected read data; mask marks the bits that are known
  function automatic void expected_read(logic [15:0] addr, output logic [31:0] data,
                                        output logic [1:0] resp, output logic [31:0] mask);
    int layer = (addr - ADDR_DESC) / 8;
    int row   = (addr - ADDR_WEIGHT) / 16;
    data = '0;
    resp = RESP_OKAY;
    mask = '1;
    case (addr_kind(addr))
      K_ID:         data = ID_VALUE;
      K_CTRL:       data = {31'b0, ctrl_m};
      K_CONFIG:     data = config_m;
      K_STATUS:     mask = '0;
      K_IRQ_STATUS: begin
        data = {30'b0, err_state == 1, fd_state == 1 || fd_due_cyc >= 0};
        if (err_state == 2) mask[1] = 1'b0;
        if (fd_state == 2 && fd_due_cyc < 0) mask[0] = 1'b0;
      end
      K_IRQ_ENABLE: data = {30'b0, ien_m};
      K_FRAME_COUNT: begin
        data = frames_out;
        if (frames_in != frames_out) mask = '0;
      end
      K_DESC_A, K_DESC_B: begin
        if (cfg_open) data = addr_kind(addr) == K_DESC_A ? desc_a_m[layer] : desc_b_m[layer];
        else resp = RESP_SLVERR;
      end
      K_WEIGHT: begin
        if (!cfg_open) resp = RESP_SLVERR;
        else if (!model.row_written[row]) mask = '0;
        else data = model.read_word(row, addr[3:2]);
      end
      default: resp = RESP_SLVERR;
    endcase
  endfunction

  task automatic wr_expect_body(logic [15:0] addr, logic [31:0] data, logic [1:0] exp,
                           logic [3:0] strb = 4'hF, int order = -1, int apart = -1);
    logic [1:0] resp;
    int         cls;
    kind_t      kind = addr_kind(addr);
    bit         irq_reg = (kind == K_IRQ_STATUS || kind == K_IRQ_ENABLE);
    bit         clear_fd = (kind == K_IRQ_STATUS && strb[0] && data[0]);
    int         start_in = frames_in, start_out = frames_out;
    if (irq_reg) irq_write_busy++;
    if (clear_fd) fd_due_cyc = -1;
    axi_write_body(addr, data, strb, resp, cls, order, apart);
    if (cls == 1) begin
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to %04h in flight at a core reset answered %02b, SLVERR expected (interface section 5.3)",
                       addr, resp));
    end else if (cls == 0) begin
      if (resp !== exp)
        fail($sformatf("write %08h to %04h (strobes %04b) answered %02b, %02b expected (interface section 4.1)",
                       data, addr, strb, resp, exp));
      else if (resp == RESP_OKAY) begin
        mirror_write(addr, data, strb);
        if (clear_fd) begin
          last_clear_cyc = cyc;
          fd_state = (start_in == start_out && frames_in == start_in) ? 0 : 2;
        end
        if (kind == K_IRQ_STATUS && strb[0] && data[1] && err_state == 1) err_state = 0;
      end
    end
    if (irq_reg) begin
      irq_write_busy--;
      irq_quiet_until = cyc + 6;
    end
  endtask

  task automatic wr(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    wr_expect(addr, data, expected_write_resp(addr), strb);
  endtask

  task automatic rd_raw(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cls;
    axi_read(addr, data, resp, cls);
  endtask

  // Read and compare with the mirrors
  task automatic rd_check_body(logic [15:0] addr);
    logic [31:0] d0, d1, m0, m1, data, mask;
    logic [1:0]  r0, r1, resp;
    int          cls;
    int          low = frames_out;
    expected_read(addr, d0, r0, m0);
    axi_read_body(addr, data, resp, cls);
    expected_read(addr, d1, r1, m1);
    if (cls == 1) begin
      if (resp !== RESP_SLVERR)
        fail($sformatf("read of %04h in flight at a core reset answered %02b, SLVERR expected (interface section 5.3)",
                       addr, resp));
      return;
    end
    if (cls != 0 || r0 != r1) return;
    if (resp !== r0) begin
      fail($sformatf("read of %04h answered %02b, %02b expected (interface section 4.1)", addr, resp, r0));
      return;
    end
    mask = m0 & m1 & ~(d0 ^ d1);
    if ((data & mask) !== (d0 & mask))
      fail($sformatf("read of %04h returned %08h, %08h expected (mask %08h)", addr, data, d0, mask));
    if (addr_kind(addr) == K_FRAME_COUNT && (int'(data) < low || int'(data) > frames_in))
      fail($sformatf("FRAME_COUNT %0d outside %0d to %0d", data, low, frames_in));
  endtask

  task automatic rd_expect_body(logic [15:0] addr, logic [31:0] exp, logic [1:0] exp_resp = RESP_OKAY,
                           logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    logic [1:0]  resp;
    int          cls;
    axi_read_body(addr, data, resp, cls);
    if (resp !== exp_resp)
      fail($sformatf("read of %04h %s answered %02b, %02b expected", addr, what, resp, exp_resp));
    else if ((data & mask) !== (exp & mask))
      fail($sformatf("read of %04h %s returned %08h, %08h expected (mask %08h)", addr, what, data, exp, mask));
  endtask

  task automatic rd_status(output logic [31:0] status);
    logic [1:0] resp;
    rd_raw(ADDR_STATUS, status, resp);
    if (resp !== RESP_OKAY) fail($sformatf("STATUS read answered %02b", resp));
  endtask

  // ==================================================================
  // Reset sequences
  // ==================================================================

  // Resets change drive_delay after an edge, like every other input
  task automatic set_rst_n(logic value);
    #(drive_delay);
    rst_n = value;
  endtask

  task automatic set_aresetn(logic value);
    #(drive_delay);
    aresetn = value;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    set_rst_n(1'b0);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    set_rst_n(1'b1);
  endtask

  // Returns at the second edge after removal, where the reset ends
  task automatic core_reset_wait_end();
    while (!(rst_n === 1'b1 && rst_q1 === 1'b1)) @(posedge clk);
  endtask

  task automatic core_reset(int hold = 6);
    core_reset_assert();
    clk_wait(hold);
    core_reset_release();
    core_reset_wait_end();
  endtask

  task automatic check_reset_values_body(bit all_desc = 1'b1);
    rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
    rd_expect(ADDR_CTRL, 0, RESP_OKAY, '1, "CTRL after reset");
    rd_expect(ADDR_CONFIG, 0, RESP_OKAY, '1, "CONFIG after reset");
    rd_expect(ADDR_STATUS, 0, RESP_OKAY, '1, "STATUS after reset");
    rd_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, '1, "IRQ_STATUS after reset");
    rd_expect(ADDR_IRQ_ENABLE, 0, RESP_OKAY, '1, "IRQ_ENABLE after reset");
    rd_expect(ADDR_FRAME_COUNT, 0, RESP_OKAY, '1, "FRAME_COUNT after reset");
    for (int l = 0; l < 16; l++) begin
      if (!all_desc && l > 1 && l < 15) continue;
      rd_expect(desc_a_addr(l), 0, RESP_OKAY, '1, "DESC_A after reset");
      rd_expect(desc_b_addr(l), 0, RESP_OKAY, '1, "DESC_B after reset");
    end
  endtask

  task automatic init_bench();
    clk_wait(8);
    set_rst_n(1'b1);
    @(posedge aclk);
    set_aresetn(1'b1);
    core_reset_wait_end();
    while (!(ar_q2 === 1'b1)) @(posedge aclk);
    clk_wait(2);
  endtask

  // ==================================================================
  // Networks
  // ==================================================================

  function automatic int clog2_real(real value);
    int n = 0;
    real v = value;
    while (v >= 1.414 && n < 40) begin
      v = v / 2.0;
      n++;
    end
    return n;
  endfunction

  // Shift that keeps the typical output away from the rails
  function automatic int auto_shift(int l, int cin);
    real xstd = (l == 0) ? real'(feat_mag) / 1.7 : 40.0;
    real acc  = $sqrt(real'(cin * n_taps[l])) * (real'(n_wmag[l]) / 1.7) * xstd;
    real p    = acc * real'(n_smag[l]) / 1.7 / 40.0;
    int  s    = clog2_real(p);
    return (s > 31) ? 31 : s;
  endfunction

  function automatic int weight_rows();
    int rows = 0;
    int cin  = n_in;
    for (int l = 0; l < n_layers; l++) begin
      rows += n_cout[l] * cin / 4 + (n_cout[l] + 7) / 8;
      cin = n_cout[l];
    end
    return rows;
  endfunction

  function automatic bit network_fits();
    int set_rows[2] = '{0, 0};
    int cin = n_in;
    for (int l = 0; l < n_layers; l++) begin
      set_rows[l % 2] += n_dil[l] * cin / 4;
      cin = n_cout[l];
    end
    return set_rows[0] <= 512 && set_rows[1] <= 512 && weight_rows() <= 512;
  endfunction

  // Weight rows from first_row on, then the scale rows, wrapping at 512
  function automatic void layout_network(int first_row);
    int row = first_row;
    int cin = n_in;
    for (int l = 0; l < n_layers; l++) begin
      n_wbase[l] = row % ROWS;
      row += n_cout[l] * cin / 4;
      cin = n_cout[l];
    end
    for (int l = 0; l < n_layers; l++) begin
      n_sbase[l] = row % ROWS;
      row += (n_cout[l] + 7) / 8;
    end
  endfunction

  function automatic void set_layer(int l, int cout, int taps, int dil, bit relu, int wmag = 127,
                                    int smag = 1024, int shift = -1);
    n_cout[l]  = cout;
    n_taps[l]  = taps;
    n_dil[l]   = dil;
    n_relu[l]  = relu;
    n_wmag[l]  = wmag;
    n_smag[l]  = smag;
    n_shift[l] = shift;
  endfunction

  function automatic void finish_network(int first_row);
    int cin = n_in;
    layout_network(first_row);
    for (int l = 0; l < n_layers; l++) begin
      if (n_shift[l] < 0) n_shift[l] = auto_shift(l, cin);
      cin = n_cout[l];
    end
  endfunction

  function automatic void random_network(int max_layers, int last_cout, int max_dil);
    do begin
      n_layers = rnd_range(1, max_layers);
      n_in     = 4 * rnd_range(1, 8);
      for (int l = 0; l < n_layers; l++) begin
        int cout = (l == n_layers - 1 && last_cout > 0) ? last_cout : 4 * rnd_range(1, 8);
        set_layer(l, cout, rnd_range(1, 4), rnd_range(1, max_dil), rnd() % 2, rnd_range(20, 127),
                  rnd_range(64, 4000));
      end
    end while (!network_fits());
    finish_network(rnd_range(0, ROWS - 1));
  endfunction

  function automatic logic [31:0] pack_bytes(byte b0, byte b1, byte b2, byte b3);
    return {b3, b2, b1, b0};
  endfunction

  task automatic write_row(int row, byte bytes[16]);
    for (int w = 0; w < 4; w++)
      wr(row_addr(row, w), pack_bytes(bytes[4 * w], bytes[4 * w + 1], bytes[4 * w + 2], bytes[4 * w + 3]));
  endtask

  task automatic program_weights_body(int only_layer = -1);
    int  cin = n_in;
    byte bytes[16];
    bit  fast = axi_fast;
    axi_fast = 1'b1;
    for (int l = 0; l < n_layers; l++) begin
      if (only_layer < 0 || only_layer == l) begin
        for (int r = 0; r < n_cout[l] * cin / 4; r++) begin
          for (int i = 0; i < 16; i++)
            bytes[i] = (i / 4 < n_taps[l]) ? byte'(rnd_range(-n_wmag[l], n_wmag[l])) : byte'(rnd());
          write_row((n_wbase[l] + r) % ROWS, bytes);
        end
        for (int r = 0; r < (n_cout[l] + 7) / 8; r++) begin
          for (int j = 0; j < 8; j++) begin
            int s = (8 * r + j < n_cout[l]) ? rnd_range(-n_smag[l], n_smag[l]) : int'(rnd());
            bytes[2 * j]     = byte'(s);
            bytes[2 * j + 1] = byte'(s >> 8);
          end
          write_row((n_sbase[l] + r) % ROWS, bytes);
        end
      end
      cin = n_cout[l];
    end
    axi_fast = fast;
  endtask

  task automatic program_descriptors_body();
    bit fast = axi_fast;
    axi_fast = 1'b1;
    for (int l = 0; l < n_layers; l++) begin
      wr(desc_a_addr(l), make_desc_a(n_cout[l], n_taps[l], n_dil[l], n_shift[l], n_relu[l]));
      wr(desc_b_addr(l), make_desc_b(n_wbase[l], n_sbase[l]));
    end
    wr(ADDR_CONFIG, make_config(n_layers, n_in));
    axi_fast = fast;
  endtask

  task automatic program_network();
    program_weights();
    program_descriptors();
  endtask

  function automatic string network_text();
    string s = $sformatf("%0d layers, %0d in:", n_layers, n_in);
    for (int l = 0; l < n_layers; l++) begin
      s = {s, $sformatf(" [%0d K%0d d%0d s%0d", n_cout[l], n_taps[l], n_dil[l], n_shift[l])};
      if (n_relu[l]) s = {s, " relu"};
      s = {s, "]"};
    end
    return s;
  endfunction

  // ==================================================================
  // Engine control
  // ==================================================================

  task automatic poll_status_body(logic [31:0] mask, logic [31:0] value, int timeout, string what,
                             output logic [31:0] status);
    longint start = cyc;
    forever begin
      rd_status(status);
      if ((status & mask) == value) break;
      if (cyc - start > timeout) begin
        fail($sformatf("STATUS %08h: %s not reached after %0d cycles", status, what, timeout));
        break;
      end
      clk_wait(4);
    end
  endtask

  task automatic enable_engine_body(bit legal = 1'b1);
    logic [31:0] status;
    longint      b;
    cfg_open     = 1'b0;
    model.load(config_m, desc_a_m, desc_b_m);
    model.restart();
    if (legal && !network_legal(config_m, desc_a_m)) fail("bench error: enabling an illegal network");
    model_active = legal;
    if (legal) begin
      in_beats_frame = model.in_channels / 4;
      drv_beats      = in_beats_frame;
    end
    feat_low_until = cyc + 1000000;
    if (legal) feat_low_flag = 1'b0;
    else err_state = 2;
    wr(ADDR_CTRL, 1);
    b = cyc;
    if (legal) begin
      feat_low_until = b + 480;
      // The network check may still run at the first read
      poll_status_body(32'hF & ~STATUS_BUSY, STATUS_CLEARING, 100, "CLEARING", status);
      if (status !== (STATUS_BUSY | STATUS_CLEARING))
        fail($sformatf("STATUS %08h during the history clear, 00000005 expected", status));
      poll_status_body(STATUS_RUNNING | STATUS_CLEARING | STATUS_ERROR, STATUS_RUNNING, 3000, "RUNNING", status);
      if (cyc - b < 480)
        fail($sformatf("RUNNING %0d cycles after the enable, the history clear takes 512 (interface section 5.1)",
                       cyc - b));
    end else begin
      feat_low_until = 0;
      poll_status_body(STATUS_ERROR, STATUS_ERROR, 600, "CONFIG_ERROR", status);
      if (status !== STATUS_ERROR) fail($sformatf("STATUS %08h after a failed check, 00000008 expected", status));
      err_state       = 1;
      irq_quiet_until = cyc + 4;
    end
  endtask

  task automatic disable_engine_body(int timeout = 60000);
    logic [31:0] status;
    wr(ADDR_CTRL, 0);
    poll_status_body(STATUS_BUSY | STATUS_RUNNING | STATUS_CLEARING, 0, timeout, "stop", status);
    if (status !== 0) fail($sformatf("STATUS %08h after the stop, 00000000 expected", status));
    clk_wait(2);
    feat_low_flag = 1'b1;
    cfg_open      = 1'b1;
  endtask

  task automatic feed(int frames);
    feed_left += frames;
  endtask

  // Wait until every fed frame has its result
  task automatic drain_body(int timeout = 100000);
    longint start = cyc;
    while (feed_left > 0 || drv_beat != 0 || drv_holding || exp_data.size() > 0 || in_beat != 0) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        fail($sformatf("results still missing after %0d cycles: %0d frames to send, %0d beats due",
                       timeout, feed_left, exp_data.size()));
        break;
      end
    end
    clk_wait(2);
  endtask

  task automatic run_frames(int frames, int timeout = 100000);
    feed(frames);
    drain(timeout);
  endtask

  task automatic clear_irq();
    wr(ADDR_IRQ_STATUS, 3);
  endtask

  task automatic check_idle_registers_body();
    rd_check(ADDR_FRAME_COUNT);
    rd_check(ADDR_IRQ_STATUS);
    rd_check(ADDR_IRQ_ENABLE);
    rd_check(ADDR_CTRL);
    rd_check(ADDR_CONFIG);
  endtask

  task automatic check_descriptors_body();
    for (int l = 0; l < 16; l++) begin
      rd_check(desc_a_addr(l));
      rd_check(desc_b_addr(l));
    end
  endtask

  // ==================================================================
  // Test: workload
  // ==================================================================

  task automatic test_workload();
    real avg;
    n_layers = 2;
    n_in     = 32;
    set_layer(0, 32, 4, 2, 1'b1);
    set_layer(1, 24, 4, 3, 1'b0);
    finish_network(0);
    program_network();
    if (n_sbase[1] + 3 != 455) fail("bench error: workload layout");
    wr(ADDR_IRQ_ENABLE, 1);
    rx_mode = 0;
    gap_pct = 0;
    enable_engine();
    run_frames(24);
    if (frames_out != 24 || done_cyc.size() != 24) fail("workload: not every frame completed");
    else begin
      avg = real'(done_cyc[23] - done_cyc[8]) / 15.0;
      $display("workload: %0.1f cycles per frame in steady state, first result after %0d cycles",
               avg, done_cyc[0] - core_release_cyc);
      $display("FIGURE mac_busy_pct %0.1f", 100.0 * 448.0 / avg);
    end
    disable_engine();
    check_idle_registers();
    rd_expect(ADDR_IRQ_STATUS, 1, RESP_OKAY, '1, "after the workload");
    clear_irq();
    rd_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, '1, "after the clear");
  endtask

  // ==================================================================
  // Test: random traffic with back-pressure
  // ==================================================================

  task automatic test_traffic();
    // Result frames of 6 beats across the 16-beat FIFO
    random_network(3, 24, 16);
    $display("traffic network A: %s", network_text());
    program_network();
    wr(ADDR_IRQ_ENABLE, 1);
    gap_pct     = 30;
    long_gap_pm = 20;
    rx_mode     = 2;
    rx_pct      = 50;
    enable_engine();
    run_frames(40, 200000);
    if (max_outstanding < 3) note($sformatf("back-pressure reached only %0d frames in flight", max_outstanding));
    disable_engine();
    check_idle_registers();
    clear_irq();

    random_network(4, 0, 24);
    $display("traffic network B: %s", network_text());
    program_network();
    gap_pct     = 15;
    long_gap_pm = 5;
    rx_mode     = 1;
    rx_pct      = 35;
    enable_engine();
    run_frames(30, 200000);
    // A long stall of the receiver with the front end pushing
    rx_mode = 3;
    gap_pct = 0;
    feed(30);
    clk_wait(3000);
    if (feat_ready !== 1'b0) fail("feat_ready still 1 after 3000 cycles without res_ready (interface section 5.1)");
    rx_mode = 1;
    drain(200000);
    disable_engine();
    check_idle_registers();
    $display("traffic: %0d frames, at most %0d in flight", frames_out, max_outstanding);
  endtask

  // ==================================================================
  // Test: core reset in mid-traffic
  // ==================================================================

  int inflight_seen = 0;

  task automatic wait_mid_frames(int timeout);
    longint start = cyc;
    while (!(in_beat != 0 && out_beat != 0) && cyc - start < timeout) @(posedge clk);
    if (in_beat == 0) note("core reset without a partial feature frame");
  endtask

  task automatic start_core_traffic();
    program_descriptors();
    wr(ADDR_IRQ_ENABLE, 1);
    enable_engine();
    gap_pct     = 40;
    long_gap_pm = 0;
    rx_mode     = 1;
    rx_pct      = 40;
    feed(1000);
    while (frames_out < 4) @(posedge clk);
  endtask

  // First aclk cycle after the reset has ended
  task automatic first_cycle_after_core_reset();
    core_reset_wait_end();
    aclk_edge();
  endtask

  // The front end offers the next frame at once, while the engine is
  // still disabled
  task automatic after_core_reset_checks();
    if (frames_in != 0 || exp_data.size() != 0) fail("bench error: scoreboard not flushed");
    feed_left = 1;
    check_reset_values(1'b0);
    if (!drv_holding) fail("bench error: no feature beat offered after the core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          cls;
    longint      accept;
    logic [31:0] old_word;

    n_layers = 2;
    n_in     = 8;
    set_layer(0, 16, 3, 2, 1'b1);
    set_layer(1, 24, 2, 1, 1'b0);
    finish_network(200);
    program_weights();

    for (int round = 0; round < 4; round++) begin
      int offset = (round < 2) ? 1 + 2 * round : 2 * round - 3;
      start_core_traffic();
      wait_mid_frames(400);
      // Reset asserted next to an access: writes in rounds 0 and 1, reads in 2 and 3
      irq_write_busy++;
      fork
        begin
          aclk_edge();
          if (round < 2) begin
            axi_write(ADDR_IRQ_ENABLE, 2, 4'hF, resp, cls, 0, 0, 0);
            accept = last_wr_accept;
          end else begin
            axi_read(ADDR_FRAME_COUNT, data, resp, cls, 0);
            accept = last_rd_accept;
          end
        end
        begin
          aclk_edge();
          clk_wait(offset);
          set_rst_n(1'b0);
          clk_wait(6);
          set_rst_n(1'b1);
        end
      join
      if (cls == 1) inflight_seen++;
      if (cls == 1 && resp !== RESP_SLVERR)
        fail($sformatf("access in flight at the core reset answered %02b, SLVERR expected (interface section 5.3)", resp));
      if (cls == 0 && resp !== RESP_OKAY)
        fail($sformatf("access accepted outside the core reset answered %02b", resp));
      note($sformatf("round %0d: access accepted at cycle %0d, reset taken at %0d, class %0d, response %02b",
                     round, accept, core_taken_cyc[$], cls, resp));
      // Access in the first aclk cycle after the reset ends
      first_cycle_after_core_reset();
      if (round % 2 == 0) begin
        axi_write(desc_a_addr(9), 32'h8300_0208, 4'hF, resp, cls, 0);
        if (resp !== RESP_OKAY) fail("write in the first cycle after the core reset not served");
        else mirror_write(desc_a_addr(9), 32'h8300_0208, 4'hF);
        rd_check(desc_a_addr(9));
        wr(desc_a_addr(9), 0);
      end else begin
        axi_read(ADDR_ID, data, resp, cls, 0);
        if (resp !== RESP_OKAY || data !== ID_VALUE)
          fail($sformatf("read in the first cycle after the core reset returned %02b/%08h", resp, data));
      end
      // A write held through the reset is served after it
      if (round < 2 && accept > core_taken_cyc[$]) ien_m = 2'd2;
      rd_check(ADDR_IRQ_ENABLE);
      wr(ADDR_IRQ_ENABLE, 0);
      irq_write_busy--;
      after_core_reset_checks();
    end
    note($sformatf("%0d of 4 accesses were in flight when the core reset was taken", inflight_seen));

    // Reset during a weight write while the engine is disabled
    old_word = model.read_word(n_wbase[0] + 3, 1);
    fork
      begin
        aclk_edge();
        axi_write(row_addr(n_wbase[0] + 3, 1), ~old_word, 4'hF, resp, cls, 0, 0, 0);
      end
      begin
        aclk_edge();
        clk_wait(1);
        set_rst_n(1'b0);
        clk_wait(5);
        set_rst_n(1'b1);
      end
    join
    first_cycle_after_core_reset();
    axi_read(row_addr(n_wbase[0] + 3, 1), data, resp, cls, 0);
    if (resp !== RESP_OKAY) fail("weight read in the first cycle after the core reset not served");
    else if (data !== old_word && data !== ~old_word)
      fail($sformatf("weight word %08h after a reset during its write, %08h or %08h expected",
                     data, old_word, ~old_word));
    else model.write_word(n_wbase[0] + 3, 1, data, 4'hF);
    after_core_reset_checks();

    // Write queued behind a held read response. The master takes the
    // response only after the core reset, so the write that the slave
    // accepted before the reset is in flight at it, whatever its length.
    for (int round = 0; round < 3; round++) begin
      int         reset_cycles = (round == 0) ? 4 : (round == 1) ? 16 : 64;
      logic [1:0] queued_resp;
      aclk_edge();
      #(drive_delay);
      axi_arvalid = 1'b1;
      axi_araddr  = ADDR_ID;
      do @(posedge aclk); while (axi_arready !== 1'b1);
      #(drive_delay);
      axi_arvalid = 1'b0;
      axi_awvalid = 1'b1;
      axi_awaddr  = ADDR_CTRL;
      axi_wvalid  = 1'b1;
      axi_wdata   = 32'd1;
      axi_wstrb   = 4'hF;
      @(posedge aclk);
      if (axi_awready !== 1'b1 || axi_wready !== 1'b1) fail("bench error: CTRL write not taken behind the read");
      #(drive_delay);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      while (axi_rvalid !== 1'b1) @(posedge aclk);
      core_reset_assert();
      clk_wait(reset_cycles - 1);
      core_reset_release();
      core_reset_wait_end();
      repeat (4) @(posedge aclk);
      #(drive_delay);
      axi_rready = 1'b1;
      do @(posedge aclk); while (axi_rvalid !== 1'b1);
      #(drive_delay);
      axi_rready = 1'b0;
      axi_bready = 1'b1;
      do @(posedge aclk); while (axi_bvalid !== 1'b1);
      queued_resp = axi_bresp;
      #(drive_delay);
      axi_bready = 1'b0;
      if (queued_resp !== RESP_SLVERR)
        fail($sformatf("CTRL write queued behind a held response at a %0d-cycle core reset answered %02b, SLVERR expected (interface section 5.3)",
                       reset_cycles, queued_resp));
      after_core_reset_checks();
    end

    // Write whose address is accepted before the core reset and whose data
    // comes after the release: in flight at the reset as well
    begin
      logic [1:0] queued_resp;
      aclk_edge();
      #(drive_delay);
      axi_awvalid = 1'b1;
      axi_awaddr  = ADDR_CTRL;
      do @(posedge aclk); while (axi_awready !== 1'b1);
      #(drive_delay);
      axi_awvalid = 1'b0;
      core_reset_assert();
      clk_wait(3);
      core_reset_release();
      core_reset_wait_end();
      repeat (2) @(posedge aclk);
      #(drive_delay);
      axi_wvalid = 1'b1;
      axi_wdata  = 32'd1;
      axi_wstrb  = 4'hF;
      axi_bready = 1'b1;
      do @(posedge aclk); while (axi_wready !== 1'b1);
      #(drive_delay);
      axi_wvalid = 1'b0;
      while (axi_bvalid !== 1'b1) @(posedge aclk);
      queued_resp = axi_bresp;
      #(drive_delay);
      axi_bready = 1'b0;
      if (queued_resp !== RESP_SLVERR)
        fail($sformatf("CTRL write with its address accepted before a core reset and its data after it answered %02b, SLVERR expected (interface section 5.3)",
                       queued_resp));
      after_core_reset_checks();
    end

    // Weights kept: results right from the first frame
    program_descriptors();
    wr(ADDR_IRQ_ENABLE, 1);
    gap_pct = 0;
    rx_mode = 0;
    enable_engine();
    run_frames(12);
    disable_engine();
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: AXI reset in mid-traffic
  // ==================================================================

  task automatic axi_reset_pulse(int hold = 5);
    set_aresetn(1'b0);
    axi_abort = 1'b1;
    repeat (hold) @(posedge aclk);
    set_aresetn(1'b1);
    axi_abort = 1'b0;
  endtask

  function automatic bit axi_reset_ended();
    return aresetn === 1'b1 && ar_q1 === 1'b1;
  endfunction

  task automatic axi_reset_wait_end();
    while (!axi_reset_ended()) @(posedge aclk);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          cls;
    logic [1:0]  old_ien;
    logic [1:0]  new_ien;
    int          stage;
    int          fc_low;
    int          cut_row;
    int          next_row;
    int          answered;

    n_layers = 1;
    n_in     = 16;
    set_layer(0, 12, 4, 3, 1'b0);
    finish_network(30);
    program_network();
    wr(ADDR_IRQ_ENABLE, 1);
    enable_engine();
    gap_pct = 10;
    rx_mode = 1;
    rx_pct  = 70;
    feed(100000);

    for (int round = 0; round < 6; round++) begin
      bit is_write = (round % 3) != 2;
      // Even and odd access counts before the reset
      rd_check(ADDR_ID);
      while (accesses % 2 != round % 2) rd_check(ADDR_ID);
      old_ien = ien_m;
      new_ien = ~ien_m;
      stage   = 0;
      fork
        begin
          if (is_write) begin
            // round 0 and 3: address only; 1 and 4: address and data, response pending
            if (round % 3 == 0) axi_write(ADDR_IRQ_ENABLE, {30'b0, new_ien}, 4'hF, resp, cls, 1, 6, 0);
            else axi_write(ADDR_IRQ_ENABLE, {30'b0, new_ien}, 4'hF, resp, cls, 0, 0, 20);
          end else axi_read(ADDR_CTRL, data, resp, cls, 20);
        end
        begin
          irq_write_busy++;
          if (is_write && round % 3 == 0) begin
            while (!(wr_stage & 1)) @(posedge aclk);
          end else if (is_write) begin
            while (wr_stage != 3) @(posedge aclk);
            repeat (round % 2 + 1) @(posedge aclk);
          end else begin
            while (rd_stage != 1) @(posedge aclk);
            repeat (round % 2) @(posedge aclk);
          end
          stage = is_write ? wr_stage : rd_stage;
          axi_reset_pulse(4 + round % 3);
        end
      join
      if (cls != 3) fail("bench error: access not interrupted by the AXI reset");
      // Access in the first cycle after the AXI reset ends
      axi_reset_wait_end();
      if (round % 2 == 0) begin
        axi_read(ADDR_CTRL, data, resp, cls, 0);
        if (resp !== RESP_OKAY || data !== 1)
          fail($sformatf("CTRL read in the first cycle after the AXI reset returned %02b/%08h", resp, data));
      end else begin
        axi_write(ADDR_IRQ_ENABLE, {30'b0, old_ien}, 4'hF, resp, cls, 0);
        if (resp !== RESP_OKAY) fail("write in the first cycle after the AXI reset not served");
        axi_read(ADDR_IRQ_ENABLE, data, resp, cls, 0);
        if (data !== old_ien)
          fail($sformatf("IRQ_ENABLE %08h after a write in the first cycle after the AXI reset, %0d expected",
                         data, old_ien));
      end
      // The interrupted write lands whole or not at all
      axi_read(ADDR_IRQ_ENABLE, data, resp, cls, 0);
      if (round % 2 == 1 || !is_write || round % 3 == 0) begin
        if (data !== old_ien)
          fail($sformatf("IRQ_ENABLE %08h after the AXI reset, %0d expected (interrupted access, stage %0d)",
                         data, old_ien, stage));
      end else if (data !== old_ien && data !== new_ien)
        fail($sformatf("IRQ_ENABLE %08h after the AXI reset, %0d or %0d expected", data, old_ien, new_ien));
      wr(ADDR_IRQ_ENABLE, {30'b0, old_ien});
      irq_write_busy--;
      irq_quiet_until = cyc + 6;
      rd_check(ADDR_CTRL);
      rd_check(ADDR_CONFIG);
      fc_low = frames_out;
      rd_check(ADDR_FRAME_COUNT);
      clk_wait(rnd_range(50, 300));
      if (frames_out == fc_low) fail("no result frame after the AXI reset: the engine stopped");
    end
    feed_left = 0;
    drain();
    disable_engine();
    check_idle_registers();
    check_descriptors();

    // Disabled engine: descriptor write cut after its address, weight write cut before its response
    fork
      axi_write(desc_a_addr(6), 32'h0102_0304, 4'hF, resp, cls, 1, 8, 0);
      begin
        while (!(wr_stage & 1)) @(posedge aclk);
        axi_reset_pulse();
      end
    join
    axi_reset_wait_end();
    rd_check(desc_a_addr(6));
    old_ien = 0;
    fork
      axi_write(row_addr(n_wbase[0], 2), ~model.read_word(n_wbase[0], 2), 4'hF, resp, cls, 0, 0, 30);
      begin
        while (wr_stage != 3) @(posedge aclk);
        @(posedge aclk);
        axi_reset_pulse();
      end
    join
    axi_reset_wait_end();
    axi_read(row_addr(n_wbase[0], 2), data, resp, cls, 0);
    if (data !== model.read_word(n_wbase[0], 2) && data !== ~model.read_word(n_wbase[0], 2))
      fail($sformatf("weight word %08h after an AXI reset during its write", data));
    model.write_word(n_wbase[0], 2, data, 4'hF);

    // Weight read cut by a short AXI reset
    cut_row  = (n_wbase[0] + weight_rows()) % ROWS;
    next_row = (cut_row + 1) % ROWS;
    for (int w = 0; w < 4; w++) begin
      wr(row_addr(cut_row, w), 32'h5AC3_0000 | 32'(w));
      wr(row_addr(next_row, w), 32'hA53C_0000 | 32'(w));
    end
    answered = 0;
    // The pulses are shorter than the four cycles required of a reset, so
    // that the next read reaches the core as soon after the cut one as it can.
    for (int hold = 1; hold <= 3; hold++) begin
      for (int start = 0; start <= 5; start++) begin
        int          cut_word  = start % 4;
        int          next_word = (start + hold) % 4;
        logic [31:0] cut_data  = model.read_word(cut_row, cut_word);
        logic [31:0] next_data = model.read_word(next_row, next_word);
        bit          responded = 1'b0;

        // Read address, reset start aclk cycles after its handshake
        aclk_edge();
        #(drive_delay);
        axi_arvalid = 1'b1;
        axi_araddr  = row_addr(cut_row, cut_word);
        axi_rready  = 1'b1;
        do @(posedge aclk); while (axi_arready !== 1'b1);
        for (int i = 0; ; i++) begin
          if (i > 0) begin
            @(posedge aclk);
            if (axi_rvalid === 1'b1 && axi_rready) begin
              responded = 1'b1;
              answered++;
              if (axi_rresp !== RESP_OKAY || axi_rdata !== cut_data)
                fail($sformatf("weight read answered %02b/%08h before the AXI reset was taken, OKAY/%08h expected",
                               axi_rresp, axi_rdata, cut_data));
            end
            if (i > start + hold && axi_reset_ended()) break;
          end
          // rready is kept until the reset is taken, so that a response given
          // before that is accepted and checked.
          #(drive_delay);
          if (i == 0) axi_arvalid = 1'b0;
          if (responded || i == start + 2) axi_rready = 1'b0;
          if (i == start) aresetn = 1'b0;
          if (i == start + hold) aresetn = 1'b1;
        end

        // Weight read in the first cycle after the reset ends
        axi_read(row_addr(next_row, next_word), data, resp, cls, 0);
        if (resp !== RESP_OKAY || data !== next_data)
          fail($sformatf("weight read after a %0d-cycle AXI reset at cut cycle %0d returned %02b/%08h, OKAY/%08h expected",
                         hold, start, resp, data, next_data));
        rd_check(ADDR_CTRL);
      end
    end
    note($sformatf("%0d of 18 cut weight reads were answered before the AXI reset was taken", answered));

    check_descriptors();
    check_idle_registers();
    enable_engine();
    rx_mode = 0;
    run_frames(10);
    disable_engine();
  endtask

  // ==================================================================
  // Test: register map, writes while enabled or busy
  // ==================================================================

  task automatic try_locked_accesses_body(string when);
    int row = n_wbase[0];
    wr_expect(desc_a_addr(0), 32'h8000_0A04, RESP_SLVERR);
    wr_expect(desc_b_addr(n_layers - 1), 32'h0011_0022, RESP_SLVERR);
    wr_expect(desc_a_addr(12), 32'h0001_0104, RESP_SLVERR);
    wr_expect(ADDR_CONFIG, 32'h0000_2001, RESP_SLVERR);
    wr_expect(row_addr(row, 0), 32'h5555_AAAA, RESP_SLVERR);
    wr_expect(row_addr(n_sbase[0], 3), 32'h7FFF_7FFF, RESP_SLVERR, 4'b0011);
    rd_expect(desc_a_addr(0), 0, RESP_SLVERR, '1, when);
    rd_expect(desc_b_addr(0), 0, RESP_SLVERR, '1, when);
    rd_expect(row_addr(row, 1), 0, RESP_SLVERR, '1, when);
    rd_expect(ADDR_CONFIG, config_m, RESP_OKAY, '1, when);
  endtask

  task automatic test_registers();
    logic [15:0] unlisted[10] = '{16'h001C, 16'h0020, 16'h00FC, 16'h0180, 16'h01FC,
                                  16'h1000, 16'h1FFC, 16'h4000, 16'h8004, 16'hFFFC};
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA};
    logic [31:0] status;

    check_reset_values();

    // Read-only registers
    wr(ADDR_ID, 32'h0);
    wr(ADDR_STATUS, 32'hFFFF_FFFF);
    wr(ADDR_FRAME_COUNT, 32'h0000_0055);
    rd_check(ADDR_ID);
    rd_expect(ADDR_STATUS, 0, RESP_OKAY, '1, "after a write");
    rd_check(ADDR_FRAME_COUNT);

    // Unused fields
    wr(ADDR_CONFIG, 32'hFFFF_FFFF);
    rd_check(ADDR_CONFIG);
    foreach (desc_a_m[l]) begin
      if (l % 5 != 0) continue;
      wr(desc_a_addr(l), 32'hFFFF_FFFF);
      wr(desc_b_addr(l), 32'hFFFF_FFFF);
      rd_check(desc_a_addr(l));
      rd_check(desc_b_addr(l));
    end
    wr(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
    rd_check(ADDR_IRQ_ENABLE);
    wr(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    rd_check(ADDR_IRQ_STATUS);
    wr(ADDR_CTRL, 32'hFFFF_FFFE);
    rd_check(ADDR_CTRL);
    rd_expect(ADDR_STATUS, 0, RESP_OKAY, '1, "after CTRL bits 31:1");

    // Byte strobes and ignored low address bits
    for (int i = 0; i < 16; i++) begin
      logic [3:0]  strb = 4'(i);
      logic [15:0] addr;
      case (i % 4)
        0: addr = desc_a_addr(i % 16);
        1: addr = desc_b_addr(i % 16) | 16'(i % 4);
        2: addr = row_addr(300 + i, i % 4) | 16'((i / 4) % 4);
        default: addr = ADDR_CONFIG | 16'(i % 4);
      endcase
      if (addr_kind(addr) == K_WEIGHT && !model.row_written[(addr - ADDR_WEIGHT) / 16])
        for (int w = 0; w < 4; w++) wr(row_addr((addr - ADDR_WEIGHT) / 16, w), rnd());
      wr(addr, rnd(), strb);
      rd_check(addr & 16'hFFFC);
      rd_check(addr);
    end
    wr(ADDR_IRQ_ENABLE | 16'h3, 32'h0000_0002, 4'b0001);
    rd_check(ADDR_IRQ_ENABLE);
    wr(ADDR_IRQ_ENABLE, 32'h0000_0001, 4'b1110);
    rd_check(ADDR_IRQ_ENABLE);
    wr(ADDR_IRQ_ENABLE, 0);

    // Bit patterns, then every strobe set, on each descriptor word. Each
    // strobed write inverts all bytes, so a byte written without its
    // strobe shows in the read.
    axi_fast = 1'b1;
    for (int l = 0; l < 16; l++) begin
      for (int word = 0; word < 2; word++) begin
        logic [15:0] addr = word ? desc_b_addr(l) : desc_a_addr(l);
        foreach (patterns[p]) begin
          wr(addr, patterns[p]);
          rd_check(addr);
        end
        for (int strobes = 0; strobes < 15; strobes++) begin
          wr(addr, ~(word ? desc_b_m[l] : desc_a_m[l]), 4'(strobes));
          rd_check(addr);
        end
      end
    end
    axi_fast = 1'b0;

    // Unlisted addresses
    foreach (unlisted[i]) begin
      rd_check(unlisted[i]);
      wr(unlisted[i], 32'hFFFF_FFFF);
    end
    check_descriptors();
    check_idle_registers();

    // Locked while enabled or busy
    n_layers = 2;
    n_in     = 16;
    set_layer(0, 8, 4, 1, 1'b1);
    set_layer(1, 8, 2, 5, 1'b0);
    finish_network(100);
    program_network();
    wr(ADDR_IRQ_ENABLE, 3);
    feed_left = 0;
    model.load(config_m, desc_a_m, desc_b_m);
    model.restart();
    in_beats_frame = model.in_channels / 4;
    drv_beats      = in_beats_frame;
    model_active   = 1'b1;
    feat_low_flag  = 1'b0;
    cfg_open       = 1'b0;
    feat_low_until = cyc + 1000000;
    wr(ADDR_CTRL, 1);
    feat_low_until = cyc + 480;
    try_locked_accesses("during the history clear");
    rd_expect(ADDR_STATUS, STATUS_BUSY | STATUS_CLEARING, RESP_OKAY, '1, "during the history clear");
    poll_status(STATUS_RUNNING | STATUS_CLEARING, STATUS_RUNNING, 3000, "RUNNING", status);
    rd_expect(ADDR_STATUS, STATUS_RUNNING, RESP_OKAY, '1, "running with no frame");
    try_locked_accesses("enabled and idle");
    gap_pct = 20;
    rx_mode = 1;
    feed(8);
    clk_wait(20);
    try_locked_accesses("with traffic");
    drain();
    // A started frame keeps BUSY after ENABLE = 0
    drv_pause_at = 2;
    feed(1);
    while (!(drv_beat == 2 && !drv_holding)) @(posedge clk);
    rd_expect(ADDR_STATUS, STATUS_BUSY | STATUS_RUNNING, RESP_OKAY, '1, "with a started frame");
    wr(ADDR_CTRL, 0);
    rd_expect(ADDR_STATUS, STATUS_BUSY | STATUS_RUNNING, RESP_OKAY, '1, "after ENABLE = 0 in a frame");
    try_locked_accesses("after ENABLE = 0 with a started frame");
    drv_pause_at = -1;
    drain();
    poll_status(STATUS_BUSY | STATUS_RUNNING | STATUS_CLEARING, 0, 5000, "stop", status);
    clk_wait(2);
    feat_low_flag = 1'b1;
    cfg_open      = 1'b1;
    check_descriptors();
    rd_check(row_addr(n_wbase[0], 0));
    rd_check(row_addr(n_wbase[0], 1));
    rd_check(row_addr(n_sbase[0], 3));
    check_idle_registers();
    if (frames_out != 9) fail($sformatf("%0d frames processed, 9 expected", frames_out));

    // Open again: written, and used by the next enable
    n_shift[1] = n_shift[1] + 1;
    n_relu[1]  = 1'b1;
    wr(desc_a_addr(1), make_desc_a(n_cout[1], n_taps[1], n_dil[1], n_shift[1], n_relu[1]));
    program_weights(1);
    rd_check(desc_a_addr(1));
    rd_check(row_addr(n_wbase[1], 2));
    clear_irq();
    enable_engine();
    run_frames(6);
    disable_engine();
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: first frame after enable, fresh weights each time
  // ==================================================================

  task automatic test_first_frame();
    for (int round = 0; round < 5; round++) begin
      if (round == 0 || round == 3) begin
        random_network(3, 0, 8);
        $display("first_frame network: %s", network_text());
        program_network();
      end else if (round != 2) program_weights();
      // round 2 keeps everything: the history must start from zero again
      gap_pct = (round % 2) ? 25 : 0;
      rx_mode = (round % 2) ? 1 : 0;
      enable_engine();
      run_frames(3 + round);
      disable_engine();
    end
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: short four-tap layers, then other scales
  // ==================================================================

  task automatic test_scales();
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: begin
          n_layers = 3;
          n_in     = 4;
          set_layer(0, 4, 4, 1, 1'b0, 127, 3000);
          set_layer(1, 4, 4, 2, 1'b1, 100, 500);
          set_layer(2, 16, 1, 1, 1'b0, 127, 20000);
          finish_network(64);
        end
        1: begin
          n_layers = 2;
          n_in     = 4;
          set_layer(0, 4, 4, 1, 1'b1, 127, 32000);
          set_layer(1, 32, 3, 2, 1'b0, 60, 300);
          finish_network(500);
        end
        2: begin
          n_layers = 5;
          n_in     = 4;
          for (int l = 0; l < 4; l++) set_layer(l, 4, 4, l + 1, l % 2, 127, 1000 + 7000 * l);
          set_layer(4, 8, 2, 1, 1'b0, 127, 30000);
          finish_network(0);
        end
        default: begin
          n_layers = 4;
          n_in     = 4;
          set_layer(0, 4, 4, 1, 1'b0, 127, 200);
          set_layer(1, 4, 4, 1, 1'b0, 127, 16000);
          set_layer(2, 4, 4, 1, 1'b1, 127, 32767);
          set_layer(3, 12, 2, 3, 1'b0, 90, 5000);
          finish_network(rnd_range(0, 511));
        end
      endcase
      $display("scales network %0d: %s", round, network_text());
      program_network();
      gap_pct = 0;
      rx_mode = (round == 3) ? 1 : 0;
      enable_engine();
      run_frames(24);
      disable_engine();
    end
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: failed network checks
  // ==================================================================

  task automatic base_error_network();
    n_layers = 2;
    n_in     = 8;
    set_layer(0, 8, 4, 1, 1'b0);
    set_layer(1, 8, 4, 1, 1'b0);
    finish_network(0);
  endtask

  task automatic expect_config_error(string what);
    logic [31:0] status;
    if (network_legal(config_m, desc_a_m)) fail($sformatf("bench error: case %s is legal", what));
    enable_engine(1'b0);
    // The front end keeps offering a frame
    drv_beats = 2;
    feed(1);
    clk_wait(600);
    if (irq !== 1'b1) fail($sformatf("irq is 0 after a failed check (%s)", what));
    rd_expect(ADDR_STATUS, STATUS_ERROR, RESP_OKAY, '1, what);
    rd_expect(ADDR_IRQ_STATUS, 2, RESP_OKAY, 32'h2, what);
    rd_check(ADDR_IRQ_STATUS);
    try_locked_accesses(what);
    wr(ADDR_CTRL, 0);
    poll_status(32'hF, 0, 200, "CONFIG_ERROR cleared by ENABLE = 0", status);
    cfg_open  = 1'b1;
    feed_left = 0;
    rd_expect(ADDR_IRQ_STATUS, 2, RESP_OKAY, 32'h2, "ERROR kept after ENABLE = 0");
    clear_irq();
    rd_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, '1, "after the clear");
  endtask

  task automatic test_config_error();
    int cases = 14;
    wr(ADDR_IRQ_ENABLE, 2);
    for (int c = 0; c < cases; c++) begin
      string what;
      base_error_network();
      case (c)
        0: begin n_in = 0; what = "IN_CHANNELS 0"; end
        1: begin n_in = 6; what = "IN_CHANNELS 6"; end
        2: begin n_in = 36; what = "IN_CHANNELS 36"; end
        3: begin n_cout[0] = 0; what = "COUT 0"; end
        4: begin n_cout[1] = 2; what = "COUT 2 on the last layer"; end
        5: begin n_cout[0] = 40; what = "COUT 40"; end
        6: begin n_taps[1] = 0; what = "TAPS 0"; end
        7: begin n_taps[0] = 5; what = "TAPS 5"; end
        8: begin n_dil[1] = 0; what = "DILATION 0"; end
        9: begin n_dil[0] = 65; what = "DILATION 65"; end
        10: begin
          n_layers = 3;
          n_in     = 32;
          set_layer(0, 4, 4, 64, 1'b0);
          set_layer(2, 4, 2, 1, 1'b0);
          what = "bank set 0 at 514 rows";
        end
        11: begin
          n_layers = 4;
          set_layer(0, 32, 1, 1, 1'b0);
          set_layer(1, 4, 2, 64, 1'b0);
          set_layer(2, 4, 2, 1, 1'b0);
          set_layer(3, 8, 4, 65 - 1, 1'b0);
          what = "bank set 1 at 576 rows";
        end
        12: begin n_cout[1] = 36; n_taps[1] = 7; what = "COUT 36 and TAPS 7"; end
        default: begin n_dil[1] = 127; n_cout[0] = 31; what = "DILATION 127 and COUT 31"; end
      endcase
      // Stale descriptors beyond the network must not matter
      for (int l = n_layers; l < 16; l++) begin
        n_cout[l] = 0;
        n_taps[l] = 0;
        n_dil[l]  = 0;
      end
      program_descriptors();
      if (c == 0) wr(desc_a_addr(n_layers), make_desc_a(3, 0, 0, 0, 0));
      expect_config_error(what);
    end

    // Legal at the limit: 512 rows in bank set 0
    n_layers = 2;
    n_in     = 32;
    set_layer(0, 4, 4, 64, 1'b1, 100, 2000);
    set_layer(1, 8, 4, 64, 1'b0, 127, 4000);
    for (int l = 2; l < 16; l++) set_layer(l, 0, 0, 0, 1'b0);
    finish_network(400);
    program_network();
    wr(desc_a_addr(2), make_desc_a(0, 0, 0, 0, 0));
    wr(desc_a_addr(5), make_desc_a(40, 7, 127, 0, 0));
    rx_mode = 0;
    gap_pct = 0;
    enable_engine();
    run_frames(70);
    disable_engine();
    // Then a failed check right after a working network, and back
    wr(ADDR_CONFIG, make_config(3, 32));
    expect_config_error("layer 2 of an extended network");
    wr(ADDR_CONFIG, make_config(2, 32));
    enable_engine();
    run_frames(4);
    disable_engine();
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: descriptor edges
  // ==================================================================

  task automatic test_edges();
    // One layer, dilation 64, four taps, shift 0, rows wrapping at 511
    feat_mag = 6;
    n_layers = 1;
    n_in     = 4;
    set_layer(0, 4, 4, 64, 1'b0, 2, 3, 0);
    finish_network(510);
    program_network();
    gap_pct = 0;
    rx_mode = 0;
    enable_engine();
    run_frames(200);
    disable_engine();
    feat_mag = 128;

    // Sixteen layers of dilation 64: both bank sets at 512 rows
    n_layers = 16;
    n_in     = 4;
    for (int l = 0; l < 16; l++) set_layer(l, 4, 1 + (l + 1) % 4, 64, l % 3 == 0, 127, 3000);
    finish_network(rnd_range(0, 511));
    program_network();
    enable_engine();
    run_frames(68);
    disable_engine();

    // Sixteen layers: shift 0 and 31, taps 1 to 4, ReLU on and off
    for (int l = 0; l < 16; l++) set_layer(l, 4, 1 + l % 4, 1 + rnd_range(0, 40), l % 2 == 1, 127, 3000);
    set_layer(3, 4, 2, 7, 1'b0, 1, 1, 0);
    set_layer(7, 4, 4, 1, 1'b1, 127, 32767, 31);
    set_layer(8, 4, 3, 2, 1'b0, 127, 32767, 31);
    set_layer(15, 8, 4, 5, 1'b0, 127, 1000);
    n_in = 8;
    if (!network_fits()) fail("bench error: edge network does not fit");
    finish_network(rnd_range(0, 511));
    $display("edges network: %s", network_text());
    program_network();
    gap_pct = 10;
    rx_mode = 1;
    enable_engine();
    run_frames(30);
    disable_engine();

    // 32 channels
    n_layers = 3;
    n_in     = 32;
    set_layer(0, 32, 3, 2, 1'b1);
    set_layer(1, 4, 2, 5, 1'b0);
    set_layer(2, 32, 1, 64, 1'b1);
    finish_network(rnd_range(0, 511));
    program_network();
    gap_pct = 0;
    rx_mode = 0;
    enable_engine();
    run_frames(12);
    disable_engine();

    // Twelve four-tap layers, bank set 1 filled to 512 rows. A wrong tap
    // pointer or region base of any layer then meets rows that another
    // layer reads.
    n_layers = 12;
    n_in     = 8;
    set_layer(0, 32, 4, 3, 1'b0);
    set_layer(1, 4, 4, 10, 1'b0);
    set_layer(2, 32, 4, 2, 1'b0);
    set_layer(3, 4, 4, 11, 1'b0);
    set_layer(4, 32, 4, 4, 1'b0);
    set_layer(5, 4, 4, 11, 1'b0);
    set_layer(6, 32, 4, 3, 1'b0);
    set_layer(7, 4, 4, 10, 1'b0);
    set_layer(8, 32, 4, 2, 1'b0);
    set_layer(9, 4, 4, 11, 1'b0);
    set_layer(10, 32, 4, 5, 1'b0);
    set_layer(11, 8, 4, 11, 1'b0);
    finish_network(rnd_range(0, 511));
    // One more bit of gain on the wide layers, as the long chain loses level
    for (int l = 0; l < 12; l += 2) n_shift[l]--;
    program_network();
    enable_engine();
    run_frames(48);
    disable_engine();

    // Four input channels into 32, then 4
    n_layers = 2;
    n_in     = 4;
    set_layer(0, 32, 2, 1, 1'b0);
    set_layer(1, 4, 4, 1, 1'b1, 127, 32767, 31);
    finish_network(rnd_range(0, 511));
    program_network();
    enable_engine();
    run_frames(12);
    disable_engine();
    check_idle_registers();
  endtask

  // ==================================================================
  // Test: ordering rules of section 6
  // ==================================================================

  task automatic test_ordering();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  bresp, rresp;
    int          frames;
    bit          clearing_seen;
    int          lost = 0;
    int          latency;
    longint      before_clear;

    n_layers = 1;
    n_in     = 16;
    set_layer(0, 8, 4, 1, 1'b0);
    finish_network(0);
    program_network();
    wr(ADDR_IRQ_ENABLE, 1);
    enable_engine();
    gap_pct = 60;
    rx_mode = 1;
    run_frames(3);

    // ENABLE = 0 in the middle of a feature frame
    drv_pause_at = 2;
    feed(1);
    while (!(drv_beat == 2 && !drv_holding)) @(posedge clk);
    wr(ADDR_CTRL, 0);
    clk_wait(10);
    drv_pause_at = -1;
    drain();
    if (frames_out != 4) fail($sformatf("%0d frames processed after ENABLE = 0 in a frame, 4 expected", frames_out));
    poll_status(32'hF, 0, 2000, "stop after the frame", status);
    clk_wait(2);
    feat_low_flag = 1'b1;
    cfg_open      = 1'b1;
    feed(1);
    clk_wait(100);
    feed_left = 0;
    if (drv_beat != 0 || !drv_holding) fail("bench error: front end state");

    // ENABLE = 0 then 1 before the engine stops
    enable_engine();
    run_frames(2);
    drv_pause_at = 1;
    feed(1);
    while (!(drv_beat == 1 && !drv_holding)) @(posedge clk);
    wr(ADDR_CTRL, 0);
    wr(ADDR_CTRL, 1);
    rd_expect(ADDR_STATUS, STATUS_BUSY | STATUS_RUNNING, RESP_OKAY, '1, "after ENABLE 0 then 1 in a frame");
    drv_pause_at = -1;
    drain();
    // The clear starts after the last frame and after the last read that
    // did not show it, and takes 512 cycles
    clearing_seen = 1'b0;
    frames        = 0;
    before_clear  = last_ingress_cyc;
    forever begin
      longint issued = cyc;
      rd_status(status);
      if (status & STATUS_CLEARING) begin
        if (!clearing_seen) feat_low_until = before_clear + 500;
        clearing_seen = 1'b1;
      end else if (!clearing_seen) before_clear = issued;
      if (clearing_seen && (status & STATUS_RUNNING)) break;
      if (++frames > 300) begin
        fail($sformatf("no restart after ENABLE 0 then 1, STATUS %08h (interface section 5.2)", status));
        break;
      end
      clk_wait(2);
    end
    if (status & STATUS_CLEARING) fail("RUNNING and CLEARING together");
    model.restart();
    run_frames(6);

    // IRQ_STATUS clear against a new FRAME_DONE event, swept around the
    // event's time measured first
    gap_pct = 0;
    rx_mode = 0;
    clear_irq();
    clk_wait(8);
    frames = frames_in;
    feed(1);
    while (frames_in == frames) @(posedge clk);
    begin
      longint start = cyc;
      while (irq !== 1'b1 && cyc - start < 3000) @(posedge clk);
      latency = int'(cyc - start);
    end
    drain();
    note($sformatf("irq rises %0d cycles after the last feature beat", latency));
    for (int delta = (latency > 28 ? latency - 28 : 0); delta < latency + 6; delta++) begin
      clear_irq();
      clk_wait(8);
      irq_seen = 1'b0;
      frames   = frames_in;
      feed(1);
      while (frames_in == frames) @(posedge clk);
      clk_wait(delta);
      clear_irq();
      drain();
      clk_wait(8);
      if (!irq_seen) lost++;
    end
    if (lost > 0) fail($sformatf("%0d FRAME_DONE events lost against an IRQ_STATUS clear (interface section 6)", lost));
    disable_engine();

    // Read and write requests in the same cycle
    for (int i = 0; i < 4; i++) begin
      logic [15:0] addr = (i < 2) ? desc_b_addr(7 + i) : (i == 2 ? ADDR_IRQ_ENABLE : row_addr(n_wbase[0], 3));
      logic [31:0] value = (i == 2) ? 32'h2 : (rnd() & ((i < 2) ? DESC_B_MASK : 32'hFFFF_FFFF));
      irq_write_busy++;
      aclk_edge();
      b_first_cyc = -1;
      r_first_cyc = -1;
      #(drive_delay);
      axi_awvalid = 1'b1;
      axi_awaddr  = addr;
      axi_wvalid  = 1'b1;
      axi_wdata   = value;
      axi_wstrb   = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr  = addr;
      axi_bready  = 1'b1;
      axi_rready  = 1'b1;
      begin
        bit b_done = 0, r_done = 0;
        bit aw_taken, w_taken, ar_taken, b_taken, r_taken;
        int guard = 0;
        while (!(b_done && r_done) && guard < 200) begin
          guard++;
          @(posedge aclk);
          aw_taken = axi_awvalid && axi_awready === 1'b1;
          w_taken  = axi_wvalid && axi_wready === 1'b1;
          ar_taken = axi_arvalid && axi_arready === 1'b1;
          b_taken  = axi_bvalid === 1'b1 && axi_bready;
          r_taken  = axi_rvalid === 1'b1 && axi_rready;
          if (b_taken) bresp = axi_bresp;
          if (r_taken) begin
            rresp = axi_rresp;
            data  = axi_rdata;
          end
          #(drive_delay);
          if (aw_taken) axi_awvalid = 1'b0;
          if (w_taken) axi_wvalid = 1'b0;
          if (ar_taken) axi_arvalid = 1'b0;
          if (b_taken) begin
            b_done     = 1;
            axi_bready = 1'b0;
          end
          if (r_taken) begin
            r_done     = 1;
            axi_rready = 1'b0;
          end
        end
        if (!(b_done && r_done)) fail("read and write in the same cycle: a response is missing");
      end
      if (bresp !== RESP_OKAY || rresp !== RESP_OKAY) fail("read and write in the same cycle: not OKAY");
      else mirror_write(addr, value, 4'hF);
      if (data !== value)
        fail($sformatf("read in the same cycle as a write to %04h returned %08h, the written %08h expected (interface section 6)",
                       addr, data, value));
      if (b_first_cyc > r_first_cyc)
        fail("read answered before the write requested in the same cycle (interface section 6)");
      irq_write_busy--;
      irq_quiet_until = cyc + 6;
    end

    // Write address and data apart, both orders
    for (int i = 0; i < 8; i++) begin
      wr_expect(desc_a_addr(10 + i % 4), rnd(), RESP_OKAY, 4'hF, 1 + i % 2, 1 + 2 * i);
      rd_check(desc_a_addr(10 + i % 4));
    end
    check_descriptors();
    check_idle_registers();
  endtask

  // ==================================================================
  // Command processes
  // ==================================================================

  // The simulator copies a task into every caller, so the access and
  // engine sequences run in two processes of their own and the tests
  // only post commands to them.

  typedef enum int {C_WRITE, C_READ, C_WR_EXPECT, C_RD_CHECK, C_RD_EXPECT} bus_command_t;
  typedef enum int {E_ENABLE, E_DISABLE, E_POLL, E_WEIGHTS, E_DESCRIPTORS, E_DRAIN, E_IDLE_REGISTERS,
                    E_DESCRIPTOR_CHECK, E_RESET_VALUES, E_LOCKED} engine_command_t;

  bus_command_t    c_kind     = C_READ;
  logic [15:0]     c_addr     = '0;
  logic [31:0]     c_data     = '0;
  logic [3:0]      c_strb     = '0;
  logic [1:0]      c_exp_resp = '0;
  logic [31:0]     c_mask     = '0;
  int              c_order    = -1;
  int              c_apart    = -1;
  int              c_delay    = -1;
  string           c_what     = "";
  logic [1:0]      c_resp     = '0;
  logic [31:0]     c_rdata    = '0;
  int              c_cls      = 0;
  int              c_posted   = 0;
  int              c_done     = 0;

  engine_command_t e_kind     = E_DRAIN;
  int              e_arg      = 0;
  logic [31:0]     e_mask     = '0;
  logic [31:0]     e_value    = '0;
  string           e_what     = "";
  logic [31:0]     e_status   = '0;
  int              e_posted   = 0;
  int              e_done     = 0;

  initial forever begin
    wait (c_posted != c_done);
    case (c_kind)
      C_WRITE:     axi_write_body(c_addr, c_data, c_strb, c_resp, c_cls, c_order, c_apart, c_delay);
      C_READ:      axi_read_body(c_addr, c_rdata, c_resp, c_cls, c_delay);
      C_WR_EXPECT: wr_expect_body(c_addr, c_data, c_exp_resp, c_strb, c_order, c_apart);
      C_RD_CHECK:  rd_check_body(c_addr);
      default:     rd_expect_body(c_addr, c_data, c_exp_resp, c_mask, c_what);
    endcase
    c_done = c_posted;
  end

  initial forever begin
    wait (e_posted != e_done);
    case (e_kind)
      E_ENABLE:           enable_engine_body(e_arg != 0);
      E_DISABLE:          disable_engine_body(e_arg);
      E_POLL:             poll_status_body(e_mask, e_value, e_arg, e_what, e_status);
      E_WEIGHTS:          program_weights_body(e_arg);
      E_DESCRIPTORS:      program_descriptors_body();
      E_DRAIN:            drain_body(e_arg);
      E_IDLE_REGISTERS:   check_idle_registers_body();
      E_DESCRIPTOR_CHECK: check_descriptors_body();
      E_RESET_VALUES:     check_reset_values_body(e_arg != 0);
      default:            try_locked_accesses_body(e_what);
    endcase
    e_done = e_posted;
  end

  task automatic bus_command();
    c_posted++;
    wait (c_done == c_posted);
  endtask

  task automatic engine_command(engine_command_t kind, int arg = 0);
    e_kind = kind;
    e_arg  = arg;
    e_posted++;
    wait (e_done == e_posted);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output int cls, input int order = -1,
                           input int apart = -1, input int b_delay = -1);
    c_kind  = C_WRITE;
    c_addr  = addr;
    c_data  = data;
    c_strb  = strb;
    c_order = order;
    c_apart = apart;
    c_delay = b_delay;
    bus_command();
    resp = c_resp;
    cls  = c_cls;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int cls, input int r_delay = -1);
    c_kind  = C_READ;
    c_addr  = addr;
    c_delay = r_delay;
    bus_command();
    data = c_rdata;
    resp = c_resp;
    cls  = c_cls;
  endtask

  task automatic wr_expect(logic [15:0] addr, logic [31:0] data, logic [1:0] exp,
                           logic [3:0] strb = 4'hF, int order = -1, int apart = -1);
    c_kind     = C_WR_EXPECT;
    c_addr     = addr;
    c_data     = data;
    c_exp_resp = exp;
    c_strb     = strb;
    c_order    = order;
    c_apart    = apart;
    bus_command();
  endtask

  task automatic rd_check(logic [15:0] addr);
    c_kind = C_RD_CHECK;
    c_addr = addr;
    bus_command();
  endtask

  task automatic rd_expect(logic [15:0] addr, logic [31:0] exp, logic [1:0] exp_resp = RESP_OKAY,
                           logic [31:0] mask = '1, string what = "");
    c_kind     = C_RD_EXPECT;
    c_addr     = addr;
    c_data     = exp;
    c_exp_resp = exp_resp;
    c_mask     = mask;
    c_what     = what;
    bus_command();
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int timeout, string what,
                             output logic [31:0] status);
    e_mask  = mask;
    e_value = value;
    e_what  = what;
    engine_command(E_POLL, timeout);
    status = e_status;
  endtask

  task automatic enable_engine(bit legal = 1'b1);
    engine_command(E_ENABLE, legal);
  endtask

  task automatic disable_engine(int timeout = 60000);
    engine_command(E_DISABLE, timeout);
  endtask

  task automatic program_weights(int only_layer = -1);
    engine_command(E_WEIGHTS, only_layer);
  endtask

  task automatic program_descriptors();
    engine_command(E_DESCRIPTORS);
  endtask

  task automatic drain(int timeout = 100000);
    engine_command(E_DRAIN, timeout);
  endtask

  task automatic check_idle_registers();
    engine_command(E_IDLE_REGISTERS);
  endtask

  task automatic check_descriptors();
    engine_command(E_DESCRIPTOR_CHECK);
  endtask

  task automatic check_reset_values(bit all_desc = 1'b1);
    engine_command(E_RESET_VALUES, all_desc);
  endtask

  task automatic try_locked_accesses(string when);
    e_what = when;
    engine_command(E_LOCKED);
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = rng_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(rnd());
    model = new();
    clear_mirrors();
    case (test_name)
      "workload":     watchdog_cycles = 120000;
      "traffic":      watchdog_cycles = 400000;
      default:        watchdog_cycles = 250000;
    endcase
    init_bench();
    case (test_name)
      "workload":     test_workload();
      "traffic":      test_traffic();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "registers":    test_registers();
      "first_frame":  test_first_frame();
      "scales":       test_scales();
      "config_error": test_config_error();
      "edges":        test_edges();
      "ordering":     test_ordering();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.unwritten_reads != 0) fail("bench error: the model read weight rows that were never written");
    if (exp_data.size() != 0) fail($sformatf("%0d result beats never arrived", exp_data.size()));
    $display("%s: %0d result frames checked, %0d cycles", test_name, frames_out, cyc);
    clk_wait(4);
    finish_bench();
  end

endmodule
