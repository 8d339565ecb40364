// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_expect.svh"

  localparam int WINDOW = 256;

  // ---------------------------------------------------------------------------
  // Netlist under test
  // ---------------------------------------------------------------------------

  logic              scan_clock = 1'b0;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .`SCAN_CLOCK  (scan_clock)
  );

  // ---------------------------------------------------------------------------
  // Pattern and capture
  // ---------------------------------------------------------------------------

  int   longest;
  int   cycles;
  logic pattern  [CHAINS][];
  logic captured [CHAINS][];

  function automatic void make_pattern(int chain);
    logic [31:0] state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
    pattern[chain] = new[cycles];
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      pattern[chain][bit_index] = state[0];
      state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
    end
  endfunction

  // The first offset at which the output repeats the pattern, or its
  // complement, over the rest of the run. Returns -1 if there is none.
  function automatic int find_offset(int chain, output bit inverted);
    for (int offset = 0; offset <= cycles - WINDOW; offset++) begin
      bit same = 1'b1;
      bit complement = 1'b1;
      for (int cycle = offset; cycle < cycles && (same || complement); cycle++) begin
        logic seen = captured[chain][cycle];
        logic sent = pattern[chain][cycle - offset];
        same       &= (seen === sent);
        complement &= (seen === !sent);
      end
      if (same || complement) begin
        inverted = complement;
        return offset;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (EXPECT_LATENCY[chain] > longest) ? EXPECT_LATENCY[chain] : longest;
    end

    // Shift twice the longest chain, so that a chain up to twice as long as
    // expected still shows the pattern over a full window.
    cycles = 2 * longest + WINDOW + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      captured[chain] = new[cycles];
    end

    // Each cycle: rising edge, sample before the falling edge, falling edge,
    // then the next bit. With every falling-edge flop ahead of the rising
    // ones, a bit shows after exactly the chain's length in cycles.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      #1;
      scan_clock = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
    end

    // Judgement
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      automatic int offset = find_offset(chain, inverted);
      automatic string verdict = "ok";

      if (EXPECT_LENGTH[chain] == 0) begin
        verdict = "not traced in the netlist";
      end else if (offset < 0) begin
        verdict = "broken";
      end else if (offset < EXPECT_LATENCY[chain]) begin
        verdict = "short";
      end else if (offset > EXPECT_LATENCY[chain]) begin
        verdict = "long";
      end else if (inverted != EXPECT_INVERT[chain]) begin
        verdict = "wrong polarity";
      end

      $display("FIGURE scan chain %0d length %0d shift %s (expected %0d cycles %s) %s",
               chain, EXPECT_LENGTH[chain],
               (offset < 0) ? "no pattern seen"
                            : $sformatf("%0d cycles %s", offset, inverted ? "inverted" : "true"),
               EXPECT_LATENCY[chain], EXPECT_INVERT[chain] ? "inverted" : "true", verdict);
      if (verdict != "ok") begin
        failures++;
      end
    end

    $display("FIGURE scan chains %0d shifted %0d cycles failed %0d", CHAINS, cycles, failures);
    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
