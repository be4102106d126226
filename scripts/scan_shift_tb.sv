// ====================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ====================================================================

`timescale 1ns/1ps

module iseo_scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam real SHIFT_PERIOD  = 40.0;
  localparam int  SQUARE_BITS   = 64;
  localparam int  ONE_BITS      = 64;
  localparam int  RANDOM_BITS   = 128;
  localparam int  PATTERN_BITS  = SQUARE_BITS + ONE_BITS + RANDOM_BITS;
  localparam int  REPORT_LIMIT  = 4;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;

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

  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  iseo_tcn dut (.*);

  // Both clocks at the shift period, edges aligned
  always #(SHIFT_PERIOD / 2) begin
    clk  = ~clk;
    aclk = ~aclk;
  end

  // Chain lengths from the stitch report
  int chain_length [CHAINS];
  string chain_clock [CHAINS];

  function automatic int read_chains(input string path);
    int    file;
    int    index;
    int    length;
    int    problems = 0;
    string line;
    string clock_name;

    foreach (chain_length[chain]) chain_length[chain] = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan_shift: chain report %s cannot be read", path);
      return 1;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d", index, clock_name, length) != 3) continue;
      if (index < 0 || index >= CHAINS || length < 1 || chain_length[index] != -1) begin
        $error("scan_shift: bad line in %s: %s", path, line);
        problems++;
        continue;
      end
      chain_length[index] = length;
      chain_clock[index]  = clock_name;
    end
    $fclose(file);
    foreach (chain_length[chain]) begin
      if (chain_length[chain] == -1) begin
        $error("scan_shift: chain %0d missing from %s", chain, path);
        problems++;
      end
    end
    return problems;
  endfunction

  // Pattern: 0011 repeated, then a single one at an offset of each chain's
  // own, then a pseudo-random stream seeded by chain. The single one and
  // the stream make every delay other than the chain length visible.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [15:0] lfsr;
    if (cycle < SQUARE_BITS) return cycle % 4 >= 2;
    if (cycle < SQUARE_BITS + ONE_BITS) return cycle == SQUARE_BITS + 8 + 5 * chain;
    lfsr = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
    for (int step = SQUARE_BITS + ONE_BITS; step <= cycle; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  // Clock gates, closed after the resets
  localparam string GATE_NAMES [3] = '{"u_engine_gate", "u_spare_clock_gate", "u_spare_aclk_gate"};
  logic gate_value [3];
  logic gated_clock [3];

  logic pattern [CHAINS][];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];

  initial begin
    string report_path;
    int    longest;
    int    cycles;
    int    errors;

    if (!$value$plusargs("chains=%s", report_path)) begin
      $fatal(1, "scan_shift: no +chains=REPORT given");
    end
    errors = read_chains(report_path);
    if (errors != 0) begin
      $display("scan_shift: FAIL, chain report unusable");
      $fatal(1, "scan_shift: %0d problems in %s", errors, report_path);
    end
    longest = 0;
    foreach (chain_length[chain]) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    cycles = longest + PATTERN_BITS;

    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = pattern_bit(chain, cycle);
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

`ifdef GATES_CLOSED
    // Both resets in functional mode, then idle cycles, so that each clock
    // gate stands as its enable leaves it when the shift starts. The engine
    // and spare gates are closed and only scan_en opens them.
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    rst_n     = 1'b0;
    aresetn   = 1'b0;
    repeat (8) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (32) @(negedge clk);

    // GATE before the shift, GCLK in the next high phase
    gate_value[0] = dut.\u_engine_gate.u_clock_gate.u_cell .GATE;
    gate_value[1] = dut.\u_spare_clock_gate.u_cell .GATE;
    gate_value[2] = dut.\u_spare_aclk_gate.u_cell .GATE;
    @(posedge clk);
    #(SHIFT_PERIOD / 4);
    gated_clock[0] = dut.\u_engine_gate.u_clock_gate.u_cell .GCLK;
    gated_clock[1] = dut.\u_spare_clock_gate.u_cell .GCLK;
    gated_clock[2] = dut.\u_spare_aclk_gate.u_cell .GCLK;
    @(negedge clk);

    errors = 0;
    foreach (GATE_NAMES[gate]) begin
      if (gate_value[gate] !== 1'b0 || gated_clock[gate] !== 1'b0) begin
        $display("scan_shift: FAIL, %s has GATE %b and GCLK %b in the high phase, it must be closed",
                 GATE_NAMES[gate], gate_value[gate], gated_clock[gate]);
        errors++;
      end
    end
    if (errors != 0) $fatal(1, "scan_shift: %0d clock gates not closed after the resets", errors);
    foreach (GATE_NAMES[gate]) $display("scan_shift: %s closed by its enable", GATE_NAMES[gate]);
    $display("scan_shift: shift starts");
    scan_en   = 1'b1;
    scan_mode = 1'b1;
`endif

    // scan_in changes on the falling edge. scan_out is read there too,
    // before the change, so after rising edge j-1 it must show bit j-L.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - chain_length[chain];
        if (source < 0) continue;
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknowns[chain]++ < REPORT_LIMIT)
            $display("scan_shift: chain %0d scan_out is %b at cycle %0d", chain, scan_out[chain], cycle);
        end else if (scan_out[chain] !== pattern[chain][source]) begin
          if (mismatches[chain]++ < REPORT_LIMIT)
            $display("scan_shift: chain %0d scan_out is %b at cycle %0d, bit %0d was %b",
                     chain, scan_out[chain], cycle, source, pattern[chain][source]);
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Summary
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d  %4s  length %4d  compared %4d  mismatches %4d  unknown %4d",
               chain, chain_clock[chain], chain_length[chain], compared[chain],
               mismatches[chain], unknowns[chain]);
      errors += mismatches[chain] + unknowns[chain];
      if (compared[chain] < PATTERN_BITS) errors++;
    end
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains return the pattern after exactly their length", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d bits wrong or unknown", errors);
      $error("scan_shift: chains do not shift as reported");
    end
    $finish;
  end

endmodule
