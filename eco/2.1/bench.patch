diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] ADDR_USER0      = 16'h0040;
   localparam logic [15:0] ADDR_MIDAMBLE0  = 16'h0080;
   localparam logic [31:0] ID_VALUE        = 32'h4C43_5452;
-  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0020;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0021;
   localparam logic [31:0] STATUS_FIELDS   = 32'h003F_011F;
 
   // clocks and bench limits
