// ============================================================================
// ribble_sce_tb.sv : self-checking testbench of ribble_sce
// ============================================================================

module ribble_sce_tb;

  import ribble_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [3:0]   fwd_clk  = '0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [3:0]   fwd_rst_n;
  logic [33:0]  lane [PODS];

  logic [8*H-1:0] seq_hit;
  logic [7:0]   seq_mark;
  logic [63:0]  up_tdata;
  logic         up_tvalid;
  logic         up_tlast;
  logic         up_tready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  ribble_sce dut (
    .pod0_lane      (lane[0]),
    .pod1_lane      (lane[1]),
    .pod2_lane      (lane[2]),
    .pod3_lane      (lane[3]),
    .fwd_clk0       (fwd_clk[0]),
    .fwd_clk1       (fwd_clk[1]),
    .fwd_clk2       (fwd_clk[2]),
    .fwd_clk3       (fwd_clk[3]),
    .fwd_rst_n0     (fwd_rst_n[0]),
    .fwd_rst_n1     (fwd_rst_n[1]),
    .fwd_rst_n2     (fwd_rst_n[2]),
    .fwd_rst_n3     (fwd_rst_n[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .seq_hit        (seq_hit),
    .seq_mark       (seq_mark),
    .up_tdata       (up_tdata),
    .up_tvalid      (up_tvalid),
    .up_tlast       (up_tlast),
    .up_tready      (up_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name = "workload";
  real          core_period_ns = 0.9412;
  int unsigned  seed = 1;
  int           error_count = 0;
  int           error_limit = 25;
  int           reset_gap = 0;   // diagnosis only, the contract asks for 0
  longint       core_cycle = 0;
  bit           clocks_on = 1'b0;
  bit           checks_on = 1'b0;

  random_source     rng;
  random_source     ready_rng;
  pod_model         pods [PODS];
  acquisition_model acquisitions [PODS];
  sequencer_rule    live_rule [PODS];
  sequencer_rule    model_rule [PODS];
  bit               model_carry [PODS];

  // top register image
  int               mode = 0;
  bit [12:0]        post_trigger [PODS];
  bit [31:0]        status_sticky = '0;
  bit               upload_busy = 1'b0;
  int               upload_pod = 0;
  bit [64:0]        expected_beats [$];

  // stimulus and what was driven
  bit [33:0]        stimulus [PODS][$];
  bit [33:0]        driven_state [PODS][$];
  bit               driven_slot [PODS][$];
  realtime          driven_time [PODS][$];
  int               settled [PODS];

  // monitors
  bit [H-1:0]       observed_hits [PODS][$];
  bit [H-1:0]       expected_hits [PODS][$];
  bit [64:0]        observed_beats [$];
  bit [63:0]        received_frames [$];
  int               ready_percent = 100;
  bit               hit_monitor_on = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.1f ns %s: %s", $realtime / 1ns, test_name, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    end
  endfunction

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Edges are placed on an absolute grid so that the mean period is exact at
  // any simulator precision.
  initial begin : core_clock_generator
    realtime half;
    realtime origin;
    longint  count;
    wait (clocks_on);
    count  = 0;
    half   = core_period_ns * 1ns / 2.0;
    origin = $realtime;
    forever begin
      count++;
      #(origin + count * half - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock_generator
    wait (clocks_on);
    #(1.3ns);
    forever begin
      #(5ns);
      ring_clk = ~ring_clk;
    end
  end

  // scan_clk runs only in test mode. It stays on one 5 ns grid and rises at
  // the same phase against ring_clk whenever it starts.
  initial begin : scan_clock_generator
    realtime origin;
    longint  count;
    wait (clocks_on);
    origin = $realtime + 3.7ns;
    count  = 0;
    forever begin
      if (!scan_clk && !test_mode) begin
        wait (test_mode);
        count = longint'($floor(($realtime - origin) / 5ns));
        count += (count % 2 == 1) ? 1 : 0;
      end
      count++;
      #(origin + count * 5ns - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Forwarded clock and lane drivers
  // ==========================================================================

  // Drives stimulus[k] one state per forwarded edge, from the clock's present
  // level on, and leaves the clock where the last edge put it. Lanes change a
  // quarter period away from every edge.
  task automatic drive_pod(int k, real period_ns, real delay_ns = 0.0);
    realtime period = period_ns * 1ns;
    realtime origin;
    if (delay_ns > 0.0) begin
      #(delay_ns * 1ns);
    end
    origin = $ceil(($realtime + period / 4.0) / 1ps) * 1ps;
    for (int i = 0; i < stimulus[k].size(); i++) begin
      lane[k] = stimulus[k][i];
      #(origin + i * period / 2.0 - $realtime);
      fwd_clk[k] = ~fwd_clk[k];
      driven_state[k].push_back(stimulus[k][i]);
      driven_slot[k].push_back(!fwd_clk[k]);
      driven_time[k].push_back($realtime);
      #(period / 4.0);
    end
    stimulus[k].delete();
  endtask

  // pods in parallel, then drain
  task automatic drive_pods(bit [3:0] mask, real period_ns [PODS], real delay_ns [PODS], int drain = 80);
    fork
      if (mask[0]) drive_pod(0, period_ns[0], delay_ns[0]);
      if (mask[1]) drive_pod(1, period_ns[1], delay_ns[1]);
      if (mask[2]) drive_pod(2, period_ns[2], delay_ns[2]);
      if (mask[3]) drive_pod(3, period_ns[3], delay_ns[3]);
    join
    core_cycles(drain);
  endtask

  // a random phase for each pod
  task automatic drive_all(bit [3:0] mask, real period);
    real periods [PODS];
    real delays [PODS];
    for (int k = 0; k < PODS; k++) begin
      periods[k] = period;
      delays[k]  = rng.range(0, 1000) * period / 1000.0;
    end
    drive_pods(mask, periods, delays);
  endtask

  // unrecorded edges for reset sequences
  task automatic idle_edges(int k, int edges, real period_ns);
    for (int i = 0; i < edges; i++) begin
      #(period_ns * 1ns / 2.0);
      fwd_clk[k] = ~fwd_clk[k];
    end
  endtask

  // ==========================================================================
  // Trigger sequencer, hit monitor, upload sink
  // ==========================================================================

  bit [7:0]  mark_stage [2];
  bit        live_carry [PODS];
  bit        last_valid = 1'b0;
  bit        last_ready = 1'b0;
  bit        last_last  = 1'b0;
  bit [63:0] last_data  = '0;
  bit        busy_seen  = 1'b0;

  initial begin
    mark_stage[0] = '0;
    mark_stage[1] = '0;
    for (int k = 0; k < PODS; k++) begin
      live_carry[k] = 1'b0;
    end
  end

  // Every core-domain input is driven and every output sampled at the falling
  // edge, half a period away from the edge at which the design acts.
  always @(negedge core_clk) begin
    bit [7:0] marks;
    bit       ready;
    marks = '0;

    if (checks_on && $isunknown({seq_hit, up_tvalid})) begin
      fail("seq_hit or up_tvalid unknown");
    end

    for (int k = 0; k < PODS; k++) begin
      if (live_carry[k]) begin
        marks[2 * k] = 1'b1;
        live_carry[k] = 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        bit [H-1:0] hit_vector;
        int         verdict;
        hit_vector = seq_hit[2 * H * k + H * s +: H];
        if (hit_monitor_on && hit_vector != 0) begin
          observed_hits[k].push_back(hit_vector);
        end
        verdict = live_rule[k].observe(hit_vector);
        if (verdict == 1) begin
          marks[2 * k + s] = 1'b1;
        end else if (verdict == 2) begin
          if (s == 0) begin
            marks[2 * k + 1] = 1'b1;
          end else begin
            live_carry[k] = 1'b1;
          end
        end
      end
    end
    seq_mark      <= mark_stage[1];
    mark_stage[1] <= mark_stage[0];
    mark_stage[0] <= marks;

    // upload stream
    ready = ready_rng.chance(ready_percent);
    if (checks_on) begin
      if (last_valid && !last_ready && core_rst_n &&
          (!up_tvalid || up_tdata !== last_data || up_tlast !== last_last)) begin
        fail($sformatf("up_tdata or up_tlast changed while up_tvalid waited for up_tready (%016h %0b -> %016h %0b valid %0b)",
                       last_data, last_last, up_tdata, up_tlast, up_tvalid));
      end
      if (up_tvalid && ready) begin
        observed_beats.push_back({up_tlast, up_tdata});
      end
    end
    last_valid = up_tvalid && core_rst_n;
    last_ready = ready;
    last_data  = up_tdata;
    last_last  = up_tlast;
    up_tready  = ready;
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // frames as 64-bit words, byte 0 in bits 63:56
  bit [63:0] frame_shift = '0;
  int        frame_count = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n || !core_rst_n) begin
      frame_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      frame_shift = {frame_shift[55:0], ring_out_data};
      frame_count++;
      if (frame_count == 8) begin
        received_frames.push_back(frame_shift);
        frame_count = 0;
      end
    end else begin
      if (checks_on && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      if (frame_count != 0) begin
        fail($sformatf("ring output frame broken after %0d bytes", frame_count));
        frame_count = 0;
      end
    end
  end

  // one frame, abandoned on a reset
  task automatic ring_send(bit [63:0] frame, int gap_percent = 0);
    for (int i = 0; i < 8 && ring_rst_n && core_rst_n; i++) begin
      while (gap_percent > 0 && rng.chance(gap_percent)) begin
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data  = frame[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  function automatic bit [63:0] frame_of(bit [7:0] node, bit write, bit [15:0] address, bit [31:0] data);
    return {node, 7'd0, write, address, data};
  endfunction

  task automatic wait_frame(output bit [63:0] frame, output bit ok, input int limit = 120);
    ok    = 1'b0;
    frame = '0;
    for (int i = 0; i < limit; i++) begin
      if (received_frames.size() != 0) begin
        frame = received_frames.pop_front();
        ok    = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // one access and its answer
  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // After a lost frame the node may hold part of one. A ring reset, which
  // leaves configuration and acquisitions alone, clears it.
  task automatic resynchronize_ring();
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    ring_cycles(5);
    received_frames.delete();
  endtask

  // A master that registers ring_out needs one cycle before its next byte,
  // and the node may discard a byte that comes sooner. Only the access that
  // follows a reset goes at once.
  task automatic ring_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, input bit [7:0] node,
                               input int gap_percent, input bit immediate);
    bit [63:0] sent = frame_of(node, write, address, data);
    bit [63:0] back;
    bit        ok;
    read_data = '0;
    if (!immediate) begin
      @(negedge ring_clk);
    end else begin
      ring_cycles(reset_gap);
    end
    received_frames.delete();
    ring_send(sent, gap_percent);
    wait_frame(back, ok);
    if (!ok) begin
      fail($sformatf("no ring frame back for %s of 0x%04h at node 0x%02h",
                     access_kind(write), address, node));
      resynchronize_ring();
      return;
    end
    if (back[63:32] != (sent[63:32] | 32'h0080_0000)) begin
      fail($sformatf("answer header %08h to %s of 0x%04h, expected %08h", back[63:32],
                     access_kind(write), address, sent[63:32] | 32'h0080_0000));
    end
    if (write && back[31:0] != sent[31:0]) begin
      fail($sformatf("answer to a write of 0x%04h changed its data to %08h", address, back[31:0]));
    end
    read_data = back[31:0];
  endtask

  // Every access goes through one process, so that the access and the
  // model update are compiled once and not at each call.
  int        ring_kind = 0;
  bit        ring_write_bit = 1'b0;
  bit [15:0] ring_address = '0;
  bit [31:0] ring_data = '0;
  bit [7:0]  ring_node = RING_ADDRESS;
  int        ring_gaps = 0;
  bit        ring_immediate = 1'b0;
  string     ring_name = "";
  bit [31:0] ring_result = '0;
  int        ring_posted = 0;
  int        ring_served = 0;

  initial begin : ring_server
    forever begin
      bit [31:0] expected;
      wait (ring_posted != ring_served);
      ring_transfer(ring_write_bit, ring_address, ring_data, ring_result, ring_node, ring_gaps,
                    ring_immediate);
      if (ring_kind == 1) begin
        model_write(ring_address, ring_data);
      end else if (ring_kind == 2) begin
        expected = model_read(ring_address);
        if (ring_result !== expected) begin
          fail($sformatf("read of %s 0x%04h gave 0x%08h, expected 0x%08h",
                         ring_name, ring_address, ring_result, expected));
        end
      end
      ring_served = ring_posted;
    end
  end

  task automatic ring_post(int kind, bit write, bit [15:0] address, bit [31:0] data,
                           bit [7:0] node, int gap_percent, string name, bit immediate = 1'b0);
    ring_immediate = immediate;
    ring_kind      = kind;
    ring_write_bit = write;
    ring_address   = address;
    ring_data      = data;
    ring_node      = node;
    ring_gaps      = gap_percent;
    ring_name      = name;
    ring_posted++;
    wait (ring_served == ring_posted);
  endtask

  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, input bit [7:0] node = RING_ADDRESS,
                             input int gap_percent = 0, input bit immediate = 1'b0);
    ring_post(0, write, address, data, node, gap_percent, "", immediate);
    read_data = ring_result;
  endtask

  // frame for another node
  task automatic pass_through(bit [7:0] node, int gap_percent);
    bit [63:0] sent = {rng.word(), rng.word()};
    bit [63:0] back;
    bit        ok;
    sent[63:56] = node;
    ring_cycles(1);
    received_frames.delete();
    ring_send(sent, gap_percent);
    wait_frame(back, ok);
    if (!ok || back != sent) begin
      fail($sformatf("frame %016h for node 0x%02h came back as %016h (%0b)", sent, node, back, ok));
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  function automatic int depth();
    return mode_depth(mode);
  endfunction

  function automatic bit all_stopped();
    for (int k = 0; k < PODS; k++) begin
      if (acquisitions[k].state != STOPPED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void start_upload(int k);
    acquisition_model acquisition = acquisitions[k];
    int start = acquisition.upload_start();
    upload_busy = 1'b1;
    upload_pod  = k;
    expected_beats.delete();
    for (int i = 0; i < acquisition.record_count; i++) begin
      bit [63:0] record = acquisition.store[(start + i) % acquisition.depth];
      expected_beats.push_back({i == acquisition.record_count - 1, record});
    end
  endfunction

  function automatic void model_write(bit [15:0] address, bit [31:0] data);
    if (address == REG_CONFIG) begin
      if (!all_stopped() || upload_busy || data[1:0] == 2'd3) begin
        status_sticky[STATUS_CONFIG_REFUSED] = 1'b1;
      end else begin
        mode = data[1:0];
        for (int k = 0; k < PODS; k++) begin
          acquisitions[k].clear();
        end
      end
    end else if (address == REG_COMMAND) begin
      int k  = data[1:0];
      int op = data[3:2];
      acquisition_model acquisition = acquisitions[k];
      case (op)
        OP_ARM: begin
          if (pod_active(mode, k) && acquisition.state == STOPPED && !(upload_busy && upload_pod == k)) begin
            acquisition.arm(depth(), post_trigger[k]);
            pods[k].arm();
            live_rule[k].restart();
            model_rule[k].restart();
            model_carry[k] = 1'b0;
          end else begin
            status_sticky[STATUS_ARM_REFUSED] = 1'b1;
          end
        end
        OP_STOP: begin
          acquisition.state = STOPPED;
        end
        OP_UPLOAD: begin
          if (!upload_busy && pod_active(mode, k) && acquisition.state == STOPPED &&
              acquisition.record_count > 0) begin
            start_upload(k);
          end else begin
            status_sticky[STATUS_UPLOAD_REFUSED] = 1'b1;
          end
        end
        default: ;
      endcase
    end else if (address == REG_STATUS) begin
      status_sticky &= ~(data & 32'h70);
    end else if (address[15:8] == 8'h01 && address[7:6] == 2'b00 && address[3:0] == 4'h3) begin
      post_trigger[address[5:4]] = data[12:0];
    end else if (address[15:10] == 6'b000100) begin
      pods[address[9:8]].write(address[7:0], data);
    end
  endfunction

  function automatic bit [31:0] model_read(bit [15:0] address);
    if (address == REG_ID) begin
      return ID_VALUE;
    end
    if (address == REG_CONFIG) begin
      return mode;
    end
    if (address == REG_STATUS) begin
      return status_sticky | upload_busy;
    end
    if (address[15:8] == 8'h01 && address[7:6] == 2'b00) begin
      acquisition_model acquisition = acquisitions[address[5:4]];
      case (address[3:0])
        4'h0:    return acquisition.pod_state();
        4'h1:    return acquisition.trigger_address;
        4'h2:    return acquisition.record_count;
        4'h3:    return post_trigger[address[5:4]];
        default: return '0;
      endcase
    end
    if (address[15:10] == 6'b000100) begin
      return pods[address[9:8]].read(address[7:0]);
    end
    return '0;
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    ring_post(1, 1'b1, address, data, RING_ADDRESS, 0, "");
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    ring_post(0, 1'b0, address, '0, RING_ADDRESS, 0, "");
    data = ring_result;
  endtask

  task automatic reg_check(bit [15:0] address, string name = "");
    ring_post(2, 1'b0, address, '0, RING_ADDRESS, 0, name);
  endtask

  function automatic bit [15:0] pod_register(int k, bit [7:0] address);
    return REG_POD_BASE + 16'h100 * k + address;
  endfunction

  function automatic bit [15:0] pod_status_register(int k, bit [15:0] base);
    return base + 16'h10 * k;
  endfunction

  task automatic pod_write(int k, bit [7:0] address, bit [31:0] data);
    reg_write(pod_register(k, address), data);
  endtask

  task automatic command(int k, int op);
    reg_write(REG_COMMAND, {28'd0, op[1:0], k[1:0]});
  endtask

  task automatic check_status_register();
    reg_check(REG_STATUS, "STATUS");
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h70);
  endtask

  task automatic check_pod_status(int k);
    reg_check(pod_status_register(k, REG_POD_STATE), $sformatf("POD_STATE%0d", k));
    reg_check(pod_status_register(k, REG_TRIGGER_ADDRESS), $sformatf("TRIGGER_ADDRESS%0d", k));
    reg_check(pod_status_register(k, REG_RECORD_COUNT), $sformatf("RECORD_COUNT%0d", k));
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Feeds the states driven since the last call through the model, in
  // capture order. Only the order of states counts, never the timing of the
  // crossing.
  function automatic void settle(int k);
    for (int i = settled[k]; i < driven_state[k].size(); i++) begin
      bit         run = (acquisitions[k].state != STOPPED);
      bit         is_valid;
      bit [H-1:0] hit_vector;
      bit [63:0]  record;
      bit         kept;
      if (model_carry[k]) begin
        acquisitions[k].mark();
        model_carry[k] = 1'b0;
      end
      kept = pods[k].step(driven_state[k][i], driven_slot[k][i], run, is_valid, hit_vector, record);
      if (is_valid && hit_vector != 0) begin
        expected_hits[k].push_back(hit_vector);
      end
      if (is_valid) begin
        int verdict = model_rule[k].observe(hit_vector);
        if (verdict == 1) begin
          acquisitions[k].mark();
        end else if (verdict == 2) begin
          model_carry[k] = 1'b1;
        end
      end
      if (kept) begin
        acquisitions[k].take(record);
      end
    end
    if (model_carry[k]) begin
      acquisitions[k].mark();
      model_carry[k] = 1'b0;
    end
    settled[k] = driven_state[k].size();
  endfunction

  function automatic void settle_all();
    for (int k = 0; k < PODS; k++) begin
      settle(k);
    end
  endfunction

  // drop the driven states
  function automatic void forget(int k);
    driven_state[k].delete();
    driven_slot[k].delete();
    driven_time[k].delete();
    settled[k] = 0;
  endfunction

  function automatic void check_hits(int k);
    int count = (observed_hits[k].size() < expected_hits[k].size()) ?
                observed_hits[k].size() : expected_hits[k].size();
    for (int i = 0; i < count; i++) begin
      if (observed_hits[k][i] != expected_hits[k][i]) begin
        fail($sformatf("pod %0d hit vector %0d of the nonzero ones is %04h, expected %04h",
                        k, i, observed_hits[k][i], expected_hits[k][i]));
        break;
      end
    end
    if (observed_hits[k].size() != expected_hits[k].size()) begin
      fail($sformatf("pod %0d showed %0d nonzero hit vectors, expected %0d",
                      k, observed_hits[k].size(), expected_hits[k].size()));
    end
    observed_hits[k].delete();
    expected_hits[k].delete();
  endfunction

  function automatic void check_all_hits();
    for (int k = 0; k < PODS; k++) begin
      check_hits(k);
    end
  endfunction

  function automatic void flush_hits();
    for (int k = 0; k < PODS; k++) begin
      observed_hits[k].delete();
      expected_hits[k].delete();
    end
  endfunction

  // wait for the upload and compare every beat
  task automatic finish_upload(int percent = 100, int limit = 0);
    int count = expected_beats.size();
    int waited = 0;
    if (limit == 0) begin
      limit = 400 + count * (percent >= 100 ? 3 : 400 / (percent < 1 ? 1 : percent));
    end
    ready_percent = percent;
    while (observed_beats.size() < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(20);
    ready_percent = 100;
    if (observed_beats.size() != count) begin
      fail($sformatf("upload of pod %0d gave %0d beats, expected %0d",
                      upload_pod, observed_beats.size(), count));
    end
    for (int i = 0; i < count && i < observed_beats.size(); i++) begin
      if (observed_beats[i] != expected_beats[i]) begin
        fail($sformatf("pod %0d beat %0d of %0d is %s last %0b, expected %s last %0b",
                        upload_pod, i, count, describe(observed_beats[i][63:0]), observed_beats[i][64],
                        describe(expected_beats[i][63:0]), expected_beats[i][64]));
        break;
      end
    end
    observed_beats.delete();
    expected_beats.delete();
    upload_busy = 1'b0;
  endtask

  // upload, or check that a refused one sends nothing
  task automatic upload(int k, int percent = 100);
    if (observed_beats.size() != 0) begin
      fail($sformatf("%0d beats came with no upload running", observed_beats.size()));
      observed_beats.delete();
    end
    ready_percent = percent;
    command(k, OP_UPLOAD);
    if (upload_busy) begin
      finish_upload(percent);
    end else begin
      core_cycles(60);
      if (observed_beats.size() != 0) begin
        fail($sformatf("refused upload of pod %0d sent %0d beats", k, observed_beats.size()));
        observed_beats.delete();
      end
      ready_percent = 100;
    end
  endtask

  // stop, check status and upload each pod
  task automatic finish_acquisitions(bit [3:0] mask, int percent = 100);
    settle_all();
    for (int k = 0; k < PODS; k++) begin
      if (mask[k]) begin
        $display("pod %0d: %0d states, %0d hit vectors, %0d records held, state %0d, trigger %0b at %0d, wrapped %0b",
                 k, driven_state[k].size(), expected_hits[k].size(), acquisitions[k].record_count,
                 acquisitions[k].state, acquisitions[k].triggered, acquisitions[k].trigger_address,
                 acquisitions[k].wrapped);
      end
    end
    check_all_hits();
    for (int k = 0; k < PODS; k++) begin
      if (mask[k] && acquisitions[k].state != STOPPED) begin
        command(k, OP_STOP);
      end
    end
    for (int k = 0; k < PODS; k++) begin
      if (mask[k]) begin
        check_pod_status(k);
        upload(k, percent);
      end
      forget(k);
    end
    check_status_register();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // random walk, a channel toggling once in about 2**shift states
  task automatic queue_walk(int k, int count, int shift = 3);
    bit [33:0] value = (driven_state[k].size() != 0) ? driven_state[k][$] : rng.state34();
    for (int i = 0; i < count; i++) begin
      value ^= rng.sparse34(shift);
      if (rng.chance(25)) begin
        value[33:32] = rng.state34();
      end
      stimulus[k].push_back(value);
    end
  endtask

  // Random pod set-up drawn around the data that the walk gives. Terms left
  // at reset hit every valid state, so storage and triggers draw only on the
  // terms written here and on the range terms.
  bit [H-1:0] useful_terms [PODS];

  task automatic configure_random(int k, int terms = 4);
    bit [31:0] low;
    bit [31:0] store_any;
    bit [H-1:0] chosen = '0;
    for (int n = 0; n < terms; n++) begin
      int        j     = rng.range(0, N_TERMS - 1);
      bit [33:0] value = rng.state34();
      bit [33:0] mask  = rng.sparse34(4) | (34'h1 << rng.range(0, 33));
      bit [33:0] edge_bits = mask & rng.sparse34(1);
      bit [33:0] any_bits  = edge_bits & rng.sparse34(1);
      chosen[j] = 1'b1;
      pod_write(k, 8 * j + 0, value[31:0]);
      pod_write(k, 8 * j + 2, mask[31:0]);
      if (mask[33:32] != 0) begin
        pod_write(k, 8 * j + 1, value[33:32]);
        pod_write(k, 8 * j + 3, mask[33:32]);
      end
      if (edge_bits != 0) begin
        pod_write(k, 8 * j + 4, edge_bits[31:0]);
        pod_write(k, 8 * j + 6, any_bits[31:0]);
      end
      if (edge_bits[33:32] != 0) begin
        pod_write(k, 8 * j + 5, edge_bits[33:32]);
        pod_write(k, 8 * j + 7, any_bits[33:32]);
      end
    end
    chosen[N_TERMS]     = 1'b1;
    chosen[N_TERMS + 1] = 1'b1;
    useful_terms[k] = chosen;
    for (int r = 0; r < 2; r++) begin
      low = rng.word();
      pod_write(k, r == 0 ? POD_RANGE0_LOW : POD_RANGE1_LOW, low);
      pod_write(k, r == 0 ? POD_RANGE0_HIGH : POD_RANGE1_HIGH, low + (rng.word() >> rng.range(1, 3)));
      pod_write(k, r == 0 ? POD_RANGE0_CONTROL : POD_RANGE1_CONTROL, rng.chance(30));
    end
    pod_write(k, POD_CAPTURE, rng.chance(40) ? 32'h0 : rng.word() & 32'h3F);
    store_any = {18'd0, useful_term(k)} | {18'd0, useful_term(k)};
    store_any[31] = rng.chance(10);
    pod_write(k, POD_STORE_ANY, rng.chance(15) ? 32'h0 : store_any);
    pod_write(k, POD_STORE_ALL, rng.chance(40) ? {18'd0, useful_term(k) | useful_term(k)} : 32'h0);
    pod_write(k, POD_COUNT_COMPARE, rng.chance(60) ? rng.range(1, 24) : 0);
    pod_write(k, POD_MARKERS, {19'd0, rng.chance(80), 4'(rng.range(0, 15)), 3'd0,
                               rng.chance(80), 4'(rng.range(0, 15))});
  endtask

  // one of the useful terms as a one-hot vector
  function automatic bit [H-1:0] useful_term(int k);
    for (int tries = 0; tries < 64; tries++) begin
      int j = rng.range(0, H - 1);
      if (useful_terms[k][j]) begin
        return 1 << j;
      end
    end
    return 1 << N_TERMS;
  endfunction

  function automatic int useful_index(int k);
    bit [H-1:0] one = useful_term(k);
    for (int j = 0; j < H; j++) begin
      if (one[j]) begin
        return j;
      end
    end
    return N_TERMS;
  endfunction

  // one rule for both sequencer models
  function automatic void set_rule(int k, int term, int occurrence, bit next_slot = 1'b0);
    live_rule[k].set(term, occurrence, next_slot);
    model_rule[k].set(term, occurrence, next_slot);
  endfunction

  // ==========================================================================
  // Dense set-ups and hit-seeking states
  // ==========================================================================

  // Every channel of every term gets one of four kinds: unmasked (with EDGE
  // and ANY drawn anyway), level, edge to VALUE, or any edge. Fields are
  // VALUE, MASK, EDGE and ANY.
  bit [33:0] dense_field [PODS][N_TERMS][4];

  function automatic void draw_dense_terms(int k);
    for (int j = 0; j < N_TERMS; j++) begin
      dense_field[k][j][0] = rng.state34();
      dense_field[k][j][1] = '0;
      dense_field[k][j][2] = '0;
      dense_field[k][j][3] = '0;
      for (int c = 0; c < 34; c++) begin
        int kind = rng.range(0, 99);
        if (kind < 15) begin
          dense_field[k][j][2][c] = rng.chance(50);
          dense_field[k][j][3][c] = rng.chance(50);
        end else if (kind < 40) begin
          dense_field[k][j][1][c] = 1'b1;
          dense_field[k][j][3][c] = rng.chance(50);
        end else begin
          dense_field[k][j][1][c] = 1'b1;
          dense_field[k][j][2][c] = 1'b1;
          dense_field[k][j][3][c] = (kind >= 70);
        end
      end
    end
  endfunction

  // The upper bits of a _HI word are drawn too, because they must be ignored.
  task automatic write_term_field(int k, int j, int f, bit [33:0] word);
    pod_write(k, 8 * j + 2 * f, word[31:0]);
    pod_write(k, 8 * j + 2 * f + 1, (rng.word() & 32'hFFFF_FFFC) | 32'(word[33:32]));
  endtask

  // Registers 0x80 to 0x8F but the gaps, POD_ID included. CAPTURE keeps
  // every state valid, with nonzero fields where it can.
  task automatic configure_dense_controls(int k);
    bit [31:0] low = '0;
    for (int a = 'h80; a < 'h90; a++) begin
      bit [31:0] data = rng.word();
      if (a == 'h83 || a == 'h87 || a == 'h8D || a == 'h8E) begin
        continue;
      end
      case (a[7:0])
        POD_RANGE0_LOW, POD_RANGE1_LOW:   low = data;
        POD_RANGE0_HIGH, POD_RANGE1_HIGH: data = low + (data >> rng.range(1, 6));
        POD_CAPTURE:                      data[5:0] = {{2{data[5]}}, {2{data[3]}}, {2{data[1]}}};
        default: ;
      endcase
      pod_write(k, a, data);
    end
  endtask

  // Each state is built to meet one term drawn at random, given the state
  // before it, and then half the time one masked channel is flipped so that
  // it just misses. Where an edge-to-VALUE channel already holds VALUE, an
  // extra state first moves it away. A few states repeat or are random.
  // Every state must be valid, so CAPTURE has to accept all of them.
  task automatic queue_seek(int k, int count);
    bit [33:0] previous;
    if (stimulus[k].size() != 0) begin
      previous = stimulus[k][$];
    end else if (driven_state[k].size() != 0) begin
      previous = driven_state[k][$];
    end else begin
      previous = pods[k].last_state;
    end
    for (int i = 0; i < count; i++) begin
      bit [33:0] next_state;
      int        choice = rng.range(0, 99);
      if (choice < 8) begin
        next_state = previous;
      end else if (choice < 16) begin
        next_state = rng.state34();
      end else begin
        int        j         = rng.range(0, N_TERMS - 1);
        bit [33:0] mask      = pods[k].term_mask[j];
        bit [33:0] value     = pods[k].term_value[j];
        bit [33:0] edge_bits = mask & pods[k].term_edge[j];
        bit [33:0] stale     = edge_bits & ~pods[k].term_any[j] & ~(previous ^ value);
        if (stale != 0) begin
          previous ^= stale;
          stimulus[k].push_back(previous);
        end
        next_state = (rng.state34() & ~mask) | (value & mask & ~edge_bits) | (~previous & edge_bits);
        if (mask != 0 && rng.chance(50)) begin
          int c = rng.range(0, 33);
          while (!mask[c]) begin
            c = (c + 1) % 34;
          end
          next_state[c] = ~next_state[c];
        end
      end
      stimulus[k].push_back(next_state);
      previous = next_state;
    end
  endtask

  // hits of every pod against the model
  task automatic seek_all(int pairs);
    for (int k = 0; k < PODS; k++) begin
      queue_seek(k, 2 * pairs);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();
    for (int k = 0; k < PODS; k++) begin
      forget(k);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All resets together from the start state, with every forwarded clock
  // running through them and well past the core reset.
  task automatic init_bench();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    fwd_rst_n     = '0;
    up_tready     = 1'b0;
    seq_mark      = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    for (int k = 0; k < PODS; k++) begin
      lane[k] = '0;
    end
    clocks_on = 1'b1;

    fork
      idle_edges(0, 200, 1.25);
      idle_edges(1, 200, 1.31);
      idle_edges(2, 200, 1.37);
      idle_edges(3, 200, 1.43);
      begin
        #(15ns);
        fwd_rst_n = '1;
        ring_cycles(5);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    core_cycles(100);
    reset_model();
    checks_on = 1'b1;
    hit_monitor_on = 1'b1;
  endtask

  // Every register to its reset value. The constant lanes that ran after the
  // reset leave the last-valid register at zero with its flag set.
  function automatic void reset_model();
    mode = 0;
    status_sticky = '0;
    upload_busy = 1'b0;
    expected_beats.delete();
    observed_beats.delete();
    for (int k = 0; k < PODS; k++) begin
      pods[k].reset();
      pods[k].has_previous = 1'b1;
      pods[k].last_state = lane[k];
      acquisitions[k].state = STOPPED;
      acquisitions[k].clear();
      post_trigger[k] = '0;
      live_rule[k].set(0, 0);
      model_rule[k].set(0, 0);
      model_carry[k] = 1'b0;
      live_carry[k] = 1'b0;
      forget(k);
    end
    flush_hits();
  endfunction

  // ==========================================================================
  // Numbered states
  // ==========================================================================

  // Each state carries its own number in lanes 15:0 and a hash of it above,
  // so that a record or a hit names the state it came from. Numbers start at
  // 1 because a stale all-zero entry must not look like a driven state.
  int      next_sequence [PODS];
  bit      transparent [PODS];
  realtime window_start [PODS][$];
  realtime window_end [PODS][$];

  function automatic bit [33:0] sequence_state(int k, int n);
    bit [31:0] mix = n * 32'h9E37_79B1 + k * 32'h85EB_CA6B + 32'h6A09_E667;
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    return {mix[1:0], mix[31:16], 16'(n)};
  endfunction

  task automatic queue_sequence(int k, int count);
    for (int i = 0; i < count; i++) begin
      stimulus[k].push_back(sequence_state(k, next_sequence[k]));
      next_sequence[k]++;
    end
  endtask

  // Terms 0 to 7 copy lanes 7:0 into the hits and range 0 always hits, so the
  // hit port names every state modulo 256.
  task automatic configure_transparent(int k);
    for (int j = 0; j < 8; j++) begin
      pod_write(k, 8 * j + 0, 32'h1 << j);
      pod_write(k, 8 * j + 2, 32'h1 << j);
    end
    pod_write(k, POD_RANGE0_HIGH, 32'hFFFF_FFFF);
    pod_write(k, POD_STORE_ANY, 32'h8000_0000);
    pod_write(k, POD_CAPTURE, 32'h0);
    pod_write(k, POD_MARKERS, 32'h0);
    transparent[k] = 1'b1;
  endtask

  function automatic bit required(int k, int index);
    realtime t = driven_time[k][index];
    for (int w = 0; w < window_start[k].size(); w++) begin
      if (t >= window_start[k][w] && t <= window_end[k][w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void open_window(int k, realtime start, realtime finish);
    window_start[k].push_back(start);
    window_end[k].push_back(finish);
  endfunction

  // Records of a pod that stores every state: each one a driven state, in
  // order, once, and every state outside a reset window present. With an
  // overflowing FIFO any state may be missing, and LOST must mark exactly
  // the records that follow a gap.
  function automatic void check_sequence_records(int k, bit [64:0] beats [$], bit lossy = 1'b0);
    int index_of [int];
    int last = -1;
    for (int i = 0; i < driven_state[k].size(); i++) begin
      index_of[int'(driven_state[k][i][15:0])] = i;
    end
    for (int b = 0; b < beats.size(); b++) begin
      bit [63:0] record = beats[b][63:0];
      int        n      = record[15:0];
      int        i;
      if (!index_of.exists(n) || driven_state[k][index_of[n]] != record[33:0]) begin
        fail($sformatf("pod %0d record %0d is no driven state: %s", k, b, describe(record)));
        return;
      end
      i = index_of[n];
      if (i <= last) begin
        fail($sformatf("pod %0d record %0d repeats or reorders state %0d: %s", k, b, n, describe(record)));
        return;
      end
      for (int j = last + 1; j < i && !lossy; j++) begin
        if (required(k, j)) begin
          fail($sformatf("pod %0d lost state %0d (driven at %0.3f ns) before record %0d",
                         k, driven_state[k][j][15:0], driven_time[k][j] / 1ns, b));
          return;
        end
      end
      if (lossy && record[59] != (i != last + 1)) begin
        fail($sformatf("pod %0d record %0d has LOST %0b after %0d missing states: %s",
                       k, b, record[59], i - last - 1, describe(record)));
        return;
      end
      if (record[57:34] != 0 || record[58] != driven_slot[k][i] || record[63:60] != 0 ||
          (!lossy && record[59])) begin
        fail($sformatf("pod %0d record %0d has its tag or flags wrong: %s, slot %0d",
                       k, b, describe(record), driven_slot[k][i]));
        return;
      end
      if (beats[b][64] != (b == beats.size() - 1)) begin
        fail($sformatf("pod %0d up_tlast is %0b on beat %0d of %0d", k, beats[b][64], b, beats.size()));
        return;
      end
      last = i;
    end
    for (int j = last + 1; j < driven_state[k].size() && !lossy; j++) begin
      if (required(k, j)) begin
        fail($sformatf("pod %0d lost state %0d (driven at %0.3f ns) after the last record",
                       k, driven_state[k][j][15:0], driven_time[k][j] / 1ns));
        return;
      end
    end
  endfunction

  // the same on the hit port
  function automatic void check_sequence_hits(int k);
    int position = 0;
    for (int h = 0; h < observed_hits[k].size(); h++) begin
      bit [H-1:0] hit_vector = observed_hits[k][h];
      int         found = -1;
      if (hit_vector[H-1:8] != {2'b01, {(N_TERMS - 8){1'b1}}}) begin
        fail($sformatf("pod %0d hit vector %0d is %04h, not that of a driven state", k, h, hit_vector));
        return;
      end
      for (int j = position; j < driven_state[k].size() && j < position + 400; j++) begin
        if (driven_state[k][j][7:0] == hit_vector[7:0]) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("pod %0d hit vector %0d (%04h) matches no state driven after the last one",
                       k, h, hit_vector));
        return;
      end
      for (int j = position; j < found; j++) begin
        if (required(k, j)) begin
          fail($sformatf("pod %0d state %0d (driven at %0.3f ns) raised no hit",
                         k, driven_state[k][j][15:0], driven_time[k][j] / 1ns));
          return;
        end
      end
      position = found + 1;
    end
    for (int j = position; j < driven_state[k].size(); j++) begin
      if (required(k, j)) begin
        fail($sformatf("pod %0d state %0d (driven at %0.3f ns) raised no hit by the end",
                       k, driven_state[k][j][15:0], driven_time[k][j] / 1ns));
        return;
      end
    end
  endfunction

  function automatic void restart_sequence(int k);
    forget(k);
    observed_hits[k].delete();
    expected_hits[k].delete();
    window_start[k].delete();
    window_end[k].delete();
  endfunction

  // stop, upload and check a numbered capture
  task automatic finish_sequence(int k, int percent = 100, bit lossy = 1'b0);
    bit [31:0] count;
    bit [31:0] state;
    bit [64:0] beats [$];
    int        waited = 0;
    int        lost;
    if (acquisitions[k].state != STOPPED) begin
      command(k, OP_STOP);
    end
    reg_read(pod_status_register(k, REG_POD_STATE), state);
    reg_read(pod_status_register(k, REG_RECORD_COUNT), count);
    if (state != 0) begin
      fail($sformatf("pod %0d POD_STATE is 0x%0h after STOP, expected 0", k, state));
    end
    if (count == 0) begin
      fail($sformatf("pod %0d stored no record", k));
      return;
    end
    if (observed_beats.size() != 0) begin
      fail($sformatf("%0d beats came with no upload running", observed_beats.size()));
      observed_beats.delete();
    end
    acquisitions[k].record_count = count;
    acquisitions[k].wrapped = 1'b0;
    ready_percent = percent;
    command(k, OP_UPLOAD);
    while (observed_beats.size() < count && waited < 400 + count * 40) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(20);
    ready_percent = 100;
    if (observed_beats.size() != count) begin
      fail($sformatf("pod %0d upload gave %0d beats for RECORD_COUNT %0d", k, observed_beats.size(), count));
    end
    beats = observed_beats;
    observed_beats.delete();
    expected_beats.delete();
    upload_busy = 1'b0;
    lost = 0;
    foreach (beats[b]) begin
      lost += beats[b][59];
    end
    $display("pod %0d: %0d numbered states, %0d records, %0d with LOST", k, driven_state[k].size(),
             beats.size(), lost);
    check_sequence_records(k, beats, lossy);
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Both last four ring cycles, which also covers four core cycles. The
  // release falls half a ring cycle before an edge, so the next ring cycle is
  // the first one out of reset.
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
  endtask

  // four rising edges of a running clock
  task automatic pulse_fwd_reset(int k, real period_ns);
    realtime start = $realtime;
    fwd_rst_n[k] = 1'b0;
    repeat (4) @(posedge fwd_clk[k]);
    #(period_ns * 1ns / 4.0);
    fwd_rst_n[k] = 1'b1;
    open_window(k, start - 25ns, $realtime + 4 * period_ns * 1ns);
  endtask

  // A core reset leaves the model at reset values. The last-valid register
  // is left to the test, because lanes may keep running through the reset.
  function automatic void core_reset_model();
    mode = 0;
    status_sticky = '0;
    upload_busy = 1'b0;
    expected_beats.delete();
    for (int k = 0; k < PODS; k++) begin
      pods[k].reset();
      acquisitions[k].state = STOPPED;
      acquisitions[k].clear();
      post_trigger[k] = '0;
      live_rule[k].set(0, 0);
      model_rule[k].set(0, 0);
      transparent[k] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Sustained capture, the worst sustained operation for power and drop:
  // all four pods at 800 MHz DDR with every state stored and random lanes
  // (each lane changes in about half of the states). The two FIGURE lines
  // bound the window of the power and drop analysis; it opens once every
  // pod's first states have crossed its FIFO into the store and closes
  // before the first stream ends.
  localparam int WINDOW_PAIRS = 1600;

  task automatic capture_window();
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      command(k, OP_ARM);
      queue_walk(k, 2 * WINDOW_PAIRS, 1);
    end
    fork
      drive_all(4'hF, 1.25);
      begin
        #100ns;
        $display("FIGURE capture_start_ns %0.1f", $realtime / 1ns);
        #((WINDOW_PAIRS - 160) * 1.25ns);
        $display("FIGURE capture_end_ns %0.1f", $realtime / 1ns);
      end
    join
    finish_acquisitions(4'hF, 10);
  endtask

  task automatic test_workload();
    capture_window();
    for (int round = 0; round < 2; round++) begin
      int pairs = (round == 0) ? 2600 : 1400;
      for (int k = 0; k < PODS; k++) begin
        configure_random(k, round == 0 ? 4 : 2);
        reg_write(pod_status_register(k, REG_POST_TRIGGER), rng.range(0, 2600));
        set_rule(k, useful_index(k), rng.chance(85) ? rng.range(1, 300) : 0);
        command(k, OP_ARM);
        queue_walk(k, 2 * pairs + rng.range(0, 1), 3);
      end
      drive_all(4'hF, 1.25);
      finish_acquisitions(4'hF, round == 0 ? 70 : 45);
    end
  endtask

  // ==========================================================================
  // Run: saturation
  // ==========================================================================

  int window_hits [PODS];
  bit window_open = 1'b0;

  always @(negedge core_clk) begin
    if (window_open) begin
      for (int k = 0; k < PODS; k++) begin
        if (seq_hit[2 * H * k +: H] != 0) begin
          window_hits[k]++;
        end
        if (seq_hit[2 * H * k + H +: H] != 0) begin
          window_hits[k]++;
        end
      end
    end
  end

  // Every state hits the terms left at reset, so the hit port counts the
  // states that the core side accepts in each cycle. Pods 1 and 3 keep
  // the first 2,100 states, which have lane 0 high, and then only the one
  // at which the skip count reaches COUNT_COMPARE. Their count passes 8,192
  // across idle core cycles, and that record is the newest of a wrapped
  // store.
  task automatic test_saturation();
    real period = core_period_ns / 0.995;
    int  pairs  = 5800;
    int  window = 5000;
    int  lowest = 1 << 30;
    for (int k = 0; k < PODS; k++) begin
      if (k % 2 == 0) begin
        pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      end else begin
        pod_write(k, 8 * 0 + 0, 32'h1);
        pod_write(k, 8 * 0 + 2, 32'h1);
        pod_write(k, POD_STORE_ANY, 32'h1);
        pod_write(k, POD_COUNT_COMPARE, 9000 + 100 * k);
      end
      command(k, OP_ARM);
      queue_walk(k, 2 * pairs, 2);
      if (k % 2 == 1) begin
        for (int i = 0; i < stimulus[k].size(); i++) begin
          stimulus[k][i][0] = (i < 2100);
        end
      end
      window_hits[k] = 0;
    end
    fork
      drive_all(4'hF, period);
      begin
        core_cycles(400);
        window_open = 1'b1;
        core_cycles(window);
        window_open = 1'b0;
      end
    join
    for (int k = 0; k < PODS; k++) begin
      int rate = window_hits[k] * 1000 / window;
      $display("pod %0d: %0d states in %0d core cycles", k, window_hits[k], window);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE pod_states_per_kcycle %0d", lowest);
    if (lowest < 1980) begin
      fail($sformatf("lowest pod accepted %0d states per 1000 core cycles, at least 1980 needed", lowest));
    end
    finish_acquisitions(4'hF, 100);
    for (int k = 0; k < PODS; k++) begin
      if (acquisitions[k].record_count != 2048) begin
        fail($sformatf("pod %0d: model holds %0d records", k, acquisitions[k].record_count));
      end
    end
  endtask

  // ==========================================================================
  // Run: modes
  // ==========================================================================

  task automatic test_modes();
    // x2: pod 0 keeps its trigger record as the oldest, pod 2 stops on it
    reg_write(REG_CONFIG, 32'h1);
    reg_check(REG_CONFIG, "CONFIG");
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
    end
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 32'h1FFF);
    reg_write(pod_status_register(2, REG_POST_TRIGGER), 32'h0);
    set_rule(0, 0, 700);
    set_rule(1, 0, 10);
    set_rule(2, 0, 5000);
    set_rule(3, 0, 20);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
    end
    check_status_register();
    clear_status();
    for (int k = 0; k < PODS; k++) begin
      queue_walk(k, pod_active(1, k) ? 2 * 2600 : 2 * 300, 2);
    end
    drive_all(4'hF, 1.25);
    finish_acquisitions(4'b0101, 100);
    upload(1);
    upload(3);
    check_status_register();
    clear_status();

    // x4: a post-trigger count of depth - 1 after a wrap
    reg_write(REG_CONFIG, 32'h2);
    set_rule(0, 12, 300);
    pod_write(0, POD_RANGE0_HIGH, 32'hFFFF_FFFF);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      queue_walk(k, pod_active(2, k) ? 2 * 4350 : 2 * 300, 2);
    end
    check_status_register();
    clear_status();
    drive_all(4'hF, 1.25);
    finish_acquisitions(4'b0001, 100);
    for (int k = 1; k < PODS; k++) begin
      upload(k);
    end
    check_status_register();
    clear_status();

    // x4 with a post-trigger count of 0
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 32'h0);
    set_rule(0, 0, 5);
    command(0, OP_ARM);
    queue_walk(0, 40, 2);
    drive_all(4'b0001, 1.25);
    finish_acquisitions(4'b0001, 100);

    // back to x1, which discards the records
    reg_write(REG_CONFIG, 32'h0);
    check_pod_status(0);
    upload(0);
    check_status_register();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    bit [15:0] unused [] = '{16'h0004, 16'h00FF, 16'h0104, 16'h0140, 16'h0200, 16'h0FFF,
                             16'h1400, 16'h2000, 16'h8000, 16'hFFFF};

    // top registers
    reg_check(REG_ID, "ID");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, "ID");
    reg_check(REG_CONFIG, "CONFIG");
    reg_write(REG_CONFIG, 32'hFFFF_FFFE);
    reg_check(REG_CONFIG, "CONFIG");
    reg_write(REG_CONFIG, 32'h3);
    reg_check(REG_CONFIG, "CONFIG");
    check_status_register();
    reg_write(REG_STATUS, 32'h0000_0010);
    check_status_register();
    clear_status();
    check_status_register();
    reg_write(REG_CONFIG, 32'h0);
    for (int k = 0; k < PODS; k++) begin
      reg_write(pod_status_register(k, REG_POST_TRIGGER), 32'hFFFF_0000 | rng.word());
      reg_write(pod_status_register(k, REG_POD_STATE), 32'hFFFF_FFFF);
      reg_write(pod_status_register(k, REG_TRIGGER_ADDRESS), 32'hFFFF_FFFF);
      reg_write(pod_status_register(k, REG_RECORD_COUNT), 32'hFFFF_FFFF);
    end
    for (int k = 0; k < PODS; k++) begin
      check_pod_status(k);
      reg_check(pod_status_register(k, REG_POST_TRIGGER), "POST_TRIGGER");
    end
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
    end
    foreach (unused[i]) begin
      reg_check(unused[i], "unused");
    end

    // Pod registers, MASK and EDGE first. A VALUE or ANY word that kept its
    // start value through the first reset then shows in the hits, and so
    // does EDGE in the quarter of the terms that get it later.
    for (int k = 0; k < PODS; k++) begin
      draw_dense_terms(k);
      for (int j = 0; j < N_TERMS; j++) begin
        write_term_field(k, j, 1, dense_field[k][j][1]);
        if ((j + k) % 4 != 0) begin
          write_term_field(k, j, 2, dense_field[k][j][2]);
        end
      end
    end
    seek_all(250);

    // the rest of every pod register
    for (int k = 0; k < PODS; k++) begin
      for (int j = 0; j < N_TERMS; j++) begin
        write_term_field(k, j, 0, dense_field[k][j][0]);
        write_term_field(k, j, 3, dense_field[k][j][3]);
        if ((j + k) % 4 == 0) begin
          write_term_field(k, j, 2, dense_field[k][j][2]);
        end
      end
      configure_dense_controls(k);
    end
    for (int k = 0; k < PODS; k++) begin
      int j = rng.range(0, N_TERMS - 1);
      for (int a = 0; a < 8; a++) begin
        reg_check(pod_register(k, 8 * j + a), $sformatf("pod %0d", k));
      end
      for (int a = 'h80; a < 'h90; a++) begin
        if (a != 'h83 && a != 'h87 && a != 'h8D && a != 'h8E) begin
          reg_check(pod_register(k, a), $sformatf("pod %0d", k));
        end
      end
    end

    // A register whose clock gate opens at the wrong time takes the data of
    // the last pod access, so the states run once after an all-ones write
    // and once after a read, which carries zeros.
    pod_write(PODS - 1, POD_ID, 32'hFFFF_FFFF);
    seek_all(300);
    reg_check(pod_register(0, POD_ID), "pod 0");
    seek_all(300);

    // edges become levels and levels edges
    for (int k = 0; k < PODS; k++) begin
      for (int j = 0; j < N_TERMS; j++) begin
        write_term_field(k, j, 2, dense_field[k][j][1] & ~dense_field[k][j][2]);
      end
    end
    seek_all(300);

    // A core reset clears every pod register, which random states show for
    // the masks and reads show for the rest. The first edges after it may be
    // lost while the write side leaves reset, so a steady warm-up comes first.
    pulse_core_reset();
    core_reset_model();
    core_cycles(20);
    for (int k = 0; k < PODS; k++) begin
      repeat (12) stimulus[k].push_back(lane[k]);
    end
    drive_all(4'hF, 1.25);
    for (int k = 0; k < PODS; k++) begin
      forget(k);
      pods[k].last_state   = lane[k];
      pods[k].has_previous = 1'b1;
      repeat (40) stimulus[k].push_back(rng.state34());
    end
    flush_hits();
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();
    for (int k = 0; k < PODS; k++) begin
      forget(k);
      for (int a = 'h80; a < 'h8D; a++) begin
        if (a != 'h83 && a != 'h87) begin
          reg_check(pod_register(k, a), $sformatf("pod %0d after a core reset", k));
        end
      end
    end
    for (int a = 'h90; a < 'h100; a += 'h1B) begin
      pod_write(0, a, 32'hFFFF_FFFF);
      reg_check(pod_register(0, a), "pod 0 unused");
    end

    // frames for other nodes pass unchanged, with gaps too
    pass_through(8'h00, 0);
    pass_through(8'h5B, 20);
    pass_through(8'h5D, 50);
    pass_through(8'hDC, 0);
    pass_through(8'hFF, 10);

    // gaps between the bytes of a frame for this node
    begin
      bit [63:0] back;
      bit        ok;
      pod_write(2, POD_COUNT_COMPARE, 32'h00AB_CDEF);
      received_frames.delete();
      ring_cycles(1);
      ring_send(frame_of(RING_ADDRESS, 1'b0, pod_register(2, POD_COUNT_COMPARE), 32'h0), 40);
      wait_frame(back, ok);
      if (!ok || back[31:0] != 32'h00AB_CDEF) begin
        fail($sformatf("read with gaps between its bytes gave %016h", back));
      end
    end

    // a frame sent while the node holds one is discarded
    begin
      bit [63:0] back;
      bit        ok;
      received_frames.delete();
      ring_cycles(1);
      ring_send(frame_of(RING_ADDRESS, 1'b0, REG_ID, 32'h0));
      ring_send(frame_of(RING_ADDRESS, 1'b1, pod_status_register(1, REG_POST_TRIGGER), 32'h0000_0ABC));
      wait_frame(back, ok);
      if (!ok || back[31:0] != ID_VALUE) begin
        fail($sformatf("ID read before an intruding frame gave %016h", back));
      end
      ring_cycles(40);
      if (received_frames.size() != 0) begin
        fail("a frame sent while the node held one was answered");
      end
      reg_check(pod_status_register(1, REG_POST_TRIGGER), "POST_TRIGGER1 after a discarded frame");
    end

    // commands that change nothing
    command(0, OP_STOP);
    command(1, OP_UPLOAD);
    command(3, 0);
    check_status_register();
    check_pod_status(0);
    clear_status();
    check_status_register();
  endtask

  // ==========================================================================
  // Run: upload
  // ==========================================================================

  task automatic test_upload();
    int percents [] = '{100, 50, 20, 90};

    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      pod_write(k, POD_COUNT_COMPARE, k + 1);
      command(k, OP_ARM);
      queue_walk(k, k == 0 ? 1800 : k == 2 ? 2 * 1600 : 2 * (50 + 100 * k), 3);
    end
    drive_all(4'hF, 1.25);
    finish_acquisitions(4'hF, 100);

    // the same records under several ready patterns
    foreach (percents[i]) begin
      upload(0, percents[i]);
    end

    // up_tready low from the start and for 300 cycles
    ready_percent = 0;
    command(3, OP_UPLOAD);
    core_cycles(300);
    if (observed_beats.size() != 0) begin
      fail("a beat was taken with up_tready low");
    end
    finish_upload(60);

    // refusals while pod 2 uploads, with up_tready low after beat 700
    ready_percent = 70;
    command(2, OP_UPLOAD);
    for (int i = 0; i < 4000 && observed_beats.size() < 700; i++) begin
      @(negedge core_clk);
    end
    ready_percent = 0;
    command(2, OP_ARM);
    reg_write(REG_CONFIG, 32'h1);
    command(1, OP_UPLOAD);
    command(0, OP_UPLOAD);
    check_status_register();
    check_pod_status(2);
    reg_check(REG_CONFIG, "CONFIG");
    finish_upload(100);
    check_status_register();
    clear_status();

    // pod 2 captures again after its upload
    command(2, OP_ARM);
    queue_walk(2, 2 * 300, 3);
    drive_all(4'b0100, 1.25);
    finish_acquisitions(4'b0100, 30);
  endtask

  // ==========================================================================
  // Run: edges
  // ==========================================================================

  task automatic edge_term(int k, int j, int channel, bit value, bit any);
    bit [33:0] bit_of = 34'h1 << channel;
    bit [33:0] value_of = value ? bit_of : 34'h0;
    pod_write(k, 8 * j + (channel >= 32 ? 1 : 0), channel >= 32 ? value_of[33:32] : value_of[31:0]);
    pod_write(k, 8 * j + (channel >= 32 ? 3 : 2), channel >= 32 ? bit_of[33:32] : bit_of[31:0]);
    pod_write(k, 8 * j + (channel >= 32 ? 5 : 4), channel >= 32 ? bit_of[33:32] : bit_of[31:0]);
    if (any) begin
      pod_write(k, 8 * j + (channel >= 32 ? 7 : 6), channel >= 32 ? bit_of[33:32] : bit_of[31:0]);
    end
  endtask

  task automatic test_edges();
    bit [33:0] high5 = 34'h1_0000_0020;
    bit [33:0] low5 = 34'h1_0000_0000;
    bit [33:0] low5_unqualified = 34'h0_0000_0000;
    bit [33:0] high5_unqualified = 34'h0_0000_0020;

    // first state after a core reset with lane 5 high raises no edge hit
    for (int k = 0; k < PODS; k++) begin
      lane[k] = high5;
    end
    pulse_core_reset();
    core_reset_model();
    core_cycles(20);
    for (int k = 0; k < PODS; k++) begin
      edge_term(k, 0, 5, 1'b1, 1'b0);
      edge_term(k, 1, 5, 1'b0, 1'b1);
      repeat (12) stimulus[k].push_back(high5);
      forget(k);
    end
    flush_hits();
    drive_all(4'hF, 1.25);
    for (int k = 0; k < PODS; k++) begin
      for (int i = 0; i < observed_hits[k].size(); i++) begin
        if (observed_hits[k][i][1:0] != 0) begin
          fail($sformatf("pod %0d: edge hit %04h on a steady lane after reset", k, observed_hits[k][i]));
        end
      end
      if (observed_hits[k].size() == 0 || observed_hits[k].size() > 12) begin
        fail($sformatf("pod %0d: %0d hits for 12 states after reset", k, observed_hits[k].size()));
      end
      forget(k);
      pods[k].last_state = high5;
      pods[k].has_previous = 1'b1;
    end
    flush_hits();

    // 1, 0 unqualified, 1 raises no edge, and state 1 of the first pair
    // after arming compares with state 0
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_CAPTURE, 32'h4);
      pod_write(k, POD_STORE_ANY, 32'h0000_0003);
      pod_write(k, POD_COUNT_COMPARE, 5);
      pod_write(k, POD_MARKERS, 32'h1110);
      command(k, OP_ARM);
      if (k < 2) begin
        stimulus[k] = '{high5, low5_unqualified, high5, high5, low5, high5_unqualified,
                        low5, high5, high5, high5 | 34'h0_0000_0100};
      end else begin
        stimulus[k] = '{low5, high5, high5, low5_unqualified, high5, low5, low5,
                        high5_unqualified, low5, low5};
      end
      queue_walk(k, 40 + k, 1);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();

    // the same across bubbles, with a slow clock
    for (int k = 0; k < PODS; k++) begin
      queue_walk(k, 60 + 2 * k, 1);
    end
    drive_all(4'hF, 9.7);
    finish_acquisitions(4'hF, 100);

    // rising only, falling only, random qualifiers, both with qualifiers
    pod_write(0, POD_CAPTURE, 32'h1);
    pod_write(1, POD_CAPTURE, 32'h2);
    pod_write(2, POD_CAPTURE, 32'h18);
    pod_write(3, POD_CAPTURE, 32'h27);
    for (int k = 0; k < PODS; k++) begin
      edge_term(k, 2, 7, 1'b1, 1'b1);
      edge_term(k, 3, 33, 1'b0, 1'b0);
      pod_write(k, POD_STORE_ANY, 32'h0000_000C);
      pod_write(k, POD_STORE_ALL, 32'h0000_3000);
      pod_write(k, POD_RANGE0_HIGH, 32'h8000_0000);
      pod_write(k, POD_RANGE1_LOW, 32'h4000_0000);
      pod_write(k, POD_RANGE1_HIGH, 32'hC000_0000);
      pod_write(k, POD_RANGE1_CONTROL, 32'h1);
      pod_write(k, POD_COUNT_COMPARE, 7);
      reg_write(pod_status_register(k, REG_POST_TRIGGER), 200);
      set_rule(k, 2, 10 + k, k[0]);
      command(k, OP_ARM);
      queue_walk(k, 700 + 3 * k, 1);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();

    // qualifiers written while the clock is stopped apply to the first states
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_CAPTURE, k < 2 ? 32'h8 : 32'h20);
      queue_walk(k, 31 + k, 1);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_CAPTURE, 32'h0);
      queue_walk(k, 20, 1);
    end
    drive_all(4'hF, 1.25);
    finish_acquisitions(4'hF, 100);
  endtask

  // ==========================================================================
  // Run: triggers
  // ==========================================================================

  task automatic test_triggers();
    // marks on slot 1 at index 511 and 2047, on slot 0 with post-trigger 0
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, k == 3 ? 32'h0000_0002 : 32'h8000_0000);
      pod_write(k, 8 * 1 + 0, 32'h1);
      pod_write(k, 8 * 1 + 2, 32'h1);
      pod_write(k, 8 * 2 + 0, 32'h2);
      pod_write(k, 8 * 2 + 2, 32'h2);
    end
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 0);
    reg_write(pod_status_register(1, REG_POST_TRIGGER), 2047);
    reg_write(pod_status_register(2, REG_POST_TRIGGER), 0);
    reg_write(pod_status_register(3, REG_POST_TRIGGER), 100);
    set_rule(0, 0, 512);
    set_rule(1, 0, 2048);
    set_rule(2, 0, 1);
    set_rule(3, 2, 50);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      queue_walk(k, 2 * 2100, 1);
    end
    drive_all(4'hF, 1.25);
    finish_acquisitions(4'hF, 100);

    // marks in bubbles, on empty slots and on states that are not kept
    pod_write(0, POD_CAPTURE, 32'h1);
    pod_write(2, POD_STORE_ANY, 32'h0000_0004);
    pod_write(2, POD_COUNT_COMPARE, 3);
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 5);
    reg_write(pod_status_register(1, REG_POST_TRIGGER), 5);
    reg_write(pod_status_register(2, REG_POST_TRIGGER), 30);
    set_rule(0, 0, 20, 1'b1);
    set_rule(1, 0, 32, 1'b1);
    set_rule(2, 1, 9);
    set_rule(3, 0, 100000);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      queue_walk(k, 2 * 60, 1);
    end
    drive_all(4'hF, 7.9);
    finish_acquisitions(4'hF, 100);

    // no mark and stopped after 3,000 records, or stopped after the mark
    pod_write(0, POD_CAPTURE, 32'h0);
    pod_write(2, POD_STORE_ANY, 32'h8000_0000);
    reg_write(pod_status_register(1, REG_POST_TRIGGER), 2000);
    set_rule(0, 0, 0);
    set_rule(1, 0, 100);
    set_rule(2, 1, 3);
    set_rule(3, 2, 1, 1'b1);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      queue_walk(k, k == 0 ? 3000 : 1000, 1);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    command(1, OP_UPLOAD);
    command(0, OP_UPLOAD);
    check_status_register();
    clear_status();
    finish_acquisitions(4'hF, 100);

    // upload of a pod with no records, which stays usable
    for (int k = 0; k < PODS; k++) begin
      set_rule(k, 0, 0);
    end
    pod_write(1, POD_STORE_ANY, 32'h0);
    command(1, OP_ARM);
    command(1, OP_ARM);
    command(1, OP_UPLOAD);
    check_status_register();
    clear_status();
    queue_walk(1, 40, 1);
    drive_all(4'b0010, 1.25);
    finish_acquisitions(4'b0010, 100);
    clear_status();
    pod_write(1, POD_STORE_ANY, 32'h8000_0000);
    command(1, OP_ARM);
    queue_walk(1, 40, 1);
    drive_all(4'b0010, 1.25);
    finish_acquisitions(4'b0010, 100);

    // CONFIG refused while a pod runs, and discarding the records after
    command(1, OP_ARM);
    reg_write(REG_CONFIG, 32'h0);
    check_status_register();
    clear_status();
    command(1, OP_STOP);
    reg_write(REG_CONFIG, 32'h0);
    for (int k = 0; k < PODS; k++) begin
      check_pod_status(k);
    end
    upload(2);
    check_status_register();

    // Post-trigger counts of 0 to 3 end in pairs of one or two records, with
    // the trigger on either slot. Terms 1 and 2 keep three states in four, so
    // the write index is often odd when a pair brings two records, and in
    // every other round lane 0 is held high so that every state is kept.
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h0000_0006);
    end
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < PODS; k++) begin
        bit every = (round + k) % 2 == 0;
        reg_write(pod_status_register(k, REG_POST_TRIGGER), (round + k) % 4);
        set_rule(k, 0, rng.range(1, 24), rng.chance(20));
        command(k, OP_ARM);
        for (int i = 0; i < 2 * 40; i++) begin
          bit [33:0] value = rng.state34();
          value[0] |= every;
          stimulus[k].push_back(value);
        end
      end
      drive_all(4'hF, 1.25);
      settle_all();
      check_all_hits();
      for (int k = 0; k < PODS; k++) begin
        if (acquisitions[k].state != STOPPED) begin
          command(k, OP_STOP);
        end
      end
      for (int k = 0; k < PODS; k++) begin
        upload(k);
        forget(k);
      end
    end
    check_status_register();
  endtask

  // ==========================================================================
  // Run: bursts
  // ==========================================================================

  task automatic reset_twice(int k);
    #((60 + 40 * k) * 1ns);
    pulse_fwd_reset(k, 1.25);
    #(100ns);
    pulse_fwd_reset(k, 1.25);
  endtask

  task automatic test_bursts();
    real periods [PODS];
    real delays [PODS];

    // short bursts ending on either edge, clock stopped for various times
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      pod_write(k, POD_CAPTURE, k == 3 ? 32'h14 : 32'h0);
      command(k, OP_ARM);
    end
    for (int burst = 0; burst < 40; burst++) begin
      for (int k = 0; k < PODS; k++) begin
        queue_walk(k, rng.range(1, 6), 1);
      end
      for (int k = 0; k < PODS; k++) begin
        periods[k] = (k == 1) ? 1.25 : rng.range(125, 400) / 100.0;
        delays[k]  = rng.range(0, 3000) / 100.0;
      end
      drive_pods(4'hF, periods, delays, rng.range(2, 45));
    end
    core_cycles(80);
    finish_acquisitions(4'hF, 100);

    // a forwarded reset alone in mid-capture adds no stale state
    for (int k = 0; k < PODS; k++) begin
      configure_transparent(k);
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * 400);
    end
    fork
      drive_all(4'hF, 1.25);
      reset_twice(0);
      reset_twice(1);
      reset_twice(2);
      reset_twice(3);
    join
    for (int k = 0; k < PODS; k++) begin
      check_sequence_hits(k);
      finish_sequence(k);
    end

    // restarts swept across the held-pair fetch
    for (int k = 0; k < PODS; k++) begin
      restart_sequence(k);
      command(k, OP_ARM);
    end
    fork
      restart_sweep(0);
      restart_sweep(1);
      restart_sweep(2);
      restart_sweep(3);
    join
    core_cycles(60);
    for (int k = 0; k < PODS; k++) begin
      check_sequence_hits(k);
      finish_sequence(k);
    end

    // Forwarded clocks above the core frequency overflow the FIFO, and every
    // burst ends in a stop, so the held pair or slot 0 alone often carries
    // the loss. A single falling edge after a stop high completes the pair.
    for (int k = 0; k < PODS; k++) begin
      restart_sequence(k);
      open_window(k, 0.0, 1.0e9 * 1ns);
      command(k, OP_ARM);
      periods[k] = core_period_ns * (0.5 + 0.07 * k);
    end
    for (int burst = 0; burst < 9; burst++) begin
      for (int k = 0; k < PODS; k++) begin
        int count;
        case (burst % 3)
          0:       count = 2 * rng.range(70, 90) + !fwd_clk[k];
          1:       count = fwd_clk[k] ? 1 : 2;
          default: count = 2 * rng.range(70, 90) + fwd_clk[k];
        endcase
        queue_sequence(k, count);
        delays[k] = rng.range(0, 2000) / 100.0;
      end
      drive_pods(4'hF, periods, delays, 60);
    end
    for (int k = 0; k < PODS; k++) begin
      check_sequence_hits(k);
      finish_sequence(k, 100, 1'b1);
    end

    // pointers near 9 with the clock stopped, then a core or forwarded reset
    for (int trial = 0; trial < 4; trial++) begin
      int k = trial;
      bit core = trial[0];
      if (!transparent[k]) begin
        configure_transparent(k);
      end
      restart_sequence(k);
      queue_sequence(k, 2 * (8 + trial));
      drive_pod(k, 1.25);
      core_cycles(60);
      flush_hits();
      if (core) begin
        pulse_core_reset();
        core_reset_model();
      end else begin
        fwd_rst_n[k] = 1'b0;
        #(8ns);
        fwd_rst_n[k] = 1'b1;
      end
      core_cycles(100);
      for (int p = 0; p < PODS; p++) begin
        if (observed_hits[p].size() != 0) begin
          fail($sformatf("pod %0d raised %0d hits after a reset with its clock stopped",
                         p, observed_hits[p].size()));
        end
      end
      if (!transparent[k]) begin
        configure_transparent(k);
      end
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * 40);
      fork
        drive_pod(k, 1.25);
        begin
          #(1ns);
          open_window(k, $realtime - 1ns, $realtime + 3 * 1.25ns);
        end
      join
      core_cycles(80);
      check_sequence_hits(k);
      finish_sequence(k);
    end

    // Test mode with scan_en low runs the forwarded side from the core_clk
    // port, which carries scan_clk. That capture never stops, so QUAL0 keeps
    // only the driven states, which have lane 32 high. The hit monitor is
    // off because it samples in core cycles.
    hit_monitor_on = 1'b0;
    for (int k = 0; k < PODS; k++) begin
      if (!transparent[k]) begin
        configure_transparent(k);
      end
      pod_write(k, POD_CAPTURE, 32'h4);
      restart_sequence(k);
      lane[k] = '0;
    end
    test_mode = 1'b1;
    ring_cycles(4);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      queue_sequence(k, 2 * 40);
      for (int i = 0; i < stimulus[k].size(); i++) begin
        stimulus[k][i][32] = 1'b1;
      end
    end
    drive_scan(2 * 40);
    ring_cycles(30);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_STOP);
    end
    test_mode = 1'b0;
    core_cycles(40);
    flush_hits();
    hit_monitor_on = 1'b1;
    for (int k = 0; k < PODS; k++) begin
      finish_sequence(k);
    end
  endtask

  // Bursts of two states with stops of about 15 to 27 ns, first ending low
  // in steps of 0.12 ns and then, after one extra edge, ending high in steps
  // of 0.3 ns. Some restart then falls after the capture registers were
  // fetched but before the toggles show the new edge.
  task automatic restart_sweep(int k);
    for (int trial = 0; trial < 100; trial++) begin
      queue_sequence(k, 2);
      drive_pod(k, 1.25, 14.0 + 0.12 * trial + 0.03 * k);
    end
    for (int trial = 0; trial < 40; trial++) begin
      queue_sequence(k, (trial == 0) ? 3 : 2);
      drive_pod(k, 1.25, 14.0 + 0.3 * trial + 0.07 * k);
    end
  endtask

  // One state per scan_clk edge on every pod, each lane change a quarter
  // period after an edge
  task automatic drive_scan(int count);
    @(scan_clk);
    #(2.5ns);
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < PODS; k++) begin
        lane[k] = stimulus[k][i];
      end
      @(scan_clk);
      for (int k = 0; k < PODS; k++) begin
        driven_state[k].push_back(stimulus[k][i]);
        driven_slot[k].push_back(!scan_clk);
        driven_time[k].push_back($realtime);
      end
      #(2.5ns);
    end
    for (int k = 0; k < PODS; k++) begin
      stimulus[k].delete();
      lane[k] = '0;
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Pod k takes its resets at offsets 3k to 3k + 2 half core periods after
  // a forwarded rising edge, so the four pods cover six core cycles.
  task automatic reset_across_entry(int k);
    #(20ns);
    for (int step = 0; step < 3; step++) begin
      @(posedge fwd_clk[k]);
      #((k * 3 + step) * core_period_ns / 2.0 * 1ns);
      pulse_fwd_reset(k, 1.25);
      #(80ns);
    end
  endtask

  // Starts from the simulator's random state where it gives one, and the
  // first reset is the one of init_bench.
  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] old_value;

    // pod 3 holds records to upload, pods 0 to 2 capture numbered states
    pod_write(3, POD_STORE_ANY, 32'h8000_0000);
    command(3, OP_ARM);
    queue_walk(3, 2 * 500, 2);
    drive_all(4'b1000, 1.25);
    settle_all();
    check_all_hits();
    command(3, OP_STOP);
    for (int k = 0; k < 3; k++) begin
      configure_transparent(k);
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * 700);
    end

    // ring reset in each ring cycle of an access, mid-traffic
    ready_percent = 8;
    command(3, OP_UPLOAD);
    ready_percent = 8;
    fork
      drive_pod(0, 17.0, 0.0);
      drive_pod(1, 18.0, 0.0);
      drive_pod(2, 19.0, 0.0);
      for (int offset = 0; offset < 24; offset++) begin
        bit [31:0] value = 32'h100 + offset;
        reg_read(pod_status_register(3, REG_POST_TRIGGER), old_value);
        ring_cycles(1);
        received_frames.delete();
        fork
          ring_send(frame_of(RING_ADDRESS, 1'b1, pod_status_register(3, REG_POST_TRIGGER), value));
          begin
            ring_cycles(offset);
            ring_rst_n = 1'b0;
          end
        join
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_access(1'b0, REG_ID, '0, data, RING_ADDRESS, 0, 1'b1);
        expect_equal("ID in the first ring cycle after a ring reset", data, ID_VALUE);
        reg_read(pod_status_register(3, REG_POST_TRIGGER), data);
        if (data != old_value && data != value) begin
          fail($sformatf("POST_TRIGGER3 is 0x%0h after a ring reset, neither 0x%0h nor 0x%0h",
                         data, old_value, value));
        end
        post_trigger[3] = data;
      end
    join
    finish_upload(100);
    core_cycles(100);
    for (int k = 0; k < 3; k++) begin
      check_sequence_hits(k);
      finish_sequence(k);
    end

    // forwarded resets across a FIFO entry's crossing, mid-capture
    configure_transparent(3);
    for (int k = 0; k < PODS; k++) begin
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * 900);
    end
    fork
      drive_all(4'hF, 1.25);
      reset_across_entry(0);
      reset_across_entry(1);
      reset_across_entry(2);
      reset_across_entry(3);
    join
    for (int k = 0; k < PODS; k++) begin
      check_sequence_hits(k);
      finish_sequence(k);
    end

    // core reset across a ring crossing
    for (int step = 0; step < 12; step++) begin
      reg_write(pod_status_register(0, REG_POST_TRIGGER), 32'h55);
      ring_cycles(1);
      received_frames.delete();
      fork
        ring_send(frame_of(RING_ADDRESS, 1'b1, pod_status_register(0, REG_POST_TRIGGER), 32'hAA));
        begin
          #(72ns + step * 2 * core_period_ns * 1ns);
          pulse_core_reset();
        end
      join
      core_reset_model();
      ring_access(1'b0, REG_ID, '0, data, RING_ADDRESS, 0, 1'b1);
      expect_equal("ID in the first ring cycle after a core reset", data, ID_VALUE);
      if (received_frames.size() != 0) begin
        fail("a frame came back after the ID read that followed a core reset");
      end
      reg_check(pod_status_register(0, REG_POST_TRIGGER), "POST_TRIGGER0 after a core reset");
    end

    // core reset across a FIFO entry's crossing, then a clean capture
    for (int step = 0; step < 6; step++) begin
      int      pod = step % 2;
      int      after_assert = 0;
      int      after_release = 0;
      realtime asserted;
      realtime released;
      pod_write(pod, POD_STORE_ANY, 32'h8000_0000);
      command(pod, OP_ARM);
      restart_sequence(pod);
      queue_sequence(pod, 2 * 100);
      if (step > 0) begin
        ready_percent = 10;
        command(1 - pod, OP_UPLOAD);
      end
      fork
        drive_pod(pod, 1.25);
        begin
          #(30ns);
          @(posedge fwd_clk[pod]);
          #(step * core_period_ns * 1ns);
          asserted = $realtime;
          core_rst_n = 1'b0;
          core_cycles(3);
          observed_hits[pod].delete();
          observed_beats.delete();
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          core_rst_n = 1'b1;
          released = $realtime;
          core_reset_model();
          ring_access(1'b0, REG_ID, '0, data, RING_ADDRESS, 0, 1'b1);
          expect_equal("ID in the first ring cycle after a core reset", data, ID_VALUE);
        end
      join
      core_cycles(60);
      ready_percent = 100;
      if (observed_beats.size() != 0) begin
        fail($sformatf("%0d beats came after a core reset in mid-upload", observed_beats.size()));
        observed_beats.delete();
      end
      for (int i = 0; i < driven_time[pod].size(); i++) begin
        if (driven_time[pod][i] > asserted) begin
          after_assert++;
        end
        if (driven_time[pod][i] > released + 5 * 1.25ns) begin
          after_release++;
        end
      end
      if (observed_hits[pod].size() > after_assert || observed_hits[pod].size() < after_release) begin
        fail($sformatf("pod %0d: %0d hits after a core reset, for %0d states driven in or after it and %0d after it",
                       pod, observed_hits[pod].size(), after_assert, after_release));
      end
      reg_check(REG_CONFIG, "CONFIG after a core reset");
      check_pod_status(pod);
      reg_check(pod_register(pod, POD_STORE_ANY), "STORE_ANY after a core reset");
      pod_write(pod, POD_STORE_ANY, 32'h8000_0000);
      command(pod, OP_ARM);
      restart_sequence(pod);
      queue_sequence(pod, 2 * 30);
      drive_pod(pod, 1.25);
      core_cycles(80);
      finish_sequence(pod);
      restart_sequence(pod);
    end

    // all resets together mid-traffic, with the forwarded clocks stopping in it
    for (int k = 0; k < PODS; k++) begin
      restart_sequence(k);
      queue_sequence(k, 2 * 30);
    end
    fork
      drive_all(4'hF, 1.25);
      begin
        #(20ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fwd_rst_n  = '0;
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        fwd_rst_n  = '1;
        core_reset_model();
        ring_access(1'b0, REG_ID, '0, data, RING_ADDRESS, 0, 1'b1);
        expect_equal("ID in the first ring cycle after all resets", data, ID_VALUE);
        flush_hits();
      end
    join
    core_cycles(100);
    for (int k = 0; k < PODS; k++) begin
      if (observed_hits[k].size() != 0) begin
        fail($sformatf("pod %0d raised %0d hits after all resets with no state driven",
                       k, observed_hits[k].size()));
      end
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * 50);
    end
    fork
      drive_all(4'hF, 1.25);
      begin
        #(2ns);
        for (int k = 0; k < PODS; k++) begin
          open_window(k, $realtime - 2ns, $realtime + 4 * 1.25ns);
        end
      end
    join
    for (int k = 0; k < PODS; k++) begin
      finish_sequence(k);
    end
  endtask

  // ==========================================================================
  // Run: model vectors
  // ==========================================================================

  bit [47:0] model_config [0:1023];
  bit [31:0] model_trigger [0:0];
  bit [69:0] model_states [0:16383];
  bit [63:0] model_expect [0:8195];

  task automatic test_model();
    bit [31:0] data;
    int        count;
    for (int i = 0; i < 1024; i++) begin
      model_config[i] = '1;
    end
    for (int i = 0; i < 16384; i++) begin
      model_states[i] = '1;
    end
    model_trigger[0] = '0;
    $readmemh("tests/cases/model_config.hex", model_config);
    $readmemh("tests/cases/model_trigger.hex", model_trigger);
    $readmemh("tests/cases/model_states.hex", model_states);
    $readmemh("tests/cases/model_expect.hex", model_expect);

    for (int i = 0; i < 1024 && model_config[i] != 48'hFFFF_FFFF_FFFF; i++) begin
      reg_write(model_config[i][47:32], model_config[i][31:0]);
    end
    set_rule(0, model_trigger[0][7:0], model_trigger[0][31:8]);
    command(0, OP_ARM);
    for (int i = 0; i < 16384 && model_states[i][69:68] == 2'b00; i++) begin
      stimulus[0].push_back(model_states[i][33:0]);
      stimulus[0].push_back(model_states[i][67:34]);
    end
    count = model_expect[0];
    $display("model vectors: %0d states, %0d records expected", stimulus[0].size(), count);
    if (stimulus[0].size() == 0 || count == 0) begin
      fail("the model vectors hold no states or no records");
    end
    drive_all(4'b0001, 1.25);
    core_cycles(40);
    settle_all();
    check_all_hits();
    if (acquisitions[0].record_count != count) begin
      $display("note: the testbench model keeps %0d records where the vectors give %0d",
               acquisitions[0].record_count, count);
    end

    reg_read(pod_status_register(0, REG_POD_STATE), data);
    if (data[1:0] != STOPPED) begin
      command(0, OP_STOP);
    end
    reg_read(pod_status_register(0, REG_POD_STATE), data);
    expect_equal("POD_STATE0 against the model vectors", data, model_expect[1]);
    reg_read(pod_status_register(0, REG_TRIGGER_ADDRESS), data);
    expect_equal("TRIGGER_ADDRESS0 against the model vectors", data, model_expect[2]);
    reg_read(pod_status_register(0, REG_RECORD_COUNT), data);
    expect_equal("RECORD_COUNT0 against the model vectors", data, model_expect[0]);

    // expected beats from the vectors, not from the bench's own model
    acquisitions[0].state = STOPPED;
    acquisitions[0].record_count = count;
    ready_percent = 80;
    command(0, OP_UPLOAD);
    expected_beats.delete();
    upload_busy = 1'b1;
    upload_pod  = 0;
    for (int i = 0; i < count; i++) begin
      expected_beats.push_back({i == count - 1, model_expect[3 + i]});
    end
    finish_upload(80);
  endtask

  // ==========================================================================
  // Run table
  // ==========================================================================

  task automatic run_test(string name);
    for (int k = 0; k < PODS; k++) begin
      next_sequence[k] = 1;
      transparent[k] = 1'b0;
    end
    case (name)
      "workload":   test_workload();
      "saturation": test_saturation();
      "modes":      test_modes();
      "registers":  test_registers();
      "upload":     test_upload();
      "edges":      test_edges();
      "triggers":   test_triggers();
      "bursts":     test_bursts();
      "resets":     test_resets();
      "model":      test_model();
      default:      fail($sformatf("no run named %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    real period;
    for (int k = 0; k < PODS; k++) begin
      pods[k]         = new();
      acquisitions[k] = new();
      live_rule[k]    = new();
      model_rule[k]   = new();
      settled[k]      = 0;
      model_carry[k]  = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    begin
      bit [63:0] mix;
      mix = seed;
      for (int i = 0; i < test_name.len(); i++) begin
        mix = mix * 131 + test_name[i];
      end
      rng       = new(mix);
      ready_rng = new(mix ^ 64'h5555);
    end
    $display("testbench: run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);

    init_bench();
    run_test(test_name);

    core_cycles(20);
    if (observed_beats.size() != 0) begin
      fail($sformatf("%0d beats came with no upload running", observed_beats.size()));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d mismatches in run %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1us);
    $display("ERROR watchdog: run %s still going after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

endmodule
