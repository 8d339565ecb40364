// =============================================================================
// top_tb.sv : unit bench of the top with pod stand-ins
// =============================================================================

module top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int N_TERMS = 16;
  localparam int H       = N_TERMS + 2;

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG  = 16'h0001;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0003;

  localparam int OP_ARM    = 1;
  localparam int OP_STOP   = 2;
  localparam int OP_UPLOAD = 3;

  localparam int STOPPED   = 0;
  localparam int ARMED     = 1;
  localparam int TRIGGERED = 2;

  localparam logic [31:0] UPLOAD_BUSY    = 32'h01;
  localparam logic [31:0] UPLOAD_REFUSED = 32'h10;
  localparam logic [31:0] ARM_REFUSED    = 32'h20;
  localparam logic [31:0] CONFIG_REFUSED = 32'h40;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #471  core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;
  always #5000 scan_clk = ~scan_clk;

  logic [8*H-1:0] seq_hit;
  logic [7:0]     seq_mark;
  logic [63:0]    up_tdata;
  logic           up_tvalid;
  logic           up_tlast;
  logic           up_tready = 1'b1;
  logic           ring_in_valid = 1'b0;
  logic [7:0]     ring_in_data  = 8'd0;
  logic           ring_out_valid;
  logic [7:0]     ring_out_data;
  logic [19:0]    scan_out;

  ribble_sce #(
    .N_TERMS (N_TERMS)
  ) dut (
    .pod0_lane      (34'd0),
    .fwd_clk0       (1'b0),
    .fwd_rst_n0     (1'b1),
    .pod1_lane      (34'd0),
    .fwd_clk1       (1'b0),
    .fwd_rst_n1     (1'b1),
    .pod2_lane      (34'd0),
    .fwd_clk2       (1'b0),
    .fwd_rst_n2     (1'b1),
    .pod3_lane      (34'd0),
    .fwd_clk3       (1'b0),
    .fwd_rst_n3     (1'b1),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  int errors       = 0;
  int checked_words = 0;
  int checked_beats = 0;
  int checked_reads = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Trigger sequencer: term 1 of each slot marks it two cycles later
  // ---------------------------------------------------------------------------

  logic [7:0] mark_delay1 = '0;
  logic [7:0] mark_delay2 = '0;

  always @(posedge core_clk) begin
    for (int pod = 0; pod < 4; pod++) begin
      for (int slot = 0; slot < 2; slot++) begin
        mark_delay1[2*pod+slot] <= seq_hit[2*H*pod + H*slot + 1];
      end
    end
    mark_delay2 <= mark_delay1;
  end

  assign seq_mark = mark_delay2;

  // ---------------------------------------------------------------------------
  // Pair feed into the stand-ins
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  valid;
    logic [1:0]  keep;
    logic [1:0]  mark;
    logic [33:0] state0;
    logic [33:0] state1;
  } pair_t;

  pair_t pair_queue [4][$];
  pair_t current [4];
  int    serial [4];

  // A marked bubble of pod 0 on the last pair before the arm (1) or on the
  // first pair of the acquisition (2), found from cfg_run of the design.
  int   boundary_mark = 0;
  logic run_before    = 1'b0;
  int   run_cycles    = 0;

  always @(negedge core_clk) begin
    for (int pod = 0; pod < 4; pod++) begin
      current[pod] = '0;
      if (pair_queue[pod].size() > 0) begin
        current[pod] = pair_queue[pod].pop_front();
      end
    end
    run_cycles = (dut.cfg_run[0] && run_before) ? run_cycles + 1 : 0;
    if (boundary_mark != 0 && dut.cfg_run[0] && run_cycles == boundary_mark - 1) begin
      pair_queue[0].push_front(current[0]);
      current[0]      = '0;
      current[0].mark = 2'b01;
      boundary_mark   = 0;
    end
    run_before = dut.cfg_run[0];
    dut.u_pod0.feed_valid  = current[0].valid;
    dut.u_pod0.feed_keep   = current[0].keep;
    dut.u_pod0.feed_mark   = current[0].mark;
    dut.u_pod0.feed_state0 = current[0].state0;
    dut.u_pod0.feed_state1 = current[0].state1;
    dut.u_pod1.feed_valid  = current[1].valid;
    dut.u_pod1.feed_keep   = current[1].keep;
    dut.u_pod1.feed_mark   = current[1].mark;
    dut.u_pod1.feed_state0 = current[1].state0;
    dut.u_pod1.feed_state1 = current[1].state1;
    dut.u_pod2.feed_valid  = current[2].valid;
    dut.u_pod2.feed_keep   = current[2].keep;
    dut.u_pod2.feed_mark   = current[2].mark;
    dut.u_pod2.feed_state0 = current[2].state0;
    dut.u_pod2.feed_state1 = current[2].state1;
    dut.u_pod3.feed_valid  = current[3].valid;
    dut.u_pod3.feed_keep   = current[3].keep;
    dut.u_pod3.feed_mark   = current[3].mark;
    dut.u_pod3.feed_state0 = current[3].state0;
    dut.u_pod3.feed_state1 = current[3].state1;
  end

  function automatic logic [33:0] next_state(input int pod);
    serial[pod]++;
    return {pod[1:0], 32'(serial[pod])};
  endfunction

  // records: valid and kept states; marks may fall on any slot
  task automatic push_pair(input int pod, input logic [1:0] records, input logic [1:0] mark,
                           input logic [1:0] valid_only = 2'b00);
    pair_t pair;
    pair.valid  = records | valid_only;
    pair.keep   = records;
    pair.mark   = mark;
    pair.state0 = next_state(pod);
    pair.state1 = next_state(pod);
    pair_queue[pod].push_back(pair);
  endtask

  task automatic push_records(input int pod, input int count);
    while (count > 0) begin
      if (count >= 2) begin
        push_pair(pod, 2'b11, 2'b00);
        count -= 2;
      end else begin
        push_pair(pod, 2'b01, 2'b00);
        count -= 1;
      end
    end
  endtask

  task automatic push_random(input int pod, input int pairs, input int mark_permille);
    for (int i = 0; i < pairs; i++) begin
      logic [1:0] records;
      logic [1:0] mark;
      records = 2'($urandom_range(0, 3));
      mark[0] = ($urandom_range(0, 999) < mark_permille);
      mark[1] = ($urandom_range(0, 999) < mark_permille);
      push_pair(pod, records, mark, 2'($urandom_range(0, 3)));
    end
  endtask

  task automatic wait_drain();
    while (pair_queue[0].size() + pair_queue[1].size() + pair_queue[2].size()
           + pair_queue[3].size() != 0) begin
      @(posedge core_clk);
    end
    repeat (12) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model of the acquisition sequence
  // ---------------------------------------------------------------------------

  int          model_mode = 0;
  int          model_state [4];
  int          model_index [4];
  int          model_count [4];
  bit          model_wrapped [4];
  bit          model_triggered [4];
  bit          model_marked [4];
  int          model_trigger_address [4];
  int          model_post [4];
  int          model_post_setting [4];
  bit          model_pending [4];
  logic [63:0] model_memory [4][8192];

  function automatic int depth_of(input int mode);
    return (mode == 1) ? 4096 : (mode == 2) ? 8192 : 2048;
  endfunction

  function automatic bit pod_active(input int mode, input int pod);
    return (mode == 0) || (mode == 1 && pod % 2 == 0) || (mode == 2 && pod == 0);
  endfunction

  function automatic int pair_of(input int mode, input int pod, input int index);
    return (mode == 2) ? index / 512 : 4 * pod + index / 512;
  endfunction

  function automatic void model_arm(input int pod);
    int depth = depth_of(model_mode);
    model_state[pod]           = ARMED;
    model_index[pod]           = 0;
    model_count[pod]           = 0;
    model_wrapped[pod]         = 0;
    model_triggered[pod]       = 0;
    model_marked[pod]          = 0;
    model_trigger_address[pod] = 0;
    model_pending[pod]         = 0;
    model_post[pod]            = (model_post_setting[pod] > depth - 1) ? depth - 1 : model_post_setting[pod];
  endfunction

  function automatic void model_pair(input int pod, input logic [1:0] records,
                                     input logic [1:0] mark, input logic [127:0] data);
    int depth = depth_of(model_mode);
    for (int slot = 0; slot < 2; slot++) begin
      if (model_state[pod] == STOPPED) begin
        return;
      end
      // MARKED: a mark that makes the pending trigger or the trigger record
      if (model_state[pod] == ARMED && mark[slot]) begin
        model_marked[pod] = 1;
      end
      if (records[slot]) begin
        logic [63:0] record;
        bit          trigger;
        trigger = (model_state[pod] == ARMED) && (model_pending[pod] || mark[slot]);
        record  = slot ? data[127:64] : data[63:0];
        if (record[63]) begin
          fail("stand-in record carries TRIGGER");
        end
        record[63] = trigger;
        model_memory[pod][model_index[pod]] = record;
        if (trigger) begin
          model_triggered[pod]       = 1;
          model_trigger_address[pod] = model_index[pod];
          model_pending[pod]         = 0;
          model_state[pod]           = (model_post[pod] == 0) ? STOPPED : TRIGGERED;
        end else if (model_state[pod] == TRIGGERED) begin
          model_post[pod]--;
          if (model_post[pod] == 0) begin
            model_state[pod] = STOPPED;
          end
        end
        model_index[pod] = (model_index[pod] + 1) % depth;
        if (model_count[pod] < depth) begin
          model_count[pod]++;
        end
        if (model_index[pod] == 0) begin
          model_wrapped[pod] = 1;
        end
      end else if (model_state[pod] == ARMED && mark[slot]) begin
        model_pending[pod] = 1;
      end
    end
  endfunction

  // P4 of each stand-in, for pairs of a running acquisition
  always @(posedge core_clk) begin
    if (dut.u_pod0.p4_run) model_pair(0, dut.u_pod0.rec_valid, dut.u_pod0.p4_mark, dut.u_pod0.rec_data);
    if (dut.u_pod1.p4_run) model_pair(1, dut.u_pod1.rec_valid, dut.u_pod1.p4_mark, dut.u_pod1.rec_data);
    if (dut.u_pod2.p4_run) model_pair(2, dut.u_pod2.rec_valid, dut.u_pod2.p4_mark, dut.u_pod2.rec_data);
    if (dut.u_pod3.p4_run) model_pair(3, dut.u_pod3.rec_valid, dut.u_pod3.p4_mark, dut.u_pod3.rec_data);
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  logic [7:0] ring_received [$];
  int         ring_run = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_received.push_back(ring_out_data);
      ring_run++;
    end else begin
      if (ring_run % 8 != 0) begin
        fail($sformatf("ring frame left in %0d bytes, not 8", ring_run));
      end
      ring_run = 0;
    end
  end

  task automatic ring_send(input logic [7:0] frame [8], input bit gaps);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (gaps) begin
        repeat ($urandom_range(0, 2)) begin
          ring_in_valid = 1'b0;
          @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic ring_receive(output logic [7:0] frame [8]);
    int waited = 0;
    while (ring_received.size() < 8) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail("no frame back from the ring node");
        for (int i = 0; i < 8; i++) frame[i] = 8'hxx;
        return;
      end
    end
    for (int i = 0; i < 8; i++) begin
      frame[i] = ring_received.pop_front();
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [7:0] frame [8];
    logic [7:0] answer [8];
    frame = '{8'h5C, {7'd0, write}, address[15:8], address[7:0],
              data[31:24], data[23:16], data[15:8], data[7:0]};
    ring_send(frame, 1'b1);
    ring_receive(answer);
    if (answer[0] !== 8'h5C || answer[1] !== {1'b1, 6'd0, write}
        || answer[2] !== address[15:8] || answer[3] !== address[7:0]) begin
      fail($sformatf("ring answer header %h %h %h %h", answer[0], answer[1], answer[2], answer[3]));
    end
    read_data = {answer[4], answer[5], answer[6], answer[7]};
    if (write && read_data !== data) begin
      fail("ring write frame came back with changed data");
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    checked_reads++;
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
    end
  endtask

  task automatic command(input int op, input int pod);
    write_register(ADDRESS_COMMAND, 32'(op * 4 + pod));
  endtask

  task automatic expect_status(input logic [31:0] expected);
    expect_register(ADDRESS_STATUS, expected, "STATUS");
    write_register(ADDRESS_STATUS, 32'h70);
  endtask

  task automatic set_post_trigger(input int pod, input int value);
    write_register(16'h0103 + 16'(pod * 16), 32'(value));
    model_post_setting[pod] = value;
  endtask

  task automatic set_mode(input int mode);
    write_register(ADDRESS_CONFIG, 32'(mode));
    model_mode = mode;
    for (int pod = 0; pod < 4; pod++) begin
      model_count[pod]           = 0;
      model_wrapped[pod]         = 0;
      model_triggered[pod]       = 0;
      model_marked[pod]          = 0;
      model_trigger_address[pod] = 0;
    end
  endtask

  task automatic arm(input int pod);
    model_arm(pod);
    command(OP_ARM, pod);
  endtask

  task automatic stop(input int pod);
    command(OP_STOP, pod);
    model_state[pod] = STOPPED;
  endtask

  // ---------------------------------------------------------------------------
  // Upload sink
  // ---------------------------------------------------------------------------

  logic [64:0] beats [$];
  int          ready_mode = 0;
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;

  always @(negedge core_clk) begin
    case (ready_mode)
      0:       up_tready = 1'b1;
      1:       up_tready = ($urandom_range(0, 1) == 1);
      default: up_tready = 1'b0;
    endcase
  end

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({up_tvalid, up_tlast, up_tdata, ring_out_valid, ring_out_data, scan_out})) begin
      fail("unknown value on an output after reset");
    end
    if (core_rst_n) begin
      if (held_valid && !(up_tvalid && {up_tlast, up_tdata} === held_beat)) begin
        fail("upload beat changed while up_tready was low");
      end
      if (up_tvalid && up_tready) begin
        beats.push_back({up_tlast, up_tdata});
      end
      held_valid = up_tvalid && !up_tready;
      held_beat  = {up_tlast, up_tdata};
    end
  end

  task automatic check_status_registers(input int pod);
    logic [31:0] state_word;
    state_word = {27'd0, model_marked[pod], model_triggered[pod], model_wrapped[pod],
                  2'(model_state[pod])};
    expect_register(16'h0100 + 16'(pod * 16), state_word, $sformatf("POD_STATE %0d", pod));
    expect_register(16'h0101 + 16'(pod * 16), 32'(model_trigger_address[pod]),
                    $sformatf("TRIGGER_ADDRESS %0d", pod));
    expect_register(16'h0102 + 16'(pod * 16), 32'(model_count[pod]),
                    $sformatf("RECORD_COUNT %0d", pod));
  endtask

  task automatic upload_and_check(input int pod, input int mode_of_ready);
    int depth = depth_of(model_mode);
    int start = model_wrapped[pod] ? model_index[pod] : 0;
    int length = model_count[pod];
    int waited = 0;
    ready_mode = mode_of_ready;
    beats.delete();
    command(OP_UPLOAD, pod);
    while (beats.size() == 0 || !beats[beats.size()-1][64]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * length + 2000) begin
        fail($sformatf("upload of pod %0d did not end, %0d beats", pod, beats.size()));
        break;
      end
    end
    if (beats.size() != length) begin
      fail($sformatf("upload of pod %0d gave %0d beats, expected %0d", pod, beats.size(), length));
    end
    for (int i = 0; i < beats.size() && i < length; i++) begin
      logic [64:0] expected;
      expected = {i == length - 1, model_memory[pod][(start + i) % depth]};
      checked_beats++;
      if (beats[i] !== expected) begin
        fail($sformatf("pod %0d beat %0d is %h, expected %h", pod, i, beats[i], expected));
        break;
      end
    end
    ready_mode = 0;
    repeat (4) @(posedge core_clk);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after upload");
  endtask

  task automatic expect_refused_upload(input int pod);
    beats.delete();
    command(OP_UPLOAD, pod);
    repeat (300) @(posedge core_clk);
    if (beats.size() != 0 || up_tvalid) begin
      fail($sformatf("refused upload of pod %0d sent a beat", pod));
    end
    expect_status(UPLOAD_REFUSED);
  endtask

  // ---------------------------------------------------------------------------
  // SRAM contents by store index
  // ---------------------------------------------------------------------------

  logic [7:0]  peek_address = '0;
  logic [63:0] peek_even [16];
  logic [63:0] peek_odd [16];

  for (genvar pair = 0; pair < 16; pair++) begin : g_peek
    assign peek_even[pair] = dut.u_store.g_pair[pair].u_pair.u_sram_even.u_macro.memory[peek_address];
    assign peek_odd[pair]  = dut.u_store.g_pair[pair].u_pair.u_sram_odd.u_macro.memory[peek_address];
  end

  task automatic check_mapping(input int pod);
    int stored = model_wrapped[pod] ? depth_of(model_mode) : model_index[pod];
    for (int index = 0; index < stored; index++) begin
      int          pair = pair_of(model_mode, pod, index);
      logic [63:0] word;
      peek_address = 8'(index / 2);
      #1;
      word = (index % 2) ? peek_odd[pair] : peek_even[pair];
      checked_words++;
      if (word !== model_memory[pod][index]) begin
        fail($sformatf("pod %0d index %0d: pair %0d SRAM %0d address %0d holds %h, expected %h",
                       pod, index, pair, index % 2, index / 2, word, model_memory[pod][index]));
        break;
      end
    end
  endtask

  task automatic check_acquisition(input int pod);
    if (model_state[pod] != STOPPED) begin
      stop(pod);
    end
    check_status_registers(pod);
    check_mapping(pod);
    upload_and_check(pod, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_ring();
    logic [7:0]  frame [8];
    logic [7:0]  answer [8];
    logic [31:0] value;

    expect_register(ADDRESS_ID, 32'h5253_4345, "ID");
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS");
    expect_register(ADDRESS_COMMAND, 32'h0, "COMMAND");
    expect_register(16'h0004, 32'h1, "REVISION");
    expect_register(16'h0005, 32'h0, "unused 0x0005");
    expect_register(16'h0134, 32'h0, "unused 0x0134");
    expect_register(16'h0200, 32'h0, "unused 0x0200");

    // top and pod registers
    set_post_trigger(1, 32'h1234);
    expect_register(16'h0113, 32'h1234, "POST_TRIGGER 1");
    write_register(16'h0123, 32'hFFFF_FFFF);
    expect_register(16'h0123, 32'h1FFF, "POST_TRIGGER 2");
    write_register(16'h1235, 32'hCAFE_F00D);
    write_register(16'h1035, 32'h0000_0035);
    write_register(16'h13FF, 32'h8765_4321);
    expect_register(16'h1235, 32'hCAFE_F00D, "pod 2 register 0x35");
    expect_register(16'h1035, 32'h0000_0035, "pod 0 register 0x35");
    expect_register(16'h13FF, 32'h8765_4321, "pod 3 register 0xFF");
    expect_register(16'h1135, 32'h0, "pod 1 register 0x35");

    // frames for other nodes and served frames pass unchanged
    for (int i = 0; i < 3; i++) begin
      frame = '{8'h3A, 8'h01, 8'h00, 8'h01, 8'h12, 8'h34, 8'h56, 8'h78};
      if (i == 1) frame[0] = 8'h5D;
      if (i == 2) frame = '{8'h5C, 8'h81, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h02};
      ring_send(frame, 1'b1);
      ring_receive(answer);
      if (answer != frame) begin
        fail($sformatf("frame %0d for another node changed", i));
      end
    end
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after a served frame");

    // bytes sent while the node holds a frame are dropped
    frame = '{8'h5C, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(frame, 1'b0);
    ring_send('{8'h5C, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h02}, 1'b0);
    ring_receive(answer);
    if ({answer[4], answer[5], answer[6], answer[7]} !== 32'h5253_4345) begin
      fail("read answer spoiled by bytes sent while the node held it");
    end
    repeat (20) @(posedge ring_clk);
    if (ring_received.size() != 0) begin
      fail("bytes sent while the node held a frame came out");
    end
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after dropped bytes");

    // sticky status bits clear by writing 1
    write_register(ADDRESS_CONFIG, 32'h3);
    read_register(ADDRESS_STATUS, value);
    if (value !== CONFIG_REFUSED) fail($sformatf("STATUS %h after MODE 3", value));
    write_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, CONFIG_REFUSED, "STATUS after writing 0");
    write_register(ADDRESS_STATUS, CONFIG_REFUSED);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after clearing");
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after MODE 3");
  endtask

  task automatic test_commands();
    // an empty pod is refused and stays usable
    expect_refused_upload(0);
    set_post_trigger(0, 100);
    arm(0);
    check_status_registers(0);
    arm(0);
    expect_status(ARM_REFUSED);
    command(OP_UPLOAD, 0);
    expect_status(UPLOAD_REFUSED);
    write_register(ADDRESS_CONFIG, 32'h1);
    expect_status(CONFIG_REFUSED);
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after refusal");
    stop(0);
    check_status_registers(0);
    expect_refused_upload(0);
    stop(0);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after STOP of a stopped pod");
    arm(0);
    push_records(0, 37);
    wait_drain();
    check_acquisition(0);

    // requests that meet an upload
    arm(1);
    push_records(1, 300);
    wait_drain();
    stop(1);
    ready_mode = 2;
    beats.delete();
    command(OP_UPLOAD, 1);
    expect_register(ADDRESS_STATUS, UPLOAD_BUSY, "STATUS during upload");
    command(OP_ARM, 1);
    command(OP_UPLOAD, 0);
    write_register(ADDRESS_CONFIG, 32'h2);
    expect_register(ADDRESS_STATUS, UPLOAD_BUSY | ARM_REFUSED | UPLOAD_REFUSED | CONFIG_REFUSED,
                    "STATUS after requests during upload");
    write_register(ADDRESS_STATUS, 32'h70);
    arm(2);
    stop(2);
    expect_register(ADDRESS_STATUS, UPLOAD_BUSY, "STATUS after ARM of another pod");
    expect_register(16'h0110, 32'h0, "POD_STATE 1 during upload");
    ready_mode = 1;
    while (beats.size() == 0 || !beats[beats.size()-1][64]) @(posedge core_clk);
    if (beats.size() != 300) fail($sformatf("held upload gave %0d beats", beats.size()));
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i][63:0] !== model_memory[1][i]) begin
        fail($sformatf("held upload beat %0d differs", i));
        break;
      end
    end
    ready_mode = 0;
    repeat (4) @(posedge core_clk);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after held upload");

    // inactive pods in x2 and x4
    set_mode(1);
    arm(1);
    model_state[1] = STOPPED;
    expect_status(ARM_REFUSED);
    arm(3);
    model_state[3] = STOPPED;
    expect_status(ARM_REFUSED);
    expect_refused_upload(1);
    set_mode(2);
    arm(2);
    model_state[2] = STOPPED;
    expect_status(ARM_REFUSED);

    // an accepted CONFIG write discards the records
    set_mode(0);
    expect_refused_upload(0);
    expect_refused_upload(1);
    check_status_registers(0);
    check_status_registers(1);
    arm(3);
    push_records(3, 5);
    wait_drain();
    check_acquisition(3);
  endtask

  task automatic test_modes();
    for (int mode = 0; mode < 3; mode++) begin
      set_mode(mode);
      for (int pod = 0; pod < 4; pod++) begin
        if (pod_active(mode, pod)) begin
          set_post_trigger(pod, 5);
          arm(pod);
        end
      end
      for (int pod = 0; pod < 4; pod++) begin
        if (pod_active(mode, pod)) begin
          // pods 0 and 2 wrap, the others fill part of the store
          push_random(pod, (pod % 2 == 0) ? depth_of(mode) * 3 / 2 + 10 * pod : 700, 0);
        end
      end
      wait_drain();
      for (int pod = 0; pod < 4; pod++) begin
        if (pod_active(mode, pod)) begin
          check_acquisition(pod);
        end
      end
    end
  endtask

  task automatic test_trigger();
    logic [1:0] records [5] = '{2'b11, 2'b11, 2'b10, 2'b01, 2'b00};
    set_mode(0);

    // a mark on each slot of pairs with 0, 1 and 2 records, and on a bubble
    for (int shape = 0; shape < 5; shape++) begin
      for (int slot = 0; slot < 2; slot++) begin
        set_post_trigger(0, 3);
        arm(0);
        push_records(0, 9);
        push_pair(0, records[shape], 2'(1 << slot));
        repeat (2) push_pair(0, 2'b00, 2'b00);
        push_records(0, 8);
        wait_drain();
        if (!model_triggered[0]) fail("model did not trigger");
        check_acquisition(0);
      end
    end
    arm(0);
    push_records(0, 4);
    repeat (3) push_pair(0, 2'b00, 2'b00);
    push_pair(0, 2'b00, 2'b00, 2'b11);
    push_pair(0, 2'b00, 2'b01, 2'b01);
    push_pair(0, 2'b00, 2'b00, 2'b10);
    push_pair(0, 2'b10, 2'b00, 2'b01);
    push_records(0, 8);
    wait_drain();
    check_acquisition(0);

    // marks before the arm and after the trigger are ignored
    push_pair(0, 2'b11, 2'b11);
    push_pair(0, 2'b00, 2'b00);
    arm(0);
    set_post_trigger(0, 2);
    push_records(0, 6);
    push_pair(0, 2'b11, 2'b01);
    push_pair(0, 2'b11, 2'b11);
    push_pair(0, 2'b11, 2'b11);
    wait_drain();
    check_acquisition(0);

    // a mark on the last pair before the arm, then on the first pair after it
    for (int boundary = 1; boundary <= 2; boundary++) begin
      set_post_trigger(0, 3);
      boundary_mark = boundary;
      arm(0);
      push_records(0, 12);
      wait_drain();
      if (model_triggered[0] != (boundary == 2)) fail("bench: boundary mark not placed");
      check_acquisition(0);
    end

    // random marks in every pod
    for (int round = 0; round < 3; round++) begin
      for (int pod = 0; pod < 4; pod++) begin
        set_post_trigger(pod, $urandom_range(0, 600));
        arm(pod);
        push_random(pod, $urandom_range(200, 1500), 2);
      end
      wait_drain();
      for (int pod = 0; pod < 4; pod++) begin
        check_acquisition(pod);
      end
    end
  endtask

  task automatic test_indices();
    set_mode(0);

    // two records that cross from one pair into the next at index 511
    set_post_trigger(1, 4);
    arm(1);
    push_records(1, 511);
    push_pair(1, 2'b11, 2'b01);
    push_records(1, 10);
    wait_drain();
    if (model_trigger_address[1] != 511) fail("bench: trigger not at 511");
    check_acquisition(1);

    // the same at the end of the store, where the index wraps to 0
    set_post_trigger(2, 0);
    arm(2);
    push_records(2, 2047);
    push_pair(2, 2'b11, 2'b01);
    push_records(2, 4);
    wait_drain();
    if (model_trigger_address[2] != 2047 || model_count[2] != 2048) fail("bench: trigger not at 2047");
    check_acquisition(2);

    set_post_trigger(3, 1);
    arm(3);
    push_records(3, 2046);
    push_pair(3, 2'b11, 2'b10);
    push_pair(3, 2'b11, 2'b00);
    wait_drain();
    check_acquisition(3);

    set_mode(1);
    set_post_trigger(2, 2);
    arm(2);
    push_records(2, 1535);
    push_pair(2, 2'b11, 2'b01);
    push_records(2, 6);
    wait_drain();
    check_acquisition(2);
  endtask

  task automatic test_post_trigger();
    // post-trigger 0 with the trigger record first in its pair
    set_mode(0);
    set_post_trigger(0, 0);
    arm(0);
    push_records(0, 20);
    push_pair(0, 2'b11, 2'b01);
    push_records(0, 20);
    wait_drain();
    if (model_count[0] != 21) fail("bench: post-trigger 0 count");
    check_acquisition(0);

    // depth - 1 records after the trigger, with a setting above the depth
    for (int mode = 0; mode < 3; mode++) begin
      int depth = depth_of(mode);
      set_mode(mode);
      set_post_trigger(0, (mode == 0) ? 8191 : depth - 1);
      arm(0);
      push_records(0, 100);
      push_pair(0, 2'b11, 2'b10);
      push_records(0, depth + 50);
      wait_drain();
      if (model_trigger_address[0] != 101) fail("bench: trigger address");
      check_acquisition(0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    static string test_name = "all";
    void'($value$plusargs("test=%s", test_name));
    for (int pod = 0; pod < 4; pod++) begin
      model_state[pod]        = STOPPED;
      model_post_setting[pod] = 0;
      serial[pod]             = 0;
    end

    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "ring":     test_ring();
      "commands": test_commands();
      "modes":    test_modes();
      "trigger":  test_trigger();
      "indices":  test_indices();
      "post":     test_post_trigger();
      default: begin
        test_ring();
        test_commands();
        test_modes();
        test_trigger();
        test_indices();
        test_post_trigger();
      end
    endcase

    $display("%0t checked %0d register reads, %0d SRAM words, %0d upload beats",
             $time, checked_reads, checked_words, checked_beats);
    if (errors == 0) begin
      $display("TOP UNIT %s PASS", test_name);
    end else begin
      $display("TOP UNIT %s FAIL, %0d errors", test_name, errors);
      $error("top unit bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TOP UNIT FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
