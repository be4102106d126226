// ====================================================================
// iseo_tcn.sv
// Iseo-TCN temporal convolution engine, top level
// ====================================================================

module iseo_tcn (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [31:0] feat_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  output logic        irq,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic             rst_core_n;
  logic             rst_axi_n;

  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_wdata;
  logic [3:0]       request_wstrb;
  logic             response_toggle;
  logic             response_error;
  logic [31:0]      response_rdata;

  logic             ctrl_enable;
  logic             stop_request;
  logic [3:0]       cfg_layers_m1;
  logic [5:0]       cfg_in_channels;
  logic [16*64-1:0] desc_table;
  logic             status_busy;
  logic             status_running;
  logic             status_clearing;
  logic             status_config_error;
  logic             event_frame_done;
  logic             event_error;

  logic             wmem_request;
  logic             wmem_write;
  logic [8:0]       wmem_row;
  logic [1:0]       wmem_word;
  logic [31:0]      wmem_wdata;
  logic [3:0]       wmem_wstrb;
  logic             wmem_rvalid;
  logic [31:0]      wmem_rdata;

  logic             check_start;
  logic             check_done;
  logic             check_error;
  logic [16*9-1:0]  region_base;

  logic             accept_frames;
  logic [3:0]       frame_beats;
  logic             frame_complete;
  logic             frame_started;
  logic             ingress_idle;
  logic             frame_release;
  logic [31:0]      frame_word;

  logic             pointer_clear;
  logic             pointer_advance;
  logic [3:0]       layer;
  logic [6:0]       dilation;
  logic             agu_setup;
  logic [3:0]       group_count;
  logic [3:0]       next_group_count;
  logic [2:0]       taps;
  logic             issue;
  logic [2:0]       group;
  logic [8:0]       row_address;
  logic [1:0]       read_quarter;
  logic             read_set;
  logic [3:0]       tap_enable;
  logic [1:0]       write_quarter;
  logic             write_set;
  logic [8:0]       write_row_base;

  logic             issue_first;
  logic             issue_last;
  logic             issue_last_channel;
  logic [4:0]       issue_channel;
  logic             last_read;

  logic             layer_start;
  logic             last_layer;
  logic [4:0]       shift;
  logic             relu;

  logic             copy_write;
  logic             clear_write;
  logic [8:0]       clear_address;

  logic [4:0]       fifo_free;
  logic             reserve;
  logic [3:0]       reserve_beats;

  logic [7:0]       hist_read_enable;
  logic [8*9-1:0]   hist_read_address;
  logic [8*32-1:0]  hist_read_data;
  logic [7:0]       hist_write_enable;
  logic [8*9-1:0]   hist_write_address;
  logic [8*32-1:0]  hist_write_data;
  logic [8*4-1:0]   hist_write_mask;

  logic [1:0]       weight_enable;
  logic [1:0]       weight_write_enable;
  logic [1:0]       weight_read_enable;
  logic [2*9-1:0]   weight_address;
  logic [2*32-1:0]  weight_data;
  logic [2*8-1:0]   weight_mask;
  logic [2*64-1:0]  weight_read_data;
  logic             weight_capture_enable;
  logic [127:0]     weight_capture;
  logic             scale_write;
  logic [1:0]       scale_row;

  logic             tap_valid;
  logic             tap_first;
  logic             tap_last;
  logic             tap_last_channel;
  logic [4:0]       tap_channel;
  logic [127:0]     tap_data;
  logic [127:0]     tap_weights;

  logic             finish_valid;
  logic [4:0]       finish_channel;
  logic             sum_valid;
  logic             sum_last_channel;
  logic [4:0]       sum_channel;
  logic [23:0]      sum;

  logic             result_valid;
  logic             result_last_channel;
  logic [4:0]       result_channel;
  logic [7:0]       result;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  iseo_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_core_n)
  );

  iseo_reset_sync u_axi_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_axi_n)
  );

  // ------------------------------------------------------------------
  // Host interface
  // ------------------------------------------------------------------

  iseo_axi_slave u_axi_slave (
    .aclk            (aclk),
    .rst_axi_n       (rst_axi_n),
    .rst_core_n      (rst_core_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  iseo_regs u_regs (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .rst_axi_n           (rst_axi_n),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .ctrl_enable         (ctrl_enable),
    .stop_request        (stop_request),
    .cfg_layers_m1       (cfg_layers_m1),
    .cfg_in_channels     (cfg_in_channels),
    .desc_table          (desc_table),
    .status_busy         (status_busy),
    .status_running      (status_running),
    .status_clearing     (status_clearing),
    .status_config_error (status_config_error),
    .event_frame_done    (event_frame_done),
    .event_error         (event_error),
    .irq                 (irq),
    .wmem_request        (wmem_request),
    .wmem_write          (wmem_write),
    .wmem_row            (wmem_row),
    .wmem_word           (wmem_word),
    .wmem_wdata          (wmem_wdata),
    .wmem_wstrb          (wmem_wstrb),
    .wmem_rvalid         (wmem_rvalid),
    .wmem_rdata          (wmem_rdata)
  );

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  iseo_sequencer u_sequencer (
    .clk                   (clk),
    .rst_core_n            (rst_core_n),
    .ctrl_enable           (ctrl_enable),
    .stop_request          (stop_request),
    .cfg_layers_m1         (cfg_layers_m1),
    .input_groups          (cfg_in_channels[5:2]),
    .desc_table            (desc_table),
    .status_busy           (status_busy),
    .status_running        (status_running),
    .status_clearing       (status_clearing),
    .status_config_error   (status_config_error),
    .event_error           (event_error),
    .wmem_request          (wmem_request),
    .wmem_write            (wmem_write),
    .wmem_row              (wmem_row),
    .wmem_word             (wmem_word),
    .wmem_wdata            (wmem_wdata),
    .wmem_wstrb            (wmem_wstrb),
    .wmem_rvalid           (wmem_rvalid),
    .wmem_rdata            (wmem_rdata),
    .check_start           (check_start),
    .check_done            (check_done),
    .check_error           (check_error),
    .accept_frames         (accept_frames),
    .frame_beats           (frame_beats),
    .frame_complete        (frame_complete),
    .frame_started         (frame_started),
    .ingress_idle          (ingress_idle),
    .frame_release         (frame_release),
    .pointer_clear         (pointer_clear),
    .pointer_advance       (pointer_advance),
    .layer                 (layer),
    .dilation              (dilation),
    .agu_setup             (agu_setup),
    .group_count           (group_count),
    .next_group_count      (next_group_count),
    .taps                  (taps),
    .issue                 (issue),
    .group                 (group),
    .issue_first           (issue_first),
    .issue_last            (issue_last),
    .issue_last_channel    (issue_last_channel),
    .issue_channel         (issue_channel),
    .layer_start           (layer_start),
    .last_layer            (last_layer),
    .shift                 (shift),
    .relu                  (relu),
    .copy_write            (copy_write),
    .clear_write           (clear_write),
    .clear_address         (clear_address),
    .fifo_free             (fifo_free),
    .reserve               (reserve),
    .reserve_beats         (reserve_beats),
    .weight_enable         (weight_enable),
    .weight_write_enable   (weight_write_enable),
    .weight_read_enable    (weight_read_enable),
    .weight_address        (weight_address),
    .weight_data           (weight_data),
    .weight_mask           (weight_mask),
    .weight_capture_enable (weight_capture_enable),
    .weight_capture        (weight_capture),
    .scale_write           (scale_write),
    .scale_row             (scale_row)
  );

  iseo_bank_alloc u_bank_alloc (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .start           (check_start),
    .cfg_layers_m1   (cfg_layers_m1),
    .cfg_in_channels (cfg_in_channels),
    .desc_table      (desc_table),
    .done            (check_done),
    .config_error    (check_error),
    .region_base     (region_base)
  );

  iseo_tap_agu u_tap_agu (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .pointer_clear     (pointer_clear),
    .pointer_advance   (pointer_advance),
    .layer             (layer),
    .dilation          (dilation),
    .setup             (agu_setup),
    .group_count       (group_count),
    .next_group_count  (next_group_count),
    .taps              (taps),
    .region_base       (region_base),
    .issue             (issue),
    .group             (group),
    .row_address       (row_address),
    .read_quarter      (read_quarter),
    .read_set          (read_set),
    .tap_enable        (tap_enable),
    .write_quarter     (write_quarter),
    .write_set         (write_set),
    .write_row_base    (write_row_base),
    .hist_read_enable  (hist_read_enable),
    .hist_read_address (hist_read_address)
  );

  // ------------------------------------------------------------------
  // Data path
  // ------------------------------------------------------------------

  iseo_ingress u_ingress (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .feat_valid     (feat_valid),
    .feat_data      (feat_data),
    .feat_ready     (feat_ready),
    .accept_frames  (accept_frames),
    .frame_beats    (frame_beats),
    .frame_complete (frame_complete),
    .frame_started  (frame_started),
    .ingress_idle   (ingress_idle),
    .frame_release  (frame_release),
    .read_beat      (group),
    .read_data      (frame_word)
  );

  iseo_gather u_gather (
    .clk                   (clk),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .issue                 (issue),
    .issue_first           (issue_first),
    .issue_last            (issue_last),
    .issue_last_channel    (issue_last_channel),
    .issue_channel         (issue_channel),
    .read_quarter          (read_quarter),
    .read_set              (read_set),
    .tap_enable            (tap_enable),
    .hist_read_data        (hist_read_data),
    .weight_capture_enable (weight_capture_enable),
    .weight_read_data      (weight_read_data),
    .weight_capture        (weight_capture),
    .last_read             (last_read),
    .tap_valid             (tap_valid),
    .tap_first             (tap_first),
    .tap_last              (tap_last),
    .tap_last_channel      (tap_last_channel),
    .tap_channel           (tap_channel),
    .tap_data              (tap_data),
    .tap_weights           (tap_weights)
  );

  iseo_mac #(
    .MAC_COLS (16)
  ) u_mac (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .tap_last_channel (tap_last_channel),
    .tap_channel      (tap_channel),
    .tap_data         (tap_data),
    .tap_weights      (tap_weights),
    .finish_valid     (finish_valid),
    .finish_channel   (finish_channel),
    .sum_valid        (sum_valid),
    .sum_last_channel (sum_last_channel),
    .sum_channel      (sum_channel),
    .sum              (sum)
  );

  iseo_requant u_requant (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .scale_write         (scale_write),
    .scale_row           (scale_row),
    .scale_data          (weight_capture),
    .layer_start         (layer_start),
    .shift               (shift),
    .relu                (relu),
    .finish_valid        (finish_valid),
    .finish_channel      (finish_channel),
    .sum_valid           (sum_valid),
    .sum_last_channel    (sum_last_channel),
    .sum_channel         (sum_channel),
    .sum                 (sum),
    .result_valid        (result_valid),
    .result_last_channel (result_last_channel),
    .result_channel      (result_channel),
    .result              (result)
  );

  iseo_writeback u_writeback (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .layer_start         (layer_start),
    .last_layer          (last_layer),
    .write_quarter       (write_quarter),
    .write_set           (write_set),
    .write_row_base      (write_row_base),
    .result_valid        (result_valid),
    .result_last_channel (result_last_channel),
    .result_channel      (result_channel),
    .result              (result),
    .copy_write          (copy_write),
    .copy_quarter        (read_quarter),
    .copy_row            (row_address),
    .copy_data           (frame_word),
    .clear_write         (clear_write),
    .clear_address       (clear_address),
    .last_read           (last_read),
    .hist_write_enable   (hist_write_enable),
    .hist_write_address  (hist_write_address),
    .hist_write_data     (hist_write_data),
    .hist_write_mask     (hist_write_mask),
    .reserve             (reserve),
    .reserve_beats       (reserve_beats),
    .fifo_free           (fifo_free),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .event_frame_done    (event_frame_done)
  );

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_hist
    iseo_hist_bank u_hist_bank (
      .clk           (clk),
      .write_enable  (hist_write_enable[bank]),
      .write_address (hist_write_address[9*bank +: 9]),
      .write_data    (hist_write_data[32*bank +: 32]),
      .write_mask    (hist_write_mask[4*bank +: 4]),
      .read_enable   (hist_read_enable[bank]),
      .read_address  (hist_read_address[9*bank +: 9]),
      .read_data     (hist_read_data[32*bank +: 32])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_weight
    iseo_weight_bank u_weight_bank (
      .clk          (clk),
      .enable       (weight_enable[bank]),
      .write_enable (weight_write_enable[bank]),
      .read_enable  (weight_read_enable[bank]),
      .address      (weight_address[9*bank +: 9]),
      .write_data   ({2{weight_data[32*bank +: 32]}}),
      .write_mask   (weight_mask[8*bank +: 8]),
      .read_data    (weight_read_data[64*bank +: 64])
    );
  end

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The chains are stitched after placement, so scan_in has no load in
  // the RTL and scan_out stays at 0 until then.
  assign scan_out = 8'h00;

endmodule
