// ====================================================================
// iseo_writeback.sv
// History writes, result FIFO and result port
// ====================================================================

module iseo_writeback (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            scan_en,

  input  logic            layer_start,
  input  logic            last_layer,
  input  logic [1:0]      write_quarter,
  input  logic            write_set,
  input  logic [8:0]      write_row_base,

  input  logic            result_valid,
  input  logic            result_last_channel,
  input  logic [4:0]      result_channel,
  input  logic [7:0]      result,

  input  logic            copy_write,
  input  logic [1:0]      copy_quarter,
  input  logic [8:0]      copy_row,
  input  logic [31:0]     copy_data,

  input  logic            clear_write,
  input  logic [8:0]      clear_address,

  input  logic            last_read,

  output logic [7:0]      hist_write_enable,
  output logic [8*9-1:0]  hist_write_address,
  output logic [8*32-1:0] hist_write_data,
  output logic [8*4-1:0]  hist_write_mask,

  input  logic            reserve,
  input  logic [3:0]      reserve_beats,
  output logic [4:0]      fifo_free,

  output logic            res_valid,
  input  logic            res_ready,
  output logic [31:0]     res_data,

  output logic            event_frame_done
);

  logic        layer_last;
  logic [1:0]  target_quarter;
  logic        target_set;
  logic [8:0]  target_row_base;

  logic        history_write;
  logic        push;
  logic [2:0]  target_bank;
  logic [7:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_mask;

  logic [23:0] pack;
  logic [31:0] fifo_word [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  reserve_pointer;
  logic        fifo_empty;
  logic        output_load;

  // ------------------------------------------------------------------
  // Layer settings
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (layer_start) begin
      layer_last      <= last_layer;
      target_quarter  <= write_quarter;
      target_set      <= write_set;
      target_row_base <= write_row_base;
    end
  end

  // ------------------------------------------------------------------
  // History write pin registers
  // ------------------------------------------------------------------

  assign history_write = result_valid && !layer_last;
  assign target_bank   = {target_quarter, target_set};

  // Clear, frame copy and channel results never meet in one cycle
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_enable[bank] = clear_write
                        || (copy_write && (3'(bank) == {copy_quarter, 1'b0}))
                        || (history_write && (3'(bank) == target_bank));
    end
    if (clear_write) begin
      write_address = clear_address;
      write_data    = 32'd0;
      write_mask    = 4'hF;
    end else if (copy_write) begin
      write_address = copy_row;
      write_data    = copy_data;
      write_mask    = 4'hF;
    end else begin
      write_address = target_row_base + {6'd0, result_channel[4:2]};
      write_data    = {4{result}};
      write_mask    = 4'b0001 << result_channel[1:0];
    end
  end

  // No reset on SRAM pin registers. The enables are forced low while the
  // core reset is taken, so a reset never starts a write.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      hist_write_enable[bank]          <= rst_core_n && write_enable[bank];
      hist_write_address[9*bank +: 9]  <= write_address;
      hist_write_data[32*bank +: 32]   <= write_data;
      hist_write_mask[4*bank +: 4]     <= write_mask;
    end
  end

  // ------------------------------------------------------------------
  // Write latency
  // ------------------------------------------------------------------

  // The bank samples a channel's history write ten cycles after it
  // sampled the channel's last tap read (twelve at most). A core reset
  // in between flushes the channel, so that read is not checked.
  property history_write_latency;
    @(posedge clk) disable iff (!rst_core_n)
    ($past(last_read && !layer_last, 10)
     && $past(rst_core_n, 1) && $past(rst_core_n, 2) && $past(rst_core_n, 3)
     && $past(rst_core_n, 4) && $past(rst_core_n, 5) && $past(rst_core_n, 6)
     && $past(rst_core_n, 7) && $past(rst_core_n, 8) && $past(rst_core_n, 9)
     && $past(rst_core_n, 10))
    |-> (hist_write_enable != 8'd0);
  endproperty

  assert property (history_write_latency)
    else $error("history write not sampled 10 cycles after the last tap read");

  // ------------------------------------------------------------------
  // Result packing
  // ------------------------------------------------------------------

  assign push = result_valid && layer_last && (result_channel[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (result_valid && layer_last && (result_channel[1:0] == 2'(lane))) begin
        pack[8*lane +: 8] <= result;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result FIFO
  // ------------------------------------------------------------------

  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo
    logic        entry_clock;
    logic [31:0] entry_word;

    iseo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {result, pack};
    end

    assign fifo_word[entry] = entry_word;
  end

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_free  = 5'd16 - (reserve_pointer - read_pointer);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer    <= 5'd0;
      reserve_pointer  <= 5'd0;
      event_frame_done <= 1'b0;
    end else begin
      event_frame_done <= push && result_last_channel;
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (reserve) begin
        reserve_pointer <= reserve_pointer + {1'b0, reserve_beats};
      end
    end
  end

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  // res_ready drives only this load enable and the read pointer
  assign output_load = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res_valid    <= 1'b0;
      res_data     <= 32'd0;
      read_pointer <= 5'd0;
    end else if (output_load) begin
      res_valid <= !fifo_empty;
      if (!fifo_empty) begin
        res_data     <= fifo_word[read_pointer[3:0]];
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

endmodule
