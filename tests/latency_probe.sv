// ====================================================================
// latency_probe.sv
// Last tap read to history write latency
// ====================================================================

`timescale 1ns/1ps

module latency_probe;

  localparam int LIMIT_CYCLES = 12;
  localparam int FRAMES       = 6;
  localparam int CHANNELS     = 32;

  // ==================================================================
  // Clocks, resets and ports
  // ==================================================================

  real  period_ns   = 8.333;
  real  drive_delay = 1.0;
  logic clk         = 1'b0;
  logic aclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic aresetn     = 1'b0;

  logic        feat_valid = 1'b0;
  logic        feat_ready;
  logic [31:0] feat_data  = '0;
  logic        res_valid;
  logic        res_ready  = 1'b1;
  logic [31:0] res_data;
  logic        irq;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = 4'hF;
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
  logic [7:0]  scan_out;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // aclk is clk divided by two, both rising at the same instant
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    drive_delay = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==================================================================
  // Verdict
  // ==================================================================

  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("latency_probe: cycle %0d: %s", cycle, text);
  endfunction

  // ==================================================================
  // Bank ports, as the SRAMs sample them
  // ==================================================================

  logic [7:0] bank_read;
  logic [7:0] bank_write;
  logic [3:0] bank_mask [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_read[bank]  = dut.g_hist[bank].u_hist_bank.read_enable;
    assign bank_write[bank] = dut.g_hist[bank].u_hist_bank.write_enable;
    assign bank_mask[bank]  = dut.g_hist[bank].u_hist_bank.write_mask;
  end

  // ==================================================================
  // Latency measurement
  // ==================================================================

  // Every issue cycle of the sequencer loads the read pin registers at
  // the next edge, and the banks sample that read one edge later. The
  // issue tags therefore line up with the edges at which any bank
  // samples a read.
  typedef struct packed {
    logic       last_group;
    logic       last_layer;
    logic [4:0] channel;
  } issue_tag_t;

  typedef struct {
    longint     sampled;
    logic [4:0] channel;
  } open_read_t;

  issue_tag_t issued[$];
  open_read_t open_reads[$];
  int         measured = 0;
  int         latency_min = 1000;
  int         latency_max = -1;

  function automatic int one_hot_index(logic [7:0] value);
    for (int i = 0; i < 8; i++) if (value[i]) return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    issue_tag_t tag;
    open_read_t read;
    int         bank;
    int         lane;
    int         latency;
    cycle = cycle + 1;

    // E0, the bank samples the last tap read of a channel
    if (bank_read != 8'd0) begin
      if (issued.size() == 0) fail("history read with no issue before it");
      else begin
        tag = issued.pop_front();
        if (tag.last_group && !tag.last_layer) open_reads.push_back('{cycle, tag.channel});
      end
    end
    if (dut.u_sequencer.issue)
      issued.push_back('{dut.u_sequencer.issue_last, dut.u_sequencer.last_layer, dut.u_sequencer.issue_channel});

    // E10, the target bank samples the channel's write of one byte. The
    // history clear writes every bank and the frame copy whole words.
    if ($onehot(bank_write)) begin
      bank = one_hot_index(bank_write);
      if ($onehot(bank_mask[bank])) begin
        lane = one_hot_index({4'd0, bank_mask[bank]});
        if (open_reads.size() == 0) fail($sformatf("history write to bank %0d with no read before it", bank));
        else begin
          read    = open_reads.pop_front();
          latency = int'(cycle - read.sampled);
          if (lane != int'(read.channel[1:0]))
            fail($sformatf("write of lane %0d, channel %0d expected", lane, read.channel));
          measured++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
  end

  // ==================================================================
  // AXI4-Lite master
  // ==================================================================

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    @(posedge aclk);
    #(drive_delay);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    forever begin
      @(posedge aclk);
      if (axi_awready) address_done = 1'b1;
      if (axi_wready) data_done = 1'b1;
      if (axi_bvalid) break;
      #(drive_delay);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    if (axi_bresp != 2'b00) fail($sformatf("write of %08h to %04h answered %02b", data, address, axi_bresp));
    #(drive_delay);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    @(posedge aclk);
    #(drive_delay);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = 1'b1;
    forever begin
      @(posedge aclk);
      if (axi_arready) begin
        #(drive_delay);
        axi_arvalid = 1'b0;
      end
      if (axi_rvalid) break;
    end
    data = axi_rdata;
    #(drive_delay);
    axi_rready = 1'b0;
  endtask

  // ==================================================================
  // Feature front end and result count
  // ==================================================================

  int frames_sent   = 0;
  int results_taken = 0;

  always @(posedge clk) begin
    bit taken;
    taken = feat_valid && feat_ready;
    if (res_valid && res_ready) results_taken++;
    #(drive_delay);
    if (taken) frames_sent++;
    if (taken || !feat_valid) feat_data = $urandom;
    feat_valid = frames_sent < FRAMES && rst_n;
  end

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    logic [31:0] status;
    int          polls;

    repeat (8) @(posedge clk);
    #(drive_delay);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);

    // Four inputs into 32 channels into 8. Layer 0 has one input group,
    // so every read of it is the last read of a channel.
    axi_write(16'h0008, 32'h0000_0401);
    axi_write(16'h0100, {1'b0, 2'b0, 5'd9, 1'b0, 7'd2, 5'b0, 3'd4, 2'b0, 6'(CHANNELS)});
    axi_write(16'h0104, {7'b0, 9'd200, 7'b0, 9'd0});
    axi_write(16'h0108, {1'b0, 2'b0, 5'd12, 1'b0, 7'd1, 5'b0, 3'd3, 2'b0, 6'd8});
    axi_write(16'h010C, {7'b0, 9'd204, 7'b0, 9'd32});
    axi_write(16'h0004, 32'h1);

    polls = 0;
    do begin
      axi_read(16'h000C, status);
      polls++;
    end while (!status[1] && polls < 500);
    if (!status[1]) fail($sformatf("engine not running, STATUS %08h", status));

    polls = 0;
    while (results_taken < 2 * FRAMES && polls < 50000) begin
      @(posedge clk);
      polls++;
    end
    repeat (40) @(posedge clk);

    if (results_taken != 2 * FRAMES) fail($sformatf("%0d result beats, %0d expected", results_taken, 2 * FRAMES));
    if (open_reads.size() != 0) fail($sformatf("%0d last tap reads with no history write", open_reads.size()));
    if (measured != FRAMES * CHANNELS)
      fail($sformatf("%0d channels measured, %0d expected", measured, FRAMES * CHANNELS));

    $display("latency_min_cycles %0d", latency_min);
    $display("latency_max_cycles %0d", latency_max);
    if (latency_max > LIMIT_CYCLES) fail($sformatf("latency of %0d cycles, over %0d", latency_max, LIMIT_CYCLES));
    if (errors == 0) begin
      $display("latency_probe: PASS, %0d channels", measured);
      $finish;
    end else $fatal(1, "latency_probe: FAIL, %0d errors", errors);
  end

endmodule
