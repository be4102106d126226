// ====================================================================
// iseo_regs.sv
// Register file, descriptor table and weight access
// ====================================================================

module iseo_regs (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             rst_axi_n,
  input  logic             scan_en,

  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             response_toggle,
  output logic             response_error,
  output logic [31:0]      response_rdata,

  output logic             ctrl_enable,
  output logic             stop_request,
  output logic [3:0]       cfg_layers_m1,
  output logic [5:0]       cfg_in_channels,
  output logic [16*64-1:0] desc_table,
  input  logic             status_busy,
  input  logic             status_running,
  input  logic             status_clearing,
  input  logic             status_config_error,
  input  logic             event_frame_done,
  input  logic             event_error,
  output logic             irq,

  output logic             wmem_request,
  output logic             wmem_write,
  output logic [8:0]       wmem_row,
  output logic [1:0]       wmem_word,
  output logic [31:0]      wmem_wdata,
  output logic [3:0]       wmem_wstrb,
  input  logic             wmem_rvalid,
  input  logic [31:0]      wmem_rdata
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h15E0_7C01;

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_CTRL        = 3'd1;
  localparam logic [2:0] INDEX_CONFIG      = 3'd2;
  localparam logic [2:0] INDEX_STATUS      = 3'd3;
  localparam logic [2:0] INDEX_IRQ_STATUS  = 3'd4;
  localparam logic [2:0] INDEX_IRQ_ENABLE  = 3'd5;
  localparam logic [2:0] INDEX_FRAME_COUNT = 3'd6;

  localparam logic [8:0] DESCRIPTOR_BLOCK = 9'h002;
  localparam logic [2:0] WEIGHT_BLOCK     = 3'b001;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic        core_reset_first;
  logic        core_reset_second;
  logic        axi_reset_seen;
  logic        core_blocked;
  logic        axi_blocked;
  logic        toggle_clear;

  logic        request_seen;
  logic        request_pending;
  logic        accept;
  logic        read_waiting;
  logic        read_silent;
  logic        read_done;
  logic        respond_now;
  logic        respond_late;

  logic        register_block;
  logic [2:0]  register_index;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_config;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_frame_count;
  logic        hit_descriptor;
  logic        hit_weight;
  logic        mapped;
  logic        locked;
  logic        restricted;
  logic        access_error;
  logic        access_ok;
  logic        write_ok;
  logic        weight_access;
  logic        weight_read;
  logic [31:0] read_value;

  logic        ctrl_write;
  logic        config_write_low;
  logic        config_write_high;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic        config_enable;
  logic        config_clk;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_next;
  logic [31:0] frame_count;

  logic [4:0]  descriptor_index;
  logic        descriptor_write;
  logic [31:0] descriptor_word_write;
  logic [31:0] descriptor_words [32];

  // ------------------------------------------------------------------
  // Reset views
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    core_reset_first  <= !rst_core_n;
    core_reset_second <= core_reset_first;
    axi_reset_seen    <= !rst_axi_n;
  end

  // Detection stays blocked for one clk cycle after the AXI reset ends
  // and for two after the core reset ends, while the toggles are cleared.
  assign core_blocked = !rst_core_n || core_reset_first || core_reset_second;
  assign axi_blocked  = !rst_axi_n || axi_reset_seen;
  assign toggle_clear = axi_blocked || core_reset_second;

  // ------------------------------------------------------------------
  // Request detection
  // ------------------------------------------------------------------

  assign request_pending = request_toggle != request_seen;
  assign accept          = request_pending && !read_waiting && !core_blocked && !axi_blocked;

  // Address decode
  assign register_block   = request_address[15:5] == 11'd0;
  assign register_index   = request_address[4:2];
  assign hit_id           = register_block && (register_index == INDEX_ID);
  assign hit_ctrl         = register_block && (register_index == INDEX_CTRL);
  assign hit_config       = register_block && (register_index == INDEX_CONFIG);
  assign hit_status       = register_block && (register_index == INDEX_STATUS);
  assign hit_irq_status   = register_block && (register_index == INDEX_IRQ_STATUS);
  assign hit_irq_enable   = register_block && (register_index == INDEX_IRQ_ENABLE);
  assign hit_frame_count  = register_block && (register_index == INDEX_FRAME_COUNT);
  assign hit_descriptor   = request_address[15:7] == DESCRIPTOR_BLOCK;
  assign hit_weight       = request_address[15:13] == WEIGHT_BLOCK;
  assign descriptor_index = request_address[6:2];

  // Access rules
  assign mapped       = hit_id || hit_ctrl || hit_config || hit_status || hit_irq_status
                     || hit_irq_enable || hit_frame_count || hit_descriptor || hit_weight;
  assign locked       = ctrl_enable || status_busy;
  assign restricted   = hit_descriptor || hit_weight || (hit_config && request_write);
  assign access_error = !mapped || (restricted && locked);
  assign access_ok    = accept && !access_error;
  assign write_ok     = access_ok && request_write;

  assign weight_access = access_ok && hit_weight;
  assign weight_read   = weight_access && !request_write;

  // Byte writes
  assign ctrl_write        = write_ok && hit_ctrl && request_wstrb[0];
  assign config_write_low  = write_ok && hit_config && request_wstrb[0];
  assign config_write_high = write_ok && hit_config && request_wstrb[1];
  assign irq_status_write  = write_ok && hit_irq_status && request_wstrb[0];
  assign irq_enable_write  = write_ok && hit_irq_enable && request_wstrb[0];
  assign descriptor_write  = write_ok && hit_descriptor;

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    if (hit_descriptor) begin
      read_value = descriptor_words[descriptor_index];
    end else if (register_block) begin
      case (register_index)
        INDEX_ID:          read_value = ID_VALUE;
        INDEX_CTRL:        read_value = {31'd0, ctrl_enable};
        INDEX_CONFIG:      read_value = {18'd0, cfg_in_channels, 4'd0, cfg_layers_m1};
        INDEX_STATUS:      read_value = {28'd0, status_config_error, status_clearing, status_running, status_busy};
        INDEX_IRQ_STATUS:  read_value = {30'd0, irq_status};
        INDEX_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
        INDEX_FRAME_COUNT: read_value = frame_count;
        default:           read_value = 32'd0;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Response to the AXI side
  // ------------------------------------------------------------------

  assign read_done    = read_waiting && wmem_rvalid;
  assign respond_now  = accept && !weight_read;
  assign respond_late = read_done && !read_silent && !axi_blocked;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen   <= 1'b0;
      read_waiting   <= 1'b0;
      read_silent    <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end else begin
      if (toggle_clear) begin
        request_seen <= 1'b0;
      end else if (accept) begin
        request_seen <= request_toggle;
      end

      if (weight_read) begin
        read_waiting <= 1'b1;
      end else if (read_done) begin
        read_waiting <= 1'b0;
      end

      // A weight read cut by an AXI reset completes without a response
      if (read_done) begin
        read_silent <= 1'b0;
      end else if (read_waiting && axi_blocked) begin
        read_silent <= 1'b1;
      end

      if (respond_now) begin
        response_error <= access_error;
        response_rdata <= (access_error || request_write) ? 32'd0 : read_value;
      end else if (respond_late) begin
        response_error <= 1'b0;
        response_rdata <= wmem_rdata;
      end
    end
  end

  // The response toggle has no asynchronous reset. It is cleared at the
  // third clk edge after the core reset is taken, one edge after the
  // latest aclk edge at which the AXI side starts to block detection.
  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      response_toggle <= 1'b0;
    end else if (respond_now || respond_late) begin
      response_toggle <= !response_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Weight memory access
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wmem_request <= 1'b0;
      wmem_write   <= 1'b0;
      wmem_row     <= 9'd0;
      wmem_word    <= 2'd0;
      wmem_wdata   <= 32'd0;
      wmem_wstrb   <= 4'd0;
    end else begin
      wmem_request <= weight_access;
      if (weight_access) begin
        wmem_write <= request_write;
        wmem_row   <= request_address[12:4];
        wmem_word  <= request_address[3:2];
        wmem_wdata <= request_wdata;
        wmem_wstrb <= request_wstrb;
      end
    end
  end

  // ------------------------------------------------------------------
  // Control, status and interrupts
  // ------------------------------------------------------------------

  // A new event wins over a clear in the same cycle
  assign irq_status_next[0] = event_frame_done || (irq_status[0] && !(irq_status_write && request_wdata[0]));
  assign irq_status_next[1] = event_error || (irq_status[1] && !(irq_status_write && request_wdata[1]));
  assign irq_enable_next    = irq_enable_write ? request_wdata[1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_enable  <= 1'b0;
      stop_request <= 1'b0;
      irq_status   <= 2'd0;
      irq          <= 1'b0;
      frame_count  <= 32'd0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= request_wdata[0];
      end
      stop_request <= ctrl_write && !request_wdata[0];
      irq_status   <= irq_status_next;
      irq          <= |(irq_status_next & irq_enable_next);
      if (event_frame_done) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers, clock gated
  // ------------------------------------------------------------------

  // The gates open while the reset is taken, so that these registers also
  // reset at a clock edge. A simulation from a random start can begin with
  // the reset already low, and an edge-triggered model never sees it fall.
  assign config_enable = config_write_low || config_write_high || irq_enable_write || !rst_core_n;

  iseo_clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_layers_m1   <= 4'd0;
      cfg_in_channels <= 6'd0;
      irq_enable      <= 2'd0;
    end else begin
      if (config_write_low) begin
        cfg_layers_m1 <= request_wdata[3:0];
      end
      if (config_write_high) begin
        cfg_in_channels <= request_wdata[13:8];
      end
      if (irq_enable_write) begin
        irq_enable <= request_wdata[1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Descriptor table, one clock gate per layer
  // ------------------------------------------------------------------

  assign descriptor_word_write = descriptor_write ? (32'd1 << descriptor_index) : 32'd0;

  for (genvar layer = 0; layer < 16; layer++) begin : g_layer
    logic       write_a;
    logic       write_b;
    logic       layer_clk;
    logic [5:0] cout;
    logic [2:0] taps;
    logic [6:0] dilation;
    logic [4:0] shift;
    logic       relu;
    logic [8:0] weight_base;
    logic [8:0] scale_base;

    assign write_a = descriptor_word_write[2*layer];
    assign write_b = descriptor_word_write[2*layer+1];

    iseo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_a || write_b || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        cout        <= 6'd0;
        taps        <= 3'd0;
        dilation    <= 7'd0;
        shift       <= 5'd0;
        relu        <= 1'b0;
        weight_base <= 9'd0;
        scale_base  <= 9'd0;
      end else begin
        if (write_a && request_wstrb[0]) begin
          cout <= request_wdata[5:0];
        end
        if (write_a && request_wstrb[1]) begin
          taps <= request_wdata[10:8];
        end
        if (write_a && request_wstrb[2]) begin
          dilation <= request_wdata[22:16];
        end
        if (write_a && request_wstrb[3]) begin
          shift <= request_wdata[28:24];
          relu  <= request_wdata[31];
        end
        if (write_b && request_wstrb[0]) begin
          weight_base[7:0] <= request_wdata[7:0];
        end
        if (write_b && request_wstrb[1]) begin
          weight_base[8] <= request_wdata[8];
        end
        if (write_b && request_wstrb[2]) begin
          scale_base[7:0] <= request_wdata[23:16];
        end
        if (write_b && request_wstrb[3]) begin
          scale_base[8] <= request_wdata[24];
        end
      end
    end

    assign descriptor_words[2*layer]   = {relu, 2'd0, shift, 1'b0, dilation, 5'd0, taps, 2'd0, cout};
    assign descriptor_words[2*layer+1] = {7'd0, scale_base, 7'd0, weight_base};
    assign desc_table[64*layer +: 64]  = {descriptor_words[2*layer+1], descriptor_words[2*layer]};
  end

endmodule
