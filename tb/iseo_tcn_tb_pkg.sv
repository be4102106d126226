// ====================================================================
// iseo_tcn_tb_pkg.sv
// Register map and reference model for the testbench
// ====================================================================

package iseo_tcn_tb_pkg;

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG      = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_DESC        = 16'h0100;
  localparam logic [15:0] ADDR_WEIGHT      = 16'h2000;

  localparam logic [31:0] ID_VALUE    = 32'h15E0_7C01;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
  localparam logic [31:0] DESC_A_MASK = 32'h9F7F_073F;
  localparam logic [31:0] DESC_B_MASK = 32'h01FF_01FF;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STATUS_BUSY     = 1;
  localparam int STATUS_RUNNING  = 2;
  localparam int STATUS_CLEARING = 4;
  localparam int STATUS_ERROR    = 8;

  localparam int ROWS       = 512;
  localparam int FIFO_BEATS = 16;

  function automatic logic [15:0] desc_a_addr(int layer);
    return ADDR_DESC + 16'(8 * layer);
  endfunction

  function automatic logic [15:0] desc_b_addr(int layer);
    return ADDR_DESC + 16'(8 * layer + 4);
  endfunction

  function automatic logic [15:0] row_addr(int row, int word);
    return ADDR_WEIGHT + 16'(16 * row + 4 * word);
  endfunction

  function automatic logic [31:0] make_desc_a(int cout, int taps, int dilation, int shift, bit relu);
    return {relu, 2'b0, 5'(shift), 1'b0, 7'(dilation), 5'b0, 3'(taps), 2'b0, 6'(cout)};
  endfunction

  function automatic logic [31:0] make_desc_b(int weight_base, int scale_base);
    return {7'b0, 9'(scale_base), 7'b0, 9'(weight_base)};
  endfunction

  function automatic logic [31:0] make_config(int layers, int in_channels);
    return {18'b0, 6'(in_channels), 4'b0, 4'(layers - 1)};
  endfunction

  // Network check of the engine, from the register values
  function automatic bit network_legal(logic [31:0] config_value, logic [31:0] desc_a[16]);
    int layers = int'(config_value[3:0]) + 1;
    int cin = int'(config_value[13:8]);
    int set_rows[2] = '{0, 0};
    if (cin < 4 || cin > 32 || cin % 4 != 0) return 0;
    for (int l = 0; l < layers; l++) begin
      int cout = int'(desc_a[l][5:0]);
      int taps = int'(desc_a[l][10:8]);
      int dilation = int'(desc_a[l][22:16]);
      if (cout < 4 || cout > 32 || cout % 4 != 0) return 0;
      if (taps < 1 || taps > 4) return 0;
      if (dilation < 1 || dilation > 64) return 0;
      set_rows[l % 2] += dilation * cin / 4;
      cin = cout;
    end
    return set_rows[0] <= 512 && set_rows[1] <= 512;
  endfunction

  // ==================================================================
  // Reference model
  // ==================================================================

  class tcn_model;
    logic [7:0] wmem[ROWS][16];
    bit         row_written[ROWS];

    int layers;
    int in_channels;
    int cin[16];
    int cout[16];
    int taps[16];
    int dilation[16];
    int shift[16];
    bit relu[16];
    int weight_base[16];
    int scale_base[16];

    // Input history of every layer, indexed by time step modulo 256
    byte history[16][256][32];
    int  step_index;
    int  unwritten_reads;

    function new();
      foreach (row_written[r]) row_written[r] = 0;
      layers = 0;
      in_channels = 0;
      step_index = 0;
      unwritten_reads = 0;
    endfunction

    function void write_word(int row, int word, logic [31:0] data, logic [3:0] strb);
      for (int b = 0; b < 4; b++)
        if (strb[b]) wmem[row][4 * word + b] = data[8 * b +: 8];
      row_written[row] = 1;
    endfunction

    function logic [31:0] read_word(int row, int word);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) value[8 * b +: 8] = wmem[row][4 * word + b];
      return value;
    endfunction

    function void load(logic [31:0] config_value, logic [31:0] desc_a[16], logic [31:0] desc_b[16]);
      layers = int'(config_value[3:0]) + 1;
      in_channels = int'(config_value[13:8]);
      for (int l = 0; l < 16; l++) begin
        cin[l]         = (l == 0) ? in_channels : cout[l - 1];
        cout[l]        = int'(desc_a[l][5:0]);
        taps[l]        = int'(desc_a[l][10:8]);
        dilation[l]    = int'(desc_a[l][22:16]);
        shift[l]       = int'(desc_a[l][28:24]);
        relu[l]        = desc_a[l][31];
        weight_base[l] = int'(desc_b[l][8:0]);
        scale_base[l]  = int'(desc_b[l][24:16]);
      end
    endfunction

    function void restart();
      step_index = 0;
    endfunction

    function int out_channels();
      return cout[layers - 1];
    endfunction

    function int weight(int l, int o, int k, int c);
      int row = (weight_base[l] + o * cin[l] / 4 + c / 4) % ROWS;
      if (!row_written[row]) unwritten_reads++;
      return int'($signed(wmem[row][4 * k + c % 4]));
    endfunction

    function longint scale(int l, int o);
      int row = (scale_base[l] + o / 8) % ROWS;
      if (!row_written[row]) unwritten_reads++;
      return longint'($signed({wmem[row][2 * (o % 8) + 1], wmem[row][2 * (o % 8)]}));
    endfunction

    // One pass: features in, result channels out
    function void step(input byte features[32], output byte result[32]);
      byte x[32];
      byte y[32];
      x = features;
      for (int l = 0; l < layers; l++) begin
        int slot = step_index % 256;
        for (int c = 0; c < 32; c++) history[l][slot][c] = (c < cin[l]) ? x[c] : 8'sd0;
        for (int o = 0; o < 32; o++) begin
          longint acc = 0;
          longint p;
          longint r;
          if (o >= cout[l]) begin
            y[o] = 0;
            continue;
          end
          for (int k = 0; k < taps[l]; k++) begin
            int t = step_index - k * dilation[l];
            if (t < 0) continue;
            for (int c = 0; c < cin[l]; c++)
              acc += longint'(weight(l, o, k, c)) * longint'(history[l][t % 256][c]);
          end
          p = acc * scale(l, o);
          if (shift[l] == 0) r = p;
          else r = (p + (longint'(1) <<< (shift[l] - 1))) >>> shift[l];
          if (r > 127) r = 127;
          if (r < -128) r = -128;
          if (relu[l] && r < 0) r = 0;
          y[o] = byte'(r);
        end
        x = y;
      end
      result = x;
      step_index++;
    endfunction
  endclass

endpackage
