// =============================================================================
// ribble_pod_stub.sv : pod stand-in for the top's unit bench
// =============================================================================

// Same ports as the pod. The bench writes the P0 pair into the feed variables
// by hierarchical name; the stub keeps the pod's cycle timing from the
// configuration bus to P4.
module ribble_pod #(
  parameter int N_TERMS = 16
) (
  input  logic [33:0]              lane,
  input  logic                     fwd_clk,
  input  logic                     fwd_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     cfg_wr,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,
  input  logic                     cfg_arm,
  input  logic                     cfg_run,
  output logic [2*(N_TERMS+2)-1:0] hit,
  output logic [1:0]               rec_valid,
  output logic [127:0]             rec_data,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int H = N_TERMS + 2;

  assign scan_out = '0;

  logic [1:0]  feed_valid = '0;
  logic [1:0]  feed_keep  = '0;
  logic [1:0]  feed_mark  = '0;
  logic [33:0] feed_state0 = '0;
  logic [33:0] feed_state1 = '0;

  // configuration bus
  logic        run_q, arm_q, wr_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] registers [256];

  initial begin
    for (int i = 0; i < 256; i++) registers[i] = 32'h0;
  end

  always_ff @(posedge core_clk) begin
    run_q   <= cfg_run;
    arm_q   <= cfg_arm;
    wr_q    <= cfg_wr;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
    if (wr_q) registers[addr_q] <= wdata_q;
    cfg_rdata <= registers[addr_q];
  end

  // P1 to P4
  logic        p1_run, p2_run, p3_run, p4_run;
  logic [1:0]  p1_valid, p2_valid, p3_valid;
  logic [1:0]  p1_keep, p2_keep, p3_keep;
  logic [1:0]  p1_mark, p2_mark, p3_mark, p4_mark;
  logic [33:0] p1_state0, p2_state0, p3_state0;
  logic [33:0] p1_state1, p2_state1, p3_state1;

  function automatic logic [62:0] record_of(input logic [33:0] state);
    return {state[28:0] ^ 29'h0ABC_DEF1, state};
  endfunction

  always_ff @(posedge core_clk) begin
    p1_run <= run_q;  p1_valid <= feed_valid; p1_keep <= feed_keep; p1_mark <= feed_mark;
    p1_state0 <= feed_state0; p1_state1 <= feed_state1;
    p2_run <= p1_run; p2_valid <= p1_valid; p2_keep <= p1_keep; p2_mark <= p1_mark;
    p2_state0 <= p1_state0; p2_state1 <= p1_state1;
    p3_run <= p2_run; p3_valid <= p2_valid; p3_keep <= p2_keep; p3_mark <= p2_mark;
    p3_state0 <= p2_state0; p3_state1 <= p2_state1;
    p4_run <= p3_run; p4_mark <= p3_mark;
    rec_valid <= p3_valid & p3_keep & {2{p3_run}};
    rec_data  <= {1'b0, record_of(p3_state1), 1'b0, record_of(p3_state0)};
  end

  // term 0: state valid, term 1: mark request for the bench's sequencer
  always_comb begin
    hit = '0;
    hit[0]     = p2_valid[0];
    hit[1]     = p2_mark[0];
    hit[H]     = p2_valid[1];
    hit[H + 1] = p2_mark[1];
  end

endmodule
