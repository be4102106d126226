// ====================================================================
// iseo_ingress.sv
// Feature stream pin registers and frame buffer
// ====================================================================

module iseo_ingress (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        feat_valid,
  input  logic [31:0] feat_data,
  output logic        feat_ready,

  input  logic        accept_frames,
  input  logic [3:0]  frame_beats,
  output logic        frame_complete,
  output logic        frame_started,
  output logic        ingress_idle,
  input  logic        frame_release,
  input  logic [2:0]  read_beat,
  output logic [31:0] read_data
);

  logic        valid_pin;
  logic [31:0] data_pin;
  logic        ready_seen;
  logic        beat_taken;
  logic [3:0]  beat_count;
  logic [4:0]  beats_promised;
  logic        ready_next;
  logic [31:0] buffer_word [8];

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_pin  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_pin  <= feat_valid;
      ready_seen <= feat_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= feat_data;
  end

  // ------------------------------------------------------------------
  // Beat count and ready
  // ------------------------------------------------------------------

  // A beat is seen one cycle after its transfer, so ready counts the
  // beat that may be transferring at the coming edge as already taken.
  assign beat_taken     = valid_pin && ready_seen;
  assign beats_promised = {1'b0, beat_count} + {4'd0, beat_taken} + {4'd0, feat_ready};
  assign frame_started  = (beat_count != 4'd0) || beat_taken;
  assign ready_next     = (accept_frames || frame_started) && (beats_promised < {1'b0, frame_beats});
  assign frame_complete = (beat_count == frame_beats);
  assign ingress_idle   = (beat_count == 4'd0) && !beat_taken && !feat_ready;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= 4'd0;
      feat_ready <= 1'b0;
    end else begin
      feat_ready <= ready_next;
      if (frame_release) begin
        beat_count <= 4'd0;
      end else if (beat_taken) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame buffer
  // ------------------------------------------------------------------

  for (genvar beat = 0; beat < 8; beat++) begin : g_buffer
    logic        word_clock;
    logic [31:0] word;

    iseo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (beat_taken && (beat_count == 4'(beat))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= data_pin;
    end

    assign buffer_word[beat] = word;
  end

  assign read_data = buffer_word[read_beat];

endmodule
