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
