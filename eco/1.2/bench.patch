diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -32,8 +32,8 @@
   localparam logic [15:0] ADDR_USER0      = 16'h0040;
   localparam logic [15:0] ADDR_MIDAMBLE0  = 16'h0080;
   localparam logic [31:0] ID_VALUE        = 32'h4C43_5452;
-  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0011;
-  localparam logic [31:0] STATUS_FIELDS   = 32'h003F_010F;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0012;
+  localparam logic [31:0] STATUS_FIELDS   = 32'h003F_011F;
 
   // clocks and bench limits
   localparam real REG_PERIOD_NS      = 32.55;
@@ -41,6 +41,7 @@
   localparam int  ACK_TIMEOUT        = 48;
   localparam int  IDLE_LIMIT         = 20000;
   localparam int  STATUS_SETTLE      = 8;
+  localparam int  STATUS_POLL_CYCLES = 2000;
   localparam int  LONG_STALL_CYCLES  = 5000;
   localparam int  LONG_STALL_SET     = 20;
   localparam int  RESTART_SAMPLE_DELAY = 1000;
@@ -378,6 +379,7 @@
   bit           copy_users16 = 1'b1;
   bit           copy_known = 1'b1;
   bit           copy_write_pending = 1'b0;
+  longint       copy_changes = 0;
   logic [127:0] seed_record [0:1][0:SEED_SET_WORDS-1];
   int           seed_sets_taken = 0;
   longint       held_taps_checked = 0;
@@ -499,6 +501,7 @@
       copy_hold = shadow[ADDR_ADAPT_HOLD[7:2]][15:0];
       copy_users16 = shadow[ADDR_CONTROL[7:2]][0];
       copy_known = !copy_write_pending;
+      copy_changes++;
       seed_record[seed_sets_taken % 2][0] = seed_data;
       seed_word = 1;
       seed_state = SEEDS_LOADING;
@@ -758,6 +761,7 @@
       copy_hold = '0;
       copy_users16 = 1'b1;
       copy_known = 1'b1;
+      copy_changes++;
       next_symbol = 0;
       awaiting_rise = 1'b0;
       sticky_expected = '0;
@@ -889,6 +893,13 @@
   logic [3:0]  status_must_at_request = '0;
   bit          status_held_at_request = 1'b0;
   bit          status_empty_at_request = 1'b0;
+  bit          status_hold_at_request = 1'b0;
+  bit          status_hold_known = 1'b0;
+  longint      copy_changes_at_request = 0;
+  longint      copy_changes_at_ack = 0;
+  bit          status_hold_judged = 1'b0;
+  int          hold_reads_judged [0:1] = '{0, 0};
+  int          hold_reads_unjudged = 0;
   bit          overrun_condition_in_access = 1'b0;
   longint      access_count = 0;
 
@@ -933,6 +944,9 @@
       status_must_at_request[0] = 1'b1;
     status_held_at_request = (seed_state == SEEDS_HELD && cycle - seeds_held_since > 64);
     status_empty_at_request = (seed_state == SEEDS_WAIT && seed_sets_since_reset == 0 && seed_word == 0);
+    status_hold_at_request = (copy_hold != 0);
+    status_hold_known = copy_known;
+    copy_changes_at_request = copy_changes;
     overrun_condition_in_access <= 1'b0;
   endtask
 
@@ -948,6 +962,7 @@
         fail($sformatf("no cfg_ack %0d register cycles after the request to %h", ACK_TIMEOUT, cfg_addr));
     end
     data = cfg_rdata;
+    copy_changes_at_ack = copy_changes;
   endtask
 
   task automatic cfg_lower();
@@ -987,8 +1002,10 @@
   endtask
 
   task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
-    logic [31:0] unused;
-    cfg_access(1'b1, address, data, unused);
+    logic [31:0] read_data;
+    cfg_access(1'b1, address, data, read_data);
+    if (read_data !== 32'h0)
+      fail($sformatf("write of %h to %h returns read data %h, expected 0", data, address, read_data));
     note_write(address, data);
   endtask
 
@@ -1014,7 +1031,8 @@
     int symbol;
     may = {sticky_expected[3:1], overrun_possible | overrun_seen};
     symbol = value[21:16];
-    $display("STATUS %h (%s): sticky %b, seed set %b, next symbol %0d", value, where, value[3:0], value[8], symbol);
+    $display("STATUS %h (%s): sticky %b, hold %b, seed set %b, next symbol %0d", value, where, value[3:0], value[4],
+             value[8], symbol);
     if ((value & ~STATUS_FIELDS) != 0)
       fail($sformatf("STATUS %h has bits outside its fields", value));
     if ((value[3:0] & status_must_at_request) != status_must_at_request)
@@ -1025,6 +1043,18 @@
       fail($sformatf("STATUS %h: seed set complete bit low while a slot is tracked (%s)", value, where));
     if (status_empty_at_request && seed_state == SEEDS_WAIT && seed_word == 0 && value[8])
       fail($sformatf("STATUS %h: seed set complete bit high with no seeds (%s)", value, where));
+
+    // Bit 4 follows the slot's copy of ADAPT_HOLD. A read during which a seed word with the first
+    // flag or a core reset changed the copy, or whose copy is unknown, is not judged.
+    status_hold_judged = status_hold_known && copy_changes_at_ack == copy_changes_at_request;
+    if (status_hold_judged) begin
+      if (value[4] !== status_hold_at_request)
+        fail($sformatf("STATUS %h: hold bit %b, the slot's copy of ADAPT_HOLD is %h (%s)", value, value[4], copy_hold,
+                       where));
+      hold_reads_judged[status_hold_at_request]++;
+    end else begin
+      hold_reads_unjudged++;
+    end
     if (quiescent) begin
       if (symbol != next_symbol)
         fail($sformatf("STATUS next symbol %0d, expected %0d (%s)", symbol, next_symbol, where));
@@ -1041,6 +1071,26 @@
     check_status(value, quiescent, where);
   endtask
 
+  // a STATUS read whose hold bit must be judged and equal expected
+  task automatic read_status_hold(input bit expected, input string where);
+    logic [31:0] value;
+    cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
+    check_status(value, 1'b0, where);
+    if (!status_hold_judged)
+      fail($sformatf("STATUS hold bit not judged: the slot's copy changed or is unknown (%s)", where));
+    if (value[4] !== expected)
+      fail($sformatf("STATUS hold bit %b, expected %b (%s)", value[4], expected, where));
+  endtask
+
+  // read STATUS every STATUS_POLL_CYCLES until decision tag is accepted
+  task automatic poll_status(input int tag, input string where);
+    while (last_accepted_tag < tag) begin
+      read_status(1'b0, where);
+      for (int c = 0; c < STATUS_POLL_CYCLES && last_accepted_tag < tag; c++)
+        @(posedge core_clk);
+    end
+  endtask
+
   task automatic apply_registers(input bit read_back);
     for (int i = 0; i < register_count; i++) begin
       reg_write(register_words[i][47:32], register_words[i][31:0]);
@@ -1450,7 +1500,7 @@
     section("register-clock reset with the port idle");
     @(posedge reg_clk);
     reg_reset(40);
-    read_status(1'b0, "first access after the register-clock reset");
+    read_status_hold(1'b0, "first access after the register-clock reset, ADAPT_HOLD written since the seed set");
 
     // configuration kept
     section("configuration after the resets");
@@ -1501,6 +1551,7 @@
     reg_check(16'hFFFC, "unmapped");
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     read_status(1'b1, "read-only fields after a write");
+    read_status_hold(1'b0, "hold bit after a write of 1 with no hold in use");
 
     // field widths
     section("register field widths");
@@ -1574,6 +1625,7 @@
     reg_check(ADDR_SCRAMBLE, "written during traffic");
     reg_write(ADDR_ADAPT_HOLD, 32'h0000_A5C3);
     reg_check(ADDR_ADAPT_HOLD, "written during traffic");
+    read_status_hold(1'b0, "ADAPT_HOLD written in a slot whose copy holds no user");
     for (int u = 0; u < 16; u++) begin
       reg_write(ADDR_USER0 + 16'(4 * u), shadow[ADDR_USER0[7:2] + u] ^ 32'h0055_3C3C);
       reg_check(ADDR_USER0 + 16'(4 * u), "written during traffic");
@@ -1703,28 +1755,55 @@
     int after;
     for (int i = 0; i < timed_count; i++) begin
       after = int'(timed_words[i][63:48]);
-      wait (last_accepted_tag >= after - 1);
+      poll_status(after - 1, "before a write in traffic");
       section($sformatf("register %h written with %h after decision %0d (symbol %0d of slot %0d)", timed_words[i][47:32],
                         timed_words[i][31:0], after - 1, decision_symbol[after - 1], decision_slot[after - 1]));
       reg_write(timed_words[i][47:32], timed_words[i][31:0]);
       reg_check(timed_words[i][47:32], "read back at once during traffic");
+      read_status_hold(copy_hold != 0, "the slot keeps its copy after a write in traffic");
     end
   endtask
 
-  // ADAPT_HOLD writes, then a register-clock reset once decision reset_after is taken
+  // ADAPT_HOLD writes and STATUS reads in segment 0, and a register-clock reset once decision reset_after is taken
   task automatic hold_register_traffic(input int reset_after);
+    wait (seed_state == SEEDS_HELD);
+    read_status_hold(1'b1, "slot 0 holds users 0, 1 and 8");
+    section("STATUS written with all ones while a hold is in use");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    read_status_hold(1'b1, "first read after the STATUS write");
+
     drive_timed_writes();
-    wait (last_accepted_tag >= reset_after);
+    poll_status(reset_after, "slot 1 holds users 4, 5 and 8");
     section("register-clock reset while slot 1 holds its users");
     @(posedge reg_clk);
     reg_reset(6);
+    read_status_hold(1'b1, "first access after the register-clock reset");
     reg_check(ADDR_ADAPT_HOLD, "kept over the register-clock reset");
     reg_check(ADDR_REVISION, "after the register-clock reset");
+    poll_status(decision_count - 1, "slot 2 holds every user");
+    drivers_active--;
+  endtask
+
+  // segment 1 holds user 8 alone with 8 users, then releases the hold for the next slot
+  task automatic hold_release_traffic();
+    int last_held;
+    last_held = -1;
+    for (int k = 0; k < decision_count; k++)
+      if (decision_slot[k] == 0 && decision_symbol[k] == SLOT_SYMBOLS - 4)
+        last_held = k;
+    wait (seed_state == SEEDS_HELD);
+    read_status_hold(1'b1, "8 users, ADAPT_HOLD bit 8 alone");
+    drive_timed_writes();
+    poll_status(last_held, "the released hold waits for the next slot");
+    read_status_hold(1'b1, $sformatf("symbol %0d of the slot in which the hold was released", SLOT_SYMBOLS - 4));
+    wait (seed_sets_since_reset >= 2);
+    read_status_hold(1'b0, "seed set of the slot after the release");
     drivers_active--;
   endtask
 
   task automatic run_hold();
     int reset_after;
+    int base;
     start_run();
     apply_registers(1'b1);
     sample_gap_max = 6;
@@ -1746,11 +1825,35 @@
       hold_register_traffic(reset_after);
     join_none
     wait_traffic_done(decision_count);
-    read_status(1'b0, "end of traffic");
+    read_status_hold(1'b1, "end of segment 0, slot 2 open with every user held");
+
+    // core reset in mid-slot, then segment 1 from the reset values
+    section("core reset in slot 2 with every user held");
+    core_reset(20);
+    read_status_hold(1'b0, "first access after the core reset");
+    reg_check(ADDR_ADAPT_HOLD, "after the core reset");
+    load_segment(1);
+    if (timed_count == 0 || decision_slot[decision_count - 1] != 1)
+      fail($sformatf("case %s segment 1 lacks a write during traffic or a second slot", case_name));
+    base = sets_done;
+    last_accepted_tag = -1;
+    samples_done_index = -1;
+    apply_registers(1'b1);
+    read_status_hold(1'b0, "ADAPT_HOLD written, no seed set since the core reset");
+    section("segment 1 traffic, 8 users, ADAPT_HOLD 0 written during slot 0");
+    start_streams();
+    drivers_active++;
+    fork
+      hold_release_traffic();
+    join_none
+    wait_traffic_done(base + decision_count);
+    read_status_hold(1'b0, "end of traffic, no user held");
 
     $display("%0d held taps equal to their seeds, %0d sets with an unknown copy", held_taps_checked, unknown_copy_sets);
     if (held_taps_checked == 0 || unknown_copy_sets != 0)
       fail("the held taps were not all checked against their seeds");
+    $display("hold bit judged in %0d STATUS reads with a hold in use and %0d without, %0d not judged",
+             hold_reads_judged[1], hold_reads_judged[0], hold_reads_unjudged);
   endtask
 
   // run selection
