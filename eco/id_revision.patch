Release 1.1 reads revision 0x02 in the ID register (interface
specification, section 10.2).

--- a/rtl/stk_pkg.sv
+++ b/rtl/stk_pkg.sv
@@ -54,7 +54,7 @@
   localparam logic [15:0] REG_DELIVERED_BASE  = 16'h1000;
   localparam logic [15:0] REG_SKIPPED_BASE    = 16'h2000;
   localparam logic [15:0] ID_VALUE_HIGH       = 16'h0571;
-  localparam logic [7:0]  ID_VERSION          = 8'h01;
+  localparam logic [7:0]  ID_VERSION          = 8'h02;
 
   // Reset values
   localparam logic [7:0] MARKER_INTERVAL_RESET = 8'd64;
