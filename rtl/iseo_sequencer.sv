// ====================================================================
// iseo_sequencer.sv
// Engine state, pass and layer loops, weight port
// ====================================================================

module iseo_sequencer (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             ctrl_enable,
  input  logic             stop_request,
  input  logic [3:0]       cfg_layers_m1,
  input  logic [3:0]       input_groups,
  input  logic [16*64-1:0] desc_table,
  output logic             status_busy,
  output logic             status_running,
  output logic             status_clearing,
  output logic             status_config_error,
  output logic             event_error,

  input  logic             wmem_request,
  input  logic             wmem_write,
  input  logic [8:0]       wmem_row,
  input  logic [1:0]       wmem_word,
  input  logic [31:0]      wmem_wdata,
  input  logic [3:0]       wmem_wstrb,
  output logic             wmem_rvalid,
  output logic [31:0]      wmem_rdata,

  output logic             check_start,
  input  logic             check_done,
  input  logic             check_error,

  output logic             accept_frames,
  output logic [3:0]       frame_beats,
  input  logic             frame_complete,
  input  logic             frame_started,
  input  logic             ingress_idle,
  output logic             frame_release,

  output logic             pointer_clear,
  output logic             pointer_advance,
  output logic [3:0]       layer,
  output logic [6:0]       dilation,
  output logic             agu_setup,
  output logic [3:0]       group_count,
  output logic [3:0]       next_group_count,
  output logic [2:0]       taps,
  output logic             issue,
  output logic [2:0]       group,

  output logic             issue_first,
  output logic             issue_last,
  output logic             issue_last_channel,
  output logic [4:0]       issue_channel,

  output logic             layer_start,
  output logic             last_layer,
  output logic [4:0]       shift,
  output logic             relu,

  output logic             copy_write,
  output logic             clear_write,
  output logic [8:0]       clear_address,

  input  logic [4:0]       fifo_free,
  output logic             reserve,
  output logic [3:0]       reserve_beats,

  output logic [1:0]       weight_enable,
  output logic [1:0]       weight_write_enable,
  output logic [1:0]       weight_read_enable,
  output logic [2*9-1:0]   weight_address,
  output logic [2*32-1:0]  weight_data,
  output logic [2*8-1:0]   weight_mask,
  output logic             weight_capture_enable,
  input  logic [127:0]     weight_capture,
  output logic             scale_write,
  output logic [1:0]       scale_row
);

  // ------------------------------------------------------------------
  // Engine states
  // ------------------------------------------------------------------

  localparam logic [2:0] STOPPED  = 3'd0;
  localparam logic [2:0] CHECKING = 3'd1;
  localparam logic [2:0] CLEARING = 3'd2;
  localparam logic [2:0] RUNNING  = 3'd3;
  localparam logic [2:0] FAILED   = 3'd4;

  // Cycles counted from the last read of a layer. The read pin registers
  // of the next layer load at GAP_ISSUE + 1, so its first read follows
  // the bank's sample of the last history write (10 cycles after the
  // last read). Scales are read from GAP_SCALE on, after the last channel
  // has taken its scale 5 cycles after its read.
  localparam logic [3:0] GAP_LOAD  = 4'd2;
  localparam logic [3:0] GAP_SETUP = 4'd3;
  localparam logic [3:0] GAP_SCALE = 4'd3;
  localparam logic [3:0] GAP_COPY  = 4'd4;
  localparam logic [3:0] GAP_ISSUE = 4'd9;
  localparam logic [3:0] GAP_DRAIN = 4'd11;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        stop_pending;
  logic        engine_idle;
  logic        enter_running;

  // Pass control
  logic        in_pass;
  logic        issuing;
  logic        copying;
  logic        copy_done;
  logic [3:0]  gap;
  logic [4:0]  channel;
  logic [8:0]  weight_row;
  logic [2:0]  scale_count;

  // Layer registers
  logic [3:0]  output_beats;
  logic [8:0]  weight_base;
  logic [8:0]  scale_base;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load_layer;
  logic        group_end;
  logic        channel_end;
  logic        issue_end;
  logic [2:0]  scale_rows;
  logic        scales_loaded;
  logic        prefetch;
  logic        copy_start;
  logic        copy_end;
  logic        start_issue;

  // Weight port
  logic        engine_read;
  logic [8:0]  engine_address;
  logic [2:0]  scale_tag [3];
  logic [2:0]  wmem_tag [3];

  // ------------------------------------------------------------------
  // Engine state
  // ------------------------------------------------------------------

  // A pass, its pipeline and every accepted beat finish before a stop
  assign engine_idle = !in_pass && (gap >= GAP_DRAIN) && ingress_idle;

  always_comb begin
    state_next = state;
    case (state)
      STOPPED: begin
        if (ctrl_enable) begin
          state_next = CHECKING;
        end
      end
      CHECKING: begin
        if (check_done) begin
          if (check_error) begin
            state_next = FAILED;
          end else if (stop_pending) begin
            state_next = STOPPED;
          end else begin
            state_next = CLEARING;
          end
        end
      end
      CLEARING: begin
        if (clear_address == 9'd511) begin
          state_next = stop_pending ? STOPPED : RUNNING;
        end
      end
      RUNNING: begin
        if (stop_pending && engine_idle) begin
          state_next = STOPPED;
        end
      end
      default: begin
        // FAILED
        if (!ctrl_enable) begin
          state_next = STOPPED;
        end
      end
    endcase
  end

  assign check_start   = (state == STOPPED) && ctrl_enable;
  assign pointer_clear = check_start;
  assign enter_running = (state == CLEARING) && (state_next == RUNNING);
  assign clear_write   = (state == CLEARING);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= STOPPED;
      stop_pending  <= 1'b0;
      clear_address <= 9'd0;
      event_error   <= 1'b0;
    end else begin
      state       <= state_next;
      event_error <= (state == CHECKING) && check_done && check_error;
      if (state == STOPPED) begin
        stop_pending <= 1'b0;
      end else if (stop_request) begin
        stop_pending <= 1'b1;
      end
      if (state == CLEARING) begin
        clear_address <= clear_address + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign status_busy         = (state == CHECKING) || (state == CLEARING) || in_pass || (gap < GAP_DRAIN) || frame_started;
  assign status_running      = (state == RUNNING);
  assign status_clearing     = (state == CLEARING);
  assign status_config_error = (state == FAILED);
  assign accept_frames       = (state == RUNNING) && !stop_pending;
  assign frame_beats         = input_groups;

  // ------------------------------------------------------------------
  // Layer registers
  // ------------------------------------------------------------------

  assign descriptor = desc_table[64*layer +: 64];
  assign load_layer = (gap == GAP_LOAD);

  always_ff @(posedge clk) begin
    if (load_layer) begin
      output_beats     <= descriptor[5:2];
      taps             <= descriptor[10:8];
      dilation         <= descriptor[22:16];
      shift            <= descriptor[28:24];
      relu             <= descriptor[31];
      weight_base      <= descriptor[40:32];
      scale_base       <= descriptor[56:48];
      last_layer       <= (layer == cfg_layers_m1);
      group_count      <= (layer == 4'd0) ? input_groups : output_beats;
    end
  end

  assign next_group_count = output_beats;
  assign agu_setup        = (gap == GAP_SETUP);
  assign scale_rows       = 3'((output_beats + 4'd1) >> 1);
  assign scales_loaded    = (scale_count == scale_rows);
  assign reserve_beats    = output_beats;

  // ------------------------------------------------------------------
  // Loops
  // ------------------------------------------------------------------

  assign group_end   = ({1'b0, group} == group_count - 4'd1);
  assign channel_end = (channel == {output_beats[2:0] - 3'd1, 2'b11});
  assign issue       = issuing;
  assign issue_end   = issuing && group_end && channel_end;
  assign prefetch    = (state == RUNNING) && (gap >= GAP_SCALE) && !scales_loaded;
  assign copy_start  = (state == RUNNING) && !in_pass && frame_complete && (gap >= GAP_COPY);
  assign copy_end    = copying && group_end;
  assign copy_write  = copying;

  // The first read of layer 0 may follow the last copy write by one cycle
  assign start_issue = !issuing
                    && (gap >= GAP_ISSUE)
                    && scales_loaded
                    && ((layer != 4'd0) || copy_done || copy_end)
                    && (!last_layer || (fifo_free >= {1'b0, output_beats}));

  assign issue_first        = (group == 3'd0);
  assign issue_last         = group_end;
  assign issue_last_channel = channel_end;
  assign issue_channel      = channel;

  assign layer_start     = issuing && (channel == 5'd0) && (group == 3'd0);
  assign reserve         = layer_start && last_layer;
  assign pointer_advance = issue_end;
  assign frame_release   = copy_end;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_pass     <= 1'b0;
      issuing     <= 1'b0;
      copying     <= 1'b0;
      copy_done   <= 1'b0;
      gap         <= 4'd15;
      layer       <= 4'd0;
      channel     <= 5'd0;
      group       <= 3'd0;
      weight_row  <= 9'd0;
      scale_count <= 3'd0;
    end else begin
      // Gap counter
      if (issue_end || enter_running) begin
        gap <= 4'd0;
      end else if (gap != 4'd15) begin
        gap <= gap + 4'd1;
      end

      // Scale prefetch
      if (issue_end || enter_running) begin
        scale_count <= 3'd0;
      end else if (prefetch) begin
        scale_count <= scale_count + 3'd1;
      end

      // Frame copy
      if (copy_start) begin
        in_pass <= 1'b1;
        copying <= 1'b1;
      end
      if (copy_end) begin
        copying   <= 1'b0;
        copy_done <= 1'b1;
      end

      // Group and channel
      if (copying || issuing) begin
        group <= group_end ? 3'd0 : group + 3'd1;
      end
      if (issuing && group_end) begin
        channel <= channel_end ? 5'd0 : channel + 5'd1;
      end

      // Layer issue
      if (start_issue) begin
        issuing    <= 1'b1;
        copy_done  <= 1'b0;
        weight_row <= weight_base;
      end else if (issuing) begin
        weight_row <= weight_row + 9'd1;
      end
      if (issue_end) begin
        issuing <= 1'b0;
        layer   <= last_layer ? 4'd0 : layer + 4'd1;
        if (last_layer) begin
          in_pass <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Weight port
  // ------------------------------------------------------------------

  // Row (WEIGHT_BASE + o*G + g) mod 512 is a counter from WEIGHT_BASE
  assign engine_read    = issuing || prefetch;
  assign engine_address = issuing ? weight_row : scale_base + {6'd0, scale_count};

  // No reset on SRAM pin registers. The enables are forced low while the
  // core reset is taken, so a reset never starts an access.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      weight_enable[bank]       <= rst_core_n && (engine_read || (wmem_request && (wmem_word[1] == 1'(bank))));
      weight_write_enable[bank] <= rst_core_n && wmem_request && wmem_write && (wmem_word[1] == 1'(bank));
      weight_read_enable[bank]  <= rst_core_n && (engine_read || (wmem_request && !wmem_write && (wmem_word[1] == 1'(bank))));
      weight_address[9*bank +: 9] <= engine_read ? engine_address : wmem_row;
      weight_data[32*bank +: 32]  <= wmem_wdata;
      weight_mask[8*bank +: 8]    <= wmem_word[0] ? {wmem_wstrb, 4'd0} : {4'd0, wmem_wstrb};
    end
  end

  // Reads are captured two edges after the pin registers load, and the
  // scale buffer and the read data take them one edge later.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      weight_capture_enable <= 1'b0;
      scale_tag[0]          <= 3'd0;
      scale_tag[1]          <= 3'd0;
      scale_tag[2]          <= 3'd0;
      wmem_tag[0]           <= 3'd0;
      wmem_tag[1]           <= 3'd0;
      wmem_tag[2]           <= 3'd0;
      wmem_rvalid           <= 1'b0;
    end else begin
      weight_capture_enable <= weight_read_enable != 2'd0;
      scale_tag[0]          <= {prefetch, scale_count[1:0]};
      scale_tag[1]          <= scale_tag[0];
      scale_tag[2]          <= scale_tag[1];
      wmem_tag[0]           <= {wmem_request && !wmem_write, wmem_word};
      wmem_tag[1]           <= wmem_tag[0];
      wmem_tag[2]           <= wmem_tag[1];
      wmem_rvalid           <= wmem_tag[2][2];
    end
  end

  assign scale_write = scale_tag[2][2];
  assign scale_row   = scale_tag[2][1:0];

  always_ff @(posedge clk) begin
    if (wmem_tag[2][2]) begin
      wmem_rdata <= weight_capture[32*wmem_tag[2][1:0] +: 32];
    end
  end

endmodule
