// ====================================================================
// iseo_axi_slave.sv
// AXI4-Lite slave and request toggle to the core
// ====================================================================

module iseo_axi_slave (
  input  logic        aclk,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,

  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // ------------------------------------------------------------------
  // Constants and state
  // ------------------------------------------------------------------

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_WAIT    = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        access_write;
  logic        response_seen;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        write_address_stale;
  logic        write_data_stale;
  logic        read_address_stale;
  logic        write_address_stale_next;
  logic        write_data_stale_next;
  logic        read_address_stale_next;
  logic        selected_stale;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        response_taken;
  logic        write_complete;
  logic        select_write;
  logic        select_read;
  logic        select_access;
  logic        issue;
  logic        refuse;
  logic        core_answered;
  logic        core_lost;
  logic        finish;
  logic        finish_write;
  logic        finish_error;
  logic        accepting;
  logic        channel_reset_n;

  // ------------------------------------------------------------------
  // Channel handshakes
  // ------------------------------------------------------------------

  assign write_address_taken = axi_awvalid && axi_awready;
  assign write_data_taken    = axi_wvalid && axi_wready;
  assign read_address_taken  = axi_arvalid && axi_arready;
  assign response_taken      = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

  // Address and data capture
  always_ff @(posedge aclk) begin
    if (write_address_taken) begin
      write_address <= axi_awaddr;
    end
    if (write_data_taken) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (read_address_taken) begin
      read_address <= axi_araddr;
    end
  end

  // ------------------------------------------------------------------
  // Access selection, write first
  // ------------------------------------------------------------------

  assign write_complete = write_address_held && write_data_held;
  assign select_write   = (state == STATE_IDLE) && write_complete;
  assign select_read    = (state == STATE_IDLE) && read_address_held && !write_complete;
  assign select_access  = select_write || select_read;

  // An address or write data held while the core reset is seen stays
  // stale until its access is selected. An access selected while the core
  // reset is seen, or with a stale part, is answered at once with SLVERR
  // and never reaches the core, so nothing accepted before a core reset is
  // served after it.
  assign selected_stale = select_write ? (write_address_stale || write_data_stale) : read_address_stale;
  assign issue          = select_access && rst_core_n && !selected_stale;
  assign refuse         = select_access && (!rst_core_n || selected_stale);

  assign write_address_held_next = (write_address_held && !select_write) || write_address_taken;
  assign write_data_held_next    = (write_data_held && !select_write) || write_data_taken;
  assign read_address_held_next  = (read_address_held && !select_read) || read_address_taken;

  assign write_address_stale_next = write_address_held_next && (write_address_stale || !rst_core_n);
  assign write_data_stale_next    = write_data_held_next && (write_data_stale || !rst_core_n);
  assign read_address_stale_next  = read_address_held_next && (read_address_stale || !rst_core_n);

  // Response detection, blocked by the core reset
  assign core_answered = (state == STATE_WAIT) && rst_core_n && (response_toggle != response_seen);
  assign core_lost     = (state == STATE_WAIT) && !rst_core_n;

  assign finish       = refuse || core_lost || core_answered;
  assign finish_write = (state == STATE_IDLE) ? select_write : access_write;
  assign finish_error = refuse || core_lost || response_error;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (issue) begin
          state_next = STATE_WAIT;
        end else if (refuse) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_WAIT: begin
        if (finish) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_RESPOND: begin
        if (response_taken) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      state               <= STATE_IDLE;
      access_write        <= 1'b0;
      write_address_held  <= 1'b0;
      write_data_held     <= 1'b0;
      read_address_held   <= 1'b0;
      write_address_stale <= 1'b0;
      write_data_stale    <= 1'b0;
      read_address_stale  <= 1'b0;
    end else begin
      state               <= state_next;
      write_address_held  <= write_address_held_next;
      write_data_held     <= write_data_held_next;
      read_address_held   <= read_address_held_next;
      write_address_stale <= write_address_stale_next;
      write_data_stale    <= write_data_stale_next;
      read_address_stale  <= read_address_stale_next;
      if (select_access) begin
        access_write <= select_write;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ready outputs
  // ------------------------------------------------------------------

  // Either synchronized reset clears the readies at once, so no address
  // or data is taken while the core reset is taken.
  assign channel_reset_n = rst_axi_n && rst_core_n;
  assign accepting       = state_next == STATE_IDLE;

  always_ff @(posedge aclk or negedge channel_reset_n) begin
    if (!channel_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= accepting && !write_address_held_next;
      axi_wready  <= accepting && !write_data_held_next;
      axi_arready <= accepting && !read_address_held_next;
    end
  end

  // ------------------------------------------------------------------
  // Request to the core
  // ------------------------------------------------------------------

  always_ff @(posedge aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      request_write   <= 1'b0;
      request_address <= 16'd0;
      request_wdata   <= 32'd0;
      request_wstrb   <= 4'd0;
    end else if (issue) begin
      request_write   <= select_write;
      request_address <= select_write ? write_address : read_address;
      request_wdata   <= write_data;
      request_wstrb   <= write_strobe;
    end
  end

  // The request toggle is cleared synchronously at the first aclk edge
  // after either reset is taken, so the core has blocked detection one
  // clk edge before the toggle changes.
  always_ff @(posedge aclk) begin
    if (!rst_axi_n || !rst_core_n) begin
      request_toggle <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      if (issue) begin
        request_toggle <= !request_toggle;
      end
      if (core_answered) begin
        response_seen <= response_toggle;
      end
    end
  end

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  always_ff @(posedge aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rdata  <= 32'd0;
    end else begin
      if (finish && finish_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= finish_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (finish && !finish_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= finish_error ? RESP_SLVERR : RESP_OKAY;
        axi_rdata  <= core_answered ? response_rdata : 32'd0;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
