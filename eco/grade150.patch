diff --git a/rtl/iseo_regs.sv b/rtl/iseo_regs.sv
index 8b4ff5e..92c2846 100644
--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -51,7 +51,7 @@ module iseo_regs (
   // ------------------------------------------------------------------
 
   // Bits 7:0 are feature bits: base function, residual add, results sent
-  localparam logic [31:0] ID_VALUE = 32'h15E0_7C07;
+  localparam logic [31:0] ID_VALUE = 32'h15E0_7D07;
 
   localparam logic [2:0] INDEX_ID          = 3'd0;
   localparam logic [2:0] INDEX_CTRL        = 3'd1;
diff --git a/tb/iseo_tcn_tb.sv b/tb/iseo_tcn_tb.sv
index b44335a..91d9714 100644
--- a/tb/iseo_tcn_tb.sv
+++ b/tb/iseo_tcn_tb.sv
@@ -13,7 +13,7 @@ module iseo_tcn_tb;
   // Clocks, resets and ports
   // ==================================================================
 
-  real      period_ns   = 8.333;
+  real      period_ns   = 6.666;
   realtime  drive_delay = 1.0;
   realtime  aclk_rise_t = -1.0;
   logic     clk         = 1'b0;
@@ -90,7 +90,7 @@ module iseo_tcn_tb;
   // aclk is clk divided by two, both rising at the same instant
   initial begin
     real half;
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
     half = period_ns / 2.0;
     // Inputs change a fifth of a period after the edge, so that flip-flops
     // behind the design's clock gates never see them change at their edge
@@ -3064,7 +3064,9 @@ module iseo_tcn_tb;
     // ID and its feature bits
     rd_expect(ADDR_ID, ID_VALUE, RESP_OKAY, '1, "ID");
     rd_raw(ADDR_ID, data, resp);
-    if (data[31:8] !== 24'h15E07C || data[7:0] !== FEATURES)
+    if (data[31:8] !== 24'h15E07D)
+      fail($sformatf("ID %08h: bits 31:8 must read 15E07D, the 150 MHz grade", data));
+    if (data[7:0] !== FEATURES)
       fail($sformatf("ID %08h: feature bits base, residual, results sent must read %b, %b, %b", data,
                      FEATURES[0], FEATURES[1], FEATURES[2]));
 
diff --git a/tb/iseo_tcn_tb_pkg.sv b/tb/iseo_tcn_tb_pkg.sv
index e0aab9e..c9aa674 100644
--- a/tb/iseo_tcn_tb_pkg.sv
+++ b/tb/iseo_tcn_tb_pkg.sv
@@ -30,7 +30,8 @@ package iseo_tcn_tb_pkg;
   localparam bit         HAS_RESIDUAL     = (FEATURES & FEATURE_RESIDUAL) != 0;
   localparam bit         HAS_RESULTS_SENT = (FEATURES & FEATURE_RESULTS_SENT) != 0;
 
-  localparam logic [31:0] ID_VALUE    = {24'h15E0_7C, FEATURES};
+  // Bits 15:8 name the speed grade, 7D for the 150 MHz grade
+  localparam logic [31:0] ID_VALUE    = {24'h15E0_7D, FEATURES};
   localparam logic [31:0] CONFIG_MASK = 32'h0000_3F0F;
   localparam logic [31:0] DESC_A_MASK = 32'h9F7F_073F;
   localparam logic [31:0] DESC_B_MASK = 32'h01FF_01FF;
diff --git a/tests/results_sent_bad.py b/tests/results_sent_bad.py
index b99a4e0..0986ff1 100755
--- a/tests/results_sent_bad.py
+++ b/tests/results_sent_bad.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 # ====================================================================
 # results_sent_bad.py
-# Broken RESULTS_SENT copies of the final or metal RTL
+# Broken RESULTS_SENT and ID copies of the 150 MHz grade's RTL
 # ====================================================================
 
 # usage: results_sent_bad.py SOURCES DESIGN_LIST FOLDER
@@ -19,7 +19,7 @@ from pathlib import Path
 EVENT = "res_valid && res_ready && !push && fifo_empty"
 
 # The ID with feature bit 2 cleared, for the revision whose RTL is read
-ID_PATTERN = re.compile(r"32'h15E0_7C([0-9A-Fa-f]{2})")
+ID_PATTERN = re.compile(r"32'h15E0_7D([0-9A-Fa-f]{2})")
 
 
 def id_without_results_sent(text):
@@ -29,7 +29,7 @@ def id_without_results_sent(text):
     value = int(found[0], 16)
     if not value & 0x04:
         return None
-    return (f"32'h15E0_7C{found[0]}", f"32'h15E0_7C{value & ~0x04:02X}")
+    return (f"32'h15E0_7D{found[0]}", f"32'h15E0_7D{value & ~0x04:02X}")
 
 
 # name, file, (text, replacement, times found) edits, expected failure
@@ -65,6 +65,9 @@ CASES = [
      [("{irq_enable_sent_next, irq_enable_next}", "{1'b1, irq_enable_next}")],
      "irq is 1 with no enabled event"),
     ("id_wrong", "iseo_regs.sv", id_without_results_sent, "feature bits"),
+    ("id_final", "iseo_regs.sv",
+     [("32'h15E0_7D07", "32'h15E0_7C07")],
+     "bits 31:8 must read 15E07D"),
 ]
 
 
