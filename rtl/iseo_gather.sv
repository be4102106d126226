// ====================================================================
// iseo_gather.sv
// SRAM capture registers and tap crossbar
// ====================================================================

module iseo_gather (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            scan_en,

  input  logic            issue,
  input  logic            issue_first,
  input  logic            issue_last,
  input  logic            issue_last_channel,
  input  logic [4:0]      issue_channel,

  input  logic [1:0]      read_quarter,
  input  logic            read_set,
  input  logic [3:0]      tap_enable,

  input  logic [8*32-1:0] hist_read_data,
  input  logic            weight_capture_enable,
  input  logic [2*64-1:0] weight_read_data,
  output logic [127:0]    weight_capture,

  output logic            last_read,

  output logic            tap_valid,
  output logic            tap_first,
  output logic            tap_last,
  output logic            tap_last_channel,
  output logic [4:0]      tap_channel,
  output logic [127:0]    tap_data,
  output logic [127:0]    tap_weights
);

  // Tag of a group: first, last, last channel, channel
  logic       valid_address;
  logic       valid_read;
  logic       valid_capture;
  logic [7:0] tag_address;
  logic [7:0] tag_read;
  logic [7:0] tag_capture;

  logic         capture_clock;
  logic         weight_clock;
  logic         tap_clock;
  logic [255:0] hist_capture;
  logic [31:0]  tap_word [4];

  // ------------------------------------------------------------------
  // Tag pipeline
  // ------------------------------------------------------------------

  // valid_address is loaded with the read pin registers, valid_read when
  // the banks sample them.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_address <= 1'b0;
      valid_read    <= 1'b0;
      valid_capture <= 1'b0;
      tap_valid     <= 1'b0;
    end else begin
      valid_address <= issue;
      valid_read    <= valid_address;
      valid_capture <= valid_read;
      tap_valid     <= valid_capture;
    end
  end

  always_ff @(posedge clk) begin
    tag_address <= {issue_first, issue_last, issue_last_channel, issue_channel};
    tag_read    <= tag_address;
  end

  assign last_read = valid_address && tag_address[6];

  // ------------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------------

  iseo_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    hist_capture <= hist_read_data;
    tag_capture  <= tag_read;
  end

  iseo_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_capture_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_capture <= weight_read_data;
  end

  // ------------------------------------------------------------------
  // Crossbar into the tap registers
  // ------------------------------------------------------------------

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_word[tap] = hist_capture[32*{2'(read_quarter - 2'(tap)), read_set} +: 32];
    end
  end

  iseo_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (valid_capture),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_data[32*tap +: 32] <= tap_enable[tap] ? tap_word[tap] : 32'd0;
    end
    tap_weights      <= weight_capture;
    tap_first        <= tag_capture[7];
    tap_last         <= tag_capture[6];
    tap_last_channel <= tag_capture[5];
    tap_channel      <= tag_capture[4:0];
  end

endmodule
