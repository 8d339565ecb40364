diff -ru a/tb/ribble_sce_tb.sv b/tb/ribble_sce_tb.sv
--- a/tb/ribble_sce_tb.sv
+++ b/tb/ribble_sce_tb.sv
@@ -81,6 +81,8 @@
   longint       core_cycle = 0;
   bit           clocks_on = 1'b0;
   bit           checks_on = 1'b0;
+  string        case_name = "";
+  int           case_start = 0;
 
   random_source     rng;
   random_source     ready_rng;
@@ -118,9 +120,10 @@
   // ==========================================================================
 
   function automatic void fail(string message);
+    string where = (case_name == "") ? test_name : {test_name, ", ", case_name};
     error_count++;
     if (error_count <= error_limit) begin
-      $display("ERROR %0.1f ns %s: %s", $realtime / 1ns, test_name, message);
+      $display("ERROR %0.1f ns %s: %s", $realtime / 1ns, where, message);
     end
   endfunction
 
@@ -130,6 +133,22 @@
     end
   endfunction
 
+  // A named case of a run prints its own verdict.
+  function automatic void begin_case(string name);
+    case_name  = name;
+    case_start = error_count;
+    $display("CASE %s: start", name);
+  endfunction
+
+  function automatic void end_case();
+    if (error_count == case_start) begin
+      $display("CASE %s: PASS", case_name);
+    end else begin
+      $display("CASE %s: FAIL, %0d mismatches", case_name, error_count - case_start);
+    end
+    case_name = "";
+  endfunction
+
   // ==========================================================================
   // Clock generators
   // ==========================================================================
@@ -255,6 +274,8 @@
 
   bit [7:0]   mark_stage [2];
   bit         live_carry [PODS];
+  bit [1:0]   mark_flood [PODS];
+  int         mark_number [PODS];
   bit         last_valid = 1'b0;
   bit         last_ready = 1'b0;
   bit         last_last  = 1'b0;
@@ -268,7 +289,9 @@
     mark_stage[0] = '0;
     mark_stage[1] = '0;
     for (int k = 0; k < PODS; k++) begin
-      live_carry[k] = 1'b0;
+      live_carry[k]  = 1'b0;
+      mark_flood[k]  = 2'b00;
+      mark_number[k] = -1;
     end
   end
 
@@ -309,6 +332,14 @@
             live_carry[k] = 1'b1;
           end
         end
+
+        // every slot, or the numbered state of a transparent pod
+        if (mark_flood[k][s]) begin
+          marks[2 * k + s] = 1'b1;
+        end
+        if (mark_number[k] >= 0 && hit_vector[N_TERMS] && hit_vector[7:0] == ~8'(mark_number[k])) begin
+          marks[2 * k + s] = 1'b1;
+        end
       end
     end
     seq_mark      <= mark_stage[1];
@@ -709,6 +740,9 @@
     if (address == REG_STATUS) begin
       return status_sticky | upload_busy;
     end
+    if (address == REG_REVISION) begin
+      return REVISION;
+    end
     if (address[15:8] == 8'h01 && address[7:6] == 2'b00) begin
       acquisition_model acquisition = acquisitions[address[5:4]];
       case (address[3:0])
@@ -768,6 +802,55 @@
     reg_check(pod_status_register(k, REG_RECORD_COUNT), $sformatf("RECORD_COUNT%0d", k));
   endtask
 
+  // POD_STATE k against the model, with MARKED and TRIGGERED also against
+  // what the case expects, so that the model is checked too. The checks go
+  // through one process, like the ring accesses, to keep the compiled bench
+  // small.
+  int        marked_posted = 0;
+  int        marked_served = 0;
+  int        marked_pod = 0;
+  bit        marked_expected = 1'b0;
+  int        marked_triggered = -1;
+  bit        marked_immediate = 1'b0;
+  string     marked_when = "";
+
+  initial begin : marked_server
+    forever begin
+      bit [15:0] address;
+      bit [31:0] data;
+      bit [31:0] expected;
+      wait (marked_posted != marked_served);
+      address = pod_status_register(marked_pod, REG_POD_STATE);
+      ring_access(1'b0, address, '0, data, RING_ADDRESS, 0, marked_immediate);
+      expected = model_read(address);
+      if (data !== expected) begin
+        fail($sformatf("POD_STATE%0d is 0x%0h %s, expected 0x%0h", marked_pod, data, marked_when, expected));
+      end
+      if (data[POD_STATE_MARKED] !== marked_expected || expected[POD_STATE_MARKED] != marked_expected) begin
+        fail($sformatf("pod %0d MARKED reads %0b %s (model %0b), expected %0b", marked_pod,
+                       data[POD_STATE_MARKED], marked_when, expected[POD_STATE_MARKED], marked_expected));
+      end
+      if (marked_triggered >= 0 && (data[POD_STATE_TRIGGERED] !== marked_triggered[0] ||
+                                    expected[POD_STATE_TRIGGERED] != marked_triggered[0])) begin
+        fail($sformatf("pod %0d TRIGGERED reads %0b %s (model %0b), expected %0b", marked_pod,
+                       data[POD_STATE_TRIGGERED], marked_when, expected[POD_STATE_TRIGGERED],
+                       marked_triggered[0]));
+      end
+      marked_served = marked_posted;
+    end
+  end
+
+  task automatic check_marked(int k, bit marked, string when, int triggered = -1,
+                              bit immediate = 1'b0);
+    marked_pod       = k;
+    marked_expected  = marked;
+    marked_when      = when;
+    marked_triggered = triggered;
+    marked_immediate = immediate;
+    marked_posted++;
+    wait (marked_served == marked_posted);
+  endtask
+
   // ==========================================================================
   // Scoreboard
   // ==========================================================================
@@ -1385,21 +1468,14 @@
     window_end[k].delete();
   endfunction
 
-  // stop, upload and check a numbered capture
-  task automatic finish_sequence(int k, int percent = 100, bit lossy = 1'b0);
-    bit [31:0] count;
-    bit [31:0] state;
-    bit [64:0] beats [$];
-    int        waited = 0;
-    int        lost;
-    if (acquisitions[k].state != STOPPED) begin
-      command(k, OP_STOP);
-    end
-    reg_read(pod_status_register(k, REG_POD_STATE), state);
+  // every record of a stopped pod that the model does not follow, as
+  // RECORD_COUNT gives them
+  bit [64:0] uploaded [$];
+
+  task automatic upload_numbered(input int k, output bit [31:0] count, input int percent = 100);
+    int waited = 0;
+    uploaded.delete();
     reg_read(pod_status_register(k, REG_RECORD_COUNT), count);
-    if (state != 0) begin
-      fail($sformatf("pod %0d POD_STATE is 0x%0h after STOP, expected 0", k, state));
-    end
     if (count == 0) begin
       fail($sformatf("pod %0d stored no record", k));
       return;
@@ -1421,10 +1497,30 @@
     if (observed_beats.size() != count) begin
       fail($sformatf("pod %0d upload gave %0d beats for RECORD_COUNT %0d", k, observed_beats.size(), count));
     end
-    beats = observed_beats;
+    uploaded = observed_beats;
     observed_beats.delete();
     expected_beats.delete();
     upload_busy = 1'b0;
+  endtask
+
+  // stop, upload and check a numbered capture
+  task automatic finish_sequence(int k, int percent = 100, bit lossy = 1'b0);
+    bit [31:0] state;
+    bit [31:0] count;
+    bit [64:0] beats [$];
+    int        lost;
+    if (acquisitions[k].state != STOPPED) begin
+      command(k, OP_STOP);
+    end
+    reg_read(pod_status_register(k, REG_POD_STATE), state);
+    if (state != 0) begin
+      fail($sformatf("pod %0d POD_STATE is 0x%0h after STOP, expected 0", k, state));
+    end
+    upload_numbered(k, count, percent);
+    if (count == 0) begin
+      return;
+    end
+    beats = uploaded;
     lost = 0;
     foreach (beats[b]) begin
       lost += beats[b][59];
@@ -1635,10 +1731,19 @@
     upload(3);
     check_status_register();
     clear_status();
+    begin_case("h: marks of inactive pods in x2 are ignored");
+    for (int k = 1; k < PODS; k += 2) begin
+      expect_rule_marked(k);
+      check_marked(k, 1'b0, "inactive in x2", 0);
+    end
+    end_case();
 
     // x4: a post-trigger count of depth - 1 after a wrap
     reg_write(REG_CONFIG, 32'h2);
     set_rule(0, 12, 300);
+    for (int k = 1; k < PODS; k++) begin
+      set_rule(k, 0, 7 + k);
+    end
     pod_write(0, POD_RANGE0_HIGH, 32'hFFFF_FFFF);
     for (int k = 0; k < PODS; k++) begin
       command(k, OP_ARM);
@@ -1653,6 +1758,12 @@
     end
     check_status_register();
     clear_status();
+    begin_case("h: marks of inactive pods in x4 are ignored");
+    for (int k = 1; k < PODS; k++) begin
+      expect_rule_marked(k);
+      check_marked(k, 1'b0, "inactive in x4", 0);
+    end
+    end_case();
 
     // x4 with a post-trigger count of 0
     reg_write(pod_status_register(0, REG_POST_TRIGGER), 32'h0);
@@ -1673,8 +1784,44 @@
   // Run: registers
   // ==========================================================================
 
+  // REVISION reads 1 and ignores writes. Writes to it carry values that a
+  // stray decode as CONFIG, COMMAND or STATUS would show: pod 1 runs, so a
+  // CONFIG write is refused, 0x9 stops pod 1, 0xD is a refused UPLOAD and
+  // 0x70 clears ARM_REFUSED.
+  task automatic check_revision();
+    bit [31:0] data;
+    bit [31:0] writes [] = '{32'hFFFF_FFFF, 32'h0000_0009, 32'h0000_000D, 32'h0000_0070, 32'h0000_0000};
+    bit [15:0] top [] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006,
+                          16'h0007, 16'h000F, 16'h0100, 16'h0101, 16'h0102, 16'h0103, 16'h0104,
+                          16'h0110, 16'h0111, 16'h0112, 16'h0113, 16'h0120, 16'h0121, 16'h0122,
+                          16'h0123, 16'h0130, 16'h0131, 16'h0132, 16'h0133};
+    begin_case("k: REVISION reads 1, other top registers as in release 2.1");
+    reg_read(REG_REVISION, data);
+    if (data !== REVISION) begin
+      fail($sformatf("REVISION (0x%04h) reads 0x%08h, expected 0x%08h", REG_REVISION, data, REVISION));
+    end
+    reg_check(REG_ID, "ID beside REVISION");
+
+    command(1, OP_ARM);
+    command(1, OP_ARM);
+    reg_write(pod_status_register(2, REG_POST_TRIGGER), 32'h0ABC);
+    foreach (writes[i]) begin
+      reg_write(REG_REVISION, writes[i]);
+    end
+    reg_read(REG_REVISION, data);
+    if (data !== REVISION) begin
+      fail($sformatf("REVISION reads 0x%08h after writes to it, expected 0x%08h", data, REVISION));
+    end
+    foreach (top[i]) begin
+      reg_check(top[i], "top register after writes to REVISION");
+    end
+    command(1, OP_STOP);
+    clear_status();
+    end_case();
+  endtask
+
   task automatic test_registers();
-    bit [15:0] unused [] = '{16'h0004, 16'h00FF, 16'h0104, 16'h0140, 16'h0200, 16'h0FFF,
+    bit [15:0] unused [] = '{16'h0005, 16'h00FF, 16'h0104, 16'h0140, 16'h0200, 16'h0FFF,
                              16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
 
     // top registers
@@ -1843,6 +1990,8 @@
     check_pod_status(0);
     clear_status();
     check_status_register();
+
+    check_revision();
   endtask
 
   // ==========================================================================
@@ -2153,6 +2302,386 @@
       end
     end
     check_status_register();
+
+    test_marked();
+  endtask
+
+  // Term 1 keeps the states with lane 0 high and the sequencer marks the
+  // first state with lane 1 high (term 2). A negative index leaves the lane low.
+  task automatic queue_marked(int k, int count, int keep_from, int mark_at);
+    for (int i = 0; i < count; i++) begin
+      bit [33:0] value = rng.state34();
+      value[0] = (keep_from >= 0 && i >= keep_from);
+      value[1] = (i == mark_at);
+      stimulus[k].push_back(value);
+    end
+  endtask
+
+  task automatic drive_marked();
+    drive_all(4'hF, 1.25);
+    settle_all();
+    check_all_hits();
+  endtask
+
+  function automatic void expect_rule_marked(int k);
+    if (live_rule[k].count < live_rule[k].occurrence) begin
+      fail($sformatf("pod %0d: the sequencer sent no mark", k));
+    end
+  endfunction
+
+  task automatic test_marked();
+    // set-up, and an accepted CONFIG write clears MARKED of the earlier acquisitions
+    reg_write(REG_CONFIG, 32'h0);
+    pod_write(2, POD_COUNT_COMPARE, 32'h0);
+    for (int k = 0; k < PODS; k++) begin
+      pod_write(k, POD_STORE_ANY, 32'h0000_0002);
+      reg_write(pod_status_register(k, REG_POST_TRIGGER), 3);
+      set_rule(k, 2, 1);
+    end
+
+    begin_case("h: marks in STOPPED are ignored");
+    for (int k = 0; k < PODS; k++) begin
+      queue_marked(k, 2 * 12, 4, 9 + k);
+    end
+    drive_marked();
+    for (int k = 0; k < PODS; k++) begin
+      expect_rule_marked(k);
+      check_marked(k, 1'b0, "after marks in STOPPED", 0);
+    end
+    end_case();
+
+    // Pods 0 and 1 take a mark on a skipped state, which waits for the next
+    // record. Pod 3 is marked on its trigger record, pod 2 on a skipped state.
+    begin_case("a: a mark while ARMED sets MARKED");
+    for (int k = 0; k < PODS; k++) begin
+      command(k, OP_ARM);
+    end
+    queue_marked(0, 2 * 12, -1, 9);
+    queue_marked(1, 2 * 12, -1, 14);
+    queue_marked(2, 2 * 12, -1, 5);
+    queue_marked(3, 2 * 12, 0, 6);
+    drive_marked();
+    check_marked(0, 1'b1, "while its trigger is pending", 0);
+    check_marked(1, 1'b1, "while its trigger is pending", 0);
+    check_marked(3, 1'b1, "after a marked trigger record", 1);
+    queue_marked(0, 2 * 8, 0, -1);
+    queue_marked(1, 2 * 8, 3, -1);
+    drive_marked();
+    check_marked(0, 1'b1, "after the trigger record", 1);
+    check_marked(1, 1'b1, "after the trigger record", 1);
+    reg_check(pod_status_register(1, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS1");
+    end_case();
+
+    begin_case("g: STOP and upload keep MARKED");
+    command(2, OP_STOP);
+    check_marked(2, 1'b1, "after STOP with its trigger pending", 0);
+    ready_percent = 0;
+    command(0, OP_UPLOAD);
+    check_marked(0, 1'b1, "in its upload", 1);
+    command(0, OP_ARM);
+    check_marked(0, 1'b1, "after an ARM refused in its upload", 1);
+    finish_upload(100);
+    check_marked(0, 1'b1, "after its upload", 1);
+    check_status_register();
+    clear_status();
+    end_case();
+
+    begin_case("e: ARM clears MARKED");
+    command(0, OP_ARM);
+    check_marked(0, 1'b0, "after ARM", 0);
+    check_marked(1, 1'b1, "after ARM of pod 0", 1);
+    command(2, OP_ARM);
+    check_marked(2, 1'b0, "after ARM", 0);
+    command(2, OP_STOP);
+    end_case();
+
+    begin_case("f: an accepted CONFIG write clears MARKED, a refused one does not");
+    reg_write(REG_CONFIG, 32'h0);
+    check_marked(1, 1'b1, "after a CONFIG write refused while pod 0 runs", 1);
+    command(0, OP_STOP);
+    reg_write(REG_CONFIG, 32'h3);
+    check_marked(3, 1'b1, "after a CONFIG write of mode 3", 1);
+    check_status_register();
+    clear_status();
+    reg_write(REG_CONFIG, 32'h0);
+    check_marked(1, 1'b0, "after an accepted CONFIG write", 0);
+    check_marked(3, 1'b0, "after an accepted CONFIG write", 0);
+    end_case();
+
+    for (int k = 0; k < PODS; k++) begin
+      set_rule(k, 0, 0);
+      forget(k);
+    end
+    begin_case("h: marks on pairs that entered P1 before the ARM are ignored");
+    arm_boundary_sweep(0);
+    end_case();
+
+    begin_case("g: a mark in the cycle in which STOP acts is not taken");
+    stop_boundary_sweep(0);
+    end_case();
+  endtask
+
+  // Every state of pod k is kept and numbered, and the ARM reaches the pod in
+  // mid-stream. Each trial marks one state near the first pair of the
+  // acquisition, which the first record shows: a mark on an earlier pair is
+  // ignored, and one on that pair or later sets MARKED and makes the trigger
+  // record. The first trial finds the first pair. The next ones mark slot 0
+  // of that pair, then slot 1 of the pair before, until both were hit. In
+  // this order a MARKED left over from the trial before shows.
+  //
+  // The command of every trial leaves at about the same core clock phase,
+  // which keeps the boundary pair in place from one trial to the next. At a
+  // core period that does not divide the ring period the phases drift, so
+  // the nearest one among the next PHASE_EDGES ring edges is taken.
+  localparam int      SWEEP_PAIRS  = 50;
+  localparam int      SWEEP_TRIALS = 6;
+  localparam int      PHASE_EDGES  = 16;
+
+  function automatic realtime phase_apart(realtime a, realtime b);
+    realtime period = core_period_ns * 1ns;
+    realtime apart  = a - b;
+    apart -= period * $floor(apart / period + 0.5);
+    return (apart < 0) ? -apart : apart;
+  endfunction
+
+  // Waits until a command posted next starts its frame nearest the core clock
+  // phase given. A negative phase takes that of the next ring edge that
+  // stands at least a quarter core period away from the phase to avoid.
+  task automatic wait_ring_phase(inout realtime phase, input realtime avoid = -1ns);
+    realtime quarter = core_period_ns * 1ns / 4.0;
+    realtime nearest = 4 * quarter;
+    int      wait_edges = 0;
+    @(negedge ring_clk);
+    for (int i = 0; i < PHASE_EDGES; i++) begin
+      realtime start  = $realtime + (i + 1) * RING_PERIOD;
+      realtime offset = start - edge_time(edge_at_or_before(start));
+      if (phase < 0) begin
+        if (avoid < 0 || phase_apart(offset, avoid) >= quarter) begin
+          phase      = offset;
+          wait_edges = i;
+          break;
+        end
+      end else if (phase_apart(offset, phase) < nearest) begin
+        nearest    = phase_apart(offset, phase);
+        wait_edges = i;
+      end
+    end
+    if (phase < 0) begin
+      fail("no ring edge away from the core clock phase to avoid");
+    end
+    repeat (wait_edges) @(negedge ring_clk);
+  endtask
+
+  function automatic int boundary_guess(int found [$]);
+    if (found.size() == 0) begin
+      return SWEEP_PAIRS;
+    end
+    return found[$];
+  endfunction
+
+  task automatic arm_boundary_sweep(int k);
+    int      firsts [$];
+    realtime phase = -1ns;
+    bit      before_seen = 1'b0;
+    bit      after_seen  = 1'b0;
+    configure_transparent(k);
+    reg_write(pod_status_register(k, REG_POST_TRIGGER), 500);
+    for (int trial = 0; trial < SWEEP_TRIALS && !(before_seen && after_seen); trial++) begin
+      int        marked_index = SWEEP_PAIRS;
+      int        first;
+      int        first_number;
+      bit        expect_mark;
+      bit [31:0] count;
+      bit [31:0] data;
+      bit [64:0] beats [$];
+      if (fwd_clk[k]) begin
+        fail("the sweep stream must start on a rising edge");
+      end
+      if (trial > 0) begin
+        marked_index = boundary_guess(firsts) - (after_seen ? 1 : 0);
+      end
+      restart_sequence(k);
+      queue_sequence(k, 2 * SWEEP_PAIRS);
+      first_number = stimulus[k][0][15:0];
+      mark_number[k] = stimulus[k][marked_index][7:0];
+      wait_ring_phase(phase);
+      fork
+        command(k, OP_ARM);
+        begin
+          @(posedge ring_in_valid);
+          drive_pod(k, 1.25, 60.0);
+        end
+      join
+      core_cycles(20);
+      mark_number[k] = -1;
+      command(k, OP_STOP);
+      upload_numbered(k, count);
+      if (count == 0 || uploaded.size() == 0) begin
+        continue;
+      end
+      first = int'(uploaded[0][15:0]) - first_number;
+      expect_mark = (marked_index >= first);
+      if (first < 4 || first > 2 * SWEEP_PAIRS - 8 || first % 2 != 0) begin
+        fail($sformatf("sweep trial %0d: the first record is state %0d of %0d, not a slot 0 inside the stream",
+                       trial, first, 2 * SWEEP_PAIRS));
+      end
+      $display("sweep trial %0d: first record at state %0d, mark on state %0d", trial, first, marked_index);
+
+      // the trigger record, then every state from the first pair on
+      beats = uploaded;
+      for (int b = 0; b < beats.size(); b++) begin
+        bit is_marked = (int'(beats[b][15:0]) - first_number == marked_index);
+        if (beats[b][63] != (expect_mark && is_marked)) begin
+          fail($sformatf("sweep trial %0d: record %0d has TRIGGER %0b, mark on state %0d, first record state %0d",
+                         trial, b, beats[b][63], marked_index, first));
+        end
+        beats[b][63] = 1'b0;
+      end
+      if (first > 0) begin
+        open_window(k, driven_time[k][0] - 1ns, driven_time[k][first - 1]);
+      end
+      check_sequence_records(k, beats);
+      if (count != 2 * SWEEP_PAIRS - first) begin
+        fail($sformatf("sweep trial %0d: %0d records from state %0d of %0d", trial, count, first,
+                       2 * SWEEP_PAIRS));
+      end
+
+      acquisitions[k].record_count    = count;
+      acquisitions[k].write_index     = count;
+      acquisitions[k].triggered       = expect_mark;
+      acquisitions[k].marked          = expect_mark;
+      acquisitions[k].trigger_address = expect_mark ? marked_index - first : 0;
+      check_marked(k, expect_mark, $sformatf("in sweep trial %0d", trial), expect_mark);
+
+      firsts.push_back(first);
+      before_seen |= !expect_mark && marked_index >= first - 2;
+      after_seen  |= expect_mark && marked_index < first + 2;
+    end
+    if (!before_seen || !after_seen) begin
+      fail($sformatf("the sweep marked the last pair before the ARM %0s and the first pair after it %0s",
+                     before_seen ? "" : "never", after_seen ? "" : "never"));
+    end
+    restart_sequence(k);
+  endtask
+
+  // The same with STOP reaching the pod in mid-stream, every state kept from
+  // the first one. The last record belongs to the pair that stands in P5 when
+  // STOP acts, or to an earlier one if a bubble stands there, which the hit
+  // cycles of it and of the next pair tell. A mark on that pair still makes
+  // the trigger record but no longer sets MARKED. A mark on an earlier pair
+  // sets MARKED, and one on a later pair does nothing. The forwarded clock
+  // runs just below the core clock, so that bubbles are rare.
+  //
+  // Trials after the first mark slot 0 of the pair in P5, then slot 1 of the
+  // pair before. A bubble behind that pair leaves MARKED open, and the next
+  // trial then goes at another core clock phase.
+  task automatic stop_boundary_sweep(int k);
+    int      lasts [$];
+    realtime phase = -1ns;
+    realtime avoid = -1ns;
+    bit      stop_pair_seen = 1'b0;
+    bit      before_seen = 1'b0;
+    timing_on = 1'b1;
+    for (int trial = 0; trial < SWEEP_TRIALS && !(before_seen && stop_pair_seen); trial++) begin
+      int        marked_index = SWEEP_PAIRS;
+      int        last;
+      int        first_number;
+      int        marked_pair;
+      int        last_pair;
+      bit        expect_trigger;
+      int        expect_mark;
+      bit        bubble;
+      bit [31:0] count;
+      bit [31:0] data;
+      bit [64:0] beats [$];
+      if (fwd_clk[k]) begin
+        fail("the sweep stream must start on a rising edge");
+      end
+      if (trial > 0) begin
+        marked_index = boundary_guess(lasts) - (stop_pair_seen ? 2 : 1);
+      end
+      restart_sequence(k);
+      command(k, OP_ARM);
+      queue_sequence(k, 2 * SWEEP_PAIRS);
+      first_number = stimulus[k][0][15:0];
+      mark_number[k] = stimulus[k][marked_index][7:0];
+      wait_ring_phase(phase, avoid);
+      fork
+        command(k, OP_STOP);
+        begin
+          @(posedge ring_in_valid);
+          drive_pod(k, core_period_ns / 0.995, 70.0);
+        end
+      join
+      core_cycles(20);
+      mark_number[k] = -1;
+      ring_access(1'b0, pod_status_register(k, REG_POD_STATE), '0, data);
+      upload_numbered(k, count);
+      if (count == 0 || uploaded.size() == 0 || hit_cycle[k].size() != 2 * SWEEP_PAIRS) begin
+        fail($sformatf("stop sweep trial %0d: %0d records, %0d hit cycles", trial, count,
+                       hit_cycle[k].size()));
+        continue;
+      end
+      last = int'(uploaded[uploaded.size() - 1][15:0]) - first_number;
+      if (last < 8 || last > 2 * SWEEP_PAIRS - 4 || last % 2 != 1) begin
+        fail($sformatf("stop sweep trial %0d: the last record is state %0d of %0d, not a slot 1 inside the stream",
+                       trial, last, 2 * SWEEP_PAIRS));
+        continue;
+      end
+      bubble         = (hit_cycle[k][last + 1] != hit_cycle[k][last] + 1);
+      marked_pair    = marked_index / 2;
+      last_pair      = last / 2;
+      expect_trigger = (marked_pair <= last_pair);
+      if (marked_pair < last_pair) begin
+        expect_mark = 1;
+      end else if (marked_pair > last_pair) begin
+        expect_mark = 0;
+      end else if (!bubble) begin
+        expect_mark = 0;
+        stop_pair_seen = 1'b1;
+      end else begin
+        expect_mark = -1;
+      end
+      if (bubble) begin
+        avoid = phase;
+        phase = -1ns;
+      end
+      before_seen |= (marked_pair == last_pair - 1);
+      $display("stop sweep trial %0d: last record at state %0d, mark on state %0d, MARKED %0d",
+               trial, last, marked_index, expect_mark);
+
+      for (int b = 0; b < uploaded.size(); b++) begin
+        bit is_marked = (int'(uploaded[b][15:0]) - first_number == marked_index);
+        if (uploaded[b][63] != (expect_trigger && is_marked)) begin
+          fail($sformatf("stop sweep trial %0d: record %0d has TRIGGER %0b, mark on state %0d, last record state %0d",
+                         trial, b, uploaded[b][63], marked_index, last));
+        end
+      end
+      beats = uploaded;
+      foreach (beats[b]) begin
+        beats[b][63] = 1'b0;
+      end
+      open_window(k, driven_time[k][last + 1], driven_time[k][2 * SWEEP_PAIRS - 1] + 1ns);
+      check_sequence_records(k, beats);
+      if (data[POD_STATE_TRIGGERED] != expect_trigger || data[3:0] != {expect_trigger, 3'b000} ||
+          (expect_mark >= 0 && data[POD_STATE_MARKED] != expect_mark[0]) || data[31:5] != 0) begin
+        fail($sformatf("stop sweep trial %0d: POD_STATE is 0x%0h with the mark on state %0d and the last record state %0d, expected MARKED %0d and TRIGGERED %0b",
+                       trial, data, marked_index, last, expect_mark, expect_trigger));
+      end
+
+      acquisitions[k].record_count    = count;
+      acquisitions[k].write_index     = count;
+      acquisitions[k].triggered       = expect_trigger;
+      acquisitions[k].marked          = data[POD_STATE_MARKED];
+      acquisitions[k].trigger_address = expect_trigger ? marked_index : 0;
+      lasts.push_back(last);
+    end
+    if (!stop_pair_seen || !before_seen) begin
+      fail($sformatf("the stop sweep marked the pair in P5 as STOP acts %0s and the pair before it %0s",
+                     stop_pair_seen ? "" : "never", before_seen ? "" : "never"));
+    end
+    restart_sequence(k);
+    timing_on = 1'b0;
   endtask
 
   // ==========================================================================
@@ -2622,12 +3151,114 @@
     for (int k = 0; k < PODS; k++) begin
       finish_sequence(k);
     end
+
+    marked_around_resets();
+  endtask
+
+  // Marks on every slot of an armed pod make its trigger pending and set
+  // MARKED, with no record.
+  task automatic flood_marks(bit [3:0] mask);
+    for (int k = 0; k < PODS; k++) begin
+      if (mask[k]) begin
+        mark_flood[k] = 2'b11;
+      end
+    end
+    core_cycles(12);
+    for (int k = 0; k < PODS; k++) begin
+      if (mask[k]) begin
+        mark_flood[k] = 2'b00;
+        acquisitions[k].mark();
+      end
+    end
+  endtask
+
+  task automatic marked_around_resets();
+    begin_case("i: POD_STATE just before and after a core reset, with marks");
+    command(0, OP_ARM);
+    mark_flood[0] = 2'b11;
+    core_cycles(12);
+    acquisitions[0].mark();
+    check_marked(0, 1'b1, "just before a core reset", 0);
+    pulse_core_reset();
+    core_reset_model();
+    check_marked(0, 1'b0, "in the first ring cycle after a core reset", 0, 1'b1);
+    check_marked(0, 1'b0, "with marks after a core reset", 0);
+    mark_flood[0] = 2'b00;
+    end_case();
+
+    // Each reset alone, at its least length, while every pod streams states
+    // that no rule keeps. The first access after each is a POD_STATE read.
+    begin_case("j: each reset alone in mid-traffic");
+    for (int k = 0; k < PODS; k++) begin
+      command(k, OP_ARM);
+      forget(k);
+      queue_walk(k, 2 * 3000, 2);
+    end
+    flood_marks(4'hF);
+    fork
+      drive_all(4'hF, 1.25);
+      begin
+        #(40ns);
+        ring_rst_n = 1'b0;
+        repeat (4) @(posedge ring_clk);
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        check_marked(0, 1'b1, "in the first ring cycle after ring_rst_n", 0, 1'b1);
+        for (int k = 1; k < PODS; k++) begin
+          check_marked(k, 1'b1, "after ring_rst_n", 0);
+        end
+        for (int k = 0; k < PODS; k++) begin
+          if (stimulus[k].size() == 0) begin
+            fail($sformatf("pod %0d stream ended before its forwarded reset", k));
+            continue;
+          end
+          pulse_fwd_reset(k, 1.25);
+          check_marked(k, 1'b1, $sformatf("in the next ring cycle after fwd_rst_n%0d", k), 0);
+        end
+        if (stimulus[0].size() == 0) begin
+          fail("the streams ended before the core reset");
+        end
+        pulse_core_reset();
+        core_reset_model();
+        check_marked(0, 1'b0, "in the first ring cycle after core_rst_n", 0, 1'b1);
+        for (int k = 1; k < PODS; k++) begin
+          check_marked(k, 1'b0, "after core_rst_n", 0);
+        end
+
+        // end the streams after the state in flight
+        for (int k = 0; k < PODS; k++) begin
+          if (stimulus[k].size() > driven_state[k].size()) begin
+            stimulus[k] = stimulus[k][0:driven_state[k].size()];
+          end
+        end
+      end
+    join
+    for (int k = 0; k < PODS; k++) begin
+      forget(k);
+    end
+    flush_hits();
+    end_case();
   endtask
 
   // ==========================================================================
   // Run: model vectors
   // ==========================================================================
 
+  // The vectors are read from tests/cases beside the folder of this file, so
+  // that a patched copy of the bench reads the patched vectors and not those
+  // of the working directory.
+  localparam string BENCH_FILE = `__FILE__;
+  localparam string BENCH_NAME = "tb/ribble_sce_tb.sv";
+
+  function automatic string case_folder();
+    int root = BENCH_FILE.len() - BENCH_NAME.len();
+    if (root < 0 || BENCH_FILE.substr(root, BENCH_FILE.len() - 1) != BENCH_NAME) begin
+      fail($sformatf("bench file %s does not end in %s", BENCH_FILE, BENCH_NAME));
+      return "tests/cases/";
+    end
+    return {BENCH_FILE.substr(0, root - 1), "tests/cases/"};
+  endfunction
+
   bit [47:0] model_config [0:1023];
   bit [31:0] model_trigger [0:0];
   bit [69:0] model_states [0:16383];
@@ -2643,10 +3274,11 @@
       model_states[i] = '1;
     end
     model_trigger[0] = '0;
-    $readmemh("tests/cases/model_config.hex", model_config);
-    $readmemh("tests/cases/model_trigger.hex", model_trigger);
-    $readmemh("tests/cases/model_states.hex", model_states);
-    $readmemh("tests/cases/model_expect.hex", model_expect);
+    $display("model vectors from %s", case_folder());
+    $readmemh({case_folder(), "model_config.hex"}, model_config);
+    $readmemh({case_folder(), "model_trigger.hex"}, model_trigger);
+    $readmemh({case_folder(), "model_states.hex"}, model_states);
+    $readmemh({case_folder(), "model_expect.hex"}, model_expect);
 
     for (int i = 0; i < 1024 && model_config[i] != 48'hFFFF_FFFF_FFFF; i++) begin
       reg_write(model_config[i][47:32], model_config[i][31:0]);
@@ -2754,7 +3386,10 @@
   //   2  the last edge at or before E0 + 2 Tr + 4 Tc, the end of the window
   localparam int WINDOW_PAIR = 8;
 
-  task automatic window_trial(int place, bit marked);
+  // With mark_slot0 the sequencer marks slot 0 of pair 8 instead of slot 1,
+  // which sets MARKED. A mark on slot 1 is ignored, because slot 0 takes the
+  // forced trigger.
+  task automatic window_trial(int place, bit marked, bit mark_slot0 = 1'b0);
     realtime period = core_period_ns * 1ns;
     longint  target;
     int      expected_address = (place == 0) ? 1 : 0;
@@ -2766,8 +3401,9 @@
     command(0, OP_ARM);
     for (int i = 0; i < 40; i++) begin
       bit [33:0] value = rng.state34();
-      value[20] = (i % 8 == 0 && i >= first && i <= first + 16) || (marked && i == first + 1);
-      value[21] = marked && i == first + 1;
+      int        marked_state = mark_slot0 ? first : first + 1;
+      value[20] = (i % 8 == 0 && i >= first && i <= first + 16) || (marked && i == marked_state);
+      value[21] = marked && i == marked_state;
       stimulus[0].push_back(value);
     end
     fork
@@ -2798,6 +3434,10 @@
                      place, acquisitions[0].trigger_address, expected_address));
     end
     check_pod_status(0);
+    if (marked) begin
+      check_marked(0, mark_slot0, $sformatf("after a mark on slot %0d of the pair that the forced trigger reaches",
+                                            mark_slot0 ? 0 : 1), 1);
+    end
     upload(0);
     forget(0);
   endtask
@@ -2910,6 +3550,7 @@
       stimulus[0].push_back(value);
       if (i == 15) begin
         drive_all(4'b0001, 1.25);
+        settle(0);
         check_pod_status(0);
         force_trigger(0);
       end
@@ -2926,8 +3567,70 @@
     window_trial(0, 1'b0);
     window_trial(2, 1'b0);
     window_trial(1, 1'b0);
+    begin_case("d: a mark and the forced trigger in one pair");
     window_trial(1, 1'b1);
+    window_trial(1, 1'b1, 1'b1);
+    end_case();
     check_status_register();
+
+    forced_and_marked();
+  endtask
+
+  // Forced triggers made pending with no traffic, one pod each:
+  //   0  slot 0 kept takes it, and the sequencer marks slot 1 of that pair
+  //   1  no mark at all
+  //   2  post-trigger count 0, and a mark on the pair after the trigger record
+  //   3  a mark in TRIGGERED
+  task automatic forced_and_marked();
+    reg_write(pod_status_register(2, REG_POST_TRIGGER), 0);
+    reg_write(pod_status_register(3, REG_POST_TRIGGER), 5);
+    set_rule(0, 9, 1);
+    set_rule(1, 0, 0);
+    set_rule(2, 0, 3);
+    set_rule(3, 0, 4);
+    for (int k = 0; k < PODS; k++) begin
+      if (fwd_clk[k]) begin
+        fail($sformatf("pod %0d stream must start on a rising edge", k));
+      end
+      command(k, OP_ARM);
+      force_trigger(k);
+    end
+
+    begin_case("b: a forced trigger alone leaves MARKED 0 while it is pending");
+    check_marked(1, 1'b0, "with a forced trigger pending", 0);
+    end_case();
+
+    for (int i = 0; i < 2 * 8; i++) begin
+      bit [33:0] value = rng.state34();
+      value[20] = (i == 0 || i == 4);
+      value[21] = (i == 1);
+      stimulus[0].push_back(value);
+    end
+    for (int k = 1; k < PODS; k++) begin
+      queue_walk(k, 2 * 8, 2);
+    end
+    drive_all(4'hF, 1.25);
+    settle_all();
+    check_all_hits();
+
+    begin_case("c: a forced trigger pending, slot 0 kept and a mark on slot 1 only");
+    expect_rule_marked(0);
+    check_marked(0, 1'b0, "after the forced trigger took slot 0 and slot 1 was marked", 1);
+    reg_check(pod_status_register(0, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS0");
+    end_case();
+
+    begin_case("b: a forced trigger alone leaves MARKED 0 with TRIGGERED 1");
+    check_marked(1, 1'b0, "after the trigger record of a forced trigger", 1);
+    end_case();
+
+    begin_case("h: marks in TRIGGERED and just after the post-trigger count are ignored");
+    expect_rule_marked(2);
+    expect_rule_marked(3);
+    check_marked(2, 1'b0, "after a mark on the pair after its trigger record", 1);
+    check_marked(3, 1'b0, "after a mark in TRIGGERED", 1);
+    end_case();
+
+    finish_acquisitions(4'hF);
   endtask
 
   // ==========================================================================
diff -ru a/tb/ribble_tb_pkg.sv b/tb/ribble_tb_pkg.sv
--- a/tb/ribble_tb_pkg.sv
+++ b/tb/ribble_tb_pkg.sv
@@ -14,11 +14,13 @@
   localparam int SKIP_MAX     = 24'hFF_FFFF;
   localparam int RING_ADDRESS = 8'h5C;
   localparam int ID_VALUE     = 32'h5253_4345;
+  localparam int REVISION     = 1;
 
   localparam bit [15:0] REG_ID              = 16'h0000;
   localparam bit [15:0] REG_CONFIG          = 16'h0001;
   localparam bit [15:0] REG_COMMAND         = 16'h0002;
   localparam bit [15:0] REG_STATUS          = 16'h0003;
+  localparam bit [15:0] REG_REVISION        = 16'h0004;
   localparam bit [15:0] REG_POD_STATE       = 16'h0100;
   localparam bit [15:0] REG_TRIGGER_ADDRESS = 16'h0101;
   localparam bit [15:0] REG_RECORD_COUNT    = 16'h0102;
@@ -48,6 +50,9 @@
   localparam int ARMED     = 1;
   localparam int TRIGGERED = 2;
 
+  localparam int POD_STATE_TRIGGERED = 3;
+  localparam int POD_STATE_MARKED    = 4;
+
   localparam int STATUS_UPLOAD_BUSY     = 0;
   localparam int STATUS_UPLOAD_REFUSED  = 4;
   localparam int STATUS_ARM_REFUSED     = 5;
@@ -362,6 +367,7 @@
     int        depth;
     int        post_remaining;
     bit        pending;
+    bit        marked;
     bit [63:0] store [8192];
 
     function new();
@@ -377,6 +383,7 @@
       record_count    = 0;
       write_index     = 0;
       pending         = 1'b0;
+      marked          = 1'b0;
     endfunction
 
     function void arm(int mode_depth, int post_trigger);
@@ -386,15 +393,20 @@
       state          = ARMED;
     endfunction
 
+    // A mark of the sequencer in ARMED makes the pending trigger or selects
+    // the trigger record, and sets MARKED.
     function void mark();
       if (state == ARMED) begin
         pending = 1'b1;
+        marked  = 1'b1;
       end
     endfunction
 
-    // A forced trigger acts as a mark on a skipped state.
+    // A forced trigger acts as a mark on a skipped state, but leaves MARKED.
     function void force_trigger();
-      mark();
+      if (state == ARMED) begin
+        pending = 1'b1;
+      end
     endfunction
 
     function void take(bit [63:0] record);
@@ -424,7 +436,7 @@
     endfunction
 
     function bit [31:0] pod_state();
-      return {28'd0, triggered, wrapped, state[1:0]};
+      return {27'd0, marked, triggered, wrapped, state[1:0]};
     endfunction
 
     function int upload_start();
