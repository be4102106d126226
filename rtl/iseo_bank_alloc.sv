// ====================================================================
// iseo_bank_alloc.sv
// Network checks and history region bases
// ====================================================================

module iseo_bank_alloc (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             start,
  input  logic [3:0]       cfg_layers_m1,
  input  logic [5:0]       cfg_in_channels,
  input  logic [16*64-1:0] desc_table,

  output logic             done,
  output logic             config_error,
  output logic [16*9-1:0]  region_base
);

  logic        active;
  logic [3:0]  index;
  logic [3:0]  previous_index;
  logic [5:0]  layer_outputs;
  logic [2:0]  layer_taps;
  logic [6:0]  layer_dilation;
  logic [3:0]  layer_groups;
  logic        field_fault;

  logic        placing;
  logic [3:0]  place_index;
  logic        place_in_use;
  logic        place_fault;
  logic [10:0] region_size;
  logic [9:0]  set_fill [2];
  logic [11:0] fill_next;

  function automatic logic channels_valid(input logic [5:0] channels);
    return (channels[1:0] == 2'd0) && (channels != 6'd0) && (channels <= 6'd32);
  endfunction

  // ------------------------------------------------------------------
  // Stage 1, fields and region size of one layer
  // ------------------------------------------------------------------

  assign previous_index = index - 4'd1;
  assign layer_outputs  = desc_table[64*index +: 6];
  assign layer_taps     = desc_table[64*index+8 +: 3];
  assign layer_dilation = desc_table[64*index+16 +: 7];
  assign layer_groups   = (index == 4'd0) ? cfg_in_channels[5:2] : desc_table[64*previous_index+2 +: 4];

  assign field_fault = !channels_valid(layer_outputs)
                    || (layer_taps == 3'd0)
                    || (layer_taps > 3'd4)
                    || (layer_dilation == 7'd0)
                    || (layer_dilation > 7'd64);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active  <= 1'b0;
      index   <= 4'd0;
      placing <= 1'b0;
    end else begin
      placing <= active;
      if (start) begin
        active <= 1'b1;
        index  <= 4'd0;
      end else if (active) begin
        index <= index + 4'd1;
        if (index == 4'd15) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    place_index  <= index;
    place_in_use <= (index <= cfg_layers_m1);
    place_fault  <= field_fault;
    region_size  <= layer_dilation * layer_groups;
  end

  // ------------------------------------------------------------------
  // Stage 2, region base and capacity of the bank set
  // ------------------------------------------------------------------

  // Consecutive layers use different sets, so a set's fill is always up
  // to date when its next layer reaches this stage.
  assign fill_next = {2'd0, set_fill[place_index[0]]} + {1'b0, region_size};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done         <= 1'b0;
      config_error <= 1'b0;
      set_fill[0]  <= 10'd0;
      set_fill[1]  <= 10'd0;
    end else begin
      done <= placing && (place_index == 4'd15);
      if (start) begin
        config_error <= !channels_valid(cfg_in_channels);
        set_fill[0]  <= 10'd0;
        set_fill[1]  <= 10'd0;
      end else if (placing && place_in_use) begin
        set_fill[place_index[0]] <= fill_next[9:0];
        if (place_fault || (fill_next > 12'd512)) begin
          config_error <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Region bases
  // ------------------------------------------------------------------

  for (genvar entry = 0; entry < 16; entry++) begin : g_base
    logic [8:0] base;

    always_ff @(posedge clk) begin
      if (placing && place_in_use && (place_index == 4'(entry))) begin
        base <= set_fill[place_index[0]][8:0];
      end
    end

    assign region_base[9*entry +: 9] = base;
  end

endmodule
