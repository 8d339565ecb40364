// ============================================================================
// ribble_pod_capture.sv : forwarded domain, capture row and FIFO write
// ============================================================================

module ribble_pod_capture (
  input  logic              fwd_clk,
  input  logic              fwd_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [33:0]       lane,
  input  logic [4:0]        rd_gray,
  output logic [4:0]        wr_gray,
  output logic              wr_in_reset,
  output logic              rise_tog,
  output logic              fall_tog,
  output logic              started,
  output logic              lost_pending,
  output logic [33:0]       rise_q,
  output logic [33:0]       fall_q,
  output logic [15:0][69:0] fifo_entry
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic wr_clk;

  ribble_clock_mux u_clock_mux (
    .clk0    (fwd_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (wr_clk)
  );

  // Either reset clears the write side, because the core side alone cannot
  // tell whether a stopped forwarded clock has flushed it.
  logic wr_rst_n;

  assign wr_rst_n = fwd_rst_n & core_rst_n;

  ribble_reset_sync u_reset_sync (
    .clk      (wr_clk),
    .rst_n_in (wr_rst_n),
    .reset    (wr_in_reset)
  );

  // --------------------------------------------------------------------------
  // Capture row and toggles
  // --------------------------------------------------------------------------

  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      rise_q   <= '0;
      rise_tog <= 1'b0;
      started  <= 1'b0;
    end else begin
      rise_q   <= lane;
      rise_tog <= ~rise_tog;
      started  <= 1'b1;
    end
  end

  always_ff @(negedge wr_clk) begin
    if (wr_in_reset) begin
      fall_q   <= '0;
      fall_tog <= 1'b0;
    end else begin
      fall_q   <= lane;
      fall_tog <= rise_tog;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and full flag
  // --------------------------------------------------------------------------

  logic [4:0] rd_gray_sync;

  ribble_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .reset (wr_in_reset),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  logic [4:0] wr_binary;
  logic [4:0] wr_binary_next;
  logic       fifo_full;
  logic       pair_write;

  // A pair is complete at every rising edge once started is set, as a real
  // clock always brings a falling edge in between. The toggle compare stays
  // out of the write enable to avoid a half-cycle path into the clock gates.
  assign fifo_full      = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign pair_write     = started & ~fifo_full;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      wr_binary    <= '0;
      wr_gray      <= '0;
      lost_pending <= 1'b0;
    end else if (pair_write) begin
      wr_binary    <= wr_binary_next;
      wr_gray      <= wr_binary_next ^ (wr_binary_next >> 1);
      lost_pending <= 1'b0;
    end else if (started) begin
      lost_pending <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [69:0] write_data;

  assign write_data = {lost_pending, rise_tog, fall_q, rise_q};

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [69:0] entry_data;

    assign entry_write = pair_write & (wr_binary[3:0] == entry);

    ribble_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign fifo_entry[entry] = entry_data;
  end

endmodule
