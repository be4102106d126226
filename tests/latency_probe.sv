// ====================================================================
// latency_probe.sv
// Last tap read to history write, channel by channel
// ====================================================================

`timescale 1ns/1ps

module latency_probe;

  localparam int LIMIT_CYCLES = 12;
  localparam int FRAMES       = 20;
  localparam int LAYERS       = 6;
  localparam int IN_CHANNELS  = 4;
  localparam int RES_SCALE    = 96;

  // ==================================================================
  // Network
  // ==================================================================

  // Layers 0 and 1 have one-cycle channels (CIN = 4, K = 4), so the next
  // channel's write lands one cycle after a channel's own. Layers 0, 2
  // and 4 have COUT = CIN and can take the residual. The dilations wrap
  // every write region at least once in 20 frames.
  localparam int OUTPUTS   [LAYERS] = '{4, 32, 32, 8, 8, 4};
  localparam int TAPS      [LAYERS] = '{4, 4, 2, 3, 1, 4};
  localparam int DILATIONS [LAYERS] = '{1, 2, 1, 4, 2, 1};

  function automatic int inputs(int layer);
    return (layer == 0) ? IN_CHANNELS : OUTPUTS[layer - 1];
  endfunction

  function automatic int groups(int layer);
    return inputs(layer) / 4;
  endfunction

  function automatic int region_base(int layer);
    int base = 0;
    for (int earlier = layer % 2; earlier < layer; earlier += 2) base += DILATIONS[earlier] * groups(earlier);
    return base;
  endfunction

  function automatic int slot_quarter(int layer, int step);
    return (step % (4 * DILATIONS[layer])) / DILATIONS[layer];
  endfunction

  function automatic int slot_row(int layer, int step);
    return region_base(layer) + (step % DILATIONS[layer]) * groups(layer);
  endfunction

  function automatic int channels_written();
    int total = 0;
    for (int layer = 0; layer < LAYERS - 1; layer++) total += OUTPUTS[layer];
    return total;
  endfunction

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

  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string kind, string text);
    errors++;
    if (errors <= 20) $display("latency_probe: FAIL %s: cycle %0d: %s", kind, cycle, text);
  endfunction

  // ==================================================================
  // Bank pins, as the SRAMs sample them
  // ==================================================================

  logic [7:0] read_pins;
  logic [8:0] read_address [8];
  logic [7:0] write_pins;
  logic [8:0] write_address [8];
  logic [3:0] write_mask [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign read_pins[bank]     = dut.g_hist[bank].u_hist_bank.read_enable;
    assign read_address[bank]  = dut.g_hist[bank].u_hist_bank.read_address;
    assign write_pins[bank]    = dut.g_hist[bank].u_hist_bank.write_enable;
    assign write_address[bank] = dut.g_hist[bank].u_hist_bank.write_address;
    assign write_mask[bank]    = dut.g_hist[bank].u_hist_bank.write_mask;
  end

  // ==================================================================
  // Read schedule and write lanes
  // ==================================================================

  typedef struct {
    longint sampled;
    int     step;
    int     layer;
    int     channel;
    int     bank;
    int     row;
    int     mask;
  } lane_t;

  int    expect_cycles = -1;
  int    read_step     = 0;
  int    read_layer    = 0;
  int    read_channel  = 0;
  int    read_group    = 0;
  lane_t waiting[$];
  int    matched       = 0;
  int    copies        = 0;
  int    clears        = 0;
  int    latency_min   = 1000;
  int    latency_max   = -1;

  function automatic int one_hot_index(logic [7:0] value);
    for (int i = 0; i < 8; i++) if (value[i]) return i;
    return -1;
  endfunction

  function automatic string lane_text(lane_t lane);
    return $sformatf("bank %0d row %0d mask %04b", lane.bank, lane.row, 4'(lane.mask));
  endfunction

  function automatic string channel_text(lane_t lane);
    return $sformatf("step %0d layer %0d channel %0d", lane.step, lane.layer, lane.channel);
  endfunction

  // Bank set l mod 2, taps k < K in quarters (q - k) mod 4, one row
  function automatic void check_read();
    logic [7:0] banks = '0;
    int         row;
    row = slot_row(read_layer, read_step) + read_group;
    for (int tap = 0; tap < TAPS[read_layer]; tap++)
      banks[2 * ((slot_quarter(read_layer, read_step) - tap + 4) % 4) + read_layer % 2] = 1'b1;
    if (read_pins != banks)
      fail("read", $sformatf("step %0d layer %0d channel %0d group %0d read banks %08b, expected %08b",
                             read_step, read_layer, read_channel, read_group, read_pins, banks));
    for (int bank = 0; bank < 8; bank++)
      if (read_pins[bank] && read_address[bank] != 9'(row))
        fail("read", $sformatf("step %0d layer %0d channel %0d group %0d read row %0d in bank %0d, expected %0d",
                               read_step, read_layer, read_channel, read_group, read_address[bank], bank, row));
  endfunction

  // Layer l writes time step t into the region of layer l + 1, byte o mod 4
  // of word o / 4 of the slot
  function automatic void open_write();
    lane_t lane;
    lane.sampled = cycle;
    lane.step    = read_step;
    lane.layer   = read_layer;
    lane.channel = read_channel;
    lane.bank    = 2 * slot_quarter(read_layer + 1, read_step) + (read_layer + 1) % 2;
    lane.row     = slot_row(read_layer + 1, read_step) + read_channel / 4;
    lane.mask    = 1 << (read_channel % 4);
    waiting.push_back(lane);
  endfunction

  function automatic void advance();
    read_group++;
    if (read_group < groups(read_layer)) return;
    read_group = 0;
    read_channel++;
    if (read_channel < OUTPUTS[read_layer]) return;
    read_channel = 0;
    read_layer++;
    if (read_layer < LAYERS) return;
    read_layer = 0;
    read_step++;
  endfunction

  function automatic void close_write();
    lane_t written;
    int    bank;
    int    index;
    int    latency;
    bank = one_hot_index(write_pins);
    written.bank = bank;
    written.row  = int'(write_address[bank]);
    written.mask = int'(write_mask[bank]);
    if (!$onehot(write_pins) || !$onehot(write_mask[bank])) begin
      fail("lane", $sformatf("byte write to banks %08b with mask %04b", write_pins, write_mask[bank]));
      return;
    end
    if (waiting.size() == 0) begin
      fail("order", $sformatf("write to %s with no channel waiting", lane_text(written)));
      return;
    end

    index = -1;
    for (int i = 0; i < waiting.size() && index < 0; i++)
      if (waiting[i].bank == written.bank && waiting[i].row == written.row && waiting[i].mask == written.mask)
        index = i;
    if (index < 0) begin
      fail("lane", $sformatf("%s written to %s, expected %s", channel_text(waiting[0]), lane_text(written),
                             lane_text(waiting[0])));
      index = 0;
    end else begin
      matched++;
    end

    // A channel passed over is missing once its own write is overdue, and
    // out of order before that
    for (int i = index - 1; i >= 0; i--) begin
      if (cycle - waiting[i].sampled > expect_cycles) begin
        fail("missing", $sformatf("%s not written to %s, %s written after it", channel_text(waiting[i]),
                                  lane_text(waiting[i]), channel_text(waiting[index])));
        waiting.delete(i);
        index--;
      end else begin
        fail("order", $sformatf("%s written before %s", channel_text(waiting[index]), channel_text(waiting[i])));
      end
    end

    latency = int'(cycle - waiting[index].sampled);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency > LIMIT_CYCLES)
      fail("bound", $sformatf("%s written after %0d cycles, over %0d", channel_text(waiting[index]), latency,
                              LIMIT_CYCLES));
    if (latency != expect_cycles)
      fail("latency", $sformatf("%s written after %0d cycles, the pipeline gives %0d",
                                channel_text(waiting[index]), latency, expect_cycles));
    waiting.delete(index);
  endfunction

  // A write is sampled before the read of the same edge, which it can
  // never belong to. The history clear writes every bank and the frame
  // copy whole words, so only byte writes are channel results.
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst_n && ($isunknown(read_pins) || $isunknown(write_pins)))
      fail("unknown", $sformatf("bank enables read %08b, write %08b", read_pins, write_pins));

    if (write_pins == 8'hFF) clears++;
    else if ($onehot(write_pins) && write_mask[one_hot_index(write_pins)] == 4'hF) copies++;
    else if (write_pins != 8'd0) close_write();

    if (read_pins != 8'd0) begin
      if (read_step >= FRAMES) fail("read", $sformatf("history read %08b after the last pass", read_pins));
      else begin
        check_read();
        if (read_group == groups(read_layer) - 1 && read_layer < LAYERS - 1) open_write();
        advance();
      end
    end

    while (waiting.size() != 0 && cycle - waiting[0].sampled > LIMIT_CYCLES) begin
      fail("missing", $sformatf("%s not written within %0d cycles of its last tap read, expected at %s",
                                channel_text(waiting[0]), LIMIT_CYCLES, lane_text(waiting[0])));
      void'(waiting.pop_front());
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
    if (axi_bresp != 2'b00)
      fail("register", $sformatf("write of %08h to %04h answered %02b", data, address, axi_bresp));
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
    if (axi_rresp != 2'b00) fail("register", $sformatf("read of %04h answered %02b", address, axi_rresp));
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
    logic [31:0] word;
    int          residual_layer;
    int          weight_row;
    int          scale_row;
    int          result_beats;
    int          polls;

    if (!$value$plusargs("expect_cycles=%d", expect_cycles))
      fail("setup", "no +expect_cycles given, the revision's pipeline figure is needed");
    if (!$value$plusargs("residual_layer=%d", residual_layer)) residual_layer = -1;
    if (residual_layer >= LAYERS || (residual_layer >= 0 && OUTPUTS[residual_layer] != inputs(residual_layer))) begin
      fail("setup", $sformatf("layer %0d cannot take the residual, it needs COUT = CIN", residual_layer));
      residual_layer = -1;
    end

    repeat (8) @(posedge clk);
    #(drive_delay);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);

    axi_read(16'h0000, word);
    $display("revision_id %08h", word);

    // Descriptors, weights first and the scales behind them
    weight_row = 0;
    scale_row  = 0;
    for (int l = 0; l < LAYERS; l++) scale_row += OUTPUTS[l] * groups(l);
    axi_write(16'h0008, {18'd0, 6'(IN_CHANNELS), 4'd0, 4'(LAYERS - 1)});
    for (int l = 0; l < LAYERS; l++) begin
      axi_write(16'(16'h0100 + 8 * l),
                {1'b0, 2'b0, 5'd8, 1'b0, 7'(DILATIONS[l]), 5'b0, 3'(TAPS[l]), 2'b0, 6'(OUTPUTS[l])});
      axi_write(16'(16'h0104 + 8 * l), {7'b0, 9'(scale_row), 7'b0, 9'(weight_row)});
      weight_row += OUTPUTS[l] * groups(l);
      scale_row  += (OUTPUTS[l] + 7) / 8;
    end

    // The base revision answers SLVERR here, so only the final takes it
    if (residual_layer >= 0) begin
      axi_write(16'(16'h0180 + 4 * residual_layer), {23'd0, 1'b1, 8'(RES_SCALE)});
      axi_read(16'(16'h0180 + 4 * residual_layer), word);
      if (word != {23'd0, 1'b1, 8'(RES_SCALE)})
        fail("register", $sformatf("DESC_C[%0d] reads %08h", residual_layer, word));
    end

    axi_write(16'h0004, 32'h1);

    polls = 0;
    do begin
      axi_read(16'h000C, word);
      polls++;
    end while (!word[1] && !word[3] && polls < 1000);
    if (!word[1]) fail("setup", $sformatf("engine not running, STATUS %08h", word));

    result_beats = FRAMES * OUTPUTS[LAYERS - 1] / 4;
    polls        = 0;
    while (results_taken < result_beats && polls < 200000) begin
      @(posedge clk);
      polls++;
    end
    repeat (40) @(posedge clk);

    // Totals
    if (results_taken != result_beats)
      fail("setup", $sformatf("%0d result beats, %0d expected", results_taken, result_beats));
    if (read_step != FRAMES || read_layer != 0 || read_channel != 0 || read_group != 0)
      fail("read", $sformatf("reads stopped at step %0d layer %0d channel %0d group %0d",
                             read_step, read_layer, read_channel, read_group));
    while (waiting.size() != 0) begin
      fail("missing", $sformatf("%s never written", channel_text(waiting[0])));
      void'(waiting.pop_front());
    end
    if (matched != FRAMES * channels_written())
      fail("missing", $sformatf("%0d channels matched, %0d expected", matched, FRAMES * channels_written()));
    if (clears != 512) fail("setup", $sformatf("%0d history clear writes, 512 expected", clears));
    if (copies != FRAMES * groups(0))
      fail("setup", $sformatf("%0d frame copy writes, %0d expected", copies, FRAMES * groups(0)));

    $display("latency_min_cycles %0d", latency_min);
    $display("latency_max_cycles %0d", latency_max);
    $display("latency_channels_matched %0d", matched);
    if (errors == 0) begin
      $display("latency_probe: PASS, %0d channels at %0d cycles", matched, expect_cycles);
      $finish;
    end else begin
      $display("latency_probe: FAIL, %0d errors", errors);
      $fatal(1, "latency probe failed");
    end
  end

endmodule
