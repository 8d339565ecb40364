// ============================================================================
// ribble_pod.sv : pod partition top
// ============================================================================

module ribble_pod #(
  parameter int N_TERMS = 16
) (
  input  logic [33:0]               lane,
  input  logic                      fwd_clk,
  input  logic                      fwd_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_wr,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  input  logic                      cfg_arm,
  input  logic                      cfg_run,
  output logic [2*(N_TERMS+2)-1:0]  hit,
  output logic [1:0]                rec_valid,
  output logic [127:0]              rec_data,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int H = N_TERMS + 2;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset;

  ribble_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic                      arm;
  logic                      run;
  logic [N_TERMS-1:0][33:0]  term_value;
  logic [N_TERMS-1:0][33:0]  term_mask;
  logic [N_TERMS-1:0][33:0]  term_edge;
  logic [N_TERMS-1:0][33:0]  term_any;
  logic [1:0][31:0]          range_low;
  logic [1:0][31:0]          range_high;
  logic [1:0]                range_outside;
  logic [1:0]                capture_edges;
  logic [1:0]                capture_qual0;
  logic [1:0]                capture_qual1;
  logic [H-1:0]              store_any;
  logic                      store_every;
  logic [H-1:0]              store_all;
  logic [23:0]               count_compare;
  logic [3:0]                marker0_term;
  logic                      marker0_enable;
  logic [3:0]                marker1_term;
  logic                      marker1_enable;
  logic                      config_written;

  ribble_pod_config #(
    .N_TERMS (N_TERMS)
  ) u_config (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_arm        (cfg_arm),
    .cfg_run        (cfg_run),
    .arm            (arm),
    .run            (run),
    .term_value     (term_value),
    .term_mask      (term_mask),
    .term_edge      (term_edge),
    .term_any       (term_any),
    .range_low      (range_low),
    .range_high     (range_high),
    .range_outside  (range_outside),
    .capture_edges  (capture_edges),
    .capture_qual0  (capture_qual0),
    .capture_qual1  (capture_qual1),
    .store_any      (store_any),
    .store_every    (store_every),
    .store_all      (store_all),
    .count_compare  (count_compare),
    .marker0_term   (marker0_term),
    .marker0_enable (marker0_enable),
    .marker1_term   (marker1_term),
    .marker1_enable (marker1_enable),
    .config_written (config_written)
  );

  // --------------------------------------------------------------------------
  // Capture, FIFO and P0
  // --------------------------------------------------------------------------

  logic [1:0]   p0_valid;
  logic [33:0]  p0_state0;
  logic [33:0]  p0_state1;
  logic         p0_lost;

  // The front's own reset status is not needed here, because its read side
  // already holds the FIFO empty while the write side is in reset.
  ribble_pod_front u_front (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane         (lane),
    .cfg_edges    (capture_edges),
    .cfg_qual0    (capture_qual0),
    .cfg_qual1    (capture_qual1),
    .p0_valid     (p0_valid),
    .p0_state0    (p0_state0),
    .p0_state1    (p0_state1),
    .p0_lost      (p0_lost),
    .fwd_in_reset ()
  );

  // --------------------------------------------------------------------------
  // P1 and P2 terms
  // --------------------------------------------------------------------------

  logic              p1_first;
  logic [1:0]        p2_counted;
  logic              p2_lost;
  logic [33:0]       p2_state0;
  logic [33:0]       p2_state1;
  logic [2*H-1:0]    p2_hit;

  ribble_pod_terms #(
    .N_TERMS (N_TERMS)
  ) u_terms (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .p0_valid      (p0_valid),
    .p0_state0     (p0_state0),
    .p0_state1     (p0_state1),
    .p0_lost       (p0_lost),
    .arm           (arm),
    .run           (run),
    .term_value    (term_value),
    .term_mask     (term_mask),
    .term_edge     (term_edge),
    .term_any      (term_any),
    .range_low     (range_low),
    .range_high    (range_high),
    .range_outside (range_outside),
    .p1_first      (p1_first),
    .p2_counted    (p2_counted),
    .p2_lost       (p2_lost),
    .p2_state0     (p2_state0),
    .p2_state1     (p2_state1),
    .p2_hit        (p2_hit)
  );

  assign hit = p2_hit;

  // --------------------------------------------------------------------------
  // P3 qualifier and tagger
  // --------------------------------------------------------------------------

  logic [1:0]   p3_valid;
  logic [127:0] p3_data;

  ribble_pod_qualifier #(
    .N_TERMS (N_TERMS)
  ) u_qualifier (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .p1_first       (p1_first),
    .p2_counted     (p2_counted),
    .p2_lost        (p2_lost),
    .p2_state0      (p2_state0),
    .p2_state1      (p2_state1),
    .p2_hit         (p2_hit),
    .store_any      (store_any),
    .store_every    (store_every),
    .store_all      (store_all),
    .count_compare  (count_compare),
    .marker0_term   (marker0_term),
    .marker0_enable (marker0_enable),
    .marker1_term   (marker1_term),
    .marker1_enable (marker1_enable),
    .config_written (config_written),
    .p3_valid       (p3_valid),
    .p3_data        (p3_data)
  );

  // --------------------------------------------------------------------------
  // P4 write bus
  // --------------------------------------------------------------------------

  ribble_pod_writebus u_writebus (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .p3_valid  (p3_valid),
    .p3_data   (p3_data),
    .rec_valid (rec_valid),
    .rec_data  (rec_data)
  );

endmodule
