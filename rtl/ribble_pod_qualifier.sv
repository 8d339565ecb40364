// ============================================================================
// ribble_pod_qualifier.sv : storage qualifier, tagger and record assembly
// ============================================================================

module ribble_pod_qualifier #(
  parameter int N_TERMS = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      p1_first,
  input  logic [1:0]                p2_counted,
  input  logic                      p2_lost,
  input  logic [33:0]               p2_state0,
  input  logic [33:0]               p2_state1,
  input  logic [2*(N_TERMS+2)-1:0]  p2_hit,

  input  logic [N_TERMS+1:0]        store_any,
  input  logic                      store_every,
  input  logic [N_TERMS+1:0]        store_all,
  input  logic [23:0]               count_compare,
  input  logic [3:0]                marker0_term,
  input  logic                      marker0_enable,
  input  logic [3:0]                marker1_term,
  input  logic                      marker1_enable,
  input  logic                      config_written,

  output logic [1:0]                p3_valid,
  output logic [127:0]              p3_data
);

  localparam int H = N_TERMS + 2;

  // --------------------------------------------------------------------------
  // Rules of each state
  // --------------------------------------------------------------------------

  logic [1:0]   rule;
  logic [1:0]   marker0;
  logic [1:0]   marker1;
  logic         store_all_on;

  assign store_all_on = |store_all;

  for (genvar s = 0; s < 2; s++) begin : g_rule
    logic [H-1:0] slot_hit;
    logic [15:0]  pattern_hit;
    logic         any_hit;
    logic         all_hit;

    assign slot_hit    = p2_hit[s*H +: H];
    assign any_hit     = store_every | (|(slot_hit & store_any));
    assign all_hit     = store_all_on & (&(slot_hit | ~store_all));
    assign rule[s]     = p2_counted[s] & (any_hit | all_hit);

    // Term indices of N_TERMS and above select a zero
    assign pattern_hit = 16'(slot_hit[N_TERMS-1:0]);
    assign marker0[s]  = marker0_enable & pattern_hit[marker0_term];
    assign marker1[s]  = marker1_enable & pattern_hit[marker1_term];
  end

  // --------------------------------------------------------------------------
  // Compare thresholds
  // --------------------------------------------------------------------------

  // The loop never compares the count itself. It compares count + k with
  // COUNT_COMPARE as count >= COUNT_COMPARE - k, against thresholds kept here.
  logic         compare_on;
  logic [2:0]   compare_at_most;
  logic [23:0]  threshold2;
  logic [23:0]  threshold3;
  logic         threshold_clk;

  // COUNT_COMPARE changes only with a configuration write
  ribble_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (config_written | reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      compare_on      <= 1'b0;
      compare_at_most <= '1;
      threshold2      <= '0;
      threshold3      <= '0;
    end else begin
      compare_on         <= |count_compare;
      compare_at_most[0] <= count_compare == 24'd0;
      compare_at_most[1] <= count_compare <= 24'd1;
      compare_at_most[2] <= count_compare <= 24'd2;
      threshold2         <= (count_compare > 24'd2) ? count_compare - 24'd2 : 24'd0;
      threshold3         <= (count_compare > 24'd3) ? count_compare - 24'd3 : 24'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Skip count loop
  // --------------------------------------------------------------------------

  // Each count value travels with its flags: at_compare is count >= compare,
  // next_at_compare is count + 1 >= compare, saturated is count = max and
  // next_saturated is count >= max - 1. Every candidate for the next count is
  // built from registers, so only the keep0 and keep1 selects lie in series.
  typedef struct packed {
    logic [23:0] count;
    logic        at_compare;
    logic        next_at_compare;
    logic        saturated;
    logic        next_saturated;
  } count_state_t;

  count_state_t skip;
  count_state_t zero_state;
  count_state_t one_state;
  count_state_t plus1_state;
  count_state_t plus2_state;
  count_state_t step_state;
  count_state_t wait_state;
  count_state_t after0_state;
  count_state_t mid_state;
  count_state_t next_state;

  logic         plus2_at_compare;
  logic         plus3_at_compare;
  logic         plus2_saturated;
  logic         plus3_saturated;
  logic [23:0]  count_plus1;
  logic [23:0]  count_plus2;

  assign plus2_at_compare = skip.count >= threshold2;
  assign plus3_at_compare = skip.count >= threshold3;
  assign plus2_saturated  = (&skip.count[23:2]) & (|skip.count[1:0]);
  assign plus3_saturated  = &skip.count[23:2];
  assign count_plus1      = (skip.count + 24'd1) | {24{skip.saturated}};
  assign count_plus2      = (skip.count + 24'd2) | {24{skip.next_saturated}};

  assign zero_state  = '{24'd0, compare_at_most[0], compare_at_most[1], 1'b0, 1'b0};
  assign one_state   = '{24'd1, compare_at_most[1], compare_at_most[2], 1'b0, 1'b0};
  assign plus1_state = '{count_plus1, skip.next_at_compare, plus2_at_compare, skip.next_saturated, plus2_saturated};
  assign plus2_state = '{count_plus2, plus2_at_compare, plus3_at_compare, plus2_saturated, plus3_saturated};

  // Early selects on the registered valid bits
  assign step_state = p2_counted[1] ? (p2_counted[0] ? plus2_state : plus1_state)
                                    : (p2_counted[0] ? plus1_state : skip);
  assign wait_state = p2_counted[1] ? one_state : zero_state;

  // Decision of state 0
  logic         force0;
  logic         keep0;

  assign force0       = p2_counted[0] & compare_on & skip.at_compare;
  assign keep0        = rule[0] | force0;
  assign after0_state = keep0 ? zero_state : (p2_counted[0] ? plus1_state : skip);

  // Decision of state 1
  logic         force1;
  logic         keep1;
  logic         restart;

  assign force1  = p2_counted[1] & compare_on & after0_state.at_compare;
  assign keep1   = rule[1] | force1;

  // The count clears while the first pair of an acquisition is in P1, so
  // that pair finds 0 here and the pair ahead of it still completes.
  assign restart = keep1 | p1_first | reset;

  assign mid_state  = keep0 ? wait_state : step_state;
  assign next_state = restart ? zero_state : mid_state;

  always_ff @(posedge clk) begin
    skip <= next_state;
  end

  // --------------------------------------------------------------------------
  // Pending LOST flag
  // --------------------------------------------------------------------------

  logic         lost_pending;
  logic         lost_now;
  logic [1:0]   lost_flag;

  assign lost_now     = lost_pending | p2_lost;
  assign lost_flag[0] = lost_now;
  assign lost_flag[1] = lost_now & ~keep0;

  always_ff @(posedge clk) begin
    if (reset | p1_first) begin
      lost_pending <= 1'b0;
    end else begin
      lost_pending <= lost_now & ~keep0 & ~keep1;
    end
  end

  // --------------------------------------------------------------------------
  // Record assembly
  // --------------------------------------------------------------------------

  // A kept state that no rule keeps was forced by the count
  logic [63:0]  record0;
  logic [63:0]  record1;

  assign record0 = {1'b0, marker0[0], marker1[0], ~rule[0], lost_flag[0], 1'b0, skip.count, p2_state0};
  assign record1 = {1'b0, marker0[1], marker1[1], ~rule[1], lost_flag[1], 1'b1, after0_state.count, p2_state1};

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 2'b00;
    end else begin
      p3_valid <= {keep1, keep0};
    end
  end

  // Record data loads only for states of a running acquisition
  logic [1:0]   record_clk;
  logic [63:0]  slot0_record;
  logic [63:0]  slot1_record;

  for (genvar s = 0; s < 2; s++) begin : g_record
    ribble_clock_gate u_gate (
      .clk         (clk),
      .enable      (p2_counted[s]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[s])
    );
  end

  always_ff @(posedge record_clk[0]) begin
    slot0_record <= record0;
  end

  always_ff @(posedge record_clk[1]) begin
    slot1_record <= record1;
  end

  assign p3_data = {slot1_record, slot0_record};

endmodule
