// ============================================================================
// ribble_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module ribble_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  // The chain is preset rather than cleared, so the reset output comes
  // straight from a flop and never glitches.
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= '1;
    end else begin
      chain <= chain << 1;
    end
  end

  assign reset = chain[STAGES-1];

endmodule
