// ====================================================================
// iseo_requant.sv
// Scale buffer, scale multiply, rounding shift and saturation
// ====================================================================

module iseo_requant (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         scale_write,
  input  logic [1:0]   scale_row,
  input  logic [127:0] scale_data,

  input  logic         layer_start,
  input  logic [4:0]   shift,
  input  logic         relu,

  input  logic         finish_valid,
  input  logic [4:0]   finish_channel,

  input  logic         sum_valid,
  input  logic         sum_last_channel,
  input  logic [4:0]   sum_channel,
  input  logic [23:0]  sum,

  output logic         result_valid,
  output logic         result_last_channel,
  output logic [4:0]   result_channel,
  output logic [7:0]   result
);

  logic [127:0]       scale_rows [4];
  logic               scale_clock;
  logic [15:0]        scale;
  logic [4:0]         layer_shift;
  logic               layer_relu;
  logic [30:0]        layer_rounding;

  logic               partial_valid;
  logic               product_valid;
  logic               partial_clock;
  logic               product_clock;
  logic               result_clock;
  logic [5:0]         partial_tag;
  logic [5:0]         product_tag;
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_high;
  logic signed [39:0] product;
  logic signed [39:0] shifted;
  logic               above;
  logic               below;
  logic [7:0]         saturated;

  // ------------------------------------------------------------------
  // Scale buffer
  // ------------------------------------------------------------------

  // Row r holds the scales of channels 8r to 8r+7, little-endian
  for (genvar row = 0; row < 4; row++) begin : g_scale
    logic         row_clock;
    logic [127:0] row_scales;

    iseo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (scale_write && (scale_row == 2'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_scales <= scale_data;
    end

    assign scale_rows[row] = row_scales;
  end

  // The scale is taken with the channel's final sum, so the multiply
  // starts from a register.
  iseo_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (finish_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale <= scale_rows[finish_channel[4:3]][16*finish_channel[2:0] +: 16];
  end

  // ------------------------------------------------------------------
  // Layer settings
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (layer_start) begin
      layer_shift    <= shift;
      layer_relu     <= relu;
      layer_rounding <= (shift == 5'd0) ? 31'd0 : (31'd1 << (shift - 5'd1));
    end
  end

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
      product_valid <= partial_valid;
      result_valid  <= product_valid;
    end
  end

  // ------------------------------------------------------------------
  // Scale multiply, two 24 x 8 partial products
  // ------------------------------------------------------------------

  iseo_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low  <= $signed(sum) * $signed({1'b0, scale[7:0]});
    partial_high <= $signed(sum) * $signed(scale[15:8]);
    partial_tag  <= {sum_last_channel, sum_channel};
  end

  // ------------------------------------------------------------------
  // Sum of the partial products and the rounding constant
  // ------------------------------------------------------------------

  iseo_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product     <= (40'(partial_high) <<< 8) + 40'(partial_low) + $signed({9'd0, layer_rounding});
    product_tag <= partial_tag;
  end

  // ------------------------------------------------------------------
  // Shift, saturation and ReLU
  // ------------------------------------------------------------------

  assign shifted = product >>> layer_shift;
  assign above   = !shifted[39] && (shifted[38:7] != 32'd0);
  assign below   = shifted[39] && (shifted[38:7] != 32'hFFFF_FFFF);

  always_comb begin
    if (above) begin
      saturated = 8'h7F;
    end else if (below) begin
      saturated = 8'h80;
    end else begin
      saturated = shifted[7:0];
    end
    if (layer_relu && saturated[7]) begin
      saturated = 8'd0;
    end
  end

  iseo_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result              <= saturated;
    result_last_channel <= product_tag[5];
    result_channel      <= product_tag[4:0];
  end

endmodule
