// ============================================================================
// ribble_pod_front.sv : pod capture, FIFO and read side
// ============================================================================

module ribble_pod_front (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [33:0] lane,
  input  logic [1:0]  cfg_edges,
  input  logic [1:0]  cfg_qual0,
  input  logic [1:0]  cfg_qual1,
  output logic [1:0]  p0_valid,
  output logic [33:0] p0_state0,
  output logic [33:0] p0_state1,
  output logic        p0_lost,
  output logic        fwd_in_reset
);

  logic [4:0]        rd_gray;
  logic [4:0]        wr_gray;
  logic              wr_in_reset;
  logic              rise_tog;
  logic              fall_tog;
  logic              started;
  logic              lost_pending;
  logic [33:0]       rise_q;
  logic [33:0]       fall_q;
  logic [15:0][69:0] fifo_entry;

  ribble_pod_capture u_capture (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane         (lane),
    .rd_gray      (rd_gray),
    .wr_gray      (wr_gray),
    .wr_in_reset  (wr_in_reset),
    .rise_tog     (rise_tog),
    .fall_tog     (fall_tog),
    .started      (started),
    .lost_pending (lost_pending),
    .rise_q       (rise_q),
    .fall_q       (fall_q),
    .fifo_entry   (fifo_entry)
  );

  ribble_pod_fifo_read u_fifo_read (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .cfg_edges    (cfg_edges),
    .cfg_qual0    (cfg_qual0),
    .cfg_qual1    (cfg_qual1),
    .wr_in_reset  (wr_in_reset),
    .wr_gray      (wr_gray),
    .rise_tog     (rise_tog),
    .fall_tog     (fall_tog),
    .started      (started),
    .lost_pending (lost_pending),
    .rise_q       (rise_q),
    .fall_q       (fall_q),
    .fifo_entry   (fifo_entry),
    .rd_gray      (rd_gray),
    .p0_valid     (p0_valid),
    .p0_state0    (p0_state0),
    .p0_state1    (p0_state1),
    .p0_lost      (p0_lost),
    .fwd_in_reset (fwd_in_reset)
  );

endmodule
