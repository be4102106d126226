--- a/rtl/iseo_hist_bank.sv
+++ b/rtl/iseo_hist_bank.sv
@@ -1,6 +1,6 @@
 // ====================================================================
 // iseo_hist_bank.sv
-// History bank, two-port 512 x 32 SRAM
+// History bank, single-port 512 x 32 SRAM
 // ====================================================================
 
 module iseo_hist_bank (
@@ -15,21 +15,33 @@
 );
 
   logic [31:0] bit_mask;
+  logic [8:0]  address;
+  logic        read_only;
 
   // Byte mask to bit mask
   assign bit_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};
 
-  // Port A writes, port B reads
+  // The bank schedule never reads and writes one bank at an edge. Read
+  // enable is held low on a write all the same, because with both enables
+  // high the macro drives the written word onto its output.
+  assign address   = write_enable ? write_address : read_address;
+  assign read_only = read_enable & ~write_enable;
+
+  always_ff @(posedge clk) begin
+    assert (!(write_enable && read_enable))
+      else $error("history bank: read and write at one edge, read %0d write %0d", read_address, write_address);
+  end
+
   /* verilator lint_off PINCONNECTEMPTY */
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
+  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (write_enable),
+    .A_MEN       (write_enable | read_enable),
     .A_WEN       (write_enable),
-    .A_REN       (1'b0),
-    .A_ADDR      (write_address),
+    .A_REN       (read_only),
+    .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (),
+    .A_DOUT      (read_data),
     .A_BM        (bit_mask),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
@@ -38,24 +50,7 @@
     .A_BIST_REN  (1'b0),
     .A_BIST_ADDR (9'd0),
     .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (read_enable),
-    .B_WEN       (1'b0),
-    .B_REN       (read_enable),
-    .B_ADDR      (read_address),
-    .B_DIN       (32'd0),
-    .B_DLY       (1'b1),
-    .B_DOUT      (read_data),
-    .B_BM        (32'd0),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
+    .A_BIST_BM   (32'd0)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -50,8 +50,9 @@
   // Register map
   // ------------------------------------------------------------------
 
-  // Bits 7:0 are feature bits: base function, residual add, results sent
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C07;
+  // Bits 7:0 are feature bits: base function, residual add, results sent.
+  // Bits 23:16 read E1 in the derivative with single-port history banks.
+  localparam logic [31:0] ID_VALUE = 32'h15E1_7C07;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
--- a/tb/iseo_tcn_tb.sv
+++ b/tb/iseo_tcn_tb.sv
@@ -3064,7 +3064,9 @@
     // ID and its feature bits
     rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
     rd_raw(ADDR_ID, data, resp);
-    if (data[31:8] !== 24'h15E07C || data[7:0] !== FEATURES)
+    if (data[31:8] !== 24'h15E17C)
+      fail($sformatf("ID %08h: bits 31:8 must read 15E17C, the single-port derivative", data));
+    if (data[7:0] !== FEATURES)
       fail($sformatf("ID %08h: feature bits base, residual, results sent must read %b, %b, %b", data,
                      FEATURES[0], FEATURES[1], FEATURES[2]));
 
--- a/tb/iseo_tcn_tb_pkg.sv
+++ b/tb/iseo_tcn_tb_pkg.sv
@@ -30,7 +30,8 @@
   localparam bit         HAS_RESIDUAL     = (FEATURES & FEATURE_RESIDUAL) != 0;
   localparam bit         HAS_RESULTS_SENT = (FEATURES & FEATURE_RESULTS_SENT) != 0;
 
-  localparam logic [31:0] ID_VALUE    = {24'h15E0_7C, FEATURES};
+  // Bits 23:16 name the history memory, E1 for single-port banks
+  localparam logic [31:0] ID_VALUE    = {24'h15E1_7C, FEATURES};
   localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
   localparam logic [31:0] DESC_A_MASK = 32'h9F7F_073F;
   localparam logic [31:0] DESC_B_MASK = 32'h01FF_01FF;
--- a/tests/history_sram_guard.v
+++ b/tests/history_sram_guard.v
@@ -0,0 +1,58 @@
+// ====================================================================
+// history_sram_guard.v
+// History macro model with the bank collision check
+// ====================================================================
+
+// The kit's single-port core behind the macro's own pins. Synthesis
+// removes the history wrapper's assertion, so the netlist runs check the
+// macro pins here instead: read and write enables both high at an edge
+// fail the run. The BIST pins are tied off in the design.
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [8:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [8:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM
+);
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (32),
+    .P_ADDR_WIDTH (9)
+  ) u_core (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (A_ADDR),
+    .A_DLY       (A_DLY),
+    .A_DIN       (A_DIN),
+    .A_DOUT      (A_DOUT),
+    .A_BM        (A_BM),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM)
+  );
+
+  always @(posedge A_CLK) begin
+    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1)
+      $error("history macro: read and write enables both high, address %0d", A_ADDR);
+  end
+
+endmodule
--- a/tests/results_sent_bad.py
+++ b/tests/results_sent_bad.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 # ====================================================================
 # results_sent_bad.py
-# Broken RESULTS_SENT copies of the final or metal RTL
+# Broken RESULTS_SENT and ID copies of the single-port derivative's RTL
 # ====================================================================
 
 # usage: results_sent_bad.py SOURCES DESIGN_LIST FOLDER
@@ -19,7 +19,7 @@
 EVENT = "res_valid && res_ready && !push && fifo_empty"
 
 # The ID with feature bit 2 cleared, for the revision whose RTL is read
-ID_PATTERN = re.compile(r"32'h15E0_7C([0-9A-Fa-f]{2})")
+ID_PATTERN = re.compile(r"32'h15E1_7C([0-9A-Fa-f]{2})")
 
 
 def id_without_results_sent(text):
@@ -29,7 +29,7 @@
     value = int(found[0], 16)
     if not value & 0x04:
         return None
-    return (f"32'h15E0_7C{found[0]}", f"32'h15E0_7C{value & ~0x04:02X}")
+    return (f"32'h15E1_7C{found[0]}", f"32'h15E1_7C{value & ~0x04:02X}")
 
 
 # name, file, (text, replacement, times found) edits, expected failure
@@ -65,6 +65,9 @@
      [("{irq_enable_sent_next, irq_enable_next}", "{1'b1, irq_enable_next}")],
      "irq is 1 with no enabled event"),
     ("id_wrong", "iseo_regs.sv", id_without_results_sent, "feature bits"),
+    ("id_final", "iseo_regs.sv",
+     [("32'h15E1_7C07", "32'h15E0_7C07")],
+     "bits 31:8 must read 15E17C"),
 ]
 
 
