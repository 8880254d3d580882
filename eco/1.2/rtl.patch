diff -ruN a/rtl/top/register_block.sv b/rtl/top/register_block.sv
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -49,7 +49,7 @@
   localparam logic [9:0]  PAGE_USER = 10'h001;
   localparam logic [11:0] PAGE_MIDAMBLE = 12'h008;
   localparam logic [15:0] STEP_RESET = 16'h0100;
-  localparam logic [7:0]  REVISION_VALUE = 8'h11;
+  localparam logic [7:0]  REVISION_VALUE = 8'h12;
 
   // register clock side
   logic        request_in;
@@ -94,6 +94,7 @@
   logic [3:0]             sticky;
   logic [3:0]             sticky_clear;
   logic [31:0]            status_value;
+  logic                   hold_in_use;
   logic [7:0]             revision;
   logic                   in_reset;
   logic                   modulation_clk;
@@ -359,7 +360,10 @@
     end
   end
 
-  assign status_value = {10'd0, next_symbol, 7'd0, seed_set_loaded, 4'd0, sticky};
+  // a user of the slot's copy is held
+  assign hold_in_use = |copy_adapt_hold;
+
+  assign status_value = {10'd0, next_symbol, 7'd0, seed_set_loaded, 3'd0, hold_in_use, sticky};
 
   // REVISION, from tie cells
   revision_ties #(
