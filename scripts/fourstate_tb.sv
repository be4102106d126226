// ====================================================================
// fourstate_tb.sv
// Control outputs known during and after reset
// ====================================================================

`timescale 1ns/1ps

module iseo_fourstate_tb;

  localparam int RESET_CYCLES   = 8;
  localparam int RELEASE_CYCLES = 8;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        feat_valid = 1'b0;
  logic        feat_ready;
  logic [31:0] feat_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic        irq;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  iseo_tcn dut (.*);

  // Clocks, aclk rising with every second clk edge
  real half_ns = 4.166;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = period_ns / 2.0;
    fork
      forever #(half_ns) clk = ~clk;
      begin
        #(half_ns);
        forever begin
          aclk = 1'b1;
          #(2.0 * half_ns);
          aclk = 1'b0;
          #(2.0 * half_ns);
        end
      end
    join
  end

  int errors = 0;

  function automatic void check_outputs(input string phase);
    logic [8:0] control;
    control = {feat_ready, res_valid, irq, axi_awready, axi_wready, axi_bvalid,
               axi_arready, axi_rvalid, |scan_out};
    if ($isunknown(feat_ready))  begin errors++; $error("%s: feat_ready is %b", phase, feat_ready); end
    if ($isunknown(res_valid))   begin errors++; $error("%s: res_valid is %b", phase, res_valid); end
    if ($isunknown(irq))         begin errors++; $error("%s: irq is %b", phase, irq); end
    if ($isunknown(axi_awready)) begin errors++; $error("%s: axi_awready is %b", phase, axi_awready); end
    if ($isunknown(axi_wready))  begin errors++; $error("%s: axi_wready is %b", phase, axi_wready); end
    if ($isunknown(axi_bvalid))  begin errors++; $error("%s: axi_bvalid is %b", phase, axi_bvalid); end
    if ($isunknown(axi_arready)) begin errors++; $error("%s: axi_arready is %b", phase, axi_arready); end
    if ($isunknown(axi_rvalid))  begin errors++; $error("%s: axi_rvalid is %b", phase, axi_rvalid); end
    if ($isunknown(scan_out))    begin errors++; $error("%s: scan_out is %b", phase, scan_out); end
    $display("fourstate: %s control outputs %b at %0t", phase, control, $time);
  endfunction

  initial begin
    // Reset held with every other input at 0
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_outputs("reset");

    // Release, inputs still at 0
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (RELEASE_CYCLES) begin
      @(negedge clk);
      check_outputs("release");
    end

    if (errors == 0) begin
      $display("fourstate: PASS, no control output unknown");
    end else begin
      $display("fourstate: FAIL, %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
