diff -ruN a/tb/cells/sg13g2_tiehi.v b/tb/cells/sg13g2_tiehi.v
--- a/tb/cells/sg13g2_tiehi.v
+++ b/tb/cells/sg13g2_tiehi.v
@@ -0,0 +1,11 @@
+// Tie-high cell model
+
+`timescale 1ns/1ps
+
+module sg13g2_tiehi (L_HI);
+
+  output L_HI;
+
+  assign L_HI = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/sg13g2_tielo.v b/tb/cells/sg13g2_tielo.v
--- a/tb/cells/sg13g2_tielo.v
+++ b/tb/cells/sg13g2_tielo.v
@@ -0,0 +1,11 @@
+// Tie-low cell model
+
+`timescale 1ns/1ps
+
+module sg13g2_tielo (L_LO);
+
+  output L_LO;
+
+  assign L_LO = 1'b0;
+
+endmodule
diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -27,9 +27,12 @@
   localparam logic [15:0] ADDR_STEP       = 16'h000C;
   localparam logic [15:0] ADDR_SCRAMBLE   = 16'h0010;
   localparam logic [15:0] ADDR_STATUS     = 16'h0014;
+  localparam logic [15:0] ADDR_ADAPT_HOLD = 16'h0018;
+  localparam logic [15:0] ADDR_REVISION   = 16'h001C;
   localparam logic [15:0] ADDR_USER0      = 16'h0040;
   localparam logic [15:0] ADDR_MIDAMBLE0  = 16'h0080;
   localparam logic [31:0] ID_VALUE        = 32'h4C43_5452;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0011;
   localparam logic [31:0] STATUS_FIELDS   = 32'h003F_010F;
 
   // clocks and bench limits
@@ -44,6 +47,7 @@
 
   // case storage
   localparam int MAX_REGS      = 512;
+  localparam int MAX_TIMED     = 16;
   localparam int MAX_SAMPLES   = 4096;
   localparam int MAX_SEEDS     = 1024;
   localparam int MAX_DECISIONS = 256;
@@ -211,13 +215,15 @@
   always @(posedge cfg_fault) fail("register port rule broken");
 
   // case data
-  logic [31:0]  counts [0:4];
+  logic [31:0]  counts [0:5];
   logic [47:0]  register_words [0:MAX_REGS-1];
+  logic [63:0]  timed_words [0:MAX_TIMED-1];
   logic [259:0] sample_words [0:MAX_SAMPLES-1];
   logic [131:0] seed_words [0:MAX_SEEDS-1];
   logic [67:0]  decision_words [0:MAX_DECISIONS-1];
   logic [131:0] tap_words [0:MAX_TAPS-1];
   int register_count = 0;
+  int timed_count = 0;
   int sample_count = 0;
   int seed_count = 0;
   int decision_count = 0;
@@ -247,6 +253,7 @@
       1: $readmemh(name, sample_words, 0, lines - 1);
       2: $readmemh(name, seed_words, 0, lines - 1);
       3: $readmemh(name, decision_words, 0, lines - 1);
+      5: $readmemh(name, timed_words, 0, lines - 1);
       default: $readmemh(name, tap_words, 0, lines - 1);
     endcase
   endtask
@@ -258,14 +265,17 @@
     base = $sformatf("%s/%s/seg%0d_", case_folder, case_name, segment);
     if (!file_exists({base, "counts.hex"}))
       fail($sformatf("case file %scounts.hex not found", base));
+    // a sixth count, of writes during traffic, is only in cases that have them
+    counts[5] = '0;
     $readmemh({base, "counts.hex"}, counts);
     register_count = counts[0];
     sample_count = counts[1];
     seed_count = counts[2];
     decision_count = counts[3];
     tap_count = counts[4];
+    timed_count = counts[5];
     if (register_count > MAX_REGS || sample_count > SPARE_SAMPLE || seed_count > SPARE_SEED ||
-        decision_count > SPARE_DECISION || tap_count > MAX_TAPS)
+        decision_count > SPARE_DECISION || tap_count > MAX_TAPS || timed_count > MAX_TIMED)
       fail($sformatf("case %s segment %0d is larger than the testbench storage", case_name, segment));
     if (tap_count != decision_count * WORDS_PER_SET)
       fail($sformatf("case %s segment %0d has %0d tap words for %0d decisions", case_name, segment, tap_count,
@@ -275,6 +285,8 @@
     read_case_file({base, "seeds.hex"}, seed_count, 2);
     read_case_file({base, "decisions.hex"}, decision_count, 3);
     read_case_file({base, "taps_", tap_suffix, ".hex"}, tap_count, 4);
+    if (timed_count > 0)
+      read_case_file({base, "writes.hex"}, timed_count, 5);
 
     // find the slot starts of the sample stream
     slots_in_samples = 0;
@@ -298,9 +310,9 @@
       decision_slot[k] = slot;
       symbol = (symbol + 1) % SLOT_SYMBOLS;
     end
-    $display("case %s segment %0d: %0d register writes, %0d samples in %0d slots, %0d seeds, %0d decisions, %0d tap words (%s)",
-             case_name, segment, register_count, sample_count, slots_in_samples, seed_count, decision_count, tap_count,
-             tap_suffix);
+    $display("case %s segment %0d: %0d register writes, %0d during traffic, %0d samples in %0d slots, %0d seeds, %0d decisions, %0d tap words (%s)",
+             case_name, segment, register_count, timed_count, sample_count, slots_in_samples, seed_count, decision_count,
+             tap_count, tap_suffix);
   endtask
 
   // sample word that the decision of file index k needs, or -1
@@ -361,6 +373,16 @@
   logic [3:0] sticky_expected = '0;
   longint     sticky_cycle [0:3];
 
+  // configuration copy taken with the first seed word, and the seeds of the last two sets
+  logic [15:0]  copy_hold = '0;
+  bit           copy_users16 = 1'b1;
+  bit           copy_known = 1'b1;
+  bit           copy_write_pending = 1'b0;
+  logic [127:0] seed_record [0:1][0:SEED_SET_WORDS-1];
+  int           seed_sets_taken = 0;
+  longint       held_taps_checked = 0;
+  int           unknown_copy_sets = 0;
+
   int     sets_accepted = 0;
   int     sets_done = 0;
   int     sets_compared = 0;
@@ -370,6 +392,10 @@
   int     set_tag [0:SET_SLOTS-1];
   int     set_symbol [0:SET_SLOTS-1];
   int     set_needed [0:SET_SLOTS-1];
+  logic [15:0] set_hold [0:SET_SLOTS-1];
+  bit     set_hold_known [0:SET_SLOTS-1];
+  bit     set_users16 [0:SET_SLOTS-1];
+  int     set_seed_record [0:SET_SLOTS-1];
   longint set_accept [0:SET_SLOTS-1];
   longint set_rise [0:SET_SLOTS-1];
   bit     awaiting_rise = 1'b0;
@@ -469,9 +495,15 @@
       return;
     last_progress = cycle;
     if (seed_first) begin
+      // the tracker copies its configuration with this word
+      copy_hold = shadow[ADDR_ADAPT_HOLD[7:2]][15:0];
+      copy_users16 = shadow[ADDR_CONTROL[7:2]][0];
+      copy_known = !copy_write_pending;
+      seed_record[seed_sets_taken % 2][0] = seed_data;
       seed_word = 1;
       seed_state = SEEDS_LOADING;
     end else if (seed_state == SEEDS_LOADING) begin
+      seed_record[seed_sets_taken % 2][seed_word] = seed_data;
       seed_word++;
     end else begin
       expect_sticky(2);
@@ -481,6 +513,7 @@
     if (seed_state == SEEDS_LOADING && seed_word == SEED_SET_WORDS) begin
       seed_state = SEEDS_HELD;
       seed_sets_since_reset++;
+      seed_sets_taken++;
       seeds_held_since = cycle;
       seed_complete_cycle = cycle;
       $display("seed set complete at cycle %0d", cycle);
@@ -565,6 +598,13 @@
     set_tag[sets_accepted % SET_SLOTS] = decision_tag;
     set_symbol[sets_accepted % SET_SLOTS] = symbol;
     set_needed[sets_accepted % SET_SLOTS] = needed;
+    set_hold[sets_accepted % SET_SLOTS] = copy_hold;
+    set_hold_known[sets_accepted % SET_SLOTS] = copy_known;
+    set_users16[sets_accepted % SET_SLOTS] = copy_users16;
+    // the last complete set
+    set_seed_record[sets_accepted % SET_SLOTS] = (seed_sets_taken + 1) % 2;
+    if (!copy_known)
+      unknown_copy_sets++;
     set_accept[sets_accepted % SET_SLOTS] = cycle;
     set_rise[sets_accepted % SET_SLOTS] = -1;
     rise_set = sets_accepted;
@@ -583,6 +623,26 @@
     end
   endtask
 
+  // a held user's taps must still be the seeds sent for them
+  task automatic check_held_taps(input int set, input logic [127:0] data);
+    int antenna;
+    int tap;
+    int user;
+    logic [31:0] seed;
+    tap = words_in_set % 128;
+    user = set_users16[set] ? tap / 8 : tap / 16;
+    if (!set_hold_known[set] || !set_hold[set][user])
+      return;
+    for (int p = 0; p < 4; p++) begin
+      antenna = 2 * p + words_in_set / 128;
+      seed = seed_record[set_seed_record[set]][32 * antenna + tap / 4][32 * (tap % 4) +: 32];
+      if (data[32*p +: 32] !== seed)
+        fail($sformatf("held user %0d, antenna %0d tap %0d of symbol %0d is %h, its seed was %h", user, antenna, tap,
+                       set_symbol[set], data[32*p +: 32], seed));
+      held_taps_checked++;
+    end
+  endtask
+
   // tap words against the model
   task automatic monitor_taps();
     int set;
@@ -601,6 +661,7 @@
     set = sets_done % SET_SLOTS;
     tag = set_tag[set];
     got = {tap_last, tap_data};
+    check_held_taps(set, tap_data);
     if (words_in_set == 0 && set_needed[set] >= 0 && samples_done_index < set_needed[set])
       fail($sformatf("tap word 0 of symbol %0d sent before sample word %0d was accepted (last %0d)", set_symbol[set],
                      set_needed[set], samples_done_index));
@@ -694,6 +755,9 @@
       seed_state = SEEDS_WAIT;
       seed_word = 0;
       seed_sets_since_reset = 0;
+      copy_hold = '0;
+      copy_users16 = 1'b1;
+      copy_known = 1'b1;
       next_symbol = 0;
       awaiting_rise = 1'b0;
       sticky_expected = '0;
@@ -835,7 +899,7 @@
   function automatic logic [31:0] register_mask(input logic [15:0] address);
     if (address == ADDR_CONTROL)
       return 32'h0000_0001;
-    if (address == ADDR_MODULATION || address == ADDR_STEP || address == ADDR_SCRAMBLE)
+    if (address == ADDR_MODULATION || address == ADDR_STEP || address == ADDR_SCRAMBLE || address == ADDR_ADAPT_HOLD)
       return 32'h0000_FFFF;
     if (address >= ADDR_USER0 && address < ADDR_USER0 + 16'h40 && address[1:0] == 2'b00)
       return 32'h007F_FFFF;
@@ -858,6 +922,8 @@
     cfg_addr = address;
     cfg_wdata = data;
     cfg_req = 1'b1;
+    if (write && (address == ADDR_ADAPT_HOLD || address == ADDR_CONTROL))
+      copy_write_pending = 1'b1;
     status_symbol_at_request = next_symbol;
     status_must_at_request = '0;
     for (int i = 1; i < 4; i++)
@@ -908,6 +974,7 @@
 
   // keep the expected register contents after an acknowledged write
   task automatic note_write(input logic [15:0] address, input logic [31:0] data);
+    copy_write_pending = 1'b0;
     if (address == ADDR_STATUS) begin
       sticky_expected &= ~data[3:0];
       if (data[0]) begin
@@ -928,6 +995,8 @@
   function automatic logic [31:0] expected_register(input logic [15:0] address);
     if (address == ADDR_ID)
       return ID_VALUE;
+    if (address == ADDR_REVISION)
+      return REVISION_VALUE;
     if (register_mask(address) != 0)
       return shadow[address[7:2]];
     return 32'h0;
@@ -1245,9 +1314,11 @@
     start_streams();
     segment0_sets = decision_count;
 
-    // give STEP a value that the reset must undo
+    // give STEP and ADAPT_HOLD values that the reset must undo
     reg_write(ADDR_STEP, 32'h1234);
     reg_check(ADDR_STEP, "before the core reset");
+    reg_write(ADDR_ADAPT_HOLD, 32'hFFFF);
+    reg_check(ADDR_ADAPT_HOLD, "before the core reset");
 
     // keep mid-slot words to resend after the reset
     for (int i = 0; i < 6; i++) begin
@@ -1295,6 +1366,8 @@
         reg_check(ADDR_MODULATION, "after the core reset");
         reg_check(ADDR_STEP, "after the core reset");
         reg_check(ADDR_SCRAMBLE, "after the core reset");
+        reg_check(ADDR_ADAPT_HOLD, "after the core reset");
+        reg_check(ADDR_REVISION, "after the core reset");
         reg_check(ADDR_USER0, "after the core reset");
         reg_check(ADDR_MIDAMBLE0 + 16'hC, "after the core reset");
       end
@@ -1333,6 +1406,10 @@
     section("traffic");
     start_streams();
 
+    // ADAPT_HOLD written during the slot waits for a seed set that this case does not send
+    wait_sets(1);
+    reg_write(ADDR_ADAPT_HOLD, 32'h0000_3C5A);
+
     // reset after the acknowledge of a write
     wait_sets(3);
     section("register-clock reset during an acknowledged write");
@@ -1381,6 +1458,8 @@
     reg_check(ADDR_MODULATION, "kept over the register-clock reset");
     reg_check(ADDR_STEP, "kept over the register-clock reset");
     reg_check(ADDR_SCRAMBLE, "kept over the register-clock reset");
+    reg_check(ADDR_ADAPT_HOLD, "kept over the register-clock reset");
+    reg_check(ADDR_REVISION, "after the register-clock resets");
     for (int u = 0; u < 16; u++)
       reg_check(ADDR_USER0 + 16'(4 * u), "kept over the register-clock reset");
     for (int i = 0; i < 4; i++)
@@ -1402,16 +1481,20 @@
     reg_check(ADDR_MODULATION, "reset value");
     reg_check(ADDR_STEP, "reset value");
     reg_check(ADDR_SCRAMBLE, "reset value");
+    reg_check(ADDR_ADAPT_HOLD, "reset value");
+    reg_check(ADDR_REVISION, "REVISION");
     for (int u = 0; u < 16; u++)
       reg_check(ADDR_USER0 + 16'(4 * u), "reset value");
     for (int i = 0; i < 4; i++)
       reg_check(ADDR_MIDAMBLE0 + 16'(4 * i), "reset value");
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     reg_check(ADDR_ID, "ID after a write");
-    reg_write(16'h0018, 32'hFFFF_FFFF);
+    reg_write(ADDR_REVISION, ~REVISION_VALUE);
+    reg_check(ADDR_REVISION, "REVISION after a write");
+    reg_write(16'h0020, 32'hFFFF_FFFF);
     reg_write(16'h0090, 32'hA5A5_A5A5);
     reg_write(16'hFFFC, 32'h1234_5678);
-    reg_check(16'h0018, "unmapped");
+    reg_check(16'h0020, "unmapped");
     reg_check(16'h003C, "unmapped");
     reg_check(16'h0090, "unmapped");
     reg_check(16'h0100, "unmapped");
@@ -1429,10 +1512,13 @@
     reg_check(ADDR_USER0 + 16'h3C, "all ones");
     reg_write(ADDR_MIDAMBLE0 + 16'h8, 32'hFFFF_FFFF);
     reg_check(ADDR_MIDAMBLE0 + 16'h8, "all ones");
+    reg_write(ADDR_ADAPT_HOLD, 32'hFFFF_FFFF);
+    reg_check(ADDR_ADAPT_HOLD, "all ones");
     reg_write(ADDR_CONTROL, 32'h1);
     reg_write(ADDR_STEP, 32'h100);
     reg_write(ADDR_USER0 + 16'h3C, 32'h0);
     reg_write(ADDR_MIDAMBLE0 + 16'h8, 32'h0);
+    reg_write(ADDR_ADAPT_HOLD, 32'h0);
 
     load_segment(0);
     apply_registers(1'b1);
@@ -1486,6 +1572,8 @@
     reg_check(ADDR_STEP, "written during traffic");
     reg_write(ADDR_SCRAMBLE, ~shadow[ADDR_SCRAMBLE[7:2]]);
     reg_check(ADDR_SCRAMBLE, "written during traffic");
+    reg_write(ADDR_ADAPT_HOLD, 32'h0000_A5C3);
+    reg_check(ADDR_ADAPT_HOLD, "written during traffic");
     for (int u = 0; u < 16; u++) begin
       reg_write(ADDR_USER0 + 16'(4 * u), shadow[ADDR_USER0[7:2] + u] ^ 32'h0055_3C3C);
       reg_check(ADDR_USER0 + 16'(4 * u), "written during traffic");
@@ -1610,6 +1698,61 @@
     $display("largest latency %0d cycles, largest busy time %0d cycles", max_latency, max_busy);
   endtask
 
+  // writes during traffic, each once the decisions that the case puts before it are taken
+  task automatic drive_timed_writes();
+    int after;
+    for (int i = 0; i < timed_count; i++) begin
+      after = int'(timed_words[i][63:48]);
+      wait (last_accepted_tag >= after - 1);
+      section($sformatf("register %h written with %h after decision %0d (symbol %0d of slot %0d)", timed_words[i][47:32],
+                        timed_words[i][31:0], after - 1, decision_symbol[after - 1], decision_slot[after - 1]));
+      reg_write(timed_words[i][47:32], timed_words[i][31:0]);
+      reg_check(timed_words[i][47:32], "read back at once during traffic");
+    end
+  endtask
+
+  // ADAPT_HOLD writes, then a register-clock reset once decision reset_after is taken
+  task automatic hold_register_traffic(input int reset_after);
+    drive_timed_writes();
+    wait (last_accepted_tag >= reset_after);
+    section("register-clock reset while slot 1 holds its users");
+    @(posedge reg_clk);
+    reg_reset(6);
+    reg_check(ADDR_ADAPT_HOLD, "kept over the register-clock reset");
+    reg_check(ADDR_REVISION, "after the register-clock reset");
+    drivers_active--;
+  endtask
+
+  task automatic run_hold();
+    int reset_after;
+    start_run();
+    apply_registers(1'b1);
+    sample_gap_max = 6;
+    seed_gap_max = 3;
+    decision_gap_max = 20;
+
+    // the register-clock reset comes at symbol 20 of slot 1
+    reset_after = -1;
+    for (int k = 0; k < decision_count; k++)
+      if (reset_after < 0 && decision_slot[k] == 1 && decision_symbol[k] == 20)
+        reset_after = k;
+    if (timed_count == 0 || reset_after < 0)
+      fail($sformatf("case %s lacks writes during traffic or a second slot", case_name));
+
+    section("traffic with ADAPT_HOLD written during slots 0 and 1");
+    start_streams();
+    drivers_active++;
+    fork
+      hold_register_traffic(reset_after);
+    join_none
+    wait_traffic_done(decision_count);
+    read_status(1'b0, "end of traffic");
+
+    $display("%0d held taps equal to their seeds, %0d sets with an unknown copy", held_taps_checked, unknown_copy_sets);
+    if (held_taps_checked == 0 || unknown_copy_sets != 0)
+      fail("the held taps were not all checked against their seeds");
+  endtask
+
   // run selection
   int seed = 1;
   string release_name;
@@ -1641,6 +1784,7 @@
       "two_slots": case_name = "two_slots";
       "reset_core": case_name = "reset_core";
       "restart": case_name = "restart";
+      "hold": case_name = "hold";
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s on case %s, seed %0d, core clock %0.3f ns, CHIPS_PER_PASS %0d", test_name, case_name, seed,
@@ -1664,6 +1808,7 @@
       "reset_reg": run_reset_reg();
       "registers": run_registers();
       "restart": run_restart();
+      "hold": run_hold();
       default: ;
     endcase
 
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/top/decision_spreader.sv",
     "rtl/top/midamble_source.sv",
     "rtl/top/register_block.sv",
+    "rtl/top/revision_ties.sv",
     "rtl/top/sample_router.sv",
     "rtl/top/seed_router.sv",
     "rtl/top/step_control.sv",
@@ -78,7 +79,8 @@
       "+test=reset_core",
       "+test=reset_reg",
       "+test=registers",
-      "+test=restart"
+      "+test=restart",
+      "+test=hold"
     ]
   },
   "spec": "doc/spec.rst",
