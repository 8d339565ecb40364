// =============================================================================
// ribble_acquisition.sv : acquisition sequence and trigger of one pod
// =============================================================================

module ribble_acquisition (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic        arm,
  input  logic        stop,
  input  logic        force_trigger,
  input  logic        config_clear,
  input  logic [12:0] post_trigger,
  input  logic [1:0]  rec_valid,
  input  logic [1:0]  seq_mark,
  output logic        cfg_arm,
  output logic        cfg_run,
  output logic [1:0]  accept,
  output logic [12:0] write_index,
  output logic        running,
  output logic        allow_slot1,
  output logic        trigger_slot0,
  output logic        trigger_slot1,
  output logic [1:0]  state,
  output logic        wrapped,
  output logic        triggered,
  output logic        marked,
  output logic [12:0] trigger_address,
  output logic [13:0] record_count,
  output logic [12:0] upload_start_index
);

  localparam logic [1:0] STOPPED   = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;

  // The value of cfg_run in one cycle belongs to the pair that reaches P5 six
  // cycles later: the pod's input register, P1, P2, P3, P4 and the mark register.
  localparam int RUN_TO_P5 = 6;

  // ---------------------------------------------------------------------------
  // Depth of the mode
  // ---------------------------------------------------------------------------

  logic [12:0] index_mask;
  logic [13:0] depth;

  always_comb begin
    case (mode)
      2'd1:    index_mask = 13'h0FFF;
      2'd2:    index_mask = 13'h1FFF;
      default: index_mask = 13'h07FF;
    endcase
  end

  assign depth = {1'b0, index_mask} + 14'd1;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // A stopped pod changes only on ARM, a CONFIG write or reset, and its last
  // records have reached the status counters once run_delay is empty. cfg_run
  // is high exactly while the pod is not STOPPED, and stands in for the state
  // to keep the gate off the state decode of the trigger merge. A new mode,
  // which the counters follow, arrives together with config_clear.
  //
  // mark goes stale while the gate is off. acquisition_mark takes it only
  // while run_delay[RUN_TO_P5-1] is set, and the gate is open the cycle before.
  logic                 acquisition_clk;
  logic [RUN_TO_P5-1:0] run_delay;

  ribble_clock_gate u_acquisition_gate (
    .clk         (clk),
    .enable      (reset || arm || config_clear || cfg_run || run_delay != '0),
    .test_enable (scan_en),
    .gated_clk   (acquisition_clk)
  );

  // ---------------------------------------------------------------------------
  // Store index of the records in P4
  // ---------------------------------------------------------------------------

  logic [12:0] index_plus_one;
  logic [12:0] index_plus_two;

  // Only pairs that sampled cfg_run high in this acquisition make records.
  // After a post-trigger stop, an ARM can come while pairs of the previous
  // acquisition are still in P1 to P4.
  assign running        = (state != STOPPED);
  assign accept         = rec_valid & {2{running && run_delay[RUN_TO_P5-2]}};
  assign index_plus_one = (write_index + 13'd1) & index_mask;
  assign index_plus_two = (write_index + 13'd2) & index_mask;

  always_ff @(posedge acquisition_clk) begin
    if (reset || arm || config_clear) begin
      write_index <= '0;
    end else if (accept == 2'b11) begin
      write_index <= index_plus_two;
    end else if (accept != 2'b00) begin
      write_index <= index_plus_one;
    end
  end

  // ---------------------------------------------------------------------------
  // P5 registers
  // ---------------------------------------------------------------------------

  logic [1:0]          p5_valid;
  logic [12:0]         p5_index0;
  logic [12:0]         p5_index1;
  logic [1:0]          mark;

  always_ff @(posedge acquisition_clk) begin
    if (reset) begin
      p5_valid  <= '0;
      mark      <= '0;
      run_delay <= '0;
    end else begin
      p5_valid  <= accept;
      mark      <= seq_mark;
      if (arm) begin
        run_delay <= '0;
      end else begin
        run_delay <= {run_delay[RUN_TO_P5-2:0], cfg_run};
      end
    end
  end

  // The store indices have no reset, so they take a gate of their own that
  // the reset does not open.
  logic index_clk;

  ribble_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (accept != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    p5_index0 <= write_index;
    p5_index1 <= accept[0] ? index_plus_one : write_index;
  end

  // ---------------------------------------------------------------------------
  // Trigger merge in P5
  // ---------------------------------------------------------------------------

  logic        armed;
  logic        post_phase;
  logic        pending;
  logic [1:0]  acquisition_mark;
  logic        trigger_hit;
  logic [12:0] post_remaining;
  logic        post_zero;
  logic        post_one;
  logic        written0;
  logic        written1;
  logic [1:0]  written;
  logic [1:0]  post_consumed;
  logic [12:0] post_next;

  assign armed            = (state == ARMED);
  assign post_phase       = (state == TRIGGERED);
  assign acquisition_mark = mark & {2{run_delay[RUN_TO_P5-1]}};
  assign post_zero        = (post_remaining == 13'd0);
  assign post_one         = (post_remaining == 13'd1);

  assign trigger_slot0 = armed && p5_valid[0] && (pending || acquisition_mark[0]);
  assign trigger_slot1 = armed && p5_valid[1] && !trigger_slot0
                      && (pending || acquisition_mark[0] || acquisition_mark[1]);
  assign trigger_hit   = trigger_slot0 || trigger_slot1;

  // The second record of a pair is dropped once the post-trigger count is used up.
  assign allow_slot1 = !((trigger_slot0 && post_zero) || (post_phase && post_one && p5_valid[0]));

  assign written0 = running && p5_valid[0];
  assign written1 = running && p5_valid[1] && allow_slot1;
  assign written  = {1'b0, written0} + {1'b0, written1};

  always_comb begin
    if (armed) begin
      post_consumed = {1'b0, trigger_slot0 && written1};
    end else if (post_phase) begin
      post_consumed = written;
    end else begin
      post_consumed = 2'd0;
    end
  end

  // Both decrements come from the register, so the late count only selects.
  logic [12:0] post_minus_one;
  logic [12:0] post_minus_two;
  logic        post_two;
  logic        post_used_up;

  assign post_minus_one = post_remaining - 13'd1;
  assign post_minus_two = post_remaining - 13'd2;
  assign post_two       = (post_remaining == 13'd2);

  always_comb begin
    case (post_consumed)
      2'd1:    post_next = post_minus_one;
      2'd2:    post_next = post_minus_two;
      default: post_next = post_remaining;
    endcase
  end

  assign post_used_up = (post_consumed == 2'd0 && post_zero)
                     || (post_consumed == 2'd1 && post_one)
                     || (post_consumed == 2'd2 && post_two);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [12:0] post_limit;

  assign post_limit = (post_trigger > index_mask) ? index_mask : post_trigger;

  always_ff @(posedge acquisition_clk) begin
    if (reset) begin
      state          <= STOPPED;
      cfg_arm        <= 1'b0;
      cfg_run        <= 1'b0;
      pending        <= 1'b0;
      post_remaining <= '0;
    end else begin
      cfg_arm <= arm;
      if (arm) begin
        state          <= ARMED;
        cfg_run        <= 1'b1;
        pending        <= 1'b0;
        post_remaining <= post_limit;
      end else if (stop) begin
        state   <= STOPPED;
        cfg_run <= 1'b0;
      end else if ((armed && trigger_hit) || post_phase) begin
        post_remaining <= post_next;
        if (post_used_up) begin
          state   <= STOPPED;
          cfg_run <= 1'b0;
        end else begin
          state <= TRIGGERED;
        end
      end else if (armed) begin
        // A forced trigger acts as a mark on a skipped state (release 1.2).
        pending <= pending || acquisition_mark[0] || acquisition_mark[1] || force_trigger;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The counters follow the SRAM writes one cycle late, to keep the adders off
  // the trigger merge. An ARM or CONFIG write reaches this pod no earlier than
  // the second cycle in STOPPED, after the last update.
  logic [1:0]  written_late;
  logic [12:0] commit_index;
  logic [13:0] commit_sum;
  logic [13:0] count_sum;

  assign commit_sum = {1'b0, commit_index} + {12'd0, written_late};
  assign count_sum  = record_count + {12'd0, written_late};

  always_ff @(posedge acquisition_clk) begin
    if (reset) begin
      written_late <= '0;
    end else begin
      written_late <= written;
    end
  end

  always_ff @(posedge acquisition_clk) begin
    if (reset || arm || config_clear) begin
      commit_index <= '0;
      record_count <= '0;
      wrapped      <= 1'b0;
    end else begin
      commit_index <= commit_sum[12:0] & index_mask;
      record_count <= (count_sum > depth) ? depth : count_sum;
      if (commit_sum > {1'b0, index_mask}) begin
        wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge acquisition_clk) begin
    if (reset || arm || config_clear) begin
      triggered       <= 1'b0;
      trigger_address <= '0;
    end else if (trigger_hit) begin
      triggered       <= 1'b1;
      trigger_address <= trigger_slot0 ? p5_index0 : p5_index1;
    end
  end

  assign upload_start_index = wrapped ? commit_index : 13'd0;

  // ---------------------------------------------------------------------------
  // Marked trigger (release 2.2)
  // ---------------------------------------------------------------------------

  // Set by a mark that makes the pending trigger or selects the trigger
  // record. A slot-1 mark behind a slot-0 record that a forced trigger
  // takes leaves it clear. The register runs on the free clock and is
  // cleared synchronously, since it stands in a spare flop without a reset.
  logic mark_taken;

  assign mark_taken = armed && !stop
                   && (acquisition_mark[0] || (acquisition_mark[1] && !trigger_slot0));

  always_ff @(posedge clk) begin
    if (reset || arm || config_clear) begin
      marked <= 1'b0;
    end else if (mark_taken) begin
      marked <= 1'b1;
    end
  end

endmodule
