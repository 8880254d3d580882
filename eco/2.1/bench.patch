diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,17 @@
       "+test=reset_reg +period_ns=7.8125",
       "+test=registers +period_ns=7.8125",
       "+test=restart +period_ns=7.8125",
-      "+test=hold +period_ns=7.8125"
+      "+test=hold +period_ns=7.8125",
+      "+test=restart_slow_field1 +period_ns=7.8125",
+      "+test=restart_slow_field2 +period_ns=7.8125",
+      "+test=restart_samples_ahead +period_ns=7.8125",
+      "+test=slot_ended_field1 +period_ns=7.8125",
+      "+test=slot_ended_field2 +period_ns=7.8125",
+      "+test=reset_write +period_ns=7.8125",
+      "+test=reset_read +period_ns=7.8125",
+      "+test=reset_held +period_ns=7.8125",
+      "+test=reset_lowered +period_ns=7.8125",
+      "+test=reset_window +period_ns=7.8125"
     ]
   },
   "spec": "doc/spec.rst",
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
