--- a/tb/ribble_tb_pkg.sv
+++ b/tb/ribble_tb_pkg.sv
@@ -42,6 +42,8 @@
   localparam int OP_STOP   = 2;
   localparam int OP_UPLOAD = 3;
 
+  localparam bit [31:0] COMMAND_TRIGGER = 32'h0000_0010;
+
   localparam int STOPPED   = 0;
   localparam int ARMED     = 1;
   localparam int TRIGGERED = 2;
@@ -390,6 +392,11 @@
       end
     endfunction
 
+    // A forced trigger acts as a mark on a skipped state.
+    function void force_trigger();
+      mark();
+    endfunction
+
     function void take(bit [63:0] record);
       if (state == STOPPED) begin
         return;
--- a/tb/ribble_sce_tb.sv
+++ b/tb/ribble_sce_tb.sv
@@ -519,6 +519,103 @@
   endtask
 
   // ==========================================================================
+  // Forced trigger timing
+  // ==========================================================================
+
+  localparam realtime RING_PERIOD = 10ns;
+  localparam int      EDGE_LOG    = 4096;
+
+  // Rising core edges are numbered as core_cycle counts them, and each
+  // state's hits are logged with the number of the cycle that shows them.
+  longint  rise_count = 0;
+  realtime core_rise [EDGE_LOG];
+  bit      timing_on = 1'b0;
+  longint  hit_cycle [PODS][$];
+  int      forced_before [PODS][$];
+  realtime frame_end = 0;
+  int      frame_bytes = 0;
+
+  always @(posedge core_clk) begin
+    rise_count++;
+    core_rise[rise_count % EDGE_LOG] = $realtime;
+  end
+
+  always @(negedge core_clk) begin
+    if (timing_on) begin
+      for (int k = 0; k < PODS; k++) begin
+        for (int s = 0; s < 2; s++) begin
+          if (seq_hit[2 * H * k + H * s +: H] != 0) begin
+            hit_cycle[k].push_back(rise_count);
+          end
+        end
+      end
+    end
+  end
+
+  // end of each frame at the ring input (E0)
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      frame_bytes = 0;
+    end else if (ring_in_valid === 1'b1) begin
+      frame_bytes++;
+      if (frame_bytes == 8) begin
+        frame_end   = $realtime;
+        frame_bytes = 0;
+      end
+    end
+  end
+
+  // Edges still to come are extrapolated from the last one.
+  function automatic realtime edge_time(longint n);
+    if (n <= rise_count) begin
+      return core_rise[n % EDGE_LOG];
+    end
+    return core_rise[rise_count % EDGE_LOG] + (n - rise_count) * core_period_ns * 1ns;
+  endfunction
+
+  function automatic longint edge_at_or_before(realtime t);
+    longint n = rise_count;
+    while (edge_time(n + 1) <= t) begin
+      n++;
+    end
+    while (edge_time(n) > t) begin
+      n--;
+    end
+    return n;
+  endfunction
+
+  // In zero-delay simulation the pending trigger is set at the third core
+  // edge after E0 + 2 ring periods, so the forced trigger goes ahead of the
+  // first state whose pair stands in P5 from that edge on. P5 is three
+  // cycles after the pair's hits.
+  function automatic void place_forced_trigger(int k);
+    realtime reach = frame_end + 2 * RING_PERIOD;
+    longint  first = edge_at_or_before(reach) + 1;
+    longint  setting = first + 2;
+    int      position = 0;
+    if (edge_time(first - 1) == reach) begin
+      fail("a core edge falls exactly at E0 + 2 ring periods, so the forced trigger has no single edge");
+    end
+    while (position < hit_cycle[k].size() && hit_cycle[k][position] + 3 < setting) begin
+      position++;
+    end
+    if (position < settled[k]) begin
+      fail($sformatf("pod %0d forced trigger falls before state %0d, which the model already took",
+                     k, settled[k]));
+    end
+    forced_before[k].push_back(position);
+  endfunction
+
+  // Forced triggers of a quiet pod, taken before an ARM or STOP of it
+  function automatic void take_forced_triggers(int k);
+    if (forced_before[k].size() != 0) begin
+      settle(k);
+      forced_before[k].delete();
+      acquisitions[k].force_trigger();
+    end
+  endfunction
+
+  // ==========================================================================
   // Register model
   // ==========================================================================
 
@@ -561,6 +658,9 @@
       int k  = data[1:0];
       int op = data[3:2];
       acquisition_model acquisition = acquisitions[k];
+      if (op == OP_ARM || op == OP_STOP) begin
+        take_forced_triggers(k);
+      end
       case (op)
         OP_ARM: begin
           if (pod_active(mode, k) && acquisition.state == STOPPED && !(upload_busy && upload_pod == k)) begin
@@ -584,7 +684,11 @@
             status_sticky[STATUS_UPLOAD_REFUSED] = 1'b1;
           end
         end
-        default: ;
+        default: begin
+          if ((data & COMMAND_TRIGGER) != 0) begin
+            place_forced_trigger(k);
+          end
+        end
       endcase
     end else if (address == REG_STATUS) begin
       status_sticky &= ~(data & 32'h70);
@@ -678,6 +782,10 @@
       bit [H-1:0] hit_vector;
       bit [63:0]  record;
       bit         kept;
+      while (forced_before[k].size() != 0 && forced_before[k][0] <= i) begin
+        forced_before[k].delete(0);
+        acquisitions[k].force_trigger();
+      end
       if (model_carry[k]) begin
         acquisitions[k].mark();
         model_carry[k] = 1'b0;
@@ -713,6 +821,15 @@
 
   // drop the driven states
   function automatic void forget(int k);
+    int count = driven_state[k].size();
+    for (int n = 0; n < forced_before[k].size(); n++) begin
+      forced_before[k][n] -= count;
+    end
+    if (hit_cycle[k].size() > count) begin
+      hit_cycle[k] = hit_cycle[k][count:$];
+    end else begin
+      hit_cycle[k].delete();
+    end
     driven_state[k].delete();
     driven_slot[k].delete();
     driven_time[k].delete();
@@ -2580,6 +2697,240 @@
   endtask
 
   // ==========================================================================
+  // Run: force
+  // ==========================================================================
+
+  task automatic force_trigger(int k);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | k);
+  endtask
+
+  // A forced trigger of pod k sent as the streams start, so that it
+  // reaches the pod in mid-traffic
+  task automatic force_in_traffic(bit [3:0] mask, int k, int pairs = 120);
+    for (int p = 0; p < PODS; p++) begin
+      if (mask[p]) begin
+        queue_walk(p, 2 * pairs, 2);
+      end
+    end
+    fork
+      drive_all(mask, 1.25);
+      force_trigger(k);
+    join
+    settle_all();
+    check_all_hits();
+  endtask
+
+  // Core edges from the first edge after a pair's FIFO write, at the next
+  // rising forwarded edge, to the cycle that shows the pair's hits
+  int fifo_latency = -1;
+
+  // Pairs inside one stream only: the last pair of a stream waits for the
+  // held-pair fetch.
+  function automatic void measure_latency(int k);
+    for (int i = 0; i + 2 < driven_state[k].size() && i < hit_cycle[k].size(); i++) begin
+      longint written;
+      int     latency;
+      if (driven_slot[k][i] == 1'b0 && driven_time[k][i + 2] - driven_time[k][i] < 1.3ns) begin
+        written = edge_at_or_before(driven_time[k][i + 2]) + 1;
+        latency = hit_cycle[k][i] - written;
+        if (fifo_latency < 0) begin
+          fifo_latency = latency;
+        end else if (latency != fifo_latency) begin
+          fail($sformatf("pod %0d state %0d showed its hits %0d cycles after its FIFO write, where others took %0d",
+                         k, i, latency, fifo_latency));
+          return;
+        end
+      end
+    end
+    $display("FIFO write to hits: %0d core cycles", fifo_latency);
+  endfunction
+
+  // Pod 0 keeps slot 0 of pairs 8, 12 and 16 of a stream of 20, and slot 1
+  // of pair 8 too where the sequencer marks it. It stores one record after
+  // the trigger record. Pair 8 stands in P5 from the edge that place gives,
+  // counted from the forced trigger's frame:
+  //   0  the last edge at or before E0 + 2 Tr + 2 Tc, ahead of the window
+  //   1  the third edge after E0 + 2 Tr, where zero-delay simulation sets it
+  //   2  the last edge at or before E0 + 2 Tr + 4 Tc, the end of the window
+  localparam int WINDOW_PAIR = 8;
+
+  task automatic window_trial(int place, bit marked);
+    realtime period = core_period_ns * 1ns;
+    longint  target;
+    int      expected_address = (place == 0) ? 1 : 0;
+    int      first = 2 * WINDOW_PAIR;
+    if (fwd_clk[0]) begin
+      fail("the window stream must start on a rising edge");
+    end
+    set_rule(0, 9, marked ? 1 : 0);
+    command(0, OP_ARM);
+    for (int i = 0; i < 40; i++) begin
+      bit [33:0] value = rng.state34();
+      value[20] = (i % 8 == 0 && i >= first && i <= first + 16) || (marked && i == first + 1);
+      value[21] = marked && i == first + 1;
+      stimulus[0].push_back(value);
+    end
+    fork
+      force_trigger(0);
+      begin
+        realtime reach;
+        realtime start;
+        @(posedge ring_in_valid);
+        reach = $realtime + 7.5 * RING_PERIOD + 2 * RING_PERIOD;
+        case (place)
+          0:       target = edge_at_or_before(reach + 2 * period);
+          1:       target = edge_at_or_before(reach) + 3;
+          default: target = edge_at_or_before(reach + 4 * period);
+        endcase
+        start = edge_time(target - 3 - fifo_latency) - period / 2 - (WINDOW_PAIR + 1) * 1.25ns;
+        drive_pod(0, 1.25, (start - $realtime) / 1ns - 1.25 / 4.0);
+      end
+    join
+    core_cycles(60);
+    settle(0);
+    check_hits(0);
+    if (hit_cycle[0][first] + 3 != target) begin
+      fail($sformatf("window case %0d: pair %0d stands in P5 from edge %0d, not %0d",
+                     place, WINDOW_PAIR, hit_cycle[0][first] + 3, target));
+    end
+    if (acquisitions[0].trigger_address != expected_address || !acquisitions[0].triggered) begin
+      fail($sformatf("window case %0d: the model takes record %0d as the trigger record, expected %0d",
+                     place, acquisitions[0].trigger_address, expected_address));
+    end
+    check_pod_status(0);
+    upload(0);
+    forget(0);
+  endtask
+
+  task automatic check_pod_states();
+    for (int k = 0; k < PODS; k++) begin
+      reg_check(pod_status_register(k, REG_POD_STATE), $sformatf("POD_STATE%0d", k));
+    end
+  endtask
+
+  task automatic test_force();
+    timing_on = 1'b1;
+
+    // commands around a forced trigger, with no traffic
+    for (int k = 0; k < PODS; k++) begin
+      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
+      reg_write(pod_status_register(k, REG_POST_TRIGGER), (k == 0) ? 150 : 5);
+    end
+    command(0, OP_ARM);
+    command(2, OP_ARM);
+    command(3, OP_ARM);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_ARM << 2) | 1);
+    reg_write(REG_COMMAND, 32'h0);
+    force_trigger(3);
+    force_trigger(3);
+    force_trigger(2);
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_STOP << 2) | 2);
+    force_trigger(2);
+    command(2, OP_ARM);
+    check_pod_states();
+    check_status_register();
+    for (int k = 0; k < PODS; k++) begin
+      queue_walk(k, 2 * 30, 2);
+    end
+    drive_all(4'hF, 1.25);
+    settle_all();
+    check_all_hits();
+    check_pod_states();
+    reg_check(pod_status_register(3, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS3");
+    reg_check(pod_status_register(3, REG_RECORD_COUNT), "RECORD_COUNT3");
+
+    // pod 0 in mid-traffic, then TRIGGERED and STOPPED pods
+    force_in_traffic(4'b0011, 0);
+    measure_latency(1);
+    check_pod_status(0);
+    force_trigger(0);
+    force_trigger(3);
+    check_pod_states();
+    check_status_register();
+    force_in_traffic(4'b0011, 3, 60);
+    finish_acquisitions(4'b0111);
+    ready_percent = 100;
+    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_UPLOAD << 2) | 3);
+    finish_upload(100);
+    check_status_register();
+
+    // each pod while the other pods are ARMED
+    for (int k = 0; k < PODS; k++) begin
+      reg_write(pod_status_register(k, REG_POST_TRIGGER), 3);
+      command(k, OP_ARM);
+    end
+    for (int k = 0; k < PODS; k++) begin
+      if (k > 0) begin
+        command(k - 1, OP_ARM);
+      end
+      force_in_traffic(4'hF, k);
+      check_pod_states();
+      reg_check(pod_status_register(k, REG_TRIGGER_ADDRESS), $sformatf("TRIGGER_ADDRESS%0d", k));
+      reg_check(pod_status_register(k, REG_RECORD_COUNT), $sformatf("RECORD_COUNT%0d", k));
+      upload(k);
+    end
+    for (int k = 0; k < 3; k++) begin
+      command(k, OP_STOP);
+      forget(k);
+    end
+
+    // x2 and x4, with forced triggers of inactive pods
+    for (int mode_value = 1; mode_value < 3; mode_value++) begin
+      bit [3:0] active = (mode_value == 1) ? 4'b0101 : 4'b0001;
+      int       last = (mode_value == 1) ? 2 : 0;
+      reg_write(REG_CONFIG, mode_value);
+      for (int k = 0; k < PODS; k++) begin
+        if (active[k]) begin
+          command(k, OP_ARM);
+        end else begin
+          force_trigger(k);
+        end
+      end
+      check_status_register();
+      force_in_traffic(4'hF, last);
+      check_pod_states();
+      finish_acquisitions(active);
+    end
+    reg_write(REG_CONFIG, 0);
+
+    // Pod 0 keeps only states with lane 20 high, and term 9 (lane 21) feeds
+    // the sequencer. A mark on a skipped state leaves a trigger pending.
+    pod_write(0, 8 * 8 + 0, 32'h0010_0000);
+    pod_write(0, 8 * 8 + 2, 32'h0010_0000);
+    pod_write(0, 8 * 9 + 0, 32'h0020_0000);
+    pod_write(0, 8 * 9 + 2, 32'h0020_0000);
+    pod_write(0, POD_STORE_ANY, 32'h0000_0100);
+    reg_write(pod_status_register(0, REG_POST_TRIGGER), 1);
+    set_rule(0, 9, 1);
+    command(0, OP_ARM);
+    for (int i = 0; i < 40; i++) begin
+      bit [33:0] value = rng.state34();
+      value[20] = (i >= 20 && i % 8 == 4);
+      value[21] = (i == 6);
+      stimulus[0].push_back(value);
+      if (i == 15) begin
+        drive_all(4'b0001, 1.25);
+        check_pod_status(0);
+        force_trigger(0);
+      end
+    end
+    drive_all(4'b0001, 1.25);
+    settle(0);
+    check_hits(0);
+    check_pod_status(0);
+    upload(0);
+    forget(0);
+
+    // both ends of the window, the edge of zero-delay simulation, and a mark
+    // on the pair that the forced trigger reaches
+    window_trial(0, 1'b0);
+    window_trial(2, 1'b0);
+    window_trial(1, 1'b0);
+    window_trial(1, 1'b1);
+    check_status_register();
+  endtask
+
+  // ==========================================================================
   // Run table
   // ==========================================================================
 
@@ -2599,6 +2950,7 @@
       "bursts":     test_bursts();
       "resets":     test_resets();
       "model":      test_model();
+      "force":      test_force();
       default:      fail($sformatf("no run named %s", name));
     endcase
   endtask
