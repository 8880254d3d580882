diff -ruN a/rtl/top/register_block.sv b/rtl/top/register_block.sv
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -7,6 +7,7 @@
   input  logic                   core_reset_n,
   input  logic                   reg_clk,
   input  logic                   reg_reset_n,
+  input  logic                   core_reset_reg_n,
   input  logic                   scan_en,
 
   // register port
@@ -62,6 +63,11 @@
   logic        held_write;
   logic [15:0] held_addr;
   logic [31:0] held_wdata;
+  logic        core_down;
+  logic        replay;
+  logic        released;
+  logic        closing;
+  logic        finish;
 
   // core clock side
   logic        request_synced;
@@ -112,8 +118,16 @@
     end
   end
 
+  // see the core reset on this side, two edges late
+  sync_bit u_core_down_sync (
+    .clk      (reg_clk),
+    .rst_n    (reg_reset_n),
+    .data_in  (~core_reset_reg_n),
+    .data_out (core_down)
+  );
+
   // hold address, write flag and data for the core while the request is up
-  assign start = request_in & ~request & ~cfg_ack;
+  assign start = request_in & ~request & ~replay & ~cfg_ack & ~acknowledge_synced & ~core_down;
 
   clock_gate u_hold_gate (
     .clk         (reg_clk),
@@ -128,17 +142,48 @@
     held_wdata <= cfg_wdata;
   end
 
-  // four-phase handshake
-  assign acknowledge_rise = request & acknowledge_synced & ~cfg_ack;
+  // Four-phase handshake
+  //
+  // The request stays up for two edges after cfg_req falls, so that a core
+  // reset seen before then has the access carried out again. A core reset
+  // lowers the request and cfg_ack, and the request rises again once the core
+  // is out of reset, when only a host that still holds cfg_req sees cfg_ack.
+  assign acknowledge_rise = request & acknowledge_synced & ~cfg_ack & request_in & ~released & ~core_down;
+  assign finish = request & acknowledge_synced & closing;
+
+  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
+    if (!reg_reset_n) begin
+      released <= 1'b0;
+      closing <= 1'b0;
+    end else if (start) begin
+      released <= 1'b0;
+      closing <= 1'b0;
+    end else begin
+      released <= released | ((request | replay) & ~request_in);
+      closing <= released;
+    end
+  end
 
   always_ff @(posedge reg_clk or negedge reg_reset_n) begin
     if (!reg_reset_n) begin
       request <= 1'b0;
+      replay <= 1'b0;
+      cfg_ack <= 1'b0;
+    end else if (core_down) begin
       cfg_ack <= 1'b0;
+      if (request) begin
+        request <= 1'b0;
+        replay <= 1'b1;
+      end
+    end else if (replay) begin
+      if (!acknowledge_synced) begin
+        request <= 1'b1;
+        replay <= 1'b0;
+      end
     end else begin
       if (start) begin
         request <= 1'b1;
-      end else if (cfg_ack && !request_in) begin
+      end else if (finish) begin
         request <= 1'b0;
       end
       if (acknowledge_rise) begin
@@ -172,10 +217,15 @@
     end
   end
 
-  // carry the request into the core clock
+  // Carry the request into the core clock
+  //
+  // The synchronizer keeps its state through a core reset, and the request
+  // counts as seen after one, so that only a request raised again after the
+  // reset starts an access and read_hold never changes under an acknowledge
+  // that is still on its way to the register clock.
   sync_bit u_request_sync (
     .clk      (core_clk),
-    .rst_n    (core_reset_n),
+    .rst_n    (1'b1),
     .data_in  (request),
     .data_out (request_synced)
   );
@@ -186,7 +236,7 @@
   // off by a register clock reset is carried out but never acknowledged.
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      request_seen <= 1'b0;
+      request_seen <= 1'b1;
       access <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
@@ -401,12 +451,8 @@
     .gated_clk   (read_clk)
   );
 
-  always_ff @(posedge read_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
-      read_hold <= 32'd0;
-    end else begin
-      read_hold <= core_write ? 32'd0 : read_value;
-    end
+  always_ff @(posedge read_clk) begin
+    read_hold <= core_write ? 32'd0 : read_value;
   end
 
   // configuration copy for the slot
diff -ruN a/rtl/top/sample_router.sv b/rtl/top/sample_router.sv
--- a/rtl/top/sample_router.sv
+++ b/rtl/top/sample_router.sv
@@ -18,9 +18,11 @@
   input  logic                   alive,
   input  logic                   release_field1,
   input  logic                   release_field2,
+  input  logic                   skip_slot,
   output logic [4:0]             field1_symbols,
   output logic [4:0]             field2_symbols,
   output logic                   field1_start,
+  output logic                   field1_cut,
   output logic                   overrun_event,
   output logic                   sync_event,
 
@@ -45,6 +47,7 @@
   logic [9:0]   next_chip;
   logic         keep;
   logic [9:0]   chip;
+  logic         cut;
   logic         hold;
   logic         port_alive;
   logic         port_busy1;
@@ -53,9 +56,15 @@
   logic         discard;
 
   logic         arm_valid;
-  logic [265:0] arm_data;
+  logic [266:0] arm_data;
+  logic         arm_cut;
   logic [9:0]   arm_chip;
   logic [255:0] arm_word;
+  logic         arm_start;
+  logic         counted;
+  logic         stale;
+  logic         field2_current;
+  logic         drop_field2;
   logic         busy1;
   logic         busy2;
   logic         in_field1;
@@ -91,6 +100,7 @@
   // hold at chips 0 and 496 must act on the very next word.
   assign keep = port_first | in_slot;
   assign chip = port_first ? 10'd0 : next_chip;
+  assign cut = port_first & in_slot;
   assign discard = port_valid & ~keep;
 
   always_ff @(posedge core_clk or negedge core_reset_n) begin
@@ -129,13 +139,13 @@
 
   // west arm
   arm_pipeline #(
-    .WIDTH (266)
+    .WIDTH (267)
   ) u_arm (
     .clk         (core_clk),
     .reset_n     (core_reset_n),
     .test_enable (scan_en),
     .in_valid    (port_valid & keep),
-    .in_data     ({chip, port_data}),
+    .in_data     ({cut, chip, port_data}),
     .out_valid   (arm_valid),
     .out_data    (arm_data)
   );
@@ -158,22 +168,53 @@
     .out_level ({port_alive, port_busy1, port_busy2})
   );
 
+  assign arm_cut = arm_data[266];
   assign arm_chip = arm_data[265:256];
   assign arm_word = arm_data[255:0];
 
+  // chip 0 of a slot reaches field 1, in mid-slot a cut
+  assign arm_start = arm_valid & (arm_chip == 10'd0);
+  assign field1_start = arm_start;
+  assign field1_cut = arm_start & arm_cut;
+
+  // After a restart the old slot's later words are written but not counted,
+  // because the fields count for the new slot, whose chip 0 ends the skip.
+  assign counted = arm_valid & (arm_start | (~stale & ~skip_slot));
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      stale <= 1'b0;
+    end else if (arm_start) begin
+      stale <= 1'b0;
+    end else if (skip_slot) begin
+      stale <= 1'b1;
+    end
+  end
+
+  // A cut slot that has reached field 2 leaves chips there that no symbol
+  // will use, so drop them before the next slot's chip 496 is held for them.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      field2_current <= 1'b0;
+    end else if (arm_start) begin
+      field2_current <= 1'b0;
+    end else if (counted && in_field2) begin
+      field2_current <= 1'b1;
+    end
+  end
+
+  assign drop_field2 = field1_cut & field2_current;
+
   // count the symbols whose chips are all written, in each field
   assign in_field1 = arm_chip < FIELD1_END;
   assign in_field2 = (arm_chip >= FIELD2_CHIP) & (arm_chip < GUARD_CHIP);
   assign symbol_end = arm_chip[3:0] == 4'hF;
 
-  // chip 0 of a slot reaches field 1
-  assign field1_start = arm_valid & (arm_chip == 10'd0);
-
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       busy1 <= 1'b0;
       field1_symbols <= 5'd0;
-    end else if (arm_valid && in_field1) begin
+    end else if (counted && in_field1) begin
       busy1 <= 1'b1;
       field1_symbols <= arm_chip[8:4] + 5'(symbol_end);
     end else if (release_field1) begin
@@ -186,10 +227,10 @@
     if (!core_reset_n) begin
       busy2 <= 1'b0;
       field2_symbols <= 5'd0;
-    end else if (arm_valid && in_field2) begin
+    end else if (counted && in_field2) begin
       busy2 <= 1'b1;
       field2_symbols <= 5'(arm_chip[9:4] - FIELD2_CHIP[9:4]) + 5'(symbol_end);
-    end else if (release_field2) begin
+    end else if (release_field2 || drop_field2) begin
       busy2 <= 1'b0;
       field2_symbols <= 5'd0;
     end
diff -ruN a/rtl/top/symbol_sequencer.sv b/rtl/top/symbol_sequencer.sv
--- a/rtl/top/symbol_sequencer.sv
+++ b/rtl/top/symbol_sequencer.sv
@@ -22,8 +22,10 @@
   input  logic [4:0]             field1_symbols,
   input  logic [4:0]             field2_symbols,
   input  logic                   field1_start,
+  input  logic                   field1_cut,
   output logic                   release_field1,
   output logic                   release_field2,
+  output logic                   skip_slot,
 
   // decisions
   output logic                   decision_allowed,
@@ -84,6 +86,8 @@
 
   logic             discard;
   logic             restart;
+  logic             restart_mid;
+  logic [5:0]       slot_symbol;
   logic [5:0]       decision_symbol;
   logic             samples_now;
   logic             samples_decided;
@@ -92,7 +96,10 @@
   logic [1:0]       send_kind;
   logic             slot_end;
   logic             new_slot_samples;
-  logic             stale_field1;
+  logic             newer_samples;
+  logic             tracking;
+  logic             abandon;
+  logic             cut_tracked;
   logic [1:0]       flush;
 
   // register the partition status at the boundary
@@ -124,20 +131,18 @@
     return {1'b0, complete} > in_field;
   endfunction
 
-  // sort the arriving decision
+  // sort the arriving decision, symbol 0 once the slot is given up
+  assign slot_symbol = abandon ? 6'd0 : symbol;
   assign restart = decision_arrival & decision_arrival_first;
-  assign discard = decision_arrival & ~decision_arrival_first & (symbol == 6'd0);
+  assign restart_mid = (state == WAIT_DECISION) & restart & (slot_symbol != 6'd0);
+  assign discard = decision_arrival & ~decision_arrival_first & (slot_symbol == 6'd0);
   assign decision_accept = (state == WAIT_DECISION) & decision_arrival & ~discard;
-  assign decision_symbol = decision_arrival_first ? 6'd0 : symbol;
-  assign samples_now = samples_written(symbol, field1_symbols, field2_symbols);
+  assign decision_symbol = decision_arrival_first ? 6'd0 : slot_symbol;
+  assign samples_now = samples_written(slot_symbol, field1_symbols, field2_symbols);
   assign samples_decided = samples_written(decision_symbol, field1_symbols, field2_symbols);
-  assign slot_end = (state == WAIT_DONE) & all_done & (symbol == LAST_SYMBOL);
-
-  // A restart in field 1 finds field 1 still holding the old slot's chips
-  // unless a new slot's chip 0 has arrived since symbol 0 started. Release the
-  // field then, and let the cleared count reach here before trusting it.
-  assign stale_field1 = restart & (symbol != 6'd0) & (symbol < FIELD2_SYMBOL) & ~new_slot_samples;
+  assign slot_end = (state == WAIT_DONE) & all_done & (symbol == LAST_SYMBOL) & ~abandon;
 
+  // a chip 0 that arrived since symbol 0 started belongs to a newer slot
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       new_slot_samples <= 1'b0;
@@ -148,6 +153,33 @@
     end
   end
 
+  assign newer_samples = new_slot_samples | field1_start;
+
+  // the slot in progress, from its first passes to its end or restart
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      tracking <= 1'b0;
+    end else if (state == START_PASSES) begin
+      tracking <= 1'b1;
+    end else if (slot_end || restart_mid || (abandon && (state == WAIT_DECISION || (state == WAIT_DONE && all_done)))) begin
+      tracking <= 1'b0;
+    end
+  end
+
+  // A cut in the slot in progress means that its chips stop, so give the slot
+  // up: the symbol that runs ends, and the next decision is symbol 0.
+  assign cut_tracked = field1_cut & ~new_slot_samples & tracking & ~restart_mid;
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      abandon <= 1'b0;
+    end else if (cut_tracked) begin
+      abandon <= 1'b1;
+    end else if (state == WAIT_DECISION || (state == WAIT_DONE && all_done)) begin
+      abandon <= 1'b0;
+    end
+  end
+
   // slot sequence
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
@@ -196,11 +228,12 @@
         end
 
         WAIT_DECISION: begin
+          symbol <= slot_symbol;
           if (decision_arrival) begin
             symbol <= decision_symbol;
-            flush <= stale_field1 ? 2'd2 : 2'd0;
+            flush <= restart_mid ? 2'd2 : 2'd0;
             if (!discard) begin
-              state <= (samples_decided && !stale_field1) ? SEND_CHIPS : WAIT_SAMPLES;
+              state <= (samples_decided && !restart_mid) ? SEND_CHIPS : WAIT_SAMPLES;
             end
           end
         end
@@ -226,7 +259,10 @@
 
         WAIT_DONE: begin
           if (all_done) begin
-            if (symbol == LAST_SYMBOL) begin
+            if (abandon) begin
+              symbol <= 6'd0;
+              state <= SEND_STEPS;
+            end else if (symbol == LAST_SYMBOL) begin
               symbol <= 6'd0;
               seed_set_loaded <= 1'b0;
               state <= WAIT_SEEDS;
@@ -249,28 +285,35 @@
 
   // Open the decision port once every condition holds and keep it open until
   // a decision arrives, because the port takes exactly one decision per opening.
+  // Close it when the next symbol's chips are gone, as after a cut, whose next
+  // symbol 0 waits for the new slot's chips.
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       decision_allowed <= 1'b0;
     end else if (state == WAIT_DECISION && !decision_arrival) begin
-      decision_allowed <= decision_allowed | (seed_set_loaded & alive & all_free & samples_now);
+      decision_allowed <= samples_now & (decision_allowed | (seed_set_loaded & alive & all_free));
     end else begin
       decision_allowed <= 1'b0;
     end
   end
 
-  // releases and status events
+  // Releases and status events
+  //
+  // A restart releases both fields of the old slot and skips its later words,
+  // unless a newer slot has begun, whose chips in field 1 are then kept.
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       release_field1 <= 1'b0;
       release_field2 <= 1'b0;
+      skip_slot <= 1'b0;
       seed_window_open <= 1'b0;
       decision_sync_event <= 1'b0;
     end else begin
-      release_field1 <= ((state == WAIT_DONE) & all_done & (symbol == FIELD1_LAST_SYMBOL)) | ((state == WAIT_DECISION) & stale_field1);
-      release_field2 <= slot_end | ((state == WAIT_DECISION) & restart & (symbol >= FIELD2_SYMBOL));
+      release_field1 <= ((state == WAIT_DONE) & all_done & (symbol == FIELD1_LAST_SYMBOL) & ~abandon) | (restart_mid & ~newer_samples);
+      release_field2 <= slot_end | (restart_mid & (~newer_samples | (symbol >= FIELD2_SYMBOL)));
+      skip_slot <= restart_mid & ~newer_samples;
       seed_window_open <= slot_end;
-      decision_sync_event <= (state == WAIT_DECISION) & ((restart & (symbol != 6'd0)) | discard);
+      decision_sync_event <= restart_mid | ((state == WAIT_DECISION) & discard);
     end
   end
 
diff -ruN a/rtl/top/tracker_top.sv b/rtl/top/tracker_top.sv
--- a/rtl/top/tracker_top.sv
+++ b/rtl/top/tracker_top.sv
@@ -50,6 +50,7 @@
   logic                   core_reset_n;
   logic                   checks_on;
   logic                   reg_reset_n;
+  logic                   core_reset_reg_n;
 
   // partition boundary
   logic [PAIRS-1:0][31:0] pair_sample_data;
@@ -81,8 +82,10 @@
   logic                   alive;
   logic                   release_field1;
   logic                   release_field2;
+  logic                   skip_slot;
   logic [4:0]             field1_symbols;
   logic                   field1_start;
+  logic                   field1_cut;
   logic [4:0]             field2_symbols;
   logic                   sample_overrun_event;
   logic                   sample_sync_event;
@@ -137,6 +140,14 @@
     .rst_out_n (reg_reset_n)
   );
 
+  // the core reset on the register clock, for the register port
+  reset_sync u_core_reset_reg_sync (
+    .clk       (reg_clk),
+    .rst_in_n  (core_rst_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (core_reset_reg_n)
+  );
+
   // west arm
   sample_router u_sample_router (
     .core_clk          (core_clk),
@@ -150,8 +161,10 @@
     .alive             (alive),
     .release_field1    (release_field1),
     .release_field2    (release_field2),
+    .skip_slot         (skip_slot),
     .field1_symbols    (field1_symbols),
     .field1_start      (field1_start),
+    .field1_cut        (field1_cut),
     .field2_symbols    (field2_symbols),
     .overrun_event     (sample_overrun_event),
     .sync_event        (sample_sync_event),
@@ -223,9 +236,11 @@
     .seed_window_open       (seed_window_open),
     .field1_symbols         (field1_symbols),
     .field1_start           (field1_start),
+    .field1_cut             (field1_cut),
     .field2_symbols         (field2_symbols),
     .release_field1         (release_field1),
     .release_field2         (release_field2),
+    .skip_slot              (skip_slot),
     .decision_allowed       (decision_allowed),
     .decision_arrival       (decision_arrival),
     .decision_arrival_first (decision_arrival_first),
@@ -293,6 +308,7 @@
     .core_reset_n         (core_reset_n),
     .reg_clk              (reg_clk),
     .reg_reset_n          (reg_reset_n),
+    .core_reset_reg_n     (core_reset_reg_n),
     .scan_en              (scan_en),
     .cfg_req              (cfg_req),
     .cfg_write            (cfg_write),
