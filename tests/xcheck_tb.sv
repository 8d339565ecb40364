// =============================================================================
// xcheck_tb.sv : unknowns after reset, clock gate enables in reset
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Clock gate enables in reset
// -----------------------------------------------------------------------------

// Every ribble_clock_gate takes a probe, which enrolls its own path here and
// samples the enable at each rising edge of the gate's clock while the reset
// of the registers behind the gate is asserted. An X enable passes edges in
// simulation, so a gate without its reset term is not seen by the output
// groups below.
package xcheck_gates;

  localparam int    PODS   = 4;
  localparam string TOP    = "xcheck_tb.dut.";
  localparam string PROBE  = ".u_probe";
  localparam int    SHOWN  = 20;

  typedef enum int {CORE, POD_CORE, POD_FORWARDED} reset_t;

  typedef struct {
    string  pattern;
    int     count;
    reset_t reset;
    string  reason;
    int     found;
  } row_t;

  typedef struct {
    string   path;
    int      row;
    int      domain;
    int      samples;
    int      misses;
    logic    first_value;
    realtime first_miss;
  } gate_t;

  row_t  rows [$];
  int    row_of [string];
  int    table_faults;
  gate_t gates [$];
  bit    ready;

  // Core reset of the top, then each pod's core and forwarded resets
  logic  domain_reset [1 + 2 * PODS];

  function automatic void add(string pattern, int count, reset_t reset, string reason);
    if (row_of.exists(pattern)) begin
      $display("FIGURE xcheck clock gate row %s given twice", pattern);
      table_faults++;
    end
    row_of[pattern] = rows.size();
    rows.push_back('{pattern: pattern, count: count, reset: reset, reason: reason, found: 0});
  endfunction

  function automatic string domain_name(int domain);
    if (domain < 0) begin
      return "no reset";
    end else if (domain == 0) begin
      return "core_reset";
    end else if (domain <= PODS) begin
      return $sformatf("u_pod%0d.core_reset", domain - 1);
    end
    return $sformatf("u_pod%0d.u_front.u_capture.wr_in_reset", domain - 1 - PODS);
  endfunction

  // The path below the top, with u_pod* for a pod and [*] for each index
  function automatic string pattern_of(string path, output int pod);
    string below;
    string pattern;
    int    i;

    pod     = -1;
    pattern = "";
    if (path.substr(0, TOP.len() - 1) != TOP
        || path.substr(path.len() - PROBE.len(), path.len() - 1) != PROBE) begin
      return path;
    end
    below = path.substr(TOP.len(), path.len() - PROBE.len() - 1);

    i = 0;
    while (i < below.len()) begin
      if (below[i] == "[") begin
        while (i < below.len() && below[i] != "]") begin
          i++;
        end
        pattern = {pattern, "[*]"};
      end else if (i == 0 && below.substr(0, 4) == "u_pod" && below.len() > 6
                   && below[5] >= "0" && below[5] <= "9" && below[6] == ".") begin
        pod     = below[5] - "0";
        pattern = {pattern, "u_pod*"};
        i       = 5;
      end else begin
        pattern = {pattern, below.substr(i, i)};
      end
      i++;
    end
    return pattern;
  endfunction

  // Returns the gate's number. Its domain is -1 for a listed or unknown gate.
  function automatic int enroll(string path);
    gate_t gate;
    string pattern;
    int    pod;

    pattern = pattern_of(path, pod);
    gate    = '{path: path.substr(TOP.len(), path.len() - PROBE.len() - 1), row: -1,
                domain: -1, samples: 0, misses: 0, first_value: 1'b1, first_miss: 0};
    if (row_of.exists(pattern)) begin
      gate.row = row_of[pattern];
      rows[gate.row].found++;
      if (rows[gate.row].reason == "") begin
        case (rows[gate.row].reset)
          CORE:          gate.domain = 0;
          POD_CORE:      gate.domain = (pod < 0) ? -1 : 1 + pod;
          POD_FORWARDED: gate.domain = (pod < 0) ? -1 : 1 + PODS + pod;
        endcase
      end
    end
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

  function automatic void sample(int number, logic enable);
    gates[number].samples++;
    if (enable !== 1'b1) begin
      if (gates[number].misses == 0) begin
        gates[number].first_value = enable;
        gates[number].first_miss  = $realtime;
      end
      gates[number].misses++;
    end
  endfunction

  // Prints the gate figures and returns the number of faults
  function automatic int report();
    int faults;
    int shown;
    int checked;
    int listed;
    int unlisted;
    int wrong_rows;
    int failing;
    int total;
    int fewest;
    int most;

    faults = table_faults;
    shown  = 0;

    foreach (rows[row]) begin
      if (rows[row].found != rows[row].count) begin
        wrong_rows++;
        $display("FIGURE xcheck clock gate row %s found %0d of %0d",
                 rows[row].pattern, rows[row].found, rows[row].count);
      end
    end

    fewest = -1;
    foreach (gates[number]) begin
      if (gates[number].row < 0) begin
        unlisted++;
        if (shown++ < SHOWN) begin
          $display("FIGURE xcheck clock gate %s not in the gate table", gates[number].path);
        end
      end else if (rows[gates[number].row].reason != "") begin
        listed++;
      end else begin
        checked++;
        total += gates[number].samples;
        if (fewest < 0 || gates[number].samples < fewest) begin
          fewest = gates[number].samples;
        end
        if (gates[number].samples > most) begin
          most = gates[number].samples;
        end
        if (gates[number].samples == 0 || gates[number].misses > 0) begin
          failing++;
        end
        if (gates[number].samples == 0 && shown++ < SHOWN) begin
          $display("FIGURE xcheck clock gate %s no cycle of %s sampled",
                   gates[number].path, domain_name(gates[number].domain));
        end else if (gates[number].misses > 0 && shown++ < SHOWN) begin
          $display("FIGURE xcheck clock gate %s enable not high in %0d of %0d cycles of %s, first %b at %.2f ns",
                   gates[number].path, gates[number].misses, gates[number].samples,
                   domain_name(gates[number].domain), gates[number].first_value,
                   gates[number].first_miss);
        end
      end
    end
    if (shown > SHOWN) begin
      $display("FIGURE xcheck clock gate faults not shown %0d", shown - SHOWN);
    end

    $display("FIGURE xcheck clock gates %0d, checked %0d, listed %0d, not in the table %0d, rows %0d, rows with a wrong count %0d",
             gates.size(), checked, listed, unlisted, rows.size(), wrong_rows);
    $display("FIGURE xcheck clock gate enables in reset, cycles sampled %0d, %0d to %0d a gate, gates not high %0d",
             total, (fewest < 0) ? 0 : fewest, most, failing);

    return faults + wrong_rows + unlisted + failing;
  endfunction

endpackage

module xcheck_gate_probe (
  input logic clk,
  input logic enable
);

  int   number;
  int   domain;
  bit   seen;
  logic reset;

  initial begin
    wait (xcheck_gates::ready);
    number = xcheck_gates::enroll($sformatf("%m"));
    domain = xcheck_gates::gates[number].domain;

    // Both values are taken from before the edge, as the gate's latch sees them.
    if (domain >= 0) begin
      forever begin
        @(posedge clk);
        reset = $sampled(xcheck_gates::domain_reset[domain]);
        if (reset === 1'b1) begin
          xcheck_gates::sample(number, $sampled(enable));
          seen = 1'b1;
        end else if (seen && reset === 1'b0) begin
          break;
        end
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Testbench
// -----------------------------------------------------------------------------

module xcheck_tb;

  localparam int      PODS          = 4;
  localparam int      TERMS         = 16;
  localparam int      POD_HITS      = 2 * (TERMS + 2);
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
  // Clock gates
  // ---------------------------------------------------------------------------

  bind ribble_clock_gate xcheck_gate_probe u_probe (
    .clk    (clk),
    .enable (enable)
  );

  assign xcheck_gates::domain_reset[0]        = dut.core_reset;
  assign xcheck_gates::domain_reset[1]        = dut.u_pod0.core_reset;
  assign xcheck_gates::domain_reset[2]        = dut.u_pod1.core_reset;
  assign xcheck_gates::domain_reset[3]        = dut.u_pod2.core_reset;
  assign xcheck_gates::domain_reset[4]        = dut.u_pod3.core_reset;
  assign xcheck_gates::domain_reset[PODS + 1] = dut.u_pod0.u_front.u_capture.wr_in_reset;
  assign xcheck_gates::domain_reset[PODS + 2] = dut.u_pod1.u_front.u_capture.wr_in_reset;
  assign xcheck_gates::domain_reset[PODS + 3] = dut.u_pod2.u_front.u_capture.wr_in_reset;
  assign xcheck_gates::domain_reset[PODS + 4] = dut.u_pod3.u_front.u_capture.wr_in_reset;

  // Every gate of the design must match exactly one row, and every row its
  // count of gates. A row with a reason is left out of the enable check,
  // because its gate clocks only SRAMs or registers without a reset.
  import xcheck_gates::CORE;
  import xcheck_gates::POD_CORE;
  import xcheck_gates::POD_FORWARDED;

  function automatic void gate(string pattern, int count, xcheck_gates::reset_t reset,
                               string reason = "");
    xcheck_gates::add(pattern, count, reset, reason);
  endfunction

  initial begin
    // Top, checked
    gate("u_registers.u_access_gate",                          1, CORE);
    gate("u_registers.u_mode_gate",                            1, CORE);
    gate("u_registers.g_post_trigger[*].u_post_trigger_gate",  4, CORE);
    gate("u_registers.u_bus_gate",                             1, CORE);
    gate("g_acquisition[*].u_acquisition.u_acquisition_gate",  4, CORE);
    gate("u_store.u_owner_gate",                               1, CORE);
    gate("u_store.g_column[*].u_column_gate",                  4, CORE);
    gate("u_store.g_pair[*].u_pair.u_read_data_gate",         16, CORE);
    gate("u_upload.u_upload_gate",                             1, CORE);

    // Top, listed
    gate("u_store.g_pair[*].u_pair.u_even_gate",              16, CORE,
         "P5 slot, address and data of the even SRAM, without reset");
    gate("u_store.g_pair[*].u_pair.u_odd_gate",               16, CORE,
         "P5 slot, address and data of the odd SRAM, without reset");
    gate("u_store.g_pair[*].u_pair.u_read_address_gate",      16, CORE,
         "read address register, without reset");
    gate("u_store.g_pair[*].u_pair.u_sram_even_gate",         16, CORE,
         "even SRAM only");
    gate("u_store.g_pair[*].u_pair.u_sram_odd_gate",          16, CORE,
         "odd SRAM only");
    gate("u_upload.g_entry[*].u_entry_gate",                   8, CORE,
         "return FIFO entry, without reset");
    gate("g_acquisition[*].u_acquisition.u_index_gate",        4, CORE,
         "P5 store indices, without reset");

    // Pods, checked
    gate("u_pod*.u_config.u_write_gate",                       PODS,             POD_CORE);
    gate("u_pod*.u_config.g_term[*].g_field[*].u_low_gate",    PODS * TERMS * 4, POD_CORE);
    gate("u_pod*.u_config.g_term[*].g_field[*].u_high_gate",   PODS * TERMS * 4, POD_CORE);
    gate("u_pod*.u_config.g_range[*].u_low_gate",              PODS * 2,         POD_CORE);
    gate("u_pod*.u_config.g_range[*].u_high_gate",             PODS * 2,         POD_CORE);
    gate("u_pod*.u_config.g_range[*].u_control_gate",          PODS * 2,         POD_CORE);
    gate("u_pod*.u_config.u_capture_gate",                     PODS,             POD_CORE);
    gate("u_pod*.u_config.u_store_any_gate",                   PODS,             POD_CORE);
    gate("u_pod*.u_config.u_store_all_gate",                   PODS,             POD_CORE);
    gate("u_pod*.u_config.u_compare_gate",                     PODS,             POD_CORE);
    gate("u_pod*.u_config.u_markers_gate",                     PODS,             POD_CORE);
    gate("u_pod*.u_config.u_read_gate",                        PODS,             POD_CORE);
    gate("u_pod*.u_front.u_fifo_read.u_read_gate",             PODS,             POD_CORE);
    gate("u_pod*.u_front.u_fifo_read.u_pointer_gate",          PODS,             POD_CORE);
    gate("u_pod*.u_terms.u_control_gate",                      PODS,             POD_CORE);
    gate("u_pod*.u_qualifier.u_threshold_gate",                PODS,             POD_CORE);

    // Pods, listed
    gate("u_pod*.u_front.u_capture.g_entry[*].u_gate",         PODS * 16,        POD_FORWARDED,
         "capture FIFO entry, without reset");
    gate("u_pod*.u_front.u_fifo_read.u_fetch_gate",            PODS,             POD_CORE,
         "held pair and its slot flags, without reset");
    gate("u_pod*.u_front.u_fifo_read.u_p0_gate",               PODS,             POD_CORE,
         "P0 states, without reset");
    gate("u_pod*.u_terms.u_last_valid_gate",                   PODS,             POD_CORE,
         "last valid state, without reset");
    gate("u_pod*.u_terms.g_state_data[*].u_p1_gate",           PODS * 2,         POD_CORE,
         "P1 state and term results, without reset");
    gate("u_pod*.u_terms.g_state_data[*].u_p2_gate",           PODS * 2,         POD_CORE,
         "P2 state, without reset");
    gate("u_pod*.u_qualifier.g_record[*].u_gate",              PODS * 2,         POD_CORE,
         "P3 record data, without reset");
    gate("u_pod*.u_writebus.g_slot[*].u_gate",                 PODS * 2,         POD_CORE,
         "P4 record data, without reset");

    xcheck_gates::ready = 1'b1;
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
  int gate_faults;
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

    gate_faults = xcheck_gates::report();

    if (failures > 0) begin
      $error("%0d output groups unknown after reset", failures);
    end
    if (gate_faults > 0) begin
      $error("%0d clock gate faults", gate_faults);
    end
    if (failures > 0 || gate_faults > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
