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
  string        case_name = "";
  int           case_start = 0;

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
    string where = (case_name == "") ? test_name : {test_name, ", ", case_name};
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.1f ns %s: %s", $realtime / 1ns, where, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    end
  endfunction

  // A named case of a run prints its own verdict.
  function automatic void begin_case(string name);
    case_name  = name;
    case_start = error_count;
    $display("CASE %s: start", name);
  endfunction

  function automatic void end_case();
    if (error_count == case_start) begin
      $display("CASE %s: PASS", case_name);
    end else begin
      $display("CASE %s: FAIL, %0d mismatches", case_name, error_count - case_start);
    end
    case_name = "";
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
      edge_cycle[k] = core_cycle;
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

  bit [7:0]   mark_stage [2];
  bit         live_carry [PODS];
  bit [1:0]   mark_flood [PODS];
  int         mark_number [PODS];
  longint     mark_from [PODS];
  longint     mark_until [PODS];
  bit         last_valid = 1'b0;
  bit         last_ready = 1'b0;
  bit         last_last  = 1'b0;
  bit [63:0]  last_data  = '0;
  bit         busy_seen  = 1'b0;
  longint     edge_cycle [PODS];
  longint     last_hit_cycle [PODS];
  bit [H-1:0] last_hit_vector [PODS];

  initial begin
    mark_stage[0] = '0;
    mark_stage[1] = '0;
    for (int k = 0; k < PODS; k++) begin
      live_carry[k]  = 1'b0;
      mark_flood[k]  = 2'b00;
      mark_number[k] = -1;
      mark_from[k]   = 1;
      mark_until[k]  = 0;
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
        if (hit_vector != 0) begin
          last_hit_cycle[k]  = core_cycle;
          last_hit_vector[k] = hit_vector;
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

        // every slot, or the numbered state of a transparent pod
        if (mark_flood[k][s]) begin
          marks[2 * k + s] = 1'b1;
        end
        if (mark_number[k] >= 0 && hit_vector[N_TERMS] && hit_vector[7:0] == ~8'(mark_number[k])) begin
          marks[2 * k + s] = 1'b1;
        end

        // slot 0 of every pair whose hits show in a span of cycles
        if (s == 0 && hit_vector != 0 && core_cycle >= mark_from[k] && core_cycle <= mark_until[k]) begin
          marks[2 * k] = 1'b1;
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
    // Polled at the rising edge, so that a frame completed at a falling edge
    // is taken in time for the next byte to leave one cycle later.
    for (int i = 0; i < limit; i++) begin
      if (received_frames.size() != 0) begin
        frame = received_frames.pop_front();
        ok    = 1'b1;
        return;
      end
      @(posedge ring_clk);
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
  // Forced trigger timing
  // ==========================================================================

  localparam realtime RING_PERIOD = 10ns;
  localparam int      EDGE_LOG    = 4096;

  // Rising core edges are numbered as core_cycle counts them, and each
  // state's hits are logged with the number of the cycle that shows them.
  longint  rise_count = 0;
  realtime core_rise [EDGE_LOG];
  bit      timing_on = 1'b0;
  longint  hit_cycle [PODS][$];
  int      forced_before [PODS][$];
  realtime frame_end = 0;
  int      frame_bytes = 0;

  always @(posedge core_clk) begin
    rise_count++;
    core_rise[rise_count % EDGE_LOG] = $realtime;
  end

  always @(negedge core_clk) begin
    if (timing_on) begin
      for (int k = 0; k < PODS; k++) begin
        for (int s = 0; s < 2; s++) begin
          if (seq_hit[2 * H * k + H * s +: H] != 0) begin
            hit_cycle[k].push_back(rise_count);
          end
        end
      end
    end
  end

  // end of each frame at the ring input (E0)
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_bytes = 0;
    end else if (ring_in_valid === 1'b1) begin
      frame_bytes++;
      if (frame_bytes == 8) begin
        frame_end   = $realtime;
        frame_bytes = 0;
      end
    end
  end

  // Edges still to come are extrapolated from the last one.
  function automatic realtime edge_time(longint n);
    if (n <= rise_count) begin
      return core_rise[n % EDGE_LOG];
    end
    return core_rise[rise_count % EDGE_LOG] + (n - rise_count) * core_period_ns * 1ns;
  endfunction

  function automatic longint edge_at_or_before(realtime t);
    longint n = rise_count;
    while (edge_time(n + 1) <= t) begin
      n++;
    end
    while (edge_time(n) > t) begin
      n--;
    end
    return n;
  endfunction

  // In zero-delay simulation the pending trigger is set at the third core
  // edge after E0 + 2 ring periods, so the forced trigger goes ahead of the
  // first state whose pair stands in P5 from that edge on. P5 is three
  // cycles after the pair's hits.
  function automatic void place_forced_trigger(int k);
    realtime reach = frame_end + 2 * RING_PERIOD;
    longint  first = edge_at_or_before(reach) + 1;
    longint  setting = first + 2;
    int      position = 0;
    if (edge_time(first - 1) == reach) begin
      fail("a core edge falls exactly at E0 + 2 ring periods, so the forced trigger has no single edge");
    end
    while (position < hit_cycle[k].size() && hit_cycle[k][position] + 3 < setting) begin
      position++;
    end
    if (position < settled[k]) begin
      fail($sformatf("pod %0d forced trigger falls before state %0d, which the model already took",
                     k, settled[k]));
    end
    forced_before[k].push_back(position);
  endfunction

  // Forced triggers of a quiet pod, taken before an ARM or STOP of it
  function automatic void take_forced_triggers(int k);
    if (forced_before[k].size() != 0) begin
      settle(k);
      forced_before[k].delete();
      acquisitions[k].force_trigger();
    end
  endfunction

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
      if (op == OP_ARM || op == OP_STOP) begin
        take_forced_triggers(k);
      end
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
        default: begin
          if ((data & COMMAND_TRIGGER) != 0) begin
            place_forced_trigger(k);
          end
        end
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
    if (address == REG_REVISION) begin
      return REVISION;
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

  // POD_STATE k against the model, with MARKED and TRIGGERED also against
  // what the case expects, so that the model is checked too. The checks go
  // through one process, like the ring accesses, to keep the compiled bench
  // small.
  int        marked_posted = 0;
  int        marked_served = 0;
  int        marked_pod = 0;
  bit        marked_expected = 1'b0;
  int        marked_triggered = -1;
  bit        marked_immediate = 1'b0;
  string     marked_when = "";

  initial begin : marked_server
    forever begin
      bit [15:0] address;
      bit [31:0] data;
      bit [31:0] expected;
      wait (marked_posted != marked_served);
      address = pod_status_register(marked_pod, REG_POD_STATE);
      ring_access(1'b0, address, '0, data, RING_ADDRESS, 0, marked_immediate);
      expected = model_read(address);
      if (data !== expected) begin
        fail($sformatf("POD_STATE%0d is 0x%0h %s, expected 0x%0h", marked_pod, data, marked_when, expected));
      end
      if (data[POD_STATE_MARKED] !== marked_expected || expected[POD_STATE_MARKED] != marked_expected) begin
        fail($sformatf("pod %0d MARKED reads %0b %s (model %0b), expected %0b", marked_pod,
                       data[POD_STATE_MARKED], marked_when, expected[POD_STATE_MARKED], marked_expected));
      end
      if (marked_triggered >= 0 && (data[POD_STATE_TRIGGERED] !== marked_triggered[0] ||
                                    expected[POD_STATE_TRIGGERED] != marked_triggered[0])) begin
        fail($sformatf("pod %0d TRIGGERED reads %0b %s (model %0b), expected %0b", marked_pod,
                       data[POD_STATE_TRIGGERED], marked_when, expected[POD_STATE_TRIGGERED],
                       marked_triggered[0]));
      end
      marked_served = marked_posted;
    end
  end

  task automatic check_marked(int k, bit marked, string when, int triggered = -1,
                              bit immediate = 1'b0);
    marked_pod       = k;
    marked_expected  = marked;
    marked_when      = when;
    marked_triggered = triggered;
    marked_immediate = immediate;
    marked_posted++;
    wait (marked_served == marked_posted);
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
      while (forced_before[k].size() != 0 && forced_before[k][0] <= i) begin
        forced_before[k].delete(0);
        acquisitions[k].force_trigger();
      end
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
    int count = driven_state[k].size();
    for (int n = 0; n < forced_before[k].size(); n++) begin
      forced_before[k][n] -= count;
    end
    if (hit_cycle[k].size() > count) begin
      hit_cycle[k] = hit_cycle[k][count:$];
    end else begin
      hit_cycle[k].delete();
    end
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

  // A set-up write that the model shows would change nothing is left out,
  // because every ring access costs about 230 core cycles.
  task automatic pod_setup(int k, bit [7:0] address, bit [31:0] data);
    if (pods[k].read(address) != data) begin
      pod_write(k, address, data);
    end
  endtask

  // Term j < 8 hits while lane j is low, and range 0 always hits, so the hit
  // port names every state modulo 256. VALUE stays at its reset value of 0.
  task automatic configure_transparent(int k);
    for (int j = 0; j < 8; j++) begin
      pod_setup(k, 8 * j + 0, 32'h0);
      pod_setup(k, 8 * j + 2, 32'h1 << j);
    end
    pod_setup(k, POD_RANGE0_HIGH, 32'hFFFF_FFFF);
    pod_setup(k, POD_STORE_ANY, 32'h8000_0000);
    pod_setup(k, POD_CAPTURE, 32'h0);
    pod_setup(k, POD_MARKERS, 32'h0);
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
        if (driven_state[k][j][7:0] == ~hit_vector[7:0]) begin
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

  // every record of a stopped pod that the model does not follow, as
  // RECORD_COUNT gives them
  bit [64:0] uploaded [$];

  task automatic upload_numbered(input int k, output bit [31:0] count, input int percent = 100);
    int waited = 0;
    uploaded.delete();
    reg_read(pod_status_register(k, REG_RECORD_COUNT), count);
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
    uploaded = observed_beats;
    observed_beats.delete();
    expected_beats.delete();
    upload_busy = 1'b0;
  endtask

  // stop, upload and check a numbered capture
  task automatic finish_sequence(int k, int percent = 100, bit lossy = 1'b0);
    bit [31:0] state;
    bit [31:0] count;
    bit [64:0] beats [$];
    int        lost;
    if (acquisitions[k].state != STOPPED) begin
      command(k, OP_STOP);
    end
    reg_read(pod_status_register(k, REG_POD_STATE), state);
    if (state != 0) begin
      fail($sformatf("pod %0d POD_STATE is 0x%0h after STOP, expected 0", k, state));
    end
    upload_numbered(k, count, percent);
    if (count == 0) begin
      return;
    end
    beats = uploaded;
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
    // Idle after reset, with only the core and ring clocks running, for the
    // idle power figure
    $display("FIGURE idle_start_ns %0.1f", $realtime / 1ns);
    core_cycles(400);
    $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);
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
    finish_acquisitions(4'hF, 100);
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
    begin_case("h: marks of inactive pods in x2 are ignored");
    for (int k = 1; k < PODS; k += 2) begin
      expect_rule_marked(k);
      check_marked(k, 1'b0, "inactive in x2", 0);
    end
    end_case();

    // x4: a post-trigger count of depth - 1 after a wrap
    reg_write(REG_CONFIG, 32'h2);
    set_rule(0, 12, 300);
    for (int k = 1; k < PODS; k++) begin
      set_rule(k, 0, 7 + k);
    end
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
    begin_case("h: marks of inactive pods in x4 are ignored");
    for (int k = 1; k < PODS; k++) begin
      expect_rule_marked(k);
      check_marked(k, 1'b0, "inactive in x4", 0);
    end
    end_case();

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

  // REVISION reads 1 and ignores writes. Writes to it carry values that a
  // stray decode as CONFIG, COMMAND or STATUS would show: pod 1 runs, so a
  // CONFIG write is refused, 0x9 stops pod 1, 0xD is a refused UPLOAD and
  // 0x70 clears ARM_REFUSED.
  task automatic check_revision();
    bit [31:0] data;
    bit [31:0] writes [] = '{32'hFFFF_FFFF, 32'h0000_0009, 32'h0000_000D, 32'h0000_0070, 32'h0000_0000};
    bit [15:0] top [] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006,
                          16'h0007, 16'h000F, 16'h0100, 16'h0101, 16'h0102, 16'h0103, 16'h0104,
                          16'h0110, 16'h0111, 16'h0112, 16'h0113, 16'h0120, 16'h0121, 16'h0122,
                          16'h0123, 16'h0130, 16'h0131, 16'h0132, 16'h0133};
    begin_case("k: REVISION reads 1, other top registers as in release 2.1");
    reg_read(REG_REVISION, data);
    if (data !== REVISION) begin
      fail($sformatf("REVISION (0x%04h) reads 0x%08h, expected 0x%08h", REG_REVISION, data, REVISION));
    end
    reg_check(REG_ID, "ID beside REVISION");

    command(1, OP_ARM);
    command(1, OP_ARM);
    reg_write(pod_status_register(2, REG_POST_TRIGGER), 32'h0ABC);
    foreach (writes[i]) begin
      reg_write(REG_REVISION, writes[i]);
    end
    reg_read(REG_REVISION, data);
    if (data !== REVISION) begin
      fail($sformatf("REVISION reads 0x%08h after writes to it, expected 0x%08h", data, REVISION));
    end
    foreach (top[i]) begin
      reg_check(top[i], "top register after writes to REVISION");
    end
    command(1, OP_STOP);
    clear_status();
    end_case();
  endtask

  task automatic test_registers();
    bit [15:0] unused [] = '{16'h0005, 16'h00FF, 16'h0104, 16'h0140, 16'h0200, 16'h0FFF,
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

    check_revision();
    stray_byte_trials();
  endtask

  // A byte on ring_in beside byte j of the node's answer, a STATUS read, is
  // discarded even after the node's state has returned to RECEIVE, and the
  // read that follows once byte 7 has left is served. Beside byte 4 is the
  // contrast.
  task automatic stray_byte_trials();
    int        beside [] = '{4, 5, 6, 7};
    bit [63:0] sent = frame_of(RING_ADDRESS, 1'b0, REG_STATUS, 32'h0);
    begin_case("a byte sent while the node answers is discarded");
    foreach (beside[i]) begin
      bit [63:0] back;
      bit        ok;
      bit [63:0] expected = {sent[63:32] | 32'h0080_0000, model_read(REG_STATUS)};
      received_frames.delete();
      ring_cycles(1);
      fork
        ring_send(sent);
        begin
          do begin
            @(negedge ring_clk);
          end while (ring_out_valid !== 1'b1);
          ring_cycles(beside[i]);
          ring_in_valid = 1'b1;
          ring_in_data  = 8'h2B;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data  = '0;
        end
      join
      wait_frame(back, ok);
      if (!ok || back != expected) begin
        fail($sformatf("STATUS read with a stray byte beside byte %0d gave %016h (%0b), expected %016h",
                       beside[i], back, ok, expected));
      end
      reg_check(REG_STATUS, $sformatf("STATUS in the frame after a stray byte beside byte %0d", beside[i]));
    end
    end_case();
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

    // The same records under several ready patterns. Pod 0 is uploaded again
    // in full, because a stray write shows only in a second upload, and the
    // slow patterns go to pod 1, which holds the fewest records.
    foreach (percents[i]) begin
      upload((percents[i] >= 90) ? 0 : 1, percents[i]);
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

    test_marked();
    arm_after_stop();
  endtask

  // Term 1 keeps the states with lane 0 high and the sequencer marks the
  // first state with lane 1 high (term 2). A negative index leaves the lane low.
  task automatic queue_marked(int k, int count, int keep_from, int mark_at);
    for (int i = 0; i < count; i++) begin
      bit [33:0] value = rng.state34();
      value[0] = (keep_from >= 0 && i >= keep_from);
      value[1] = (i == mark_at);
      stimulus[k].push_back(value);
    end
  endtask

  task automatic drive_marked();
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();
  endtask

  function automatic void expect_rule_marked(int k);
    if (live_rule[k].count < live_rule[k].occurrence) begin
      fail($sformatf("pod %0d: the sequencer sent no mark", k));
    end
  endfunction

  task automatic test_marked();
    // set-up, and an accepted CONFIG write clears MARKED of the earlier acquisitions
    reg_write(REG_CONFIG, 32'h0);
    pod_write(2, POD_COUNT_COMPARE, 32'h0);
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h0000_0002);
      reg_write(pod_status_register(k, REG_POST_TRIGGER), 3);
      set_rule(k, 2, 1);
    end

    begin_case("h: marks in STOPPED are ignored");
    for (int k = 0; k < PODS; k++) begin
      queue_marked(k, 2 * 12, 4, 9 + k);
    end
    drive_marked();
    for (int k = 0; k < PODS; k++) begin
      expect_rule_marked(k);
      check_marked(k, 1'b0, "after marks in STOPPED", 0);
    end
    end_case();

    // Pods 0 and 1 take a mark on a skipped state, which waits for the next
    // record. Pod 3 is marked on its trigger record, pod 2 on a skipped state.
    begin_case("a: a mark while ARMED sets MARKED");
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
    end
    queue_marked(0, 2 * 12, -1, 9);
    queue_marked(1, 2 * 12, -1, 14);
    queue_marked(2, 2 * 12, -1, 5);
    queue_marked(3, 2 * 12, 0, 6);
    drive_marked();
    check_marked(0, 1'b1, "while its trigger is pending", 0);
    check_marked(1, 1'b1, "while its trigger is pending", 0);
    check_marked(3, 1'b1, "after a marked trigger record", 1);
    queue_marked(0, 2 * 8, 0, -1);
    queue_marked(1, 2 * 8, 3, -1);
    drive_marked();
    check_marked(0, 1'b1, "after the trigger record", 1);
    check_marked(1, 1'b1, "after the trigger record", 1);
    reg_check(pod_status_register(1, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS1");
    end_case();

    begin_case("g: STOP and upload keep MARKED");
    command(2, OP_STOP);
    check_marked(2, 1'b1, "after STOP with its trigger pending", 0);
    ready_percent = 0;
    command(0, OP_UPLOAD);
    check_marked(0, 1'b1, "in its upload", 1);
    command(0, OP_ARM);
    check_marked(0, 1'b1, "after an ARM refused in its upload", 1);
    finish_upload(100);
    check_marked(0, 1'b1, "after its upload", 1);
    check_status_register();
    clear_status();
    end_case();

    begin_case("e: ARM clears MARKED");
    command(0, OP_ARM);
    check_marked(0, 1'b0, "after ARM", 0);
    check_marked(1, 1'b1, "after ARM of pod 0", 1);
    command(2, OP_ARM);
    check_marked(2, 1'b0, "after ARM", 0);
    command(2, OP_STOP);
    end_case();

    begin_case("f: an accepted CONFIG write clears MARKED, a refused one does not");
    reg_write(REG_CONFIG, 32'h0);
    check_marked(1, 1'b1, "after a CONFIG write refused while pod 0 runs", 1);
    command(0, OP_STOP);
    reg_write(REG_CONFIG, 32'h3);
    check_marked(3, 1'b1, "after a CONFIG write of mode 3", 1);
    check_status_register();
    clear_status();
    reg_write(REG_CONFIG, 32'h0);
    check_marked(1, 1'b0, "after an accepted CONFIG write", 0);
    check_marked(3, 1'b0, "after an accepted CONFIG write", 0);
    end_case();

    for (int k = 0; k < PODS; k++) begin
      set_rule(k, 0, 0);
      forget(k);
    end
    begin_case("h: marks on pairs that entered P1 before the ARM are ignored");
    arm_boundary_sweep(0);
    end_case();

    begin_case("g: a mark in the cycle in which STOP acts is not taken");
    stop_boundary_sweep(0);
    end_case();
  endtask

  // Every state of pod k is kept and numbered, and the ARM reaches the pod in
  // mid-stream. Each trial marks one state near the first pair of the
  // acquisition, which the first record shows: a mark on an earlier pair is
  // ignored, and one on that pair or later sets MARKED and makes the trigger
  // record. The first trial finds the first pair. The next ones mark slot 0
  // of that pair, then slot 1 of the pair before, until both were hit. In
  // this order a MARKED left over from the trial before shows.
  //
  // The command of every trial leaves at about the same core clock phase,
  // which keeps the boundary pair in place from one trial to the next. At a
  // core period that does not divide the ring period the phases drift, so
  // the nearest one among the next PHASE_EDGES ring edges is taken.
  localparam int      SWEEP_PAIRS  = 50;
  localparam int      SWEEP_TRIALS = 6;
  localparam int      PHASE_EDGES  = 16;

  function automatic realtime phase_apart(realtime a, realtime b);
    realtime period = core_period_ns * 1ns;
    realtime apart  = a - b;
    apart -= period * $floor(apart / period + 0.5);
    return (apart < 0) ? -apart : apart;
  endfunction

  // Waits until a command posted next starts its frame nearest the core clock
  // phase given. A negative phase takes that of the next ring edge that
  // stands at least a quarter core period away from the phase to avoid.
  task automatic wait_ring_phase(inout realtime phase, input realtime avoid = -1ns);
    realtime quarter = core_period_ns * 1ns / 4.0;
    realtime nearest = 4 * quarter;
    int      wait_edges = 0;
    @(negedge ring_clk);
    for (int i = 0; i < PHASE_EDGES; i++) begin
      realtime start  = $realtime + (i + 1) * RING_PERIOD;
      realtime offset = start - edge_time(edge_at_or_before(start));
      if (phase < 0) begin
        if (avoid < 0 || phase_apart(offset, avoid) >= quarter) begin
          phase      = offset;
          wait_edges = i;
          break;
        end
      end else if (phase_apart(offset, phase) < nearest) begin
        nearest    = phase_apart(offset, phase);
        wait_edges = i;
      end
    end
    if (phase < 0) begin
      fail("no ring edge away from the core clock phase to avoid");
    end
    repeat (wait_edges) @(negedge ring_clk);
  endtask

  function automatic int boundary_guess(int found [$]);
    if (found.size() == 0) begin
      return SWEEP_PAIRS;
    end
    return found[$];
  endfunction

  task automatic arm_boundary_sweep(int k);
    int      firsts [$];
    realtime phase = -1ns;
    bit      before_seen = 1'b0;
    bit      after_seen  = 1'b0;
    configure_transparent(k);
    reg_write(pod_status_register(k, REG_POST_TRIGGER), 500);
    for (int trial = 0; trial < SWEEP_TRIALS && !(before_seen && after_seen); trial++) begin
      int        marked_index = SWEEP_PAIRS;
      int        first;
      int        first_number;
      bit        expect_mark;
      bit [31:0] count;
      bit [31:0] data;
      bit [64:0] beats [$];
      if (fwd_clk[k]) begin
        fail("the sweep stream must start on a rising edge");
      end
      if (trial > 0) begin
        marked_index = boundary_guess(firsts) - (after_seen ? 1 : 0);
      end
      restart_sequence(k);
      queue_sequence(k, 2 * SWEEP_PAIRS);
      first_number = stimulus[k][0][15:0];
      mark_number[k] = stimulus[k][marked_index][7:0];
      wait_ring_phase(phase);
      fork
        command(k, OP_ARM);
        begin
          @(posedge ring_in_valid);
          drive_pod(k, 1.25, 60.0);
        end
      join
      core_cycles(20);
      mark_number[k] = -1;
      command(k, OP_STOP);
      upload_numbered(k, count);
      if (count == 0 || uploaded.size() == 0) begin
        continue;
      end
      first = int'(uploaded[0][15:0]) - first_number;
      expect_mark = (marked_index >= first);
      if (first < 4 || first > 2 * SWEEP_PAIRS - 8 || first % 2 != 0) begin
        fail($sformatf("sweep trial %0d: the first record is state %0d of %0d, not a slot 0 inside the stream",
                       trial, first, 2 * SWEEP_PAIRS));
      end
      $display("sweep trial %0d: first record at state %0d, mark on state %0d", trial, first, marked_index);

      // the trigger record, then every state from the first pair on
      beats = uploaded;
      for (int b = 0; b < beats.size(); b++) begin
        bit is_marked = (int'(beats[b][15:0]) - first_number == marked_index);
        if (beats[b][63] != (expect_mark && is_marked)) begin
          fail($sformatf("sweep trial %0d: record %0d has TRIGGER %0b, mark on state %0d, first record state %0d",
                         trial, b, beats[b][63], marked_index, first));
        end
        beats[b][63] = 1'b0;
      end
      if (first > 0) begin
        open_window(k, driven_time[k][0] - 1ns, driven_time[k][first - 1]);
      end
      check_sequence_records(k, beats);
      if (count != 2 * SWEEP_PAIRS - first) begin
        fail($sformatf("sweep trial %0d: %0d records from state %0d of %0d", trial, count, first,
                       2 * SWEEP_PAIRS));
      end

      acquisitions[k].record_count    = count;
      acquisitions[k].write_index     = count;
      acquisitions[k].triggered       = expect_mark;
      acquisitions[k].marked          = expect_mark;
      acquisitions[k].trigger_address = expect_mark ? marked_index - first : 0;
      check_marked(k, expect_mark, $sformatf("in sweep trial %0d", trial), expect_mark);

      firsts.push_back(first);
      before_seen |= !expect_mark && marked_index >= first - 2;
      after_seen  |= expect_mark && marked_index < first + 2;
    end
    if (!before_seen || !after_seen) begin
      fail($sformatf("the sweep marked the last pair before the ARM %0s and the first pair after it %0s",
                     before_seen ? "" : "never", after_seen ? "" : "never"));
    end
    restart_sequence(k);
  endtask

  // The same with STOP reaching the pod in mid-stream, every state kept from
  // the first one. The last record belongs to the pair that stands in P5 when
  // STOP acts, or to an earlier one if a bubble stands there, which the hit
  // cycles of it and of the next pair tell. A mark on that pair still makes
  // the trigger record but no longer sets MARKED. A mark on an earlier pair
  // sets MARKED, and one on a later pair does nothing. The forwarded clock
  // runs just below the core clock, so that bubbles are rare.
  //
  // Trials after the first mark slot 0 of the pair in P5, then slot 1 of the
  // pair before. A bubble behind that pair leaves MARKED open, and the next
  // trial then goes at another core clock phase.
  task automatic stop_boundary_sweep(int k);
    int      lasts [$];
    realtime phase = -1ns;
    realtime avoid = -1ns;
    bit      stop_pair_seen = 1'b0;
    bit      before_seen = 1'b0;
    timing_on = 1'b1;
    for (int trial = 0; trial < SWEEP_TRIALS && !(before_seen && stop_pair_seen); trial++) begin
      int        marked_index = SWEEP_PAIRS;
      int        last;
      int        first_number;
      int        marked_pair;
      int        last_pair;
      bit        expect_trigger;
      int        expect_mark;
      bit        bubble;
      bit [31:0] count;
      bit [31:0] data;
      bit [64:0] beats [$];
      if (fwd_clk[k]) begin
        fail("the sweep stream must start on a rising edge");
      end
      if (trial > 0) begin
        marked_index = boundary_guess(lasts) - (stop_pair_seen ? 2 : 1);
      end
      restart_sequence(k);
      command(k, OP_ARM);
      queue_sequence(k, 2 * SWEEP_PAIRS);
      first_number = stimulus[k][0][15:0];
      mark_number[k] = stimulus[k][marked_index][7:0];
      wait_ring_phase(phase, avoid);
      fork
        command(k, OP_STOP);
        begin
          @(posedge ring_in_valid);
          drive_pod(k, core_period_ns / 0.995, 70.0);
        end
      join
      core_cycles(20);
      mark_number[k] = -1;
      ring_access(1'b0, pod_status_register(k, REG_POD_STATE), '0, data);
      upload_numbered(k, count);
      if (count == 0 || uploaded.size() == 0 || hit_cycle[k].size() != 2 * SWEEP_PAIRS) begin
        fail($sformatf("stop sweep trial %0d: %0d records, %0d hit cycles", trial, count,
                       hit_cycle[k].size()));
        continue;
      end
      last = int'(uploaded[uploaded.size() - 1][15:0]) - first_number;
      if (last < 8 || last > 2 * SWEEP_PAIRS - 4 || last % 2 != 1) begin
        fail($sformatf("stop sweep trial %0d: the last record is state %0d of %0d, not a slot 1 inside the stream",
                       trial, last, 2 * SWEEP_PAIRS));
        continue;
      end
      bubble         = (hit_cycle[k][last + 1] != hit_cycle[k][last] + 1);
      marked_pair    = marked_index / 2;
      last_pair      = last / 2;
      expect_trigger = (marked_pair <= last_pair);
      if (marked_pair < last_pair) begin
        expect_mark = 1;
      end else if (marked_pair > last_pair) begin
        expect_mark = 0;
      end else if (!bubble) begin
        expect_mark = 0;
        stop_pair_seen = 1'b1;
      end else begin
        expect_mark = -1;
      end
      if (bubble) begin
        avoid = phase;
        phase = -1ns;
      end
      before_seen |= (marked_pair == last_pair - 1);
      $display("stop sweep trial %0d: last record at state %0d, mark on state %0d, MARKED %0d",
               trial, last, marked_index, expect_mark);

      for (int b = 0; b < uploaded.size(); b++) begin
        bit is_marked = (int'(uploaded[b][15:0]) - first_number == marked_index);
        if (uploaded[b][63] != (expect_trigger && is_marked)) begin
          fail($sformatf("stop sweep trial %0d: record %0d has TRIGGER %0b, mark on state %0d, last record state %0d",
                         trial, b, uploaded[b][63], marked_index, last));
        end
      end
      beats = uploaded;
      foreach (beats[b]) begin
        beats[b][63] = 1'b0;
      end
      open_window(k, driven_time[k][last + 1], driven_time[k][2 * SWEEP_PAIRS - 1] + 1ns);
      check_sequence_records(k, beats);
      if (data[POD_STATE_TRIGGERED] != expect_trigger || data[3:0] != {expect_trigger, 3'b000} ||
          (expect_mark >= 0 && data[POD_STATE_MARKED] != expect_mark[0]) || data[31:5] != 0) begin
        fail($sformatf("stop sweep trial %0d: POD_STATE is 0x%0h with the mark on state %0d and the last record state %0d, expected MARKED %0d and TRIGGERED %0b",
                       trial, data, marked_index, last, expect_mark, expect_trigger));
      end

      acquisitions[k].record_count    = count;
      acquisitions[k].write_index     = count;
      acquisitions[k].triggered       = expect_trigger;
      acquisitions[k].marked          = data[POD_STATE_MARKED];
      acquisitions[k].trigger_address = expect_trigger ? marked_index : 0;
      lasts.push_back(last);
    end
    if (!stop_pair_seen || !before_seen) begin
      fail($sformatf("the stop sweep marked the pair in P5 as STOP acts %0s and the pair before it %0s",
                     stop_pair_seen ? "" : "never", before_seen ? "" : "never"));
    end
    restart_sequence(k);
    timing_on = 1'b0;
  endtask

  // ARM of a pod that a post-trigger count of 0 has just stopped, while the
  // pairs of the old acquisition still fill P1 to P4. Pod 0 keeps every
  // state, and the sequencer marks slot 0 of pair REARM_PAIR, whose trigger
  // record stands in P5 in cycle Y and stops the pod. The next ARM is carried
  // out in cycle A = Y + offset, placed as the forced trigger of the force
  // run is. The first pair of the new acquisition has its hits on seq_hit in
  // cycle A + 5, or is the next pair if a bubble stands there.
  //
  // Without stale marks the sequencer marks slot 0 of pair MARK_PAIR, well
  // inside the new acquisition, which ends on that record. With them it marks
  // slot 0 of every pair up to cycle A + 4 instead, and the new acquisition
  // must stay ARMED with MARKED 0 until STOP.
  localparam int REARM_PAIR  = 8;
  localparam int MARK_PAIR   = 21;
  localparam int REARM_PAIRS = 28;

  task automatic rearm_trial(int offset, bit stale_marks);
    int        total = 2 * REARM_PAIRS;
    int        last = stale_marks ? total - 1 : 2 * MARK_PAIR;
    longint    access = 0;
    longint    stop_cycle = 0;
    realtime   reach = 0;
    int        first;
    bit [31:0] count;
    bit [64:0] beats [$];
    string     trial = $sformatf("ARM in cycle Y + %0d%s", offset, stale_marks ? " with marks up to A + 4" : "");

    if (fwd_clk[0]) begin
      fail("the re-arm stream must start on a rising edge");
    end
    restart_sequence(0);
    hit_cycle[0].delete();
    command(0, OP_ARM);
    queue_sequence(0, total);

    // The model follows no state of this stream, and its pod is STOPPED by
    // the trigger record before the second ARM is carried out.
    acquisitions[0].state = STOPPED;
    fork
      command(0, OP_ARM);
      begin
        @(posedge ring_in_valid);
        reach          = $realtime + 7.5 * RING_PERIOD + 2 * RING_PERIOD;
        access         = edge_at_or_before(reach) + 2;
        stop_cycle     = access - offset;
        mark_from[0]   = stop_cycle - 3;
        mark_until[0]  = stale_marks ? access + 4 : stop_cycle - 3;
        mark_number[0] = stale_marks ? -1 : stimulus[0][last][7:0];
        drive_pod(0, 1.25, stream_delay(stop_cycle, REARM_PAIR));
      end
    join
    core_cycles(40);
    mark_from[0]   = 1;
    mark_until[0]  = 0;
    mark_number[0] = -1;

    // set-up: one access cycle, and the pair that ends the old acquisition
    if (edge_time(access - 2) == reach || edge_at_or_before(frame_end + 2 * RING_PERIOD) + 2 != access) begin
      fail($sformatf("%s: no single access cycle for the frame that ends at %0.3f ns", trial, frame_end / 1ns));
    end
    if (hit_cycle[0].size() != total || hit_cycle[0][2 * REARM_PAIR] + 3 != stop_cycle) begin
      fail($sformatf("%s: pair %0d stands in P5 from edge %0d, not %0d (%0d hit cycles)", trial, REARM_PAIR,
                     hit_cycle[0].size() > 2 * REARM_PAIR ? hit_cycle[0][2 * REARM_PAIR] + 3 : -1,
                     stop_cycle, hit_cycle[0].size()));
      restart_sequence(0);
      return;
    end
    first = 2 * REARM_PAIR + 2;
    while (first < last && hit_cycle[0][first] < access + 5) begin
      first += 2;
    end
    $display("%s: trigger record in cycle %0d, ARM in cycle %0d, first record state %0d with hits in cycle %0d",
             trial, stop_cycle, access, first, hit_cycle[0][first]);

    if (stale_marks) begin
      command(0, OP_STOP);
    end
    upload_numbered(0, count);
    if (count != last - first + 1) begin
      fail($sformatf("%s: RECORD_COUNT0 is %0d, expected %0d, states %0d to %0d", trial, count,
                     last - first + 1, first, last));
    end
    if (uploaded.size() != 0 && uploaded[0][33:0] != driven_state[0][first]) begin
      fail($sformatf("%s: the first record is %s, expected state %0d, the first one after cycle A + 4",
                     trial, describe(uploaded[0][63:0]), first));
    end

    // TRIGGER on the marked state alone
    beats = uploaded;
    for (int b = 0; b < beats.size(); b++) begin
      bit is_marked = !stale_marks && beats[b][33:0] == driven_state[0][last];
      if (beats[b][63] != is_marked) begin
        fail($sformatf("%s: record %0d has TRIGGER %0b: %s", trial, b, beats[b][63], describe(beats[b][63:0])));
      end
      beats[b][63] = 1'b0;
    end
    open_window(0, driven_time[0][0] - 1ns, driven_time[0][first - 1]);
    if (last + 1 < total) begin
      open_window(0, driven_time[0][last + 1], driven_time[0][total - 1]);
    end
    check_sequence_records(0, beats);

    acquisitions[0].state           = STOPPED;
    acquisitions[0].record_count    = last - first + 1;
    acquisitions[0].write_index     = last - first + 1;
    acquisitions[0].triggered       = !stale_marks;
    acquisitions[0].marked          = !stale_marks;
    acquisitions[0].trigger_address = stale_marks ? 0 : last - first;
    check_marked(0, !stale_marks, $sformatf("after an %s", trial), !stale_marks);
    reg_check(pod_status_register(0, REG_TRIGGER_ADDRESS), $sformatf("TRIGGER_ADDRESS0 after an %s", trial));
    restart_sequence(0);
  endtask

  task automatic arm_after_stop();
    configure_transparent(0);
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 0);
    set_rule(0, 0, 0);
    timing_on = 1'b1;
    begin_case("ARM just after a post-trigger stop drops the pairs and marks from before it");

    // FIFO latency for the placement
    restart_sequence(0);
    hit_cycle[0].delete();
    queue_sequence(0, 2 * 12);
    drive_pod(0, 1.25);
    core_cycles(40);
    measure_latency(0);

    rearm_trial(1, 1'b0);
    rearm_trial(2, 1'b0);
    rearm_trial(3, 1'b1);
    end_case();
    timing_on = 1'b0;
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
    check_fetch_latency(k);
  endtask

  // The held pair reaches seq_hit FETCH_LATENCY core cycles after the last
  // forwarded edge before a stop: two synchronizer stages, 16 quiet cycles,
  // the fetch, the four-cycle recheck and the P0, P1 and P2 registers. The
  // check is cycle-exact and runs with a whole pair held and with slot 0
  // alone.
  localparam int FETCH_LATENCY = 26;

  task automatic check_fetch_latency(int k);
    for (int trial = 0; trial < 2; trial++) begin
      core_cycles(60);
      queue_sequence(k, (trial == 0) ? 2 + fwd_clk[k] : 3);
      drive_pod(k, 1.25);
      core_cycles(60);
      if (last_hit_vector[k][7:0] != ~driven_state[k][$][7:0] ||
          last_hit_cycle[k] - edge_cycle[k] != FETCH_LATENCY) begin
        fail($sformatf("pod %0d held state %0d reached seq_hit %0d cycles after its edge, expected %0d",
                       k, driven_state[k][$][15:0], last_hit_cycle[k] - edge_cycle[k], FETCH_LATENCY));
      end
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

    marked_around_resets();
    ring_reset_after_write();
  endtask

  // ring_rst_n alone, at least four ring cycles long, dropped the time given
  // before a rising ring_clk edge and released at a falling one
  task automatic ring_reset_before_edge(real before_ns);
    @(posedge ring_clk);
    #(RING_PERIOD - before_ns * 1ns);
    ring_rst_n = 1'b0;
    #(4 * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Each pod is armed by a served COMMAND write, which leaves the node's
  // request toggle at 1, and ring_rst_n follows at one of several phases.
  // An access repeated by the reset would be a second ARM of the armed pod,
  // refused with ARM_REFUSED. The first access after each release is a
  // STATUS read, and a POD_STATE read brings the count of frames since the
  // reset back to even before the next ARM.
  task automatic ring_reset_after_write();
    real       before_edge [PODS] = '{0.1, 1.3, 4.7, 9.9};
    bit [31:0] data;
    begin_case("ring_rst_n after a served write carries out no access");

    // frames counted from a ring reset
    ring_reset_before_edge(5.0);
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      ring_reset_before_edge(before_edge[k]);
      ring_access(1'b0, REG_STATUS, '0, data, RING_ADDRESS, 0, 1'b1);
      if (data !== model_read(REG_STATUS)) begin
        fail($sformatf("STATUS reads 0x%0h in the first ring cycle after ring_rst_n %0.1f ns before an edge, expected 0x%0h%s",
                       data, before_edge[k], model_read(REG_STATUS),
                       data[STATUS_ARM_REFUSED] ? ", so the reset repeated the ARM" : ""));

        // The sticky bit is cleared for the next phase. The read after it
        // keeps the count of frames even.
        clear_status();
        check_status_register();
      end
      reg_check(pod_status_register(k, REG_POD_STATE), $sformatf("POD_STATE%0d after ring_rst_n", k));
    end
    end_case();
  endtask

  // Marks on every slot of an armed pod make its trigger pending and set
  // MARKED, with no record.
  task automatic flood_marks(bit [3:0] mask);
    for (int k = 0; k < PODS; k++) begin
      if (mask[k]) begin
        mark_flood[k] = 2'b11;
      end
    end
    core_cycles(12);
    for (int k = 0; k < PODS; k++) begin
      if (mask[k]) begin
        mark_flood[k] = 2'b00;
        acquisitions[k].mark();
      end
    end
  endtask

  task automatic marked_around_resets();
    begin_case("i: POD_STATE just before and after a core reset, with marks");
    command(0, OP_ARM);
    mark_flood[0] = 2'b11;
    core_cycles(12);
    acquisitions[0].mark();
    check_marked(0, 1'b1, "just before a core reset", 0);
    pulse_core_reset();
    core_reset_model();
    check_marked(0, 1'b0, "in the first ring cycle after a core reset", 0, 1'b1);
    check_marked(0, 1'b0, "with marks after a core reset", 0);
    mark_flood[0] = 2'b00;
    end_case();

    // Each reset alone, at its least length, while every pod streams states
    // that no rule keeps. The first access after each is a POD_STATE read.
    begin_case("j: each reset alone in mid-traffic");
    for (int k = 0; k < PODS; k++) begin
      command(k, OP_ARM);
      forget(k);
      queue_walk(k, 2 * 3000, 2);
    end
    flood_marks(4'hF);
    fork
      drive_all(4'hF, 1.25);
      begin
        #(40ns);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        check_marked(0, 1'b1, "in the first ring cycle after ring_rst_n", 0, 1'b1);
        for (int k = 1; k < PODS; k++) begin
          check_marked(k, 1'b1, "after ring_rst_n", 0);
        end
        for (int k = 0; k < PODS; k++) begin
          if (stimulus[k].size() == 0) begin
            fail($sformatf("pod %0d stream ended before its forwarded reset", k));
            continue;
          end
          pulse_fwd_reset(k, 1.25);
          check_marked(k, 1'b1, $sformatf("in the next ring cycle after fwd_rst_n%0d", k), 0);
        end
        if (stimulus[0].size() == 0) begin
          fail("the streams ended before the core reset");
        end
        pulse_core_reset();
        core_reset_model();
        check_marked(0, 1'b0, "in the first ring cycle after core_rst_n", 0, 1'b1);
        for (int k = 1; k < PODS; k++) begin
          check_marked(k, 1'b0, "after core_rst_n", 0);
        end

        // end the streams after the state in flight
        for (int k = 0; k < PODS; k++) begin
          if (stimulus[k].size() > driven_state[k].size()) begin
            stimulus[k] = stimulus[k][0:driven_state[k].size()];
          end
        end
      end
    join
    for (int k = 0; k < PODS; k++) begin
      forget(k);
    end
    flush_hits();
    end_case();
  endtask

  // ==========================================================================
  // Run: model vectors
  // ==========================================================================

  // The vectors are read from tests/cases beside the folder of this file, so
  // that a patched copy of the bench reads the patched vectors and not those
  // of the working directory.
  localparam string BENCH_FILE = `__FILE__;
  localparam string BENCH_NAME = "tb/ribble_sce_tb.sv";

  function automatic string case_folder();
    int root = BENCH_FILE.len() - BENCH_NAME.len();
    if (root < 0 || BENCH_FILE.substr(root, BENCH_FILE.len() - 1) != BENCH_NAME) begin
      fail($sformatf("bench file %s does not end in %s", BENCH_FILE, BENCH_NAME));
      return "tests/cases/";
    end
    return {BENCH_FILE.substr(0, root - 1), "tests/cases/"};
  endfunction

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
    $display("model vectors from %s", case_folder());
    $readmemh({case_folder(), "model_config.hex"}, model_config);
    $readmemh({case_folder(), "model_trigger.hex"}, model_trigger);
    $readmemh({case_folder(), "model_states.hex"}, model_states);
    $readmemh({case_folder(), "model_expect.hex"}, model_expect);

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
  // Run: force
  // ==========================================================================

  task automatic force_trigger(int k);
    reg_write(REG_COMMAND, COMMAND_TRIGGER | k);
  endtask

  // A forced trigger of pod k sent as the streams start, so that it
  // reaches the pod in mid-traffic
  task automatic force_in_traffic(bit [3:0] mask, int k, int pairs = 120);
    for (int p = 0; p < PODS; p++) begin
      if (mask[p]) begin
        queue_walk(p, 2 * pairs, 2);
      end
    end
    fork
      drive_all(mask, 1.25);
      force_trigger(k);
    join
    settle_all();
    check_all_hits();
  endtask

  // Core edges from the first edge after a pair's FIFO write, at the next
  // rising forwarded edge, to the cycle that shows the pair's hits
  int fifo_latency = -1;

  // Pairs inside one stream only: the last pair of a stream waits for the
  // held-pair fetch.
  function automatic void measure_latency(int k);
    for (int i = 0; i + 2 < driven_state[k].size() && i < hit_cycle[k].size(); i++) begin
      longint written;
      int     latency;
      if (driven_slot[k][i] == 1'b0 && driven_time[k][i + 2] - driven_time[k][i] < 1.3ns) begin
        written = edge_at_or_before(driven_time[k][i + 2]) + 1;
        latency = hit_cycle[k][i] - written;
        if (fifo_latency < 0) begin
          fifo_latency = latency;
        end else if (latency != fifo_latency) begin
          fail($sformatf("pod %0d state %0d showed its hits %0d cycles after its FIFO write, where others took %0d",
                         k, i, latency, fifo_latency));
          return;
        end
      end
    end
    $display("FIFO write to hits: %0d core cycles", fifo_latency);
  endfunction

  // Delay before a 1.25 ns stream that starts on a rising edge, such that
  // its pair given stands in P5 from the core edge given
  function automatic real stream_delay(longint p5_edge, int pair);
    realtime start = edge_time(p5_edge - 3 - fifo_latency) - core_period_ns * 1ns / 2 - (pair + 1) * 1.25ns;
    return (start - $realtime) / 1ns - 1.25 / 4.0;
  endfunction

  // Pod 0 keeps slot 0 of pairs 8, 12 and 16 of a stream of 20, and slot 1
  // of pair 8 too where the sequencer marks it. It stores one record after
  // the trigger record. Pair 8 stands in P5 from the edge that place gives,
  // counted from the forced trigger's frame:
  //   0  the last edge at or before E0 + 2 Tr + 2 Tc, ahead of the window
  //   1  the third edge after E0 + 2 Tr, where zero-delay simulation sets it
  //   2  the last edge at or before E0 + 2 Tr + 4 Tc, the end of the window
  localparam int WINDOW_PAIR = 8;

  // With mark_slot0 the sequencer marks slot 0 of pair 8 instead of slot 1,
  // which sets MARKED. A mark on slot 1 is ignored, because slot 0 takes the
  // forced trigger.
  task automatic window_trial(int place, bit marked, bit mark_slot0 = 1'b0);
    realtime period = core_period_ns * 1ns;
    longint  target;
    int      expected_address = (place == 0) ? 1 : 0;
    int      first = 2 * WINDOW_PAIR;
    if (fwd_clk[0]) begin
      fail("the window stream must start on a rising edge");
    end
    set_rule(0, 9, marked ? 1 : 0);
    command(0, OP_ARM);
    for (int i = 0; i < 40; i++) begin
      bit [33:0] value = rng.state34();
      int        marked_state = mark_slot0 ? first : first + 1;
      value[20] = (i % 8 == 0 && i >= first && i <= first + 16) || (marked && i == marked_state);
      value[21] = marked && i == marked_state;
      stimulus[0].push_back(value);
    end
    fork
      force_trigger(0);
      begin
        realtime reach;
        @(posedge ring_in_valid);
        reach = $realtime + 7.5 * RING_PERIOD + 2 * RING_PERIOD;
        case (place)
          0:       target = edge_at_or_before(reach + 2 * period);
          1:       target = edge_at_or_before(reach) + 3;
          default: target = edge_at_or_before(reach + 4 * period);
        endcase
        drive_pod(0, 1.25, stream_delay(target, WINDOW_PAIR));
      end
    join
    core_cycles(60);
    settle(0);
    check_hits(0);
    if (hit_cycle[0][first] + 3 != target) begin
      fail($sformatf("window case %0d: pair %0d stands in P5 from edge %0d, not %0d",
                     place, WINDOW_PAIR, hit_cycle[0][first] + 3, target));
    end
    if (acquisitions[0].trigger_address != expected_address || !acquisitions[0].triggered) begin
      fail($sformatf("window case %0d: the model takes record %0d as the trigger record, expected %0d",
                     place, acquisitions[0].trigger_address, expected_address));
    end
    check_pod_status(0);
    if (marked) begin
      check_marked(0, mark_slot0, $sformatf("after a mark on slot %0d of the pair that the forced trigger reaches",
                                            mark_slot0 ? 0 : 1), 1);
    end
    upload(0);
    forget(0);
  endtask

  task automatic check_pod_states();
    for (int k = 0; k < PODS; k++) begin
      reg_check(pod_status_register(k, REG_POD_STATE), $sformatf("POD_STATE%0d", k));
    end
  endtask

  task automatic test_force();
    timing_on = 1'b1;

    // commands around a forced trigger, with no traffic
    for (int k = 0; k < PODS; k++) begin
      pod_write(k, POD_STORE_ANY, 32'h8000_0000);
      reg_write(pod_status_register(k, REG_POST_TRIGGER), (k == 0) ? 150 : 5);
    end
    command(0, OP_ARM);
    command(2, OP_ARM);
    command(3, OP_ARM);
    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_ARM << 2) | 1);
    reg_write(REG_COMMAND, 32'h0);
    force_trigger(3);
    force_trigger(3);
    force_trigger(2);
    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_STOP << 2) | 2);
    force_trigger(2);
    command(2, OP_ARM);
    check_pod_states();
    check_status_register();
    for (int k = 0; k < PODS; k++) begin
      queue_walk(k, 2 * 30, 2);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();
    check_pod_states();
    reg_check(pod_status_register(3, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS3");
    reg_check(pod_status_register(3, REG_RECORD_COUNT), "RECORD_COUNT3");

    // pod 0 in mid-traffic, then TRIGGERED and STOPPED pods
    force_in_traffic(4'b0011, 0);
    measure_latency(1);
    check_pod_status(0);
    force_trigger(0);
    force_trigger(3);
    check_pod_states();
    check_status_register();
    force_in_traffic(4'b0011, 3, 60);
    finish_acquisitions(4'b0111);
    ready_percent = 100;
    reg_write(REG_COMMAND, COMMAND_TRIGGER | (OP_UPLOAD << 2) | 3);
    finish_upload(100);
    check_status_register();

    // each pod while the other pods are ARMED
    for (int k = 0; k < PODS; k++) begin
      reg_write(pod_status_register(k, REG_POST_TRIGGER), 3);
      command(k, OP_ARM);
    end
    for (int k = 0; k < PODS; k++) begin
      if (k > 0) begin
        command(k - 1, OP_ARM);
      end
      force_in_traffic(4'hF, k);
      check_pod_states();
      reg_check(pod_status_register(k, REG_TRIGGER_ADDRESS), $sformatf("TRIGGER_ADDRESS%0d", k));
      reg_check(pod_status_register(k, REG_RECORD_COUNT), $sformatf("RECORD_COUNT%0d", k));
      upload(k);
    end
    for (int k = 0; k < 3; k++) begin
      command(k, OP_STOP);
      forget(k);
    end

    // x2 and x4, with forced triggers of inactive pods
    for (int mode_value = 1; mode_value < 3; mode_value++) begin
      bit [3:0] active = (mode_value == 1) ? 4'b0101 : 4'b0001;
      int       last = (mode_value == 1) ? 2 : 0;
      reg_write(REG_CONFIG, mode_value);
      for (int k = 0; k < PODS; k++) begin
        if (active[k]) begin
          command(k, OP_ARM);
        end else begin
          force_trigger(k);
        end
      end
      check_status_register();
      force_in_traffic(4'hF, last);
      check_pod_states();
      finish_acquisitions(active);
    end
    reg_write(REG_CONFIG, 0);

    // Pod 0 keeps only states with lane 20 high, and term 9 (lane 21) feeds
    // the sequencer. A mark on a skipped state leaves a trigger pending.
    pod_write(0, 8 * 8 + 0, 32'h0010_0000);
    pod_write(0, 8 * 8 + 2, 32'h0010_0000);
    pod_write(0, 8 * 9 + 0, 32'h0020_0000);
    pod_write(0, 8 * 9 + 2, 32'h0020_0000);
    pod_write(0, POD_STORE_ANY, 32'h0000_0100);
    reg_write(pod_status_register(0, REG_POST_TRIGGER), 1);
    set_rule(0, 9, 1);
    command(0, OP_ARM);
    for (int i = 0; i < 40; i++) begin
      bit [33:0] value = rng.state34();
      value[20] = (i >= 20 && i % 8 == 4);
      value[21] = (i == 6);
      stimulus[0].push_back(value);
      if (i == 15) begin
        drive_all(4'b0001, 1.25);
        settle(0);
        check_pod_status(0);
        force_trigger(0);
      end
    end
    drive_all(4'b0001, 1.25);
    settle(0);
    check_hits(0);
    check_pod_status(0);
    upload(0);
    forget(0);

    // both ends of the window, the edge of zero-delay simulation, and a mark
    // on the pair that the forced trigger reaches
    window_trial(0, 1'b0);
    window_trial(2, 1'b0);
    window_trial(1, 1'b0);
    begin_case("d: a mark and the forced trigger in one pair");
    window_trial(1, 1'b1);
    window_trial(1, 1'b1, 1'b1);
    end_case();
    check_status_register();

    forced_and_marked();
  endtask

  // Forced triggers made pending with no traffic, one pod each:
  //   0  slot 0 kept takes it, and the sequencer marks slot 1 of that pair
  //   1  no mark at all
  //   2  post-trigger count 0, and a mark on the pair after the trigger record
  //   3  a mark in TRIGGERED
  task automatic forced_and_marked();
    reg_write(pod_status_register(2, REG_POST_TRIGGER), 0);
    reg_write(pod_status_register(3, REG_POST_TRIGGER), 5);
    set_rule(0, 9, 1);
    set_rule(1, 0, 0);
    set_rule(2, 0, 3);
    set_rule(3, 0, 4);
    for (int k = 0; k < PODS; k++) begin
      if (fwd_clk[k]) begin
        fail($sformatf("pod %0d stream must start on a rising edge", k));
      end
      command(k, OP_ARM);
      force_trigger(k);
    end

    begin_case("b: a forced trigger alone leaves MARKED 0 while it is pending");
    check_marked(1, 1'b0, "with a forced trigger pending", 0);
    end_case();

    for (int i = 0; i < 2 * 8; i++) begin
      bit [33:0] value = rng.state34();
      value[20] = (i == 0 || i == 4);
      value[21] = (i == 1);
      stimulus[0].push_back(value);
    end
    for (int k = 1; k < PODS; k++) begin
      queue_walk(k, 2 * 8, 2);
    end
    drive_all(4'hF, 1.25);
    settle_all();
    check_all_hits();

    begin_case("c: a forced trigger pending, slot 0 kept and a mark on slot 1 only");
    expect_rule_marked(0);
    check_marked(0, 1'b0, "after the forced trigger took slot 0 and slot 1 was marked", 1);
    reg_check(pod_status_register(0, REG_TRIGGER_ADDRESS), "TRIGGER_ADDRESS0");
    end_case();

    begin_case("b: a forced trigger alone leaves MARKED 0 with TRIGGERED 1");
    check_marked(1, 1'b0, "after the trigger record of a forced trigger", 1);
    end_case();

    begin_case("h: marks in TRIGGERED and just after the post-trigger count are ignored");
    expect_rule_marked(2);
    expect_rule_marked(3);
    check_marked(2, 1'b0, "after a mark on the pair after its trigger record", 1);
    check_marked(3, 1'b0, "after a mark in TRIGGERED", 1);
    end_case();

    finish_acquisitions(4'hF);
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
      "force":      test_force();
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
