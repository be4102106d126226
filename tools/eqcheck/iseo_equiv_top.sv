// ====================================================================
// iseo_equiv_top.sv
// Block with aclk derived from clk, for sequential proofs
// ====================================================================

module iseo_equiv_top #(
  parameter int CORE_RESET_CYCLES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [31:0] feat_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  output logic        irq,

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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic       aclk_phase;
  logic       aclk;
  logic [3:0] low_cycles;
  logic       rst_n_applied;

  // aclk is clk divided by two with aligned rising edges. The gate cell
  // passes every other clk pulse, so both clocks rise at the same edge
  // and the proof keeps the 2:1 ratio that the register handshake needs.
  // The phase has no reset, so either parity of aclk against the resets
  // is covered.
  always_ff @(posedge clk) begin
    aclk_phase <= !aclk_phase;
  end

  sg13g2_slgcp_1 u_aclk_gate (
    .GATE (aclk_phase),
    .SCE  (1'b0),
    .CLK  (clk),
    .GCLK (aclk)
  );

  // A pulse on rst_n lasts at least CORE_RESET_CYCLES cycles
  assign rst_n_applied = rst_n && (low_cycles == 4'd0 || low_cycles >= 4'(CORE_RESET_CYCLES));

  always_ff @(posedge clk) begin
    if (rst_n_applied) begin
      low_cycles <= 4'd0;
    end else if (low_cycles < 4'(CORE_RESET_CYCLES)) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  iseo_tcn u_block (
    .clk         (clk),
    .rst_n       (rst_n_applied),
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

endmodule
