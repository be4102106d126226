// ====================================================================
// iseo_reset_sync.sv
// Reset synchronizer with scan bypass
// ====================================================================

module iseo_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Neither stage has an asynchronous reset, so the reset asserts and
  // releases only at clock edges and no register changes between them.
  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  // Scan bypass
  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
