// =============================================================================
// xcheck_netlist_tb.sv : unknowns after reset on the routed netlists
// =============================================================================
//
// The X check of the RTL (xcheck_tb.sv) also probes the clock gate enables and
// the pods' record flags by their RTL names, which a netlist does not keep.
// This bench takes the routed top netlist with the pods' netlists and judges
// only what its ports show:
//   - the output groups of the RTL check that are ports (up_tvalid, up_tlast,
//     ring_out_valid, seq_hit of each pod), sampled at every falling core
//     edge for CHECK_CYCLES core cycles after the last reset ends;
//   - register reads through the ring after the resets (ID, REVISION,
//     STATUS, POD_STATE of each pod): every answer must come back, every
//     byte of ring_out_data must be known while ring_out_valid is 1, and ID,
//     REVISION and the MARKED bit of each POD_STATE must read their reset
//     values. REVISION is 1 from release 2.2 and 0 before it
//     (+define+XCHECK_REVISION=0 for release 2.1's netlist).
// Each reset is held for its minimum length, as in the RTL check.

`timescale 1ns/1ps

`ifndef XCHECK_REVISION
  `define XCHECK_REVISION 1
`endif

module xcheck_netlist_tb;

  localparam int      PODS          = 4;
  localparam int      TERMS         = 16;
  localparam int      POD_HITS      = 2 * (TERMS + 2);
  localparam int      RESET_CYCLES  = 4;
  localparam int      CHECK_CYCLES  = 10000;
  localparam realtime CORE_PERIOD   = 0.9412ns;
  localparam realtime RING_PERIOD   = 10ns;
  localparam realtime SCAN_PERIOD   = 10ns;
  localparam realtime FWD_PERIOD [PODS] = '{1.25ns, 1.29ns, 1.33ns, 1.37ns};

  // Register map of the interface description, section 9
  localparam bit [7:0]  RING_ADDRESS  = 8'h5C;
  localparam bit [31:0] ID_VALUE      = 32'h5253_4345;
  localparam bit [15:0] REG_ID        = 16'h0000;
  localparam bit [15:0] REG_STATUS    = 16'h0003;
  localparam bit [15:0] REG_REVISION  = 16'h0004;
  localparam bit [15:0] REG_POD_STATE = 16'h0100;
  localparam int        MARKED_BIT    = 4;
  localparam int        READS         = 3 + PODS;
  localparam int        ANSWER_LIMIT  = 120;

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

  // ---------------------------------------------------------------------------
  // Clocks and probe lanes
  // ---------------------------------------------------------------------------

  initial begin
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * CORE_PERIOD / 2 - $realtime);
      core_clk = !core_clk;
    end
  end

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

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
  // Ring reads
  // ---------------------------------------------------------------------------

  // Frames as 64-bit words, byte 0 in bits 63:56, sampled at the falling edge
  // Kept as logic, so that an unknown byte reaches the read's own report
  logic [63:0] frame_shift;
  int          frame_count   = 0;
  logic [63:0] frames [$];
  int        unknown_bytes = 0;
  int        unknown_valid = 0;
  bit        ring_started  = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_started) begin
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) begin
          unknown_bytes++;
        end
        frame_shift = {frame_shift[55:0], ring_out_data};
        frame_count++;
        if (frame_count == 8) begin
          frames.push_back(frame_shift);
          frame_count = 0;
        end
      end else if (ring_out_valid !== 1'b0) begin
        unknown_valid++;
      end
    end
  end

  task automatic ring_read(input bit [15:0] address, output logic [31:0] data, output bit ok);
    bit [63:0]   sent = {RING_ADDRESS, 7'd0, 1'b0, address, 32'd0};
    logic [63:0] back;
    ok   = 1'b0;
    data = '0;
    frames.delete();
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = sent[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int i = 0; i < ANSWER_LIMIT && frames.size() == 0; i++) begin
      @(negedge ring_clk);
    end
    if (frames.size() != 0) begin
      back = frames.pop_front();
      ok   = back[63:32] === (sent[63:32] | 32'h0080_0000);
      data = back[31:0];
    end
    // One free cycle before the next frame, as a registering master needs
    @(negedge ring_clk);
  endtask

  bit [15:0] read_address [READS];
  string     read_name    [READS];
  int        read_faults = 0;
  bit        reads_done  = 1'b0;

  initial begin
    read_address[0] = REG_ID;       read_name[0] = "ID";
    read_address[1] = REG_REVISION; read_name[1] = "REVISION";
    read_address[2] = REG_STATUS;   read_name[2] = "STATUS";
    for (int pod = 0; pod < PODS; pod++) begin
      read_address[3 + pod] = REG_POD_STATE + 16'h10 * pod;
      read_name[3 + pod]    = $sformatf("POD_STATE%0d", pod);
    end

    wait (core_rst_n && ring_rst_n && &fwd_rst_n);
    repeat (4) @(negedge ring_clk);
    ring_started = 1'b1;
    for (int read = 0; read < READS; read++) begin
      logic [31:0] data;
      bit          ok;
      string       fault;
      ring_read(read_address[read], data, ok);
      fault = "";
      if (!ok) begin
        fault = "no answer or a wrong header";
      end else if ($isunknown(data)) begin
        fault = "unknown bits";
      end else if (read_address[read] == REG_ID && data != ID_VALUE) begin
        fault = $sformatf("expected 0x%08h", ID_VALUE);
      end else if (read_address[read] == REG_REVISION && data != `XCHECK_REVISION) begin
        fault = $sformatf("expected 0x%08h", `XCHECK_REVISION);
      end else if (read_address[read] >= REG_POD_STATE && data[MARKED_BIT] !== 1'b0) begin
        fault = "MARKED is not 0 after the core reset";
      end
      if (fault != "") begin
        read_faults++;
        $display("FIGURE xcheck netlist read %s 0x%04h gave 0x%08h: %s",
                 read_name[read], read_address[read], data, fault);
      end else begin
        $display("FIGURE xcheck netlist read %s 0x%04h gave 0x%08h", read_name[read],
                 read_address[read], data);
      end
    end
    reads_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Output groups
  // ---------------------------------------------------------------------------

  localparam int GROUPS = 3 + PODS;

  string   group_name  [GROUPS];
  int      group_bits  [GROUPS];
  int      unknown     [GROUPS];
  realtime first_seen  [GROUPS];
  logic [POD_HITS-1:0] group_value [GROUPS];

  always_comb begin
    group_value[0] = up_tvalid;
    group_value[1] = up_tlast;
    group_value[2] = ring_out_valid;
    for (int pod = 0; pod < PODS; pod++) begin
      group_value[3 + pod] = seq_hit[POD_HITS*pod +: POD_HITS];
    end
  end

  int      failures;
  int      start_unknown;
  realtime last_release;

  initial begin
    group_name[0] = "up_tvalid";
    group_name[1] = "up_tlast";
    group_name[2] = "ring_out_valid";
    group_bits[0:2] = '{1, 1, 1};
    for (int pod = 0; pod < PODS; pod++) begin
      group_name[3 + pod] = $sformatf("seq_hit pod %0d", pod);
      group_bits[3 + pod] = POD_HITS;
    end

    #1ps;
    start_unknown = 0;
    for (int group = 0; group < GROUPS; group++) begin
      start_unknown += $isunknown(group_value[group]);
      unknown[group] = 0;
    end

    wait (core_rst_n && ring_rst_n && &fwd_rst_n);
    last_release = $realtime;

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
    wait (reads_done);

    // Report
    $display("FIGURE xcheck netlist reset core_rst_n %.2f ns, ring_rst_n %.2f ns, %0d cycles of its clock",
             released[0], released[1], RESET_CYCLES);
    for (int pod = 0; pod < PODS; pod++) begin
      $display("FIGURE xcheck netlist reset fwd_rst_n%0d %.2f ns", pod, released[pod + 2]);
    end
    failures = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] > 0) begin
        failures++;
        $display("FIGURE xcheck netlist %s bits %0d samples %0d unknown %0d, first at %.2f ns",
                 group_name[group], group_bits[group], CHECK_CYCLES, unknown[group],
                 first_seen[group]);
      end else begin
        $display("FIGURE xcheck netlist %s bits %0d samples %0d unknown 0",
                 group_name[group], group_bits[group], CHECK_CYCLES);
      end
    end
    $display("FIGURE xcheck netlist unknown groups at the start %0d of %0d", start_unknown, GROUPS);
    $display("FIGURE xcheck netlist from %.2f ns over %0d core cycles, groups %0d, unknown groups %0d",
             last_release, CHECK_CYCLES, GROUPS, failures);
    $display("FIGURE xcheck netlist reads %0d, faults %0d, unknown bytes %0d, unknown ring_out_valid %0d",
             READS, read_faults, unknown_bytes, unknown_valid);

    if (failures > 0) begin
      $error("%0d output groups unknown after reset", failures);
    end
    if (read_faults > 0 || unknown_bytes > 0 || unknown_valid > 0) begin
      $error("%0d register reads wrong, %0d unknown bytes, %0d unknown valid samples",
             read_faults, unknown_bytes, unknown_valid);
    end
    if (failures > 0 || read_faults > 0 || unknown_bytes > 0 || unknown_valid > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
