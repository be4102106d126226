// ====================================================================
// iseo_mac.sv
// Sixteen int8 products, adder tree and accumulator
// ====================================================================

module iseo_mac #(
  parameter int MAC_COLS = 16
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic         tap_last,
  input  logic         tap_last_channel,
  input  logic [4:0]   tap_channel,
  input  logic [127:0] tap_data,
  input  logic [127:0] tap_weights,

  output logic         finish_valid,
  output logic [4:0]   finish_channel,

  output logic         sum_valid,
  output logic         sum_last_channel,
  output logic [4:0]   sum_channel,
  output logic [23:0]  sum
);

  if (MAC_COLS != 16) begin : g_unsupported
    $fatal(1, "iseo_mac: MAC_COLS = %0d is not implemented, only 16", MAC_COLS);
  end

  logic              product_valid;
  logic              partial_valid;
  logic              product_clock;
  logic              partial_clock;
  logic              sum_clock;
  logic [7:0]        product_tag;
  logic [7:0]        partial_tag;
  logic signed [15:0] product [16];
  logic signed [17:0] partial [4];
  logic signed [19:0] group_sum;

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      partial_valid <= product_valid;
      sum_valid     <= finish_valid;
    end
  end

  // ------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------

  iseo_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  // Product 4k+i is input channel 4g+i of tap k
  always_ff @(posedge product_clock) begin
    for (int index = 0; index < 16; index++) begin
      product[index] <= $signed(tap_data[8*index +: 8]) * $signed(tap_weights[8*index +: 8]);
    end
    product_tag <= {tap_first, tap_last, tap_last_channel, tap_channel};
  end

  // ------------------------------------------------------------------
  // Adder tree, first half
  // ------------------------------------------------------------------

  iseo_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int tap = 0; tap < 4; tap++) begin
      partial[tap] <= 18'(product[4*tap]) + 18'(product[4*tap+1]) + 18'(product[4*tap+2]) + 18'(product[4*tap+3]);
    end
    partial_tag <= product_tag;
  end

  // ------------------------------------------------------------------
  // Adder tree, second half, and accumulator
  // ------------------------------------------------------------------

  // The channel that completes at the coming edge
  assign finish_valid   = partial_valid && partial_tag[6];
  assign finish_channel = partial_tag[4:0];

  assign group_sum = 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);

  iseo_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (partial_tag[7]) begin
      sum <= 24'(group_sum);
    end else begin
      sum <= sum + 24'(group_sum);
    end
    sum_last_channel <= partial_tag[5];
    sum_channel      <= partial_tag[4:0];
  end

endmodule
