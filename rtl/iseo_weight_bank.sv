// ====================================================================
// iseo_weight_bank.sv
// Weight bank, single-port 512 x 64 SRAM
// ====================================================================

module iseo_weight_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  // Byte mask to bit mask
  for (genvar index = 0; index < 8; index++) begin : g_mask
    assign bit_mask[8*index +: 8] = {8{write_mask[index]}};
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
