diff -ruN a/rtl/top/register_block.sv b/rtl/top/register_block.sv
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -49,7 +49,7 @@
   localparam logic [9:0]  PAGE_USER = 10'h001;
   localparam logic [11:0] PAGE_MIDAMBLE = 12'h008;
   localparam logic [15:0] STEP_RESET = 16'h0100;
-  localparam logic [7:0]  REVISION_VALUE = 8'h12;
+  localparam logic [7:0]  REVISION_VALUE = 8'h13;
 
   // register clock side
   logic        request_in;
