// ============================================================================
// pod_front_tb.sv : unit testbench of the pod front end
// ============================================================================

`timescale 1ps/1fs

module pod_front_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD_PS = 941.0;
  localparam real FWD_PERIOD_PS  = 1250.0;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_reset;
  logic fwd_clk    = 1'b0;
  logic fwd_rst_n  = 1'b0;

  initial begin
    #(CORE_PERIOD_PS / 3.0);
    forever #(CORE_PERIOD_PS / 2.0) core_clk = ~core_clk;
  end

  ribble_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [33:0] lane      = '0;
  logic [1:0]  cfg_edges = 2'd0;
  logic [1:0]  cfg_qual0 = 2'd0;
  logic [1:0]  cfg_qual1 = 2'd0;
  logic [1:0]  p0_valid;
  logic [33:0] p0_state0;
  logic [33:0] p0_state1;
  logic        p0_lost;
  logic        fwd_in_reset;

  ribble_pod_front dut (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset   (core_reset),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .lane         (lane),
    .cfg_edges    (cfg_edges),
    .cfg_qual0    (cfg_qual0),
    .cfg_qual1    (cfg_qual1),
    .p0_valid     (p0_valid),
    .p0_state0    (p0_state0),
    .p0_state1    (p0_state1),
    .p0_lost      (p0_lost),
    .fwd_in_reset (fwd_in_reset)
  );

  // --------------------------------------------------------------------------
  // Expected states
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [33:0] data;
    logic        slot;
    logic        valid;
    logic        droppable;
  } state_t;

  state_t      expected[$];
  int          errors;
  int          states_checked;
  int          pairs_lost;
  bit          lost_allowed;
  bit          lossy;
  bit          released;
  int          rises_since_release;
  int unsigned sequence_number;
  real         fwd_period_ps = FWD_PERIOD_PS;

  function automatic void fail(string message);
    errors++;
    $error("%0t: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit qualifier_holds(logic [1:0] mode, logic sample);
    case (mode)
      2'd1:    return sample;
      2'd2:    return ~sample;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit state_valid(logic [33:0] data, logic slot);
    bit edge_enabled;
    edge_enabled = slot ? (cfg_edges != 2'd1) : (cfg_edges != 2'd2);
    return edge_enabled
         & qualifier_holds(cfg_qual0, data[32])
         & qualifier_holds(cfg_qual1, data[33]);
  endfunction

  function automatic logic [33:0] next_lane();
    sequence_number++;
    return {2'($urandom), 16'($urandom), sequence_number[15:0]};
  endfunction

  // Rising edges 1 and 2 after the last reset ends fall inside the write
  // side's own reset synchronizer, so their states may be dropped.
  task automatic fwd_edge();
    state_t state;
    #(fwd_period_ps / 4.0);
    fwd_clk = ~fwd_clk;
    if (fwd_clk && lossy && released) begin
      if (rises_since_release == 2) begin
        lossy = 1'b0;
      end else begin
        rises_since_release++;
      end
    end
    state.data      = lane;
    state.slot      = ~fwd_clk;
    state.valid     = state_valid(lane, ~fwd_clk);
    state.droppable = lossy;
    expected.push_back(state);
    #(fwd_period_ps / 4.0);
    lane = next_lane();
  endtask

  task automatic fwd_edges(int count);
    repeat (count) fwd_edge();
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic random_phase();
    #($urandom_range(1, 940) * 1.0);
  endtask

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  function automatic int take_state(logic [33:0] data, logic slot);
    int skipped;
    skipped = 0;
    while (expected.size() > 0) begin
      if (expected[0].valid && expected[0].data == data && expected[0].slot == slot) begin
        void'(expected.pop_front());
        states_checked++;
        return skipped;
      end
      if (!expected[0].valid) begin
        void'(expected.pop_front());
      end else if (expected[0].droppable) begin
        void'(expected.pop_front());
        skipped++;
      end else begin
        fail($sformatf("slot %0d got %09h, expected %09h in slot %0d",
                       slot, data, expected[0].data, expected[0].slot));
        void'(expected.pop_front());
        return skipped;
      end
    end
    fail($sformatf("slot %0d got %09h, which was not driven or came twice", slot, data));
    return skipped;
  endfunction

  always @(negedge core_clk) begin
    int skipped_first;
    skipped_first = -1;
    if (!core_reset) begin
      if ($isunknown(p0_valid) || $isunknown(p0_lost)) begin
        fail("P0 valid or lost is unknown");
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (p0_valid[slot]) begin
          int skipped;
          skipped = take_state(slot[0] ? p0_state1 : p0_state0, slot[0]);
          if (skipped_first < 0) begin
            skipped_first = skipped;
          end
        end
      end
      if (p0_lost) begin
        pairs_lost++;
      end
      if (!lost_allowed && p0_lost) begin
        fail("LOST set with no overflow");
      end
      if (lost_allowed && p0_valid != 2'b00 && p0_lost != (skipped_first > 0)) begin
        fail($sformatf("LOST is %0d but %0d states were skipped", p0_lost, skipped_first));
      end
      if (lost_allowed && p0_valid == 2'b00 && p0_lost) begin
        fail("LOST set on a pair with no valid state");
      end
    end
  end

  // Every state owed reaches P0 within 30 core cycles of the last edge, and
  // nothing follows later.
  task automatic drain();
    core_cycles(30);
    foreach (expected[index]) begin
      if (expected[index].valid && !expected[index].droppable) begin
        fail($sformatf("state %09h of slot %0d did not reach P0 in time",
                       expected[index].data, expected[index].slot));
      end
    end
    expected.delete();
    core_cycles(30);
  endtask

  // --------------------------------------------------------------------------
  // Configuration and resets
  // --------------------------------------------------------------------------

  task automatic random_config();
    @(negedge core_clk);
    cfg_edges = 2'($urandom);
    cfg_qual0 = 2'($urandom);
    cfg_qual1 = 2'($urandom);
    @(posedge core_clk);
  endtask

  task automatic open_config();
    @(negedge core_clk);
    cfg_edges = 2'd0;
    cfg_qual0 = 2'd0;
    cfg_qual1 = 2'd0;
    @(posedge core_clk);
  endtask

  task automatic mark_lossy();
    lossy    = 1'b1;
    released = 1'b0;
    foreach (expected[index]) begin
      expected[index].droppable = 1'b1;
    end
  endtask

  task automatic mark_released();
    released            = 1'b1;
    rises_since_release = 0;
  endtask

  // Resets are released between edges, so the count of edges after the
  // release matches what the reset synchronizer sees.
  task automatic fwd_reset_running();
    mark_lossy();
    fwd_rst_n = 1'b0;
    fwd_edges(8);
    fwd_rst_n = 1'b1;
    mark_released();
  endtask

  task automatic core_reset_running();
    mark_lossy();
    core_rst_n = 1'b0;
    fork
      core_cycles(4);
      fwd_edges(8);
    join
    core_rst_n = 1'b1;
    mark_released();
  endtask

  task automatic fwd_reset_stopped();
    mark_lossy();
    fwd_rst_n = 1'b0;
    core_cycles(4);
    fwd_rst_n = 1'b1;
    mark_released();
  endtask

  task automatic core_reset_stopped();
    mark_lossy();
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    mark_released();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_steady();
    for (int segment = 0; segment < 16; segment++) begin
      if (segment < 2) begin
        open_config();
      end else begin
        random_config();
      end
      random_phase();
      fwd_edges(2 * $urandom_range(100, 400) + segment % 2);
      drain();
    end
  endtask

  task automatic test_stop();
    for (int burst = 0; burst < 40; burst++) begin
      if (burst < 8) begin
        open_config();
      end else begin
        random_config();
      end
      random_phase();
      fwd_edges($urandom_range(1, 12) * 2 - burst % 2);
      drain();
    end
  endtask

  task automatic test_restart();
    random_config();
    for (int burst = 0; burst < 300; burst++) begin
      fwd_edges($urandom_range(1, 30));
      core_cycles($urandom_range(0, 45));
      random_phase();
    end
    drain();
  endtask

  // Both pointers at 9 when the forwarded clock stops
  task automatic stop_at_nine();
    for (int cycle = 0; cycle < 40 && dut.u_capture.wr_binary != 5'd9; cycle++) begin
      fwd_edges(2);
    end
    drain();
    if (dut.u_capture.wr_binary != 5'd9 || dut.u_fifo_read.rd_binary != 5'd9) begin
      fail("pointers are not at 9 before the stopped reset");
    end
  endtask

  task automatic test_reset();
    random_config();
    for (int round = 0; round < 6; round++) begin
      fwd_edges($urandom_range(20, 200));
      if (round % 2 == 0) begin
        fwd_reset_running();
      end else begin
        core_reset_running();
      end
      fwd_edges($urandom_range(20, 200));
      drain();
    end

    for (int round = 0; round < 4; round++) begin
      if (fwd_clk) begin
        fwd_edge();
      end
      stop_at_nine();
      if (round % 2 == 0) begin
        core_reset_stopped();
      end else begin
        fwd_reset_stopped();
      end
      core_cycles($urandom_range(5, 40));
      random_phase();
      fwd_edges(2 * $urandom_range(20, 60));
      drain();
    end

    for (int round = 0; round < 8; round++) begin
      fwd_edges($urandom_range(10, 40));
      core_cycles($urandom_range(0, 40));
      if (round % 2 == 0) begin
        core_reset_stopped();
      end else begin
        fwd_reset_stopped();
      end
      core_cycles($urandom_range(0, 10));
      random_phase();
      fwd_edges($urandom_range(10, 40));
      drain();
    end
  endtask

  task automatic test_saturate();
    fwd_period_ps = CORE_PERIOD_PS / 0.995;
    open_config();
    fwd_edges(2 * 3000);
    drain();
    random_config();
    fwd_edges(2 * 3000 + 1);
    drain();
  endtask

  // The clock is stopped while the FIFO is still full, so that some fetched
  // pairs carry the LOST flag and their FIFO copies must drop it.
  task automatic test_overflow();
    open_config();
    fwd_edges(2 * 10);
    drain();
    lost_allowed = 1'b1;
    mark_lossy();
    for (int round = 0; round < 8; round++) begin
      fwd_period_ps = CORE_PERIOD_PS * 0.6;
      fwd_edges(2 * $urandom_range(60, 200) + round % 2);
      core_cycles(60);
      random_phase();
    end
    fwd_period_ps = FWD_PERIOD_PS;
    fwd_edges(2 * 30);
    lossy = 1'b0;
    fwd_edges(2 * 50 + 1);
    drain();
    if (pairs_lost == 0) begin
      fail("no pair was lost with the forwarded clock above the core clock");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;

    $timeformat(-9, 3, " ns", 0);
    test = "steady";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    lossy    = 1'b1;
    released = 1'b0;
    lane     = next_lane();
    core_cycles(3);
    fwd_edges(4);
    core_rst_n = 1'b1;
    fwd_rst_n  = 1'b1;
    mark_released();
    core_cycles(4);

    case (test)
      "steady":   test_steady();
      "stop":     test_stop();
      "restart":  test_restart();
      "reset":    test_reset();
      "saturate": test_saturate();
      "overflow": test_overflow();
      default:    fail({"unknown test ", test});
    endcase

    $display("FIGURE states_checked %0d", states_checked);
    if (errors == 0 && states_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2.0e9);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
