diff -ruN a/tb/register_port_checker.sv b/tb/register_port_checker.sv
--- a/tb/register_port_checker.sv
+++ b/tb/register_port_checker.sv
@@ -15,28 +15,52 @@
   output logic        fault
 );
 
+  // register side of a core reset, in rising edges of reg_clk after core_rst_n falls
+  localparam int RISE_EDGES = 3;
+  localparam int FALL_EDGES = 4;
+  localparam int EDGE_LIMIT = 1000000;
+
   logic        req_before = 1'b0;
   logic        ack_before = 1'b0;
   logic        write_before = 1'b0;
   logic [15:0] addr_before = '0;
   logic [31:0] wdata_before = '0;
   logic [31:0] rdata_before = '0;
-  int          core_reset_edges = 0;
+  bit          acknowledged = 1'b0;
 
   logic faulted = 1'b0;
 
   assign fault = faulted;
 
-  // count register-clock edges of the core reset
+  // note each core reset assertion and the handshake it meets
+  bit reset_fall_pending = 1'b0;
+  bit ack_must_fall = 1'b0;
+  bit ack_fell_in_reset = 1'b0;
+
+  always @(negedge core_rst_n) begin
+    reset_fall_pending = 1'b1;
+    ack_must_fall = (cfg_ack === 1'b1 && cfg_req === 1'b1);
+    ack_fell_in_reset = 1'b0;
+  end
+
+  // number every edge from the latest assertion; 0 before the first one
+  int  edge_index = 0;
+  bit  last_edge_in_reset = 1'b0;
+
   always @(posedge reg_clk) begin
-    if (!core_rst_n)
-      core_reset_edges <= core_reset_edges + 1;
-    else
-      core_reset_edges <= 0;
+    last_edge_in_reset <= !core_rst_n;
+    if (reset_fall_pending) begin
+      reset_fall_pending = 1'b0;
+      edge_index <= 1;
+    end else if (edge_index > 0 && edge_index < EDGE_LIMIT) begin
+      edge_index <= edge_index + 1;
+    end
   end
 
   bit first_edge = 1'b1;
 
+  // Each edge sees cfg_ack as the edge before left it, so a change seen here took place on
+  // the edge before, which edge_index and last_edge_in_reset still describe.
   always @(posedge reg_clk) begin
     first_edge <= 1'b0;
     if (!reg_rst_n) begin
@@ -46,6 +70,8 @@
       end
       req_before <= 1'b0;
       ack_before <= 1'b0;
+      acknowledged <= 1'b0;
+      ack_must_fall = 1'b0;
     end else begin
       if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
         $display("ERROR cfg: cfg_ack unknown at %0t", $time);
@@ -62,17 +88,28 @@
         faulted <= 1'b1;
       end
 
-      // The core domain may have finished an access just before its reset, so allow the
-      // acknowledge a few edges of synchronizer delay into the core reset.
-      if (cfg_ack === 1'b1 && !ack_before && core_reset_edges > 4) begin
-        $display("ERROR cfg: access acknowledged during the core reset at %0t", $time);
+      // no acknowledge in a core reset after its first three edges
+      if (cfg_ack === 1'b1 && !ack_before && last_edge_in_reset && edge_index > RISE_EDGES) begin
+        $display("ERROR cfg: cfg_ack rose on edge %0d of reg_clk in a core reset at %0t", edge_index, $time);
         faulted <= 1'b1;
       end
 
-      // acknowledge held until the request falls
-      if (ack_before && cfg_ack === 1'b0 && cfg_req === 1'b1) begin
-        $display("ERROR cfg: cfg_ack fell while cfg_req was high at %0t", $time);
-        faulted <= 1'b1;
+      // a held acknowledge falls only to a core reset, by its fourth edge
+      if (ack_before && cfg_ack === 1'b0 && edge_index >= 1 && edge_index <= FALL_EDGES)
+        ack_fell_in_reset = 1'b1;
+      if (ack_before && cfg_ack === 1'b0 && cfg_req === 1'b1 &&
+          !(edge_index >= 1 && edge_index <= FALL_EDGES)) begin
+        $display("ERROR cfg: cfg_ack fell while cfg_req was high, not within %0d edges of a core reset, at %0t",
+                 FALL_EDGES, $time);
+        faulted <= 1'b1;
+      end
+      if (ack_must_fall && edge_index == FALL_EDGES) begin
+        if (!ack_fell_in_reset) begin
+          $display("ERROR cfg: cfg_ack still high %0d edges after a core reset met an acknowledged request at %0t",
+                   FALL_EDGES, $time);
+          faulted <= 1'b1;
+        end
+        ack_must_fall = 1'b0;
       end
 
       // read data stable while acknowledged
@@ -81,13 +118,14 @@
         faulted <= 1'b1;
       end
 
-      // requester side of the handshake
-      if (req_before && !ack_before && cfg_req !== 1'b1) begin
+      // Requester side of the handshake. Once cfg_ack has risen for a request, the testbench
+      // may lower it, also after a core reset has taken cfg_ack away again.
+      if (req_before && !acknowledged && !ack_before && cfg_req !== 1'b1) begin
         $display("ERROR cfg: testbench dropped cfg_req before cfg_ack at %0t", $time);
         faulted <= 1'b1;
       end
-      if (req_before && cfg_req === 1'b1 &&
-          (cfg_write !== write_before || cfg_addr !== addr_before || cfg_wdata !== wdata_before) && !ack_before) begin
+      if (req_before && cfg_req === 1'b1 && !acknowledged && !ack_before &&
+          (cfg_write !== write_before || cfg_addr !== addr_before || cfg_wdata !== wdata_before)) begin
         $display("ERROR cfg: testbench changed the request while it waited at %0t", $time);
         faulted <= 1'b1;
       end
@@ -96,6 +134,10 @@
         faulted <= 1'b1;
       end
 
+      if (cfg_req !== 1'b1)
+        acknowledged <= 1'b0;
+      else if (cfg_ack === 1'b1)
+        acknowledged <= 1'b1;
       req_before <= (cfg_req === 1'b1);
       ack_before <= (cfg_ack === 1'b1);
       write_before <= cfg_write;
diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -45,6 +45,12 @@
   localparam int  LONG_STALL_CYCLES  = 5000;
   localparam int  LONG_STALL_SET     = 20;
   localparam int  RESTART_SAMPLE_DELAY = 1000;
+  localparam int  SLOW_SAMPLE_PERIOD   = 60;
+  localparam int  CHIP_RATE_PERIOD     = 30;
+  localparam int  SAMPLE_WAIT_LIMIT    = 16;
+  localparam int  AHEAD_IDLE_CYCLES    = 3000;
+  localparam int  WAIT_CHECK_CYCLES    = 1000;
+  localparam int  ENDED_READY_LIMIT    = 300;
 
   // case storage
   localparam int MAX_REGS      = 512;
@@ -196,6 +202,7 @@
 
   // run verdict
   string test_name = "workload";
+  string part_name = "";
   string case_name = "workload";
   string case_folder = "tests/cases";
   bit    finished = 1'b0;
@@ -204,7 +211,10 @@
     if (!finished) begin
       finished = 1'b1;
       $display("ERROR %s", message);
-      $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
+      if (part_name != "")
+        $display("BENCH FAIL %s, part %s: %s at %0t", test_name, part_name, message, $time);
+      else
+        $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
       $finish;
     end
   endtask
@@ -335,7 +345,8 @@
   // monitor state
   longint cycle = 0;
   longint last_progress = 0;
-  longint cycle_limit = 400000;
+  localparam longint RUN_CYCLES = 400000;
+  longint cycle_limit = RUN_CYCLES;
 
   int sample_tag = -1;
   int seed_tag = -1;
@@ -356,6 +367,18 @@
   bit     overrun_condition = 1'b0;
   int     field_start_holds = 0;
 
+  // Slots of samples are numbered from 0 after a reset. The claimed slot is the one that the
+  // decisions of the current slot read, and it may not have begun yet after a restart.
+  int     latest_slot = -1;
+  int     claimed_slot = -1;
+  bit     old_words_unused = 1'b0;
+  bit     arriving_field2 = 1'b0;
+  bit     give_up_due = 1'b0;
+  int     give_ups = 0;
+  longint sample_offered [0:MAX_SAMPLES-1];
+  int     sample_wait_limit [0:MAX_SAMPLES-1];
+  int     max_sample_wait = 0;
+
   typedef enum int {SEEDS_WAIT, SEEDS_LOADING, SEEDS_HELD} seed_state_t;
   seed_state_t seed_state = SEEDS_WAIT;
   int     seed_word = 0;
@@ -368,6 +391,8 @@
   int     decisions_accepted = 0;
   int     last_accepted_tag = -1;
   int     restarts_before_samples = 0;
+  longint decision_taken [0:MAX_DECISIONS-1];
+  int     decision_samples_done [0:MAX_DECISIONS-1];
   longint first_decision_offer = -1;
   longint first_decision_accept = -1;
 
@@ -417,8 +442,20 @@
     end
     for (int i = 0; i < 4; i++)
       sticky_cycle[i] = 0;
+    for (int i = 0; i < MAX_SAMPLES; i++)
+      sample_wait_limit[i] = 0;
   end
 
+  // name a sample word by slot and chip
+  function automatic string sample_name(input int index);
+    int slot;
+    slot = 0;
+    for (int s = 1; s < slots_in_samples; s++)
+      if (index >= slot_start[s])
+        slot = s;
+    return $sformatf("chip %0d of slot %0d", index - slot_start[slot], slot);
+  endfunction
+
   // mark a sticky status event
   task automatic expect_sticky(input int bit_index);
     if (!sticky_expected[bit_index])
@@ -447,6 +484,12 @@
     if (overrun_condition)
       overrun_possible = 1'b1;
 
+    // check the wait of a watched word
+    if (sample_valid && sample_tag >= 0 && sample_ready !== 1'b1 && sample_wait_limit[sample_tag] > 0 &&
+        cycle - sample_offered[sample_tag] >= sample_wait_limit[sample_tag])
+      fail($sformatf("sample word %0d (%s) held for %0d cycles", sample_tag, sample_name(sample_tag),
+                     cycle - sample_offered[sample_tag]));
+
     if (!(sample_valid && sample_ready))
       return;
     last_progress = cycle;
@@ -455,6 +498,18 @@
     if (sample_first) begin
       if (!samples_synced && field_in_use[0])
         fail("chip 0 of a slot accepted before symbol 21 of the previous slot was decided");
+
+      // A first word in mid-slot ends the arriving slot and drops its field 2 chips. If that
+      // slot is tracked, the next decision is symbol 0, from the next cycle on.
+      if (samples_synced) begin
+        if (arriving_field2)
+          field_in_use[1] = 1'b0;
+        if (latest_slot == claimed_slot && next_symbol != 0)
+          give_up_due = 1'b1;
+      end
+      latest_slot++;
+      old_words_unused = 1'b0;
+      arriving_field2 = 1'b0;
       samples_synced = 1'b1;
       chip = 0;
     end else if (samples_synced) begin
@@ -469,11 +524,16 @@
     if (!junk) begin
       sample_chip = chip;
       after_slot_end = (chip == SLOT_CHIPS - 1);
+      // skip words of a restarted slot that arrive before the new one
       if (chip < FIELD_CHIPS) begin
-        field_in_use[0] = 1'b1;
+        if (!old_words_unused)
+          field_in_use[0] = 1'b1;
         field_maybe_in_use[0] = 1'b1;
       end else if (chip >= FIELD2_FIRST && chip < FIELD2_FIRST + FIELD_CHIPS) begin
-        field_in_use[1] = 1'b1;
+        if (!old_words_unused) begin
+          field_in_use[1] = 1'b1;
+          arriving_field2 = 1'b1;
+        end
         field_maybe_in_use[1] = 1'b1;
       end
       if (chip == SLOT_CHIPS - 1)
@@ -484,6 +544,8 @@
         fail($sformatf("sample word %0d of the case would be discarded by the interface rules", sample_tag));
       samples_done_index = sample_tag;
       sample_taken[sample_tag] = cycle;
+      if (cycle - sample_offered[sample_tag] > max_sample_wait)
+        max_sample_wait = int'(cycle - sample_offered[sample_tag]);
     end
   endtask
 
@@ -561,6 +623,16 @@
         field_in_use[1] = 1'b0;
       end
       symbol = 0;
+
+      // The new slot is the latest one begun since the old slot's symbol 0, else the next to
+      // begin. A slot that begins in this cycle counts, and is then not given up.
+      if (latest_slot > claimed_slot) begin
+        claimed_slot = latest_slot;
+      end else begin
+        claimed_slot = latest_slot + 1;
+        old_words_unused = samples_synced;
+      end
+      give_up_due = 1'b0;
     end else if (next_symbol == 0) begin
       junk = 1'b1;
       expect_sticky(3);
@@ -591,6 +663,8 @@
       if (symbol != decision_symbol[decision_tag])
         fail($sformatf("decision %0d of the case lands on symbol %0d, expected %0d", decision_tag, symbol,
                        decision_symbol[decision_tag]));
+      decision_taken[decision_tag] = cycle;
+      decision_samples_done[decision_tag] = samples_done_index;
       last_accepted_tag = decision_tag;
     end
 
@@ -763,6 +837,11 @@
       copy_known = 1'b1;
       copy_changes++;
       next_symbol = 0;
+      latest_slot = -1;
+      claimed_slot = -1;
+      old_words_unused = 1'b0;
+      arriving_field2 = 1'b0;
+      give_up_due = 1'b0;
       awaiting_rise = 1'b0;
       sticky_expected = '0;
       last_progress = cycle;
@@ -771,6 +850,16 @@
       monitor_seeds();
       monitor_decisions();
       monitor_taps();
+
+      // End a tracked slot after the decisions, because a decision in the cycle of the first
+      // word still belongs to the ended slot.
+      if (give_up_due) begin
+        give_up_due = 1'b0;
+        give_ups++;
+        $display("tracked slot ended by a first sample word in mid-slot at cycle %0d, next decision is symbol 0 (was %0d)",
+                 cycle, next_symbol);
+        next_symbol = 0;
+      end
     end
   end
 
@@ -786,6 +875,7 @@
 
   // stream drivers
   int  sample_gap_max = 0;
+  int  sample_period = 0;
   int  seed_gap_max = 0;
   int  decision_gap_max = 0;
   bit  stop_streams = 1'b0;
@@ -805,15 +895,22 @@
     repeat (count) core_step();
   endtask
 
+  longint last_sample_offer = 0;
+
   task automatic send_samples(input int first_index, input int count, input bit compared);
     bit taken;
     drivers_active++;
     core_step();
     for (int i = first_index; i < first_index + count && !stop_streams; i++) begin
       idle_cycles(sample_gap_max);
+      while (sample_period > 0 && cycle < last_sample_offer + sample_period)
+        core_step();
       sample_data = sample_words[i][255:0];
       sample_first = sample_words[i][256];
       sample_tag = compared ? i : -1;
+      if (compared)
+        sample_offered[i] = cycle;
+      last_sample_offer = cycle;
       sample_valid = 1'b1;
       do begin
         @(posedge core_clk);
@@ -965,10 +1062,13 @@
     copy_changes_at_ack = copy_changes;
   endtask
 
+  real request_fall_time = 0.0;
+
   task automatic cfg_lower();
     int waited;
     #(REG_PERIOD_NS * 0.1);
     cfg_req = 1'b0;
+    request_fall_time = $realtime;
     waited = 0;
     do begin
       @(posedge reg_clk);
@@ -1190,6 +1290,14 @@
     $display("-- %s (cycle %0d)", text, cycle);
   endtask
 
+  // Start a part of a run with a core reset. Each part gets the cycle limit of a whole run.
+  task automatic begin_part(input string name, input string text);
+    part_name = name;
+    core_reset(10);
+    cycle_limit = cycle + RUN_CYCLES;
+    section($sformatf("part %s: %s", name, text));
+  endtask
+
   // runs
   task automatic run_plain(input bit figures);
     start_run();
@@ -1443,6 +1551,19 @@
       fail("the resent mid-slot words were not all taken and discarded");
     reg_write(ADDR_STATUS, 32'hE);
     read_status(1'b0, "sync bits cleared");
+
+    // run the register-port parts
+    begin_part("reset_write", "writes of STEP and SCRAMBLE met by a core reset");
+    part_reset_write();
+    begin_part("reset_read", "reads of STEP met by a short core reset");
+    part_reset_read();
+    begin_part("reset_held", "cfg_req held after cfg_ack over a core reset");
+    part_reset_held();
+    begin_part("reset_lowered", "cfg_req lowered during a core reset");
+    part_reset_lowered();
+    begin_part("reset_window", "core reset around the fall of cfg_req");
+    part_reset_window();
+    part_name = "";
   endtask
 
   task automatic run_reset_reg();
@@ -1726,12 +1847,9 @@
       fail("no restart was taken as a decision sync error");
   endtask
 
-  task automatic run_restart();
+  // find the two restarts of the case
+  task automatic find_restarts();
     int count;
-    start_run();
-    sample_gap_max = 4;
-    seed_gap_max = 4;
-    decision_gap_max = 40;
     count = 0;
     for (int k = 1; k < decision_count && count < 2; k++)
       if (decision_words[k][64] && decision_symbol[k - 1] != SLOT_SYMBOLS - 1) begin
@@ -1741,6 +1859,14 @@
     if (count < 2 || slots_in_samples < 3 || decision_symbol[restart_index[0] - 1] < FIELD_SYMBOLS - 1 ||
         decision_symbol[restart_index[1] - 1] >= FIELD_SYMBOLS - 1)
       fail($sformatf("case %s lacks a restart in field 2 followed by one in field 1", case_name));
+  endtask
+
+  task automatic run_restart();
+    start_run();
+    sample_gap_max = 4;
+    seed_gap_max = 4;
+    decision_gap_max = 40;
+    find_restarts();
 
     restart_traffic(1'b1);
 
@@ -1748,6 +1874,334 @@
     core_reset(10);
     restart_traffic(1'b0);
     $display("largest latency %0d cycles, largest busy time %0d cycles", max_latency, max_busy);
+
+    // run the slot parts
+    begin_slot_part("restart_slow_field1", "one sample word every 60 cycles, restart taken in field 1");
+    part_restart_slow(1'b0);
+    begin_slot_part("restart_slow_field2", "one sample word every 60 cycles, restart taken in field 2");
+    part_restart_slow(1'b1);
+    begin_slot_part("restart_samples_ahead", "front end a slot ahead, chip 0 of slot 2 held");
+    part_restart_ahead();
+    begin_slot_part("slot_ended_field1", "tracked slot ended by a first sample word in field 1");
+    part_slot_ended(1'b0);
+    begin_slot_part("slot_ended_field2", "tracked slot ended by a first sample word in field 2");
+    part_slot_ended(1'b1);
+    part_name = "";
+  endtask
+
+  // sets sent before the part
+  int part_base = 0;
+
+  // Reload segment 0 and clear the times and wait limits that earlier parts left behind,
+  // because padding moves the slots and a stale entry would be judged again.
+  task automatic begin_slot_part(input string name, input string text);
+    begin_part(name, text);
+    load_segment(0);
+    find_restarts();
+    part_base = sets_done;
+    sample_gap_max = 0;
+    seed_gap_max = 0;
+    decision_gap_max = 0;
+    sample_period = 0;
+    samples_done_index = -1;
+    last_accepted_tag = -1;
+    restarts_before_samples = 0;
+    decisions_accepted = 0;
+    give_ups = 0;
+    max_sample_wait = 0;
+    for (int i = 0; i < MAX_SAMPLES; i++) begin
+      sample_wait_limit[i] = 0;
+      sample_offered[i] = 0;
+      sample_taken[i] = 0;
+    end
+    for (int k = 0; k < MAX_DECISIONS; k++) begin
+      decision_taken[k] = 0;
+      decision_samples_done[k] = 0;
+    end
+  endtask
+
+  // Run slot 1 of the case on to chip 863 with inverted chips of slot 0. No compared symbol
+  // reads them, so a symbol that does shows up as a mismatch.
+  task automatic pad_middle_slot();
+    int shift;
+    int chips;
+    chips = slot_start[2] - slot_start[1];
+    shift = SLOT_CHIPS - chips;
+    if (shift < 0 || sample_count + shift > SPARE_SAMPLE)
+      fail($sformatf("slot 1 of case %s cannot be padded to %0d chips", case_name, SLOT_CHIPS));
+    for (int i = sample_count - 1; i >= slot_start[2]; i--)
+      sample_words[i + shift] = sample_words[i];
+    for (int chip = chips; chip < SLOT_CHIPS; chip++)
+      sample_words[slot_start[1] + chip] = {4'h0, ~sample_words[slot_start[0] + chip][255:0]};
+    sample_count += shift;
+    slot_start[2] += shift;
+    $display("slot 1 padded from %0d to %0d chips, %0d sample words", chips, SLOT_CHIPS, sample_count);
+  endtask
+
+  task automatic limit_sample_waits(input int first_index, input int count, input int limit);
+    for (int i = first_index; i < first_index + count; i++)
+      sample_wait_limit[i] = limit;
+  endtask
+
+  // bound the rise of decision_ready after a sample word
+  task automatic check_ready_after(input int index, input int limit, input string what);
+    longint start;
+    wait (samples_done_index >= index);
+    start = sample_taken[index];
+    while (decision_ready !== 1'b1) begin
+      @(posedge core_clk);
+      if (cycle - start > limit)
+        fail($sformatf("decision_ready still low %0d cycles after %s was taken (%s)", limit, sample_name(index),
+                       what));
+    end
+    $display("decision_ready high %0d cycles after %s was taken (%s)", cycle - start, sample_name(index), what);
+  endtask
+
+  // check that decision_ready stays low
+  task automatic check_tracker_waits(input string what);
+    repeat (WAIT_CHECK_CYCLES) begin
+      @(posedge core_clk);
+      if (decision_ready === 1'b1)
+        fail($sformatf("decision_ready high while the tracker waits for %s", what));
+    end
+    core_step();
+    $display("decision_ready low for %0d cycles while the tracker waits for %s", WAIT_CHECK_CYCLES, what);
+  endtask
+
+  task automatic read_status_value(output logic [31:0] value, input string where);
+    cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
+    check_status(value, 1'b0, where);
+  endtask
+
+  // Keep the values that forked drivers use at module level. Verilator stops with a null
+  // pointer when a forked process waits on an expression that holds a task's automatic variable.
+  int  late_restart = 0;
+  int  ended_slot = 0;
+  int  ended_chips = 0;
+  int  restart_symbol22 = 0;
+  int  restart_chip0 = 0;
+  int  restart_chip496 = 0;
+  int  new_slot_chip15 = 0;
+  bit  next_slot_go = 1'b0;
+  bit  scenario_field2 = 1'b0;
+
+  // Restarts with the front end at one word every 60 cycles, slower than any symbol, so no
+  // word may wait. In field 1, the first restart waits for the last chip of slot 0 and the
+  // second comes as soon as the port allows, early in field 1 of slot 1. In field 2, the first
+  // comes as soon as the port allows, while field 2 of slot 0 still arrives, and the second
+  // waits for the last chip of slot 1.
+  task automatic part_restart_slow(input bit field2);
+    int early;
+    int new_slot;
+    int set;
+    pad_middle_slot();
+    apply_registers(1'b0);
+    late_restart = field2 ? 1 : 0;
+    early = field2 ? 0 : 1;
+    new_slot = early + 1;
+    sample_period = SLOW_SAMPLE_PERIOD;
+    limit_sample_waits(0, sample_count, SAMPLE_WAIT_LIMIT);
+    section($sformatf("one sample word every %0d cycles, decision %0d restarts as soon as the port allows, decision %0d after the last chip of slot %0d",
+                      SLOW_SAMPLE_PERIOD, restart_index[early], restart_index[late_restart], late_restart));
+
+    drivers_active++;
+    fork
+      send_seeds(0, seed_count, 1'b1);
+      send_samples(0, sample_count, 1'b1);
+      begin
+        send_decisions(0, restart_index[late_restart], 1'b1);
+        wait (samples_done_index >= slot_start[late_restart + 1] - 1);
+        section($sformatf("last chip of slot %0d taken", late_restart));
+        send_decisions(restart_index[late_restart], decision_count - restart_index[late_restart], 1'b1);
+        drivers_active--;
+      end
+    join_none
+    #0;
+    wait_traffic_done(part_base + decision_count);
+    read_status(1'b1, "end of traffic");
+
+    // check where each restart met the front end
+    for (int r = 0; r < 2; r++)
+      $display("restart by decision %0d accepted at cycle %0d with %s the last sample word taken", restart_index[r],
+               decision_taken[restart_index[r]], sample_name(decision_samples_done[restart_index[r]]));
+    if (field2 && !(decision_samples_done[restart_index[0]] >= slot_start[0] + FIELD2_FIRST &&
+                    decision_samples_done[restart_index[0]] < slot_start[0] + FIELD2_FIRST + FIELD_CHIPS - 1))
+      fail("the first restart did not come while field 2 of slot 0 was arriving");
+    if (!field2 && decision_samples_done[restart_index[1]] >= slot_start[1] + FIELD_CHIPS)
+      fail("the second restart did not come while field 1 of slot 1 was arriving");
+    if (restarts_before_samples != 2)
+      fail($sformatf("%0d restarts accepted ahead of their samples, expected 2", restarts_before_samples));
+
+    // check symbol 0 against chip 15 of its slot
+    set = restart_index[early];
+    $display("symbol 0 of slot %0d: decision accepted at cycle %0d, chip 15 taken at cycle %0d", new_slot,
+             decision_taken[set], sample_taken[slot_start[new_slot] + SPREADING - 1]);
+    if (sample_taken[slot_start[new_slot] + SPREADING - 1] <= decision_taken[set])
+      fail($sformatf("chip 15 of slot %0d came before the restart, so symbol 0 was not made to wait", new_slot));
+    $display("longest wait of a sample word %0d cycles, the limit is %0d", max_sample_wait, SAMPLE_WAIT_LIMIT);
+    if (!sticky_expected[3])
+      fail("no restart was taken as a decision sync error");
+  endtask
+
+  // The front end runs a slot ahead: all of slot 1 written and chip 0 of slot 2 held while
+  // slot 1 is decided up to symbol 9. The restart in place of symbol 10 comes after 3,000 idle
+  // cycles, and chip 496 of slot 2 is offered once the decision of its symbol 22 waits for it.
+  task automatic part_restart_ahead();
+    pad_middle_slot();
+    apply_registers(1'b0);
+    restart_symbol22 = restart_index[1] + FIELD_SYMBOLS;
+    restart_chip0 = slot_start[2];
+    restart_chip496 = slot_start[2] + FIELD2_FIRST;
+    if (restart_symbol22 >= decision_count || decision_slot[restart_symbol22] != 2)
+      fail($sformatf("case %s lacks symbol 22 of slot 2", case_name));
+    limit_sample_waits(restart_chip496, 1, SAMPLE_WAIT_LIMIT);
+    section("slot 0, then slot 1 once the first restart is taken, then slot 2 up to chip 495");
+
+    drivers_active += 2;
+    fork
+      send_seeds(0, seed_count, 1'b1);
+      begin
+        send_samples(0, slot_start[1], 1'b1);
+        wait (last_accepted_tag >= restart_index[0]);
+        send_samples(slot_start[1], restart_chip496 - slot_start[1], 1'b1);
+        wait (decision_valid && decision_tag == restart_symbol22);
+        repeat (RESTART_SAMPLE_DELAY) core_step();
+        section($sformatf("decision of symbol 22 of slot 2 offered %0d cycles ago, chips 496 on sent",
+                          RESTART_SAMPLE_DELAY));
+        send_samples(restart_chip496, sample_count - restart_chip496, 1'b1);
+        drivers_active--;
+      end
+      begin
+        send_decisions(0, restart_index[1], 1'b1);
+        wait (sample_valid && sample_tag == restart_chip0);
+        section("chip 0 of slot 2 offered");
+        repeat (AHEAD_IDLE_CYCLES) core_step();
+        if (!(sample_valid && sample_tag == restart_chip0) || samples_done_index != restart_chip0 - 1)
+          fail("chip 0 of slot 2 was not held while slot 1 was tracked");
+        section($sformatf("chip 0 of slot 2 held for %0d cycles, restart offered in place of symbol %0d",
+                          AHEAD_IDLE_CYCLES, decision_symbol[restart_index[1] - 1] + 1));
+        send_decisions(restart_index[1], decision_count - restart_index[1], 1'b1);
+        drivers_active--;
+      end
+    join_none
+    #0;
+    wait_traffic_done(part_base + decision_count);
+    read_status(1'b1, "end of traffic");
+
+    $display("restart accepted at cycle %0d, chip 0 of slot 2 taken at cycle %0d, chip 496 offered at %0d and taken at %0d",
+             decision_taken[restart_index[1]], sample_taken[restart_chip0], sample_offered[restart_chip496],
+             sample_taken[restart_chip496]);
+    $display("decision of symbol 22 of slot 2 accepted at cycle %0d, chip 511 taken at cycle %0d",
+             decision_taken[restart_symbol22], sample_taken[restart_chip496 + SPREADING - 1]);
+    if (sample_taken[restart_chip0] < decision_taken[restart_index[1]] ||
+        sample_taken[restart_chip0] - decision_taken[restart_index[1]] > SAMPLE_WAIT_LIMIT)
+      fail("chip 0 of slot 2 was not taken at the restart");
+    if (!overrun_seen)
+      fail("no sample word was held at the start of a data field");
+    if (restarts_before_samples != 2)
+      fail($sformatf("%0d restarts accepted ahead of their samples, expected 2", restarts_before_samples));
+  endtask
+
+  // The front end ends the tracked slot with a first word in mid-slot. In field 2, slot 0 stops
+  // after chip 503 with symbol 22 waiting for chips 496 to 511. In field 1, slot 1 stops after
+  // chip 167 with symbol 10 waiting for chips 160 to 175, and a decision without the first flag
+  // is offered ahead of the new slot's symbol 0.
+  task automatic part_slot_ended(input bit field2);
+    int next_first;
+    logic [31:0] value;
+    apply_registers(1'b0);
+    scenario_field2 = field2;
+    ended_slot = field2 ? 0 : 1;
+    next_first = restart_index[ended_slot];
+    ended_chips = field2 ? FIELD2_FIRST + SPREADING / 2 :
+                  SPREADING * (decision_symbol[next_first - 1] + 1) + SPREADING / 2;
+    new_slot_chip15 = slot_start[ended_slot + 1] + SPREADING - 1;
+    next_slot_go = 1'b0;
+    decision_words[SPARE_DECISION] = {4'h0, decision_words[next_first][63:0]};
+
+    // watch the new slot's chip 0 and slot 2's chip 496
+    limit_sample_waits(slot_start[ended_slot + 1], 1, SAMPLE_WAIT_LIMIT);
+    limit_sample_waits(slot_start[2] + FIELD2_FIRST, 1, SAMPLE_WAIT_LIMIT);
+    section($sformatf("slot %0d sent up to chip %0d, the tracker at symbol %0d", ended_slot, ended_chips - 1,
+                      decision_symbol[next_first - 1] + 1));
+
+    drivers_active += 2;
+    fork
+      send_seeds(0, seed_count, 1'b1);
+      begin
+        // send the slot to be ended
+        if (scenario_field2) begin
+          send_samples(0, ended_chips, 1'b1);
+        end else begin
+          send_samples(0, slot_start[1], 1'b1);
+          wait (last_accepted_tag >= restart_index[0]);
+          send_samples(slot_start[1], ended_chips, 1'b1);
+        end
+        wait (next_slot_go);
+        if (scenario_field2) begin
+          section("slot 1 sent from chip 0 with the first flag as fast as sample_ready allows");
+          send_samples(slot_start[1], slot_start[2] - slot_start[1], 1'b1);
+          wait (last_accepted_tag >= restart_index[1]);
+          section("second restart taken, slot 2 sent in mid-slot");
+        end else begin
+          sample_period = CHIP_RATE_PERIOD;
+          section($sformatf("slot 2 sent from chip 0 with the first flag, one word every %0d cycles", sample_period));
+        end
+        send_samples(slot_start[2], sample_count - slot_start[2], 1'b1);
+        drivers_active--;
+      end
+      begin
+        send_decisions(0, restart_index[ended_slot], 1'b1);
+        wait_sets(part_base + restart_index[ended_slot]);
+        check_tracker_waits(sample_name(slot_start[ended_slot] + ended_chips));
+
+        // clear the sticky bits before the new slot
+        reg_write(ADDR_STATUS, 32'hF);
+        read_status(1'b0, "tracked slot waiting for chips");
+        next_slot_go = 1'b1;
+        wait (samples_done_index >= slot_start[ended_slot + 1]);
+        core_step();
+        if (give_ups != 1)
+          fail("the first word in mid-slot did not end the tracked slot");
+        fork
+          check_ready_after(new_slot_chip15, ENDED_READY_LIMIT, "the new slot after the end of the tracked one");
+          begin
+            // offer a discarded decision ahead of symbol 0 in field 1
+            if (scenario_field2) begin
+              wait (samples_done_index >= new_slot_chip15);
+            end else begin
+              send_decisions(SPARE_DECISION, 1, 1'b0);
+              if (decisions_accepted != restart_index[ended_slot] + 1 ||
+                  sets_accepted - part_base != restart_index[ended_slot])
+                fail("the decision without the first flag was not accepted and discarded");
+              if (samples_done_index < new_slot_chip15)
+                fail($sformatf("the decision without the first flag was accepted before %s",
+                               sample_name(new_slot_chip15)));
+            end
+            send_decisions(restart_index[ended_slot], decision_count - restart_index[ended_slot], 1'b1);
+          end
+        join
+        drivers_active--;
+      end
+    join_none
+    #0;
+
+    // check the sync bit after symbol 0 of the new slot
+    wait_sets(part_base + next_first + 1);
+    repeat (STATUS_SETTLE + 4) @(posedge core_clk);
+    read_status_value(value, "after symbol 0 of the new slot");
+    if (!field2 && !value[3])
+      fail($sformatf("STATUS %h: decision sync bit low after a decision without the first flag in place of symbol 0",
+                     value));
+    wait_traffic_done(part_base + decision_count);
+    read_status(1'b1, "end of traffic");
+    $display("symbol 0 of slot %0d accepted %0d cycles after its chip 15 was taken", ended_slot + 1,
+             decision_taken[next_first] - sample_taken[new_slot_chip15]);
+    if (decision_taken[next_first] - sample_taken[new_slot_chip15] > ENDED_READY_LIMIT)
+      fail($sformatf("symbol 0 of slot %0d accepted more than %0d cycles after its chip 15", ended_slot + 1,
+                     ENDED_READY_LIMIT));
+    if (decisions_accepted != decision_count + (field2 ? 0 : 1))
+      fail($sformatf("%0d decisions accepted, %0d offered", decisions_accepted, decision_count + (field2 ? 0 : 1)));
   endtask
 
   // writes during traffic, each once the decisions that the case puts before it are taken
@@ -1856,6 +2310,369 @@
              hold_reads_judged[1], hold_reads_judged[0], hold_reads_unjudged);
   endtask
 
+  // register port across a core reset
+  localparam int RESET_ACCESS_ROUNDS = 6;
+  localparam int WRITE_RESET_DELAY   = 13;
+  localparam int READ_RESET_DELAY    = 4;
+  localparam int WINDOW_RISE_EDGES   = 3;
+  localparam int IDLE_AFTER_RESET    = 20;
+
+  // reg_clk edges counted at the acknowledge and the core reset
+  longint reg_edges = 0;
+  longint reset_assert_edge = 0;
+  longint ack_rise_edge = 0;
+
+  always @(posedge reg_clk)
+    reg_edges++;
+
+  real    reset_assert_time = 0.0;
+
+  always @(negedge core_rst_n) begin
+    reset_assert_edge = reg_edges;
+    reset_assert_time = $realtime;
+  end
+
+  always @(posedge cfg_ack)
+    ack_rise_edge = reg_edges;
+
+  // edge of reg_clk after the latest core reset assertion on which cfg_ack rose, 0 if before it
+  function automatic longint ack_edge_in_reset();
+    return (ack_rise_edge > reset_assert_edge) ? ack_rise_edge - reset_assert_edge : 0;
+  endfunction
+
+  // a value other than the register's reset value and its present contents
+  function automatic logic [31:0] fresh_value(input logic [15:0] address);
+    logic [31:0] value;
+    do
+      value = $urandom & register_mask(address);
+    while (value == shadow[address[7:2]] || value == (address == ADDR_STEP ? 32'h100 : 32'h0));
+    return value;
+  endfunction
+
+  // a plain write and read back
+  task automatic check_port_normal(input string where);
+    reg_write(ADDR_MODULATION, $urandom & 32'hFFFF);
+    reg_check(ADDR_MODULATION, where);
+    reg_check(ADDR_ID, where);
+  endtask
+
+  // Read STEP in the first reg_clk cycle after the core reset, or with the port left idle
+  // first, so that the checker sees no cfg_ack while an access is carried out again.
+  task automatic check_step_after_reset(input logic [31:0] expected, input int idle, input string where);
+    shadow[ADDR_STEP[7:2]] = expected;
+    if (idle == 0) begin
+      section("STEP read in the first reg_clk cycle after the core reset");
+    end else begin
+      section($sformatf("port idle for %0d reg_clk cycles after the core reset, then STEP read", idle));
+      repeat (idle) @(posedge reg_clk);
+    end
+    reg_check(ADDR_STEP, where);
+  endtask
+
+  // core reset just after the core domain has carried out a write
+  task automatic part_reset_write();
+    logic [15:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    longint      edge_index;
+    int          hold;
+    int          in_window;
+    in_window = 0;
+    for (int round = 0; round < RESET_ACCESS_ROUNDS; round++) begin
+      address = (round % 2 == 0) ? ADDR_STEP : ADDR_SCRAMBLE;
+      value = fresh_value(address);
+      hold = $urandom_range(60, 30);
+      repeat ($urandom_range(7, 0)) @(posedge reg_clk);
+      section($sformatf("write of %h to %h, core reset %0d core cycles after cfg_req rose, held %0d cycles", value,
+                        address, WRITE_RESET_DELAY, hold));
+      fork
+        begin
+          cfg_raise(1'b1, address, value);
+          @(posedge reg_clk);
+          cfg_wait_ack(data);
+          edge_index = ack_edge_in_reset();
+          cfg_lower();
+        end
+        begin
+          wait (cfg_req === 1'b1);
+          repeat (WRITE_RESET_DELAY - 1) @(posedge core_clk);
+          core_reset(hold);
+        end
+      join
+      if (data !== 32'h0)
+        fail($sformatf("write of %h to %h met by a core reset returns read data %h, expected 0", value, address, data));
+      $display("write acknowledged on edge %0d of reg_clk after the core reset was asserted (0 before it)", edge_index);
+      if (edge_index >= 1 && edge_index <= WINDOW_RISE_EDGES)
+        in_window++;
+
+      // carried out again after the reset, or only then
+      shadow[address[7:2]] = value;
+      reg_check(address, "write met by a core reset just after the core carried it out");
+      reg_check(address == ADDR_STEP ? ADDR_SCRAMBLE : ADDR_STEP, "the other register after the core reset");
+      check_port_normal("normal access after a write met by a core reset");
+    end
+    $display("%0d of %0d writes acknowledged within the core reset", in_window, RESET_ACCESS_ROUNDS);
+  endtask
+
+  // short core reset while a read of STEP is under way
+  task automatic part_reset_read();
+    logic [31:0] value;
+    logic [31:0] data;
+    longint      edge_index;
+    int          before_reset;
+    int          after_reset;
+    before_reset = 0;
+    after_reset = 0;
+    for (int round = 0; round < RESET_ACCESS_ROUNDS; round++) begin
+      value = fresh_value(ADDR_STEP);
+      reg_write(ADDR_STEP, value);
+      repeat ($urandom_range(7, 0)) @(posedge reg_clk);
+      section($sformatf("read of STEP holding %h, core reset of one core cycle %0d reg_clk cycles after cfg_req rose",
+                        value, READ_RESET_DELAY));
+      fork
+        begin
+          cfg_raise(1'b0, ADDR_STEP, 32'h0);
+          @(posedge reg_clk);
+          cfg_wait_ack(data);
+          edge_index = ack_edge_in_reset();
+          cfg_lower();
+        end
+        begin
+          wait (cfg_req === 1'b1);
+          #(READ_RESET_DELAY * REG_PERIOD_NS);
+          @(posedge core_clk);
+          #(core_period_ns * 0.3);
+          core_rst_n = 1'b0;
+          $display("core reset pulse of one core cycle at %0t (cycle %0d)", $time, cycle);
+          @(posedge core_clk);
+          #(core_period_ns * 0.3);
+          core_rst_n = 1'b1;
+          reset_shadow();
+        end
+      join
+
+      // An acknowledge up to the third edge counts as before the reset.
+      $display("read returns %h, acknowledged on edge %0d of reg_clk after the core reset (0 before it)", data,
+               edge_index);
+      if (data === value) begin
+        if (edge_index > WINDOW_RISE_EDGES)
+          fail($sformatf("read of STEP acknowledged on edge %0d after a core reset returns %h from before the reset",
+                         edge_index, data));
+        before_reset++;
+      end else if (data === 32'h100) begin
+        if (edge_index <= WINDOW_RISE_EDGES)
+          fail($sformatf("read of STEP acknowledged on edge %0d after a core reset returns the reset value 100",
+                         edge_index));
+        after_reset++;
+      end else begin
+        fail($sformatf("read of STEP over a short core reset returns %h, expected %h from before it or %s", data,
+                       value, "the reset value 100"));
+      end
+      reg_check(ADDR_STEP, "after a short core reset");
+      check_port_normal("normal access after a read met by a short core reset");
+    end
+    $display("%0d reads acknowledged before the core reset, %0d after it", before_reset, after_reset);
+  endtask
+
+  // core reset after the acknowledge with cfg_req held high
+  task automatic part_reset_held();
+    logic [31:0] value;
+    logic [31:0] data;
+    bit          write;
+    int          delay;
+    int          hold;
+    int          edges;
+    for (int round = 0; round < 2 * RESET_ACCESS_ROUNDS; round++) begin
+      write = round % 2;
+      value = fresh_value(ADDR_STEP);
+      if (!write)
+        reg_write(ADDR_STEP, value);
+      delay = $urandom_range(16, 8);
+      hold = $urandom_range(60, 20);
+      repeat ($urandom_range(7, 0)) @(posedge reg_clk);
+      section($sformatf("%s of STEP held, core reset %0d core cycles after cfg_ack, held %0d cycles",
+                        write ? "write" : "read", delay, hold));
+      cfg_raise(write, ADDR_STEP, write ? value : 32'h0);
+      @(posedge reg_clk);
+      cfg_wait_ack(data);
+      if (data !== (write ? 32'h0 : value))
+        fail($sformatf("STEP %s returns %h before the core reset, expected %h", write ? "write" : "read", data,
+                       write ? 32'h0 : value));
+      fork
+        begin
+          repeat (delay - 1) @(posedge core_clk);
+          core_reset(hold);
+        end
+        begin
+          // cfg_ack falls, then rises once the access is carried out again
+          wait (core_rst_n === 1'b0);
+          edges = 0;
+          while (cfg_ack === 1'b1 && edges < 8) begin
+            @(posedge reg_clk);
+            edges++;
+          end
+          if (cfg_ack !== 1'b0)
+            fail($sformatf("cfg_ack still high %0d reg_clk edges into a core reset with cfg_req held (%s)", edges,
+                           write ? "write" : "read"));
+          cfg_wait_ack(data);
+          if (core_rst_n !== 1'b1)
+            fail("cfg_ack rose again before the core reset ended");
+          $display("cfg_ack fell in the core reset and rose again at %0t", $time);
+        end
+      join
+      if (write && data !== 32'h0)
+        fail($sformatf("write of STEP carried out again returns read data %h, expected 0", data));
+      if (!write && data !== 32'h100)
+        fail($sformatf("read of STEP carried out again after a core reset returns %h, expected the reset value 100",
+                       data));
+      cfg_lower();
+      if (write)
+        shadow[ADDR_STEP[7:2]] = value;
+      reg_check(ADDR_STEP, write ? "write carried out again after a core reset" : "after a core reset");
+      check_port_normal("normal access after a held access met by a core reset");
+    end
+  endtask
+
+  // cfg_req lowered during a core reset that met an acknowledged write
+  task automatic part_reset_lowered();
+    logic [31:0] value;
+    logic [31:0] data;
+    int          delay;
+    int          lower_after;
+    int          earliest;
+    int          shortest;
+    int          hold;
+    for (int round = 0; round < RESET_ACCESS_ROUNDS; round++) begin
+      value = fresh_value(ADDR_STEP);
+
+      // Lower cfg_req after the reset is asserted and hold the reset past it, with margin
+      // for the edge alignment of both.
+      delay = $urandom_range(16, 8);
+      earliest = $rtoi((delay + 1.3) * core_period_ns / REG_PERIOD_NS) + 1;
+      lower_after = $urandom_range(10, earliest > 3 ? earliest : 3);
+      shortest = $rtoi((lower_after + 1) * REG_PERIOD_NS / core_period_ns) - delay + 3;
+      hold = $urandom_range(60, shortest > 20 ? shortest : 20);
+      repeat ($urandom_range(7, 0)) @(posedge reg_clk);
+      section($sformatf("write of %h to STEP, core reset %0d core cycles after cfg_ack for %0d cycles, %s %0d %s",
+                        value, delay, hold, "cfg_req lowered", lower_after, "reg_clk cycles after cfg_ack"));
+      cfg_raise(1'b1, ADDR_STEP, value);
+      @(posedge reg_clk);
+      cfg_wait_ack(data);
+      if (data !== 32'h0)
+        fail($sformatf("write of STEP returns read data %h, expected 0", data));
+      fork
+        begin
+          repeat (delay - 1) @(posedge core_clk);
+          core_reset(hold);
+        end
+        begin
+          repeat (lower_after) @(posedge reg_clk);
+          if (core_rst_n !== 1'b0)
+            fail("testbench timing: cfg_req would be lowered outside the core reset");
+          cfg_lower();
+        end
+      join
+      check_step_after_reset(value, (round % 2) * IDLE_AFTER_RESET,
+                             "write whose cfg_req was lowered during a core reset");
+      check_port_normal("normal access after cfg_req was lowered in a core reset");
+    end
+  endtask
+
+  // the window of a core reset around the fall of cfg_req
+  task automatic part_reset_window();
+    logic [31:0] value;
+    logic [31:0] data;
+    real         after_fall;
+    int          hold_after;
+    int          core_edges;
+    int          hold;
+    for (int round = 0; round < RESET_ACCESS_ROUNDS; round++) begin
+      hold = $urandom_range(60, 20);
+
+      // reset more than two reg_clk cycles after cfg_req fell: not carried out again
+      value = fresh_value(ADDR_STEP);
+      after_fall = 2.0 + $urandom_range(400, 1) / 100.0;
+      section($sformatf("write of %h to STEP released normally, core reset at least %0.2f %s", value, after_fall,
+                        "reg_clk cycles after cfg_req fell"));
+      reg_write(ADDR_STEP, value);
+
+      // the handshake may take longer to close than the drawn delay
+      if ($realtime < request_fall_time + after_fall * REG_PERIOD_NS)
+        #(request_fall_time + after_fall * REG_PERIOD_NS - $realtime);
+      core_reset(hold);
+      $display("core reset asserted %0.2f reg_clk cycles after cfg_req fell",
+               (reset_assert_time - request_fall_time) / REG_PERIOD_NS);
+      if (reset_assert_time - request_fall_time <= 2.0 * REG_PERIOD_NS)
+        fail("testbench timing: the core reset came within two reg_clk cycles after cfg_req fell");
+      check_step_after_reset(32'h100, 0, "core reset more than two reg_clk cycles after cfg_req fell");
+      check_port_normal("normal access after a core reset that followed a write");
+
+      // reset while cfg_req is still high after cfg_ack: carried out again
+      value = fresh_value(ADDR_STEP);
+      hold_after = $urandom_range(2, 0);
+      core_edges = (hold_after == 0) ? 0 : $urandom_range(3 * hold_after - 1, 0);
+      section($sformatf("write of %h to STEP, core reset while cfg_req is high after cfg_ack, %s %0d %s", value,
+                        "cfg_req lowered", hold_after, "reg_clk cycles after cfg_ack"));
+      cfg_raise(1'b1, ADDR_STEP, value);
+      @(posedge reg_clk);
+      cfg_wait_ack(data);
+      if (data !== 32'h0)
+        fail($sformatf("write of STEP returns read data %h, expected 0", data));
+      fork
+        begin
+          repeat (core_edges) @(posedge core_clk);
+          core_reset(hold);
+        end
+        begin
+          if (hold_after == 0)
+            wait (core_rst_n === 1'b0);
+          else
+            repeat (hold_after) @(posedge reg_clk);
+          #(REG_PERIOD_NS * 0.05);
+          if (core_rst_n !== 1'b0)
+            fail("testbench timing: the core reset was not asserted before cfg_req fell");
+          cfg_lower();
+        end
+      join
+      check_step_after_reset(value, (round % 2) * IDLE_AFTER_RESET,
+                             "core reset asserted while cfg_req was high after cfg_ack");
+      check_port_normal("normal access after a core reset at the fall of cfg_req");
+
+      // reset within two reg_clk cycles after cfg_req fell: either outcome
+      value = fresh_value(ADDR_STEP);
+      after_fall = ($urandom_range(30, 1) * 5 + 2) / 100.0;
+      section($sformatf("write of %h to STEP, core reset at least %0.2f reg_clk cycles after cfg_req fell", value,
+                        after_fall));
+      cfg_raise(1'b1, ADDR_STEP, value);
+      @(posedge reg_clk);
+      cfg_wait_ack(data);
+      if (data !== 32'h0)
+        fail($sformatf("write of STEP returns read data %h, expected 0", data));
+      fork
+        cfg_lower();
+        begin
+          #(REG_PERIOD_NS * (0.1 + after_fall));
+          core_reset(hold);
+        end
+      join
+      $display("core reset asserted %0.2f reg_clk cycles after cfg_req fell",
+               (reset_assert_time - request_fall_time) / REG_PERIOD_NS);
+      if (reset_assert_time - request_fall_time >= 2.0 * REG_PERIOD_NS)
+        fail("testbench timing: the core reset came later than two reg_clk cycles after cfg_req fell");
+      section("STEP read in the first reg_clk cycle after the core reset");
+      cfg_access(1'b0, ADDR_STEP, 32'h0, data);
+      if (data !== value && data !== 32'h100)
+        fail($sformatf("STEP reads %h after a core reset just after cfg_req fell, expected %h or the reset value 100",
+                       data, value));
+      if (data === value)
+        $display("write carried out again");
+      else
+        $display("write not carried out again");
+      shadow[ADDR_STEP[7:2]] = data;
+      check_port_normal("normal access after a core reset just after cfg_req fell");
+    end
+  endtask
+
   // run selection
   int seed = 1;
   string release_name;
