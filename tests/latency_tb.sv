// ============================================================================
// latency_tb.sv : FIFO output to SRAM write latency
// ============================================================================

module latency_tb;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [3:0]   fwd_clk  = '0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   fwd_rst_n  = '0;
  logic [33:0]  lane [4];
  logic [143:0] seq_hit;
  logic [63:0]  up_tdata;
  logic         up_tvalid;
  logic         up_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [19:0]  scan_out;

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
    .seq_mark       (8'h00),
    .up_tdata       (up_tdata),
    .up_tvalid      (up_tvalid),
    .up_tlast       (up_tlast),
    .up_tready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  real    core_period_ns = 0.9412;
  bit     clocks_on = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     measured = 0;
  int     latency_max = 0;
  int     latency_min = 1 << 30;
  longint p0_cycle [bit [35:0]];

  initial begin : core_clock_generator
    realtime half;
    realtime origin;
    longint  count;
    wait (clocks_on);
    count  = 0;
    half   = core_period_ns * 1ns / 2.0;
    origin = $realtime;
    forever begin
      count++;
      #(origin + count * half - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock_generator
    wait (clocks_on);
    forever begin
      #(5ns);
      ring_clk = ~ring_clk;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // At the falling edge the count gives the edge that loaded P0, and a write
  // seen on the SRAM pins takes place at the next edge.
  always @(negedge core_clk) begin
    note_p0(0, dut.u_pod0.u_front.p0_valid, dut.u_pod0.u_front.p0_state0, dut.u_pod0.u_front.p0_state1);
    note_p0(1, dut.u_pod1.u_front.p0_valid, dut.u_pod1.u_front.p0_state0, dut.u_pod1.u_front.p0_state1);
    note_p0(2, dut.u_pod2.u_front.p0_valid, dut.u_pod2.u_front.p0_state0, dut.u_pod2.u_front.p0_state1);
    note_p0(3, dut.u_pod3.u_front.p0_valid, dut.u_pod3.u_front.p0_state0, dut.u_pod3.u_front.p0_state1);
  end

  function automatic void note_p0(int k, logic [1:0] valid, logic [33:0] state0, logic [33:0] state1);
    if (valid[0] === 1'b1 && !p0_cycle.exists({k[1:0], state0})) begin
      p0_cycle[{k[1:0], state0}] = cycle;
    end
    if (valid[1] === 1'b1 && !p0_cycle.exists({k[1:0], state1})) begin
      p0_cycle[{k[1:0], state1}] = cycle;
    end
  endfunction

  function automatic void note_write(int pair, logic [63:0] data);
    bit [35:0] key = {2'(pair / 4), data[33:0]};
    int        latency;
    if (!p0_cycle.exists(key)) begin
      errors++;
      $display("ERROR record %016h written to pair %0d never passed P0 of pod %0d", data, pair, pair / 4);
      return;
    end
    latency = int'(cycle + 1 - p0_cycle[key]);
    measured++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > 7) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR record %016h of pod %0d took %0d core cycles from P0 to the SRAM", data, pair / 4, latency);
      end
    end
  endfunction

  for (genvar pair = 0; pair < 16; pair++) begin : g_watch
    always @(negedge core_clk) begin
      if (dut.u_store.g_pair[pair].u_pair.u_sram_even.enable === 1'b1 &&
          dut.u_store.g_pair[pair].u_pair.u_sram_even.write === 1'b1) begin
        note_write(pair, dut.u_store.g_pair[pair].u_pair.u_sram_even.write_data);
      end
      if (dut.u_store.g_pair[pair].u_pair.u_sram_odd.enable === 1'b1 &&
          dut.u_store.g_pair[pair].u_pair.u_sram_odd.write === 1'b1) begin
        note_write(pair, dut.u_store.g_pair[pair].u_pair.u_sram_odd.write_data);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    bit [63:0] frame = {8'h5C, 8'h01, address, data};
    int        count = 0;
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    for (int i = 0; i < 200 && count < 8; i++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        count++;
      end
    end
    if (count != 8) begin
      errors++;
      $display("ERROR no answer to the write of 0x%04h", address);
    end
  endtask

  // Every state of a pod is unique, so a record names its own state.
  task automatic drive(int k, int pairs, real period_ns, int first);
    realtime period = period_ns * 1ns;
    #(k * 0.37ns);
    for (int i = 0; i < 2 * pairs; i++) begin
      lane[k] = {2'b01, 14'(k * 977 + i * 31), 18'(first + i)};
      #(period / 4.0);
      fwd_clk[k] = ~fwd_clk[k];
      #(period / 4.0);
    end
  endtask

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    for (int k = 0; k < 4; k++) begin
      lane[k] = '0;
    end
    clocks_on = 1'b1;

    // resets with every forwarded clock running through them
    fork
      for (int i = 0; i < 200; i++) begin
        #(0.625ns);
        fwd_clk = ~fwd_clk;
      end
      begin
        #(15ns);
        fwd_rst_n = '1;
        #(50ns);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    #(200ns);
    p0_cycle.delete();

    for (int k = 0; k < 4; k++) begin
      ring_write(16'h1089 + 16'h100 * k, 32'h8000_0000);
      ring_write(16'h0002, 32'h4 | k);
    end

    // 800 MHz, then near the core frequency so that the FIFO queues
    fork
      drive(0, 700, 1.25, 1);
      drive(1, 700, 1.25, 1);
      drive(2, 700, 1.25, 1);
      drive(3, 700, 1.25, 1);
    join
    #(100ns);
    fork
      drive(0, 400, core_period_ns / 0.995, 5000);
      drive(1, 400, core_period_ns / 0.995, 5000);
      drive(2, 400, core_period_ns / 0.995, 5000);
      drive(3, 400, core_period_ns / 0.995, 5000);
    join
    #(200ns);

    $display("records measured %0d, P0 to SRAM write %0d to %0d core cycles", measured, latency_min, latency_max);
    if (measured < 4 * 2 * 1000) begin
      errors++;
      $display("ERROR only %0d records reached the SRAMs", measured);
    end
    $display("FIGURE fifo_to_sram_cycles_max %0d", latency_max);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

  initial begin : watchdog
    #(200us);
    $display("ERROR watchdog");
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

endmodule
