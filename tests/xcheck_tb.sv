// =============================================================================
// xcheck_tb.sv : no unknown control output after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int      PODS          = 4;
  localparam int      POD_HITS      = 2 * (16 + 2);
  localparam int      RESET_CYCLES  = 4;
  localparam int      CHECK_CYCLES  = 10000;
  localparam realtime CORE_PERIOD   = 0.9412ns;
  localparam realtime RING_PERIOD   = 10ns;
  localparam realtime SCAN_PERIOD   = 10ns;
  localparam realtime FWD_PERIOD [PODS] = '{1.25ns, 1.29ns, 1.33ns, 1.37ns};

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic              core_clk   = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              scan_clk   = 1'b0;
  logic [PODS-1:0]   fwd_clk    = '0;
  logic              core_rst_n;
  logic              ring_rst_n;
  logic [PODS-1:0]   fwd_rst_n;
  logic [33:0]       lane [PODS];

  wire  [4*POD_HITS-1:0] seq_hit;
  logic [7:0]        seq_mark      = '0;
  wire  [63:0]       up_tdata;
  wire               up_tvalid;
  wire               up_tlast;
  logic              up_tready     = 1'b1;
  logic              ring_in_valid = 1'b0;
  logic [7:0]        ring_in_data  = '0;
  wire               ring_out_valid;
  wire  [7:0]        ring_out_data;
  logic              test_mode     = 1'b0;
  logic              scan_en       = 1'b0;
  logic [19:0]       scan_in       = '0;
  wire  [19:0]       scan_out;

  ribble_sce dut (
    .pod0_lane      (lane[0]),
    .pod1_lane      (lane[1]),
    .pod2_lane      (lane[2]),
    .pod3_lane      (lane[3]),
    .fwd_clk0       (fwd_clk[0]),
    .fwd_clk1       (fwd_clk[1]),
    .fwd_clk2       (fwd_clk[2]),
    .fwd_clk3       (fwd_clk[3]),
    .fwd_rst_n0     (fwd_rst_n[0]),
    .fwd_rst_n1     (fwd_rst_n[1]),
    .fwd_rst_n2     (fwd_rst_n[2]),
    .fwd_rst_n3     (fwd_rst_n[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .seq_hit        (seq_hit),
    .seq_mark       (seq_mark),
    .up_tdata       (up_tdata),
    .up_tvalid      (up_tvalid),
    .up_tlast       (up_tlast),
    .up_tready      (up_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [1:0] rec_valid [PODS];

  assign rec_valid[0] = dut.u_pod0.rec_valid;
  assign rec_valid[1] = dut.u_pod1.rec_valid;
  assign rec_valid[2] = dut.u_pod2.rec_valid;
  assign rec_valid[3] = dut.u_pod3.rec_valid;

  // ---------------------------------------------------------------------------
  // Clocks and probe lanes
  // ---------------------------------------------------------------------------

  // Core edges lie on an absolute grid, so that the 1 ps rounding of each
  // half period does not add up.
  initial begin
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * CORE_PERIOD / 2 - $realtime);
      core_clk = !core_clk;
    end
  end

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // Lanes change a quarter period after each forwarded edge, both edges.
  for (genvar pod = 0; pod < PODS; pod++) begin : g_pod
    initial begin
      lane[pod] = '0;
      forever begin
        #(FWD_PERIOD[pod] / 4);
        fwd_clk[pod] = !fwd_clk[pod];
        #(FWD_PERIOD[pod] / 4);
        lane[pod] = {$urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets, each for its minimum length
  // ---------------------------------------------------------------------------

  realtime released [PODS + 2];

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fwd_rst_n  = '0;
  end

  // Each reset is released once its time and its count of rising edges have
  // both passed. The core reset counts both core_clk and ring_clk.
  initial begin
    fork
      #(RESET_CYCLES * RING_PERIOD);
      repeat (RESET_CYCLES) @(posedge core_clk);
      repeat (RESET_CYCLES) @(posedge ring_clk);
    join
    core_rst_n  = 1'b1;
    released[0] = $realtime;
  end

  initial begin
    fork
      #(RESET_CYCLES * RING_PERIOD);
      repeat (RESET_CYCLES) @(posedge ring_clk);
    join
    ring_rst_n  = 1'b1;
    released[1] = $realtime;
  end

  for (genvar pod = 0; pod < PODS; pod++) begin : g_reset
    initial begin
      fork
        #(RESET_CYCLES * FWD_PERIOD[pod]);
        repeat (RESET_CYCLES) @(posedge fwd_clk[pod]);
      join
      fwd_rst_n[pod]    = 1'b1;
      released[pod + 2] = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  localparam int GROUPS = 3 + 2 * PODS;

  string       group_name  [GROUPS];
  int          group_bits  [GROUPS];
  int          unknown     [GROUPS];
  realtime     first_seen  [GROUPS];
  logic [POD_HITS-1:0] group_value [GROUPS];

  // Narrower groups are zero-extended, so only their own bits count.
  always_comb begin
    group_value[0] = up_tvalid;
    group_value[1] = up_tlast;
    group_value[2] = ring_out_valid;
    for (int pod = 0; pod < PODS; pod++) begin
      group_value[3 + pod]        = seq_hit[POD_HITS*pod +: POD_HITS];
      group_value[3 + PODS + pod] = rec_valid[pod];
    end
  end

  int failures;
  int start_unknown;
  realtime last_release;

  initial begin
    group_name[0] = "up_tvalid";
    group_name[1] = "up_tlast";
    group_name[2] = "ring_out_valid";
    group_bits[0:2] = '{1, 1, 1};
    for (int pod = 0; pod < PODS; pod++) begin
      group_name[3 + pod]        = $sformatf("seq_hit pod %0d", pod);
      group_bits[3 + pod]        = POD_HITS;
      group_name[3 + PODS + pod] = $sformatf("rec_valid pod %0d", pod);
      group_bits[3 + PODS + pod] = 2;
    end

    // Unknown groups just after time 0 show that the run starts from X.
    #1ps;
    start_unknown = 0;
    for (int group = 0; group < GROUPS; group++) begin
      start_unknown += $isunknown(group_value[group]);
      unknown[group] = 0;
    end

    wait (core_rst_n && ring_rst_n && &fwd_rst_n);
    last_release = $realtime;

    // Sampled at the falling edge, away from the core's own updates.
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      for (int group = 0; group < GROUPS; group++) begin
        if ($isunknown(group_value[group])) begin
          if (unknown[group] == 0) begin
            first_seen[group] = $realtime;
          end
          unknown[group]++;
        end
      end
    end

    // Report
    $display("FIGURE xcheck reset core_rst_n %.2f ns, ring_rst_n %.2f ns, %0d cycles of its clock",
             released[0], released[1], RESET_CYCLES);
    for (int pod = 0; pod < PODS; pod++) begin
      $display("FIGURE xcheck reset fwd_rst_n%0d %.2f ns", pod, released[pod + 2]);
    end

    failures = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] > 0) begin
        failures++;
        $display("FIGURE xcheck %s bits %0d samples %0d unknown %0d, first at %.2f ns",
                 group_name[group], group_bits[group], CHECK_CYCLES, unknown[group],
                 first_seen[group]);
      end else begin
        $display("FIGURE xcheck %s bits %0d samples %0d unknown 0",
                 group_name[group], group_bits[group], CHECK_CYCLES);
      end
    end
    $display("FIGURE xcheck unknown groups at the start %0d of %0d", start_unknown, GROUPS);
    $display("FIGURE xcheck from %.2f ns over %0d core cycles, groups %0d, unknown groups %0d",
             last_release, CHECK_CYCLES, GROUPS, failures);

    if (failures > 0) begin
      $error("%0d output groups unknown after reset", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
