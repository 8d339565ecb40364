// ============================================================================
// ribble_pod_terms.sv : pattern and range terms, stages P1 and P2
// ============================================================================

module ribble_pod_terms #(
  parameter int N_TERMS = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [1:0]                p0_valid,
  input  logic [33:0]               p0_state0,
  input  logic [33:0]               p0_state1,
  input  logic                      p0_lost,
  input  logic                      arm,
  input  logic                      run,

  input  logic [N_TERMS-1:0][33:0]  term_value,
  input  logic [N_TERMS-1:0][33:0]  term_mask,
  input  logic [N_TERMS-1:0][33:0]  term_edge,
  input  logic [N_TERMS-1:0][33:0]  term_any,
  input  logic [1:0][31:0]          range_low,
  input  logic [1:0][31:0]          range_high,
  input  logic [1:0]                range_outside,

  output logic                      p1_first,
  output logic [1:0]                p2_counted,
  output logic                      p2_lost,
  output logic [33:0]               p2_state0,
  output logic [33:0]               p2_state1,
  output logic [2*(N_TERMS+2)-1:0]  p2_hit
);

  localparam int H = N_TERMS + 2;

  // --------------------------------------------------------------------------
  // Control clock
  // --------------------------------------------------------------------------

  // The control registers of P1 and P2 change only while a state, a loss or
  // an arm passes. Each stage's busy flag keeps the clock for one more cycle,
  // so that its valid bits, flags and hits can return to zero.
  logic p1_busy;
  logic p2_busy;
  logic control_clk;

  ribble_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | arm | (|p0_valid) | p0_lost | p1_busy | p2_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // --------------------------------------------------------------------------
  // Previous valid state
  // --------------------------------------------------------------------------

  logic [33:0]       last_valid;
  logic              has_previous;
  logic [1:0]        state_has_previous;
  logic [33:0]       previous1;
  logic [1:0][33:0]  state;
  logic [1:0][33:0]  change;

  assign state[0]              = p0_state0;
  assign state[1]              = p0_state1;
  assign state_has_previous[0] = has_previous & ~arm;
  assign state_has_previous[1] = p0_valid[0] | state_has_previous[0];
  assign previous1             = p0_valid[0] ? p0_state0 : last_valid;
  assign change[0]             = p0_state0 ^ last_valid;
  assign change[1]             = p0_state1 ^ previous1;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      has_previous <= 1'b0;
    end else begin
      has_previous <= state_has_previous[0] | (|p0_valid);
    end
  end

  logic              last_valid_clk;

  ribble_clock_gate u_last_valid_gate (
    .clk         (clk),
    .enable      (|p0_valid),
    .test_enable (scan_en),
    .gated_clk   (last_valid_clk)
  );

  always_ff @(posedge last_valid_clk) begin
    last_valid <= p0_valid[1] ? p0_state1 : p0_state0;
  end

  // --------------------------------------------------------------------------
  // P1 pattern terms
  // --------------------------------------------------------------------------

  // A channel with EDGE and ANY set needs a change only, and one with EDGE
  // alone needs a change and the value. Edge terms miss without a previous state.
  logic [1:0][N_TERMS-1:0] pattern_hit;

  for (genvar j = 0; j < N_TERMS; j++) begin : g_pattern
    logic [33:0] need_value;
    logic [33:0] need_change;
    logic        has_edge;

    assign need_value  = term_mask[j] & ~(term_edge[j] & term_any[j]);
    assign need_change = term_mask[j] & term_edge[j];
    assign has_edge    = |need_change;

    for (genvar s = 0; s < 2; s++) begin : g_state
      logic [33:0] channel_miss;

      assign channel_miss      = (need_value & (state[s] ^ term_value[j])) | (need_change & ~change[s]);
      assign pattern_hit[s][j] = ~(|channel_miss) & (state_has_previous[s] | ~has_edge);
    end
  end

  // --------------------------------------------------------------------------
  // P1 range halves
  // --------------------------------------------------------------------------

  // Each 32-bit compare is split at bit 16 and finished in P2
  typedef struct packed {
    logic high_above_low;
    logic high_equal_low;
    logic low_at_least_low;
    logic high_below_high;
    logic high_equal_high;
    logic low_at_most_high;
  } range_part_t;

  range_part_t [1:0][1:0] range_part;

  for (genvar s = 0; s < 2; s++) begin : g_range_state
    for (genvar r = 0; r < 2; r++) begin : g_range
      assign range_part[s][r].high_above_low   = state[s][31:16] >  range_low[r][31:16];
      assign range_part[s][r].high_equal_low   = state[s][31:16] == range_low[r][31:16];
      assign range_part[s][r].low_at_least_low = state[s][15:0]  >= range_low[r][15:0];
      assign range_part[s][r].high_below_high  = state[s][31:16] <  range_high[r][31:16];
      assign range_part[s][r].high_equal_high  = state[s][31:16] == range_high[r][31:16];
      assign range_part[s][r].low_at_most_high = state[s][15:0]  <= range_high[r][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // P1 register
  // --------------------------------------------------------------------------

  logic [1:0]              p1_valid;
  logic                    p1_run;
  logic                    p1_lost;
  logic [33:0]             p1_state0;
  logic [33:0]             p1_state1;
  logic [1:0][N_TERMS-1:0] p1_pattern;
  range_part_t [1:0][1:0]  p1_range;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      p1_valid <= 2'b00;
      p1_run   <= 1'b0;
      p1_first <= 1'b0;
      p1_lost  <= 1'b0;
      p1_busy  <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p1_run   <= run;
      p1_first <= arm;
      p1_lost  <= p0_lost;
      p1_busy  <= arm | (|p0_valid) | p0_lost;
    end
  end

  // --------------------------------------------------------------------------
  // P2 hits
  // --------------------------------------------------------------------------

  logic [1:0][H-1:0] slot_hit;

  for (genvar s = 0; s < 2; s++) begin : g_hit
    logic [1:0] range_hit;

    for (genvar r = 0; r < 2; r++) begin : g_range
      range_part_t part;
      logic        at_least_low;
      logic        at_most_high;

      assign part          = p1_range[s][r];
      assign at_least_low  = part.high_above_low  | (part.high_equal_low  & part.low_at_least_low);
      assign at_most_high  = part.high_below_high | (part.high_equal_high & part.low_at_most_high);
      assign range_hit[r]  = (at_least_low & at_most_high) ^ range_outside[r];
    end

    assign slot_hit[s] = {range_hit, p1_pattern[s]} & {H{p1_valid[s]}};
  end

  // --------------------------------------------------------------------------
  // P2 register
  // --------------------------------------------------------------------------

  // Only states of a running acquisition go on to the qualifier. A loss
  // outside one needs no gate, because the arm clears the pending flag.
  logic [1:0]   p1_counted;

  assign p1_counted = p1_valid & {2{p1_run}};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      p2_counted <= 2'b00;
      p2_lost    <= 1'b0;
      p2_hit     <= '0;
      p2_busy    <= 1'b0;
    end else begin
      p2_counted <= p1_counted;
      p2_lost    <= p1_lost;
      p2_hit     <= slot_hit;
      p2_busy    <= p1_busy;
    end
  end

  // --------------------------------------------------------------------------
  // State data, loaded only for valid slots and records
  // --------------------------------------------------------------------------

  // P2 reads a slot's term and range results only while the slot is valid,
  // so they load with its state.
  logic [1:0]   p1_state_clk;
  logic [1:0]   p2_state_clk;

  for (genvar s = 0; s < 2; s++) begin : g_state_data
    logic [N_TERMS-1:0] slot_pattern;
    range_part_t [1:0]  slot_range;

    ribble_clock_gate u_p1_gate (
      .clk         (clk),
      .enable      (p0_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (p1_state_clk[s])
    );

    ribble_clock_gate u_p2_gate (
      .clk         (clk),
      .enable      (p1_counted[s]),
      .test_enable (scan_en),
      .gated_clk   (p2_state_clk[s])
    );

    always_ff @(posedge p1_state_clk[s]) begin
      slot_pattern <= pattern_hit[s];
      slot_range   <= range_part[s];
    end

    assign p1_pattern[s] = slot_pattern;
    assign p1_range[s]   = slot_range;
  end

  always_ff @(posedge p1_state_clk[0]) begin
    p1_state0 <= p0_state0;
  end

  always_ff @(posedge p1_state_clk[1]) begin
    p1_state1 <= p0_state1;
  end

  always_ff @(posedge p2_state_clk[0]) begin
    p2_state0 <= p1_state0;
  end

  always_ff @(posedge p2_state_clk[1]) begin
    p2_state1 <= p1_state1;
  end

endmodule
