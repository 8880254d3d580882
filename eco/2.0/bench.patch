diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] ADDR_USER0      = 16'h0040;
   localparam logic [15:0] ADDR_MIDAMBLE0  = 16'h0080;
   localparam logic [31:0] ID_VALUE        = 32'h4C43_5452;
-  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0012;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0020;
   localparam logic [31:0] STATUS_FIELDS   = 32'h003F_011F;
 
   // clocks and bench limits
--- a/design.json
+++ b/design.json
@@ -35,8 +35,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 8.68,
-      "target_ns": 8.68
+      "period_ns": 7.8125,
+      "target_ns": 7.8125
     },
     {
       "port": "reg_clk",
@@ -69,18 +69,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=qpsk8",
-      "+test=mixed",
-      "+test=saturate",
-      "+test=backpressure",
-      "+test=seeds",
-      "+test=two_slots",
-      "+test=reset_core",
-      "+test=reset_reg",
-      "+test=registers",
-      "+test=restart",
-      "+test=hold"
+      "+test=workload +period_ns=7.8125",
+      "+test=qpsk8 +period_ns=7.8125",
+      "+test=mixed +period_ns=7.8125",
+      "+test=saturate +period_ns=7.8125",
+      "+test=backpressure +period_ns=7.8125",
+      "+test=seeds +period_ns=7.8125",
+      "+test=two_slots +period_ns=7.8125",
+      "+test=reset_core +period_ns=7.8125",
+      "+test=reset_reg +period_ns=7.8125",
+      "+test=registers +period_ns=7.8125",
+      "+test=restart +period_ns=7.8125",
+      "+test=hold +period_ns=7.8125"
     ]
   },
   "spec": "doc/spec.rst",
@@ -94,7 +94,7 @@
   "flow": {
     "config": "flow/tracker_top/setup.tcl",
     "sdc": [
-      "constraints/tracker_top/func.sdc"
+      "constraints/2.0/tracker_top/func.sdc"
     ]
   },
   "goal": {
diff -ruN a/designs/antenna_pair.json b/designs/antenna_pair.json
--- a/designs/antenna_pair.json
+++ b/designs/antenna_pair.json
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 8.68,
-      "target_ns": 8.68
+      "period_ns": 7.8125,
+      "target_ns": 7.8125
     }
   ],
   "reset": {
@@ -42,15 +42,15 @@
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
-      "+test=reset",
-      "+test=stream",
-      "+test=gaps +seed=1",
-      "+test=gaps +seed=2",
-      "+test=users8",
-      "+test=saturate",
-      "+test=restart",
-      "+test=resets"
+      "+test=workload +period_ns=7.8125",
+      "+test=reset +period_ns=7.8125",
+      "+test=stream +period_ns=7.8125",
+      "+test=gaps +seed=1 +period_ns=7.8125",
+      "+test=gaps +seed=2 +period_ns=7.8125",
+      "+test=users8 +period_ns=7.8125",
+      "+test=saturate +period_ns=7.8125",
+      "+test=restart +period_ns=7.8125",
+      "+test=resets +period_ns=7.8125"
     ]
   },
   "spec": "doc/spec.rst",
@@ -63,7 +63,7 @@
   "flow": {
     "config": "flow/antenna_pair/setup.tcl",
     "sdc": [
-      "constraints/antenna_pair/func.sdc"
+      "constraints/2.0/antenna_pair/func.sdc"
     ]
   },
   "goal": {
