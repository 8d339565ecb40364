// ============================================================================
// ribble_pod_writebus.sv : P4 record register at the north edge
// ============================================================================

module ribble_pod_writebus (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [1:0]    p3_valid,
  input  logic [127:0]  p3_data,
  output logic [1:0]    rec_valid,
  output logic [127:0]  rec_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 2'b00;
    end else begin
      rec_valid <= p3_valid;
    end
  end

  // Record data loads only with a record
  logic [1:0]   slot_clk;
  logic [63:0]  slot0_record;
  logic [63:0]  slot1_record;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    ribble_clock_gate u_gate (
      .clk         (clk),
      .enable      (p3_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    slot0_record <= p3_data[63:0];
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_record <= p3_data[127:64];
  end

  assign rec_data = {slot1_record, slot0_record};

endmodule
