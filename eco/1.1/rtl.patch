diff -ruN a/rtl/top/register_block.sv b/rtl/top/register_block.sv
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -32,6 +32,7 @@
   output logic [USERS-1:0]       copy_modulation,
   output logic [15:0]            copy_step,
   output logic [15:0]            copy_scramble,
+  output logic [USERS-1:0]       copy_adapt_hold,
   output logic [USERS-1:0][15:0] copy_code,
   output logic [USERS-1:0][6:0]  copy_shift
 );
@@ -43,9 +44,12 @@
   localparam logic [15:0] ADDRESS_STEP = 16'h000C;
   localparam logic [15:0] ADDRESS_SCRAMBLE = 16'h0010;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0014;
+  localparam logic [15:0] ADDRESS_ADAPT_HOLD = 16'h0018;
+  localparam logic [15:0] ADDRESS_REVISION = 16'h001C;
   localparam logic [9:0]  PAGE_USER = 10'h001;
   localparam logic [11:0] PAGE_MIDAMBLE = 12'h008;
   localparam logic [15:0] STEP_RESET = 16'h0100;
+  localparam logic [7:0]  REVISION_VALUE = 8'h11;
 
   // register clock side
   logic        request_in;
@@ -83,16 +87,19 @@
   logic [USERS-1:0]       modulation;
   logic [15:0]            step_gain;
   logic [15:0]            scramble;
+  logic [USERS-1:0]       adapt_hold;
   logic [USERS-1:0][15:0] code;
   logic [USERS-1:0][6:0]  shift;
   logic [3:0][31:0]       midamble;
   logic [3:0]             sticky;
   logic [3:0]             sticky_clear;
   logic [31:0]            status_value;
+  logic [7:0]             revision;
   logic                   in_reset;
   logic                   modulation_clk;
   logic                   step_clk;
   logic                   scramble_clk;
+  logic                   adapt_hold_clk;
   logic                   copy_clk;
 
   // take the request at the port
@@ -273,6 +280,22 @@
     end
   end
 
+  // ADAPT_HOLD
+  clock_gate u_adapt_hold_gate (
+    .clk         (core_clk),
+    .enable      (write_access & (core_addr == ADDRESS_ADAPT_HOLD) | in_reset),
+    .test_enable (scan_en),
+    .gated_clk   (adapt_hold_clk)
+  );
+
+  always_ff @(posedge adapt_hold_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      adapt_hold <= '0;
+    end else begin
+      adapt_hold <= core_wdata[USERS-1:0];
+    end
+  end
+
   // USER0 to USER15
   for (genvar u = 0; u < USERS; u++) begin : g_user
     logic        user_clk;
@@ -338,6 +361,13 @@
 
   assign status_value = {10'd0, next_symbol, 7'd0, seed_set_loaded, 4'd0, sticky};
 
+  // REVISION, from tie cells
+  revision_ties #(
+    .VALUE (REVISION_VALUE)
+  ) u_revision (
+    .value (revision)
+  );
+
   // read multiplexer
   always_comb begin
     if (user_hit) begin
@@ -352,6 +382,8 @@
         ADDRESS_STEP: read_value = {16'd0, step_gain};
         ADDRESS_SCRAMBLE: read_value = {16'd0, scramble};
         ADDRESS_STATUS: read_value = status_value;
+        ADDRESS_ADAPT_HOLD: read_value = {16'd0, adapt_hold};
+        ADDRESS_REVISION: read_value = {24'd0, revision};
         default: read_value = 32'd0;
       endcase
     end
@@ -387,6 +419,7 @@
       copy_modulation <= '0;
       copy_step <= STEP_RESET;
       copy_scramble <= '0;
+      copy_adapt_hold <= '0;
       copy_code <= '0;
       copy_shift <= '0;
     end else begin
@@ -394,6 +427,7 @@
       copy_modulation <= modulation;
       copy_step <= step_gain;
       copy_scramble <= scramble;
+      copy_adapt_hold <= adapt_hold;
       copy_code <= code;
       copy_shift <= shift;
     end
diff -ruN a/rtl/top/revision_ties.sv b/rtl/top/revision_ties.sv
--- a/rtl/top/revision_ties.sv
+++ b/rtl/top/revision_ties.sv
@@ -0,0 +1,27 @@
+// Revision tie cells
+
+module revision_ties #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  // Place a high and a low tie cell for every bit and wire up only the one
+  // that gives the bit's value. The other stays open, so that the value can
+  // later be changed in metal alone.
+  for (genvar b = 0; b < 8; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign value[b] = VALUE[b] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/top/step_control.sv b/rtl/top/step_control.sv
--- a/rtl/top/step_control.sv
+++ b/rtl/top/step_control.sv
@@ -16,6 +16,7 @@
   // configuration copy
   input  logic [USERS-1:0] modulation,
   input  logic [15:0]      step_gain,
+  input  logic [USERS-1:0] adapt_hold,
 
   // step beats
   input  logic [1:0]       beat_index,
@@ -213,7 +214,8 @@
     end
   end
 
-  // shift each finished step in, so that user u ends at entry u
+  // Shift each finished step in, so that user u ends at entry u. A held
+  // user's step goes in as 0, while its power estimate keeps running.
   clock_gate u_step_gate (
     .clk         (core_clk),
     .enable      (last_cycle),
@@ -225,7 +227,7 @@
     for (int u = 0; u < USERS - 1; u++) begin
       step[u] <= step[u+1];
     end
-    step[USERS-1] <= step_value;
+    step[USERS-1] <= adapt_hold[user] ? '0 : step_value;
   end
 
   assign beat_data = {step[4*beat_index+3], step[4*beat_index+2], step[4*beat_index+1], step[4*beat_index]};
diff -ruN a/rtl/top/tracker_top.sv b/rtl/top/tracker_top.sv
--- a/rtl/top/tracker_top.sv
+++ b/rtl/top/tracker_top.sv
@@ -110,6 +110,7 @@
   logic [USERS-1:0]       copy_modulation;
   logic [15:0]            copy_step;
   logic [15:0]            copy_scramble;
+  logic [USERS-1:0]       copy_adapt_hold;
   logic [USERS-1:0][15:0] copy_code;
   logic [USERS-1:0][6:0]  copy_shift;
   logic                   configuration_update;
@@ -281,6 +282,7 @@
     .decision      (decision),
     .modulation    (copy_modulation),
     .step_gain     (copy_step),
+    .adapt_hold    (copy_adapt_hold),
     .beat_index    (beat_index[1:0]),
     .beat_data     (step_beat),
     .ready         (steps_ready)
@@ -310,6 +312,7 @@
     .copy_modulation      (copy_modulation),
     .copy_step            (copy_step),
     .copy_scramble        (copy_scramble),
+    .copy_adapt_hold      (copy_adapt_hold),
     .copy_code            (copy_code),
     .copy_shift           (copy_shift)
   );
