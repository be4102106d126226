// ====================================================================
// iseo_tap_agu.sv
// Tap pointers, row address and bank selects
// ====================================================================

module iseo_tap_agu (
  input  logic            clk,
  input  logic            rst_core_n,

  input  logic            pointer_clear,
  input  logic            pointer_advance,
  input  logic [3:0]      layer,
  input  logic [6:0]      dilation,

  input  logic            setup,
  input  logic [3:0]      group_count,
  input  logic [3:0]      next_group_count,
  input  logic [2:0]      taps,
  input  logic [16*9-1:0] region_base,

  input  logic            issue,
  input  logic [2:0]      group,
  output logic [8:0]      row_address,

  output logic [1:0]      read_quarter,
  output logic            read_set,
  output logic [3:0]      tap_enable,
  output logic [1:0]      write_quarter,
  output logic            write_set,
  output logic [8:0]      write_row_base,

  output logic [7:0]      hist_read_enable,
  output logic [8*9-1:0]  hist_read_address
);

  logic [1:0] quarter [16];
  logic [5:0] offset [16];

  logic [3:0] next_layer;
  logic [1:0] current_quarter;
  logic [5:0] current_offset;
  logic       offset_wrap;
  logic [8:0] read_row_base;
  logic [7:0] bank_mask;
  logic [7:0] bank_mask_next;

  assign next_layer      = layer + 4'd1;
  assign current_quarter = quarter[layer];
  assign current_offset  = offset[layer];

  // ------------------------------------------------------------------
  // Layer pointers
  // ------------------------------------------------------------------

  // Slot t mod 4d of a layer sits in quarter floor(slot / d) at offset
  // slot mod d, so one pointer per layer serves all four taps.
  assign offset_wrap = ({1'b0, current_offset} == dilation - 7'd1);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (pointer_clear) begin
        quarter[entry] <= 2'd0;
        offset[entry]  <= 6'd0;
      end else if (pointer_advance && (layer == 4'(entry))) begin
        if (offset_wrap) begin
          quarter[entry] <= current_quarter + 2'd1;
          offset[entry]  <= 6'd0;
        end else begin
          offset[entry]  <= current_offset + 6'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Layer setup
  // ------------------------------------------------------------------

  // Tap k of the layer reads quarter (q - k) mod 4 of its own bank set
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_mask_next[bank] = (bank[0] == layer[0]) && ({1'b0, 2'(current_quarter - 2'(bank >> 1))} < taps);
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      read_row_base  <= region_base[9*layer +: 9] + 9'(current_offset * group_count);
      read_quarter   <= current_quarter;
      read_set       <= layer[0];
      write_row_base <= region_base[9*next_layer +: 9] + 9'(offset[next_layer] * next_group_count);
      write_quarter  <= quarter[next_layer];
      write_set      <= next_layer[0];
      bank_mask      <= bank_mask_next;
      for (int tap = 0; tap < 4; tap++) begin
        tap_enable[tap] <= (3'(tap) < taps);
      end
    end
  end

  // ------------------------------------------------------------------
  // Read pin registers
  // ------------------------------------------------------------------

  assign row_address = read_row_base + {6'd0, group};

  // No reset on SRAM pin registers. The enables are forced low while the
  // core reset is taken, so a reset never starts an access.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      hist_read_enable[bank]        <= rst_core_n && issue && bank_mask[bank];
      hist_read_address[9*bank +: 9] <= row_address;
    end
  end

endmodule
