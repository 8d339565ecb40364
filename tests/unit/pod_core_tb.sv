// ============================================================================
// pod_core_tb.sv : unit bench of the pod core pipeline
// ============================================================================

module pod_core_tb;

  localparam int N_TERMS = 16;
  localparam int H = N_TERMS + 2;
  localparam logic [23:0] COUNT_MAX = '1;

  // --------------------------------------------------------------------------
  // Clock, ports and DUT
  // --------------------------------------------------------------------------

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               cfg_wr = 1'b0;
  logic [7:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic [31:0]        cfg_rdata;
  logic               cfg_arm = 1'b0;
  logic               cfg_run = 1'b0;
  logic [2*H-1:0]     hit;
  logic [1:0]         rec_valid;
  logic [127:0]       rec_data;
  logic [3:0]         scan_out;

  always #0.4705 core_clk = ~core_clk;

  ribble_pod #(
    .N_TERMS (N_TERMS)
  ) dut (
    .lane       (34'd0),
    .fwd_clk    (1'b0),
    .fwd_rst_n  (1'b0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_wr     (cfg_wr),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_arm    (cfg_arm),
    .cfg_run    (cfg_run),
    .hit        (hit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // The front end stands still, and the bench drives the P0 register in its
  // place, so every pair enters the core in a known cycle.
  logic [1:0]         drive_valid = '0;
  logic [33:0]        drive_state0 = '0;
  logic [33:0]        drive_state1 = '0;
  logic               drive_lost = 1'b0;

  initial begin
    force dut.p0_valid  = drive_valid;
    force dut.p0_state0 = drive_state0;
    force dut.p0_state1 = drive_state1;
    force dut.p0_lost   = drive_lost;
  end

  int cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Configuration mirror
  // --------------------------------------------------------------------------

  logic [33:0]        model_value [N_TERMS];
  logic [33:0]        model_mask [N_TERMS];
  logic [33:0]        model_edge [N_TERMS];
  logic [33:0]        model_any [N_TERMS];
  logic [31:0]        model_low [2];
  logic [31:0]        model_high [2];
  logic               model_outside [2];
  logic [5:0]         model_capture;
  logic [H-1:0]       model_store_any;
  logic               model_store_every;
  logic [H-1:0]       model_store_all;
  logic [23:0]        model_compare;
  logic [12:0]        model_markers;

  function automatic void clear_mirror();
    for (int j = 0; j < N_TERMS; j++) begin
      model_value[j] = '0;
      model_mask[j]  = '0;
      model_edge[j]  = '0;
      model_any[j]   = '0;
    end
    for (int r = 0; r < 2; r++) begin
      model_low[r]     = '0;
      model_high[r]    = '0;
      model_outside[r] = 1'b0;
    end
    model_capture     = '0;
    model_store_any   = '0;
    model_store_every = 1'b0;
    model_store_all   = '0;
    model_compare     = '0;
    model_markers     = '0;
  endfunction

  // Value that a register reads back after a write of data
  function automatic logic [31:0] read_value(logic [7:0] address, logic [31:0] data);
    int term;
    term = address[6:3];
    if (!address[7]) begin
      if (term >= N_TERMS) return '0;
      return address[0] ? (data & 32'h3) : data;
    end
    case (address)
      8'h80, 8'h81, 8'h84, 8'h85 : return data;
      8'h82, 8'h86               : return data & 32'h1;
      8'h88                      : return data & 32'h3F;
      8'h89                      : return data & (32'h8000_0000 | ((32'd1 << H) - 1));
      8'h8A                      : return data & ((32'd1 << H) - 1);
      8'h8B                      : return data & 32'hFF_FFFF;
      8'h8C                      : return data & 32'h1F1F;
      8'h8F                      : return N_TERMS;
      default                    : return '0;
    endcase
  endfunction

  function automatic void update_mirror(logic [7:0] address, logic [31:0] data);
    int term;
    logic [31:0] value;
    term  = address[6:3];
    value = read_value(address, data);
    if (!address[7]) begin
      if (term < N_TERMS) begin
        case (address[2:0])
          3'd0 : model_value[term][31:0]  = value;
          3'd1 : model_value[term][33:32] = value[1:0];
          3'd2 : model_mask[term][31:0]   = value;
          3'd3 : model_mask[term][33:32]  = value[1:0];
          3'd4 : model_edge[term][31:0]   = value;
          3'd5 : model_edge[term][33:32]  = value[1:0];
          3'd6 : model_any[term][31:0]    = value;
          3'd7 : model_any[term][33:32]   = value[1:0];
        endcase
      end
    end else begin
      case (address)
        8'h80 : model_low[0]      = value;
        8'h81 : model_high[0]     = value;
        8'h82 : model_outside[0]  = value[0];
        8'h84 : model_low[1]      = value;
        8'h85 : model_high[1]     = value;
        8'h86 : model_outside[1]  = value[0];
        8'h88 : model_capture     = value[5:0];
        8'h89 : begin
          model_store_any   = value[H-1:0];
          model_store_every = value[31];
        end
        8'h8A : model_store_all   = value[H-1:0];
        8'h8B : model_compare     = value[23:0];
        8'h8C : model_markers     = value[12:0];
        default : ;
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [33:0]        model_last;
  logic               model_has_previous;
  logic [23:0]        model_count;
  logic               model_lost_pending;

  function automatic logic pattern_hit(int term, logic [33:0] state, logic [33:0] previous, logic has_previous);
    for (int c = 0; c < 34; c++) begin
      if (model_mask[term][c]) begin
        if (!model_edge[term][c]) begin
          if (state[c] != model_value[term][c]) return 1'b0;
        end else begin
          if (!has_previous) return 1'b0;
          if (state[c] == previous[c]) return 1'b0;
          if (!model_any[term][c] && state[c] != model_value[term][c]) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [H-1:0] state_hits(logic [33:0] state, logic [33:0] previous, logic has_previous);
    logic [H-1:0] result;
    for (int j = 0; j < N_TERMS; j++) begin
      result[j] = pattern_hit(j, state, previous, has_previous);
    end
    for (int r = 0; r < 2; r++) begin
      result[N_TERMS+r] = ((state[31:0] >= model_low[r]) && (state[31:0] <= model_high[r])) ^ model_outside[r];
    end
    return result;
  endfunction

  function automatic logic marker(logic [H-1:0] hits, logic enable, logic [3:0] term);
    if (!enable || term >= N_TERMS) return 1'b0;
    return hits[term];
  endfunction

  // One pair through the model: hits and records with their valid bits
  function automatic void model_pair(
    input  logic [1:0]     valid,
    input  logic [33:0]    state0,
    input  logic [33:0]    state1,
    input  logic           lost,
    input  logic           first,
    input  logic           run,
    output logic [2*H-1:0] hits,
    output logic [1:0]     keep,
    output logic [127:0]   records
  );
    logic [33:0] state [2];
    logic [H-1:0] slot_hits;
    logic rule;
    logic forced;
    logic lost_flag;

    state[0] = state0;
    state[1] = state1;
    if (first) begin
      model_has_previous = 1'b0;
      model_count        = '0;
      model_lost_pending = 1'b0;
    end
    if (run && lost) model_lost_pending = 1'b1;
    hits    = '0;
    keep    = '0;
    records = '0;

    for (int s = 0; s < 2; s++) begin
      if (valid[s]) begin
        slot_hits = state_hits(state[s], model_last, model_has_previous);
        hits[s*H +: H] = slot_hits;
        model_last         = state[s];
        model_has_previous = 1'b1;
        if (run) begin
          rule = model_store_every || (|(slot_hits & model_store_any))
              || (model_store_all != 0 && (&(slot_hits | ~model_store_all)));
          forced = !rule && model_compare != 0 && model_count >= model_compare;
          if (rule || forced) begin
            lost_flag = model_lost_pending;
            model_lost_pending = 1'b0;
            keep[s] = 1'b1;
            records[s*64 +: 64] = {1'b0,
                                   marker(slot_hits, model_markers[4], model_markers[3:0]),
                                   marker(slot_hits, model_markers[12], model_markers[11:8]),
                                   forced, lost_flag, s[0], model_count, state[s]};
            model_count = '0;
          end else if (model_count != COUNT_MAX) begin
            model_count = model_count + 24'd1;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Driver and checker
  // --------------------------------------------------------------------------

  logic [2*H-1:0]     expect_hit [int];
  logic [1:0]         expect_keep [int];
  logic [127:0]       expect_record [int];
  logic [2*H-1:0]     seen_hit [int];
  logic [63:0]        seen_records [$];
  logic               drive_arm = 1'b0;
  logic               drive_run = 1'b0;
  logic               previous_arm = 1'b0;
  logic               previous_run = 1'b0;
  int                 errors = 0;
  int                 checked_hits = 0;
  int                 checked_records = 0;
  string              test_name = "reset";

  task automatic check_outputs();
    if (expect_hit.exists(cycle)) begin
      seen_hit[cycle] = hit;
      checked_hits++;
      if (hit !== expect_hit[cycle]) begin
        errors++;
        $error("%s: cycle %0d hit %h, expected %h", test_name, cycle, hit, expect_hit[cycle]);
      end
      expect_hit.delete(cycle);
    end
    if (expect_keep.exists(cycle)) begin
      if (rec_valid !== expect_keep[cycle]) begin
        errors++;
        $error("%s: cycle %0d rec_valid %b, expected %b", test_name, cycle, rec_valid, expect_keep[cycle]);
      end
      for (int s = 0; s < 2; s++) begin
        if (expect_keep[cycle][s] && rec_valid[s]) begin
          seen_records.push_back(rec_data[s*64 +: 64]);
          checked_records++;
          if (rec_data[s*64 +: 64] !== expect_record[cycle][s*64 +: 64]) begin
            errors++;
            $error("%s: cycle %0d slot %0d record %h, expected %h", test_name, cycle, s,
                   rec_data[s*64 +: 64], expect_record[cycle][s*64 +: 64]);
          end
        end
      end
      expect_keep.delete(cycle);
      expect_record.delete(cycle);
    end
  endtask

  always @(negedge core_clk) begin
    check_outputs();
  end

  // The model takes each pair at the edge that moves it into P1
  always @(posedge core_clk) begin
    logic [2*H-1:0] hits;
    logic [1:0] keep;
    logic [127:0] records;
    if (core_rst_n) begin
      model_pair(drive_valid, drive_state0, drive_state1, drive_lost, previous_arm, previous_run,
                 hits, keep, records);
      expect_hit[cycle + 2]    = hits;
      expect_keep[cycle + 4]   = keep;
      expect_record[cycle + 4] = records;
    end
    previous_arm = cfg_arm;
    previous_run = cfg_run;
  end

  // One core cycle with a pair in P0
  task automatic pair(logic [1:0] valid, logic [33:0] state0, logic [33:0] state1, logic lost = 1'b0);
    @(negedge core_clk);
    drive_valid  = valid;
    drive_state0 = state0;
    drive_state1 = state1;
    drive_lost   = lost;
    cfg_arm      = drive_arm;
    cfg_run      = drive_run;
    drive_arm    = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) pair(2'b00, 34'd0, 34'd0);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    @(negedge core_clk);
    cfg_wr    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    idle(1);
    cfg_wr = 1'b0;
    update_mirror(address, data);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    cfg_addr = address;
    idle(3);
    data = cfg_rdata;
  endtask

  // Settle: configuration takes two cycles, the compare thresholds one more
  task automatic settle();
    idle(4);
  endtask

  // The pod registers cfg_arm, so the pair after this call is the first
  task automatic arm();
    drive_arm = 1'b1;
    drive_run = 1'b1;
    idle(1);
  endtask

  task automatic stop();
    drive_run = 1'b0;
  endtask

  task automatic drain();
    idle(6);
  endtask

  task automatic core_reset();
    drive_run = 1'b0;
    idle(6);
    core_rst_n = 1'b0;
    idle(6);
    core_rst_n = 1'b1;
    clear_mirror();
    model_has_previous = 1'b0;
    model_count        = '0;
    model_lost_pending = 1'b0;
    expect_hit.delete();
    expect_keep.delete();
    expect_record.delete();
    idle(4);
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      errors++;
      $error("%s: %s", test_name, message);
    end
  endtask

  // A term on lane 5: rising for 0, falling for 1, any change for 2, level
  // high for 3, and term 4 with nothing masked.
  task automatic lane5_terms();
    write_register(8'h02, 32'h20);
    write_register(8'h04, 32'h20);
    write_register(8'h00, 32'h20);
    write_register(8'h0A, 32'h20);
    write_register(8'h0C, 32'h20);
    write_register(8'h12, 32'h20);
    write_register(8'h14, 32'h20);
    write_register(8'h16, 32'h20);
    write_register(8'h1A, 32'h20);
    write_register(8'h18, 32'h20);
    settle();
  endtask

  function automatic logic [33:0] lane5(logic level);
    return 34'(level) << 5;
  endfunction

  // Hits of slot s of the pair driven in cycle c
  function automatic logic [H-1:0] hits_of(int c, int s);
    return seen_hit[c + 2][s*H +: H];
  endfunction

  function automatic logic hit_of(int c, int s, int term);
    logic [H-1:0] hits;
    hits = hits_of(c, s);
    return hits[term];
  endfunction

  // --------------------------------------------------------------------------
  // Register read-back
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written [256];
    test_name = "registers";

    for (int a = 0; a < 256; a++) begin
      written[a] = $urandom();
      write_register(8'(a), written[a]);
    end
    for (int a = 0; a < 256; a++) begin
      read_register(8'(a), data);
      check(data === read_value(8'(a), written[a]),
            $sformatf("address %02h reads %h, expected %h", a, data, read_value(8'(a), written[a])));
    end

    // A write shows two cycles after the strobe, and a read two cycles after the address
    @(negedge core_clk);
    cfg_wr    = 1'b1;
    cfg_addr  = 8'h8B;
    cfg_wdata = 32'h00AB_CDEF;
    @(negedge core_clk);
    cfg_wr = 1'b0;
    check(dut.count_compare === written[8'h8B][23:0], "COUNT_COMPARE changed one cycle after the strobe");
    @(negedge core_clk);
    check(dut.count_compare === 24'hAB_CDEF, "COUNT_COMPARE not written two cycles after the strobe");
    update_mirror(8'h8B, 32'h00AB_CDEF);
    cfg_addr = 8'h8F;
    @(negedge core_clk);
    cfg_addr = 8'h8B;
    @(negedge core_clk);
    check(cfg_rdata === N_TERMS, "POD_ID not read two cycles after its address");
    @(negedge core_clk);
    check(cfg_rdata === 32'h00AB_CDEF, "COUNT_COMPARE not read two cycles after its address");

    core_reset();
    for (int a = 0; a < 256; a++) begin
      read_register(8'(a), data);
      check(data === ((a == 8'h8F) ? N_TERMS : 0), $sformatf("address %02h reads %h after reset", a, data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Edge terms and empty slots
  // --------------------------------------------------------------------------

  // A run of states on lane 5 through one slot or random slots. The rising
  // and falling hits are counted here from the valid states alone.
  task automatic test_edges(string name, int mode);
    logic [1:0] valid;
    logic [1:0] level;
    logic previous;
    logic has_previous;
    int start;
    int rising_expected;
    int falling_expected;
    int rising_seen;
    int falling_seen;
    int open_seen;
    int valid_count;
    test_name = name;
    core_reset();
    lane5_terms();
    start = cycle + 1;
    has_previous = 1'b0;
    rising_expected = 0;
    falling_expected = 0;
    valid_count = 0;
    for (int i = 0; i < 400; i++) begin
      case (mode)
        0       : valid = 2'b01;
        1       : valid = 2'b10;
        default : valid = 2'($urandom_range(0, 3));
      endcase
      level = 2'($urandom());
      for (int s = 0; s < 2; s++) begin
        if (valid[s]) begin
          valid_count++;
          if (has_previous && !previous && level[s]) rising_expected++;
          if (has_previous && previous && !level[s]) falling_expected++;
          previous = level[s];
          has_previous = 1'b1;
        end
      end
      pair(valid, lane5(level[0]), lane5(level[1]));
    end
    drain();
    rising_seen = 0;
    falling_seen = 0;
    open_seen = 0;
    for (int c = start; c < start + 400; c++) begin
      for (int s = 0; s < 2; s++) begin
        rising_seen  += hit_of(c, s, 0);
        falling_seen += hit_of(c, s, 1);
        open_seen    += hit_of(c, s, 4);
      end
    end
    check(rising_seen == rising_expected, $sformatf("%0d rising hits, expected %0d", rising_seen, rising_expected));
    check(falling_seen == falling_expected, $sformatf("%0d falling hits, expected %0d", falling_seen, falling_expected));
    check(open_seen == valid_count, $sformatf("open term hit %0d times for %0d valid states", open_seen, valid_count));
  endtask

  task automatic test_dr1_directed();
    int c;
    test_name = "dr1_directed";
    core_reset();
    lane5_terms();

    // First state after reset, with the channel high
    c = cycle + 1;
    pair(2'b01, lane5(1), lane5(0));
    drain();
    check(hit_of(c, 0, 0) == 1'b0, "rising hit on the first state after reset");
    check(hit_of(c, 0, 2) == 1'b0, "change hit on the first state after reset");
    check(hit_of(c, 0, 3) == 1'b1, "level term missed the first state after reset");

    // Pattern 1, 0 (not qualified), 1: the invalid 0 is no previous state,
    // in an empty pair and as state 0 of the pair of the second 1
    c = cycle + 1;
    pair(2'b01, lane5(1), lane5(0));
    pair(2'b00, lane5(0), lane5(0));
    pair(2'b01, lane5(1), lane5(0));
    pair(2'b10, lane5(0), lane5(1));
    drain();
    check(hits_of(c, 1) == '0 && hits_of(c + 1, 0) == '0 && hits_of(c + 3, 0) == '0,
          "an invalid slot raised a hit");
    check(hit_of(c + 2, 0, 0) == 1'b0, "rising hit through an unqualified 0");
    check(hit_of(c + 3, 1, 0) == 1'b0, "state 1 compared with an invalid state 0");
    check(hit_of(c + 2, 0, 4) == 1'b1, "open term missed a valid state");

    // Edge across a bubble: 0, empty pairs, then 1
    c = cycle + 1;
    pair(2'b10, lane5(1), lane5(0));
    idle(5);
    pair(2'b01, lane5(1), lane5(1));
    drain();
    check(hit_of(c + 6, 0, 0) == 1'b1, "rising edge across a bubble missed");
    check(hits_of(c + 3, 0) == '0 && hits_of(c + 3, 1) == '0, "a bubble raised a hit");

    // State 1 against state 0 of its own pair
    c = cycle + 1;
    pair(2'b11, lane5(0), lane5(1));
    pair(2'b11, lane5(1), lane5(1));
    drain();
    check(hit_of(c, 1, 0) == 1'b1, "rising from state 0 to state 1 missed");
    check(hit_of(c + 1, 0, 0) == 1'b0 && hit_of(c + 1, 1, 0) == 1'b0, "rising hit without a change");

    // First state after arming, with the channel high
    pair(2'b01, lane5(0), lane5(0));
    arm();
    c = cycle + 1;
    pair(2'b01, lane5(1), lane5(0));
    stop();
    drain();
    check(hit_of(c, 0, 0) == 1'b0, "arming left the previous state in place");
    pair(2'b01, lane5(0), lane5(0));
    arm();
    c = cycle + 1;
    pair(2'b11, lane5(1), lane5(0));
    stop();
    drain();
    check(hit_of(c, 0, 0) == 1'b0, "rising hit on the first state after arming");
    check(hit_of(c, 1, 1) == 1'b1, "falling from state 0 after arming missed");
  endtask

  // --------------------------------------------------------------------------
  // Skip count, saturation and forcing
  // --------------------------------------------------------------------------

  // Records kept by term 3 (lane 5 high) only
  task automatic test_skip_count();
    int base;
    test_name = "skip_count";
    core_reset();
    lane5_terms();
    write_register(8'h89, 32'h0000_0008);
    settle();
    arm();
    base = seen_records.size();
    pair(2'b11, lane5(0), lane5(0));
    pair(2'b10, lane5(0), lane5(0));
    pair(2'b01, lane5(0), lane5(0));
    pair(2'b00, lane5(1), lane5(1));
    pair(2'b11, lane5(0), lane5(1));
    pair(2'b11, lane5(1), lane5(0));
    pair(2'b11, lane5(1), lane5(1));
    pair(2'b11, lane5(0), lane5(0));
    pair(2'b01, lane5(1), lane5(0));
    stop();
    drain();
    check(seen_records.size() - base == 5, $sformatf("%0d records, expected 5", seen_records.size() - base));
    if (seen_records.size() - base == 5) begin
      check(seen_records[base][57:34] == 24'd5, "first tag is not 5");
      check(seen_records[base][58] == 1'b1, "first record is not slot 1");
      check(seen_records[base + 1][57:34] == 24'd0, "tag after state 1 is not 0");
      check(seen_records[base + 2][57:34] == 24'd1, "tag of state 0 after a skipped state 1 is not 1");
      check(seen_records[base + 3][57:34] == 24'd0, "tag of a kept state 1 after a kept state 0 is not 0");
      check(seen_records[base + 4][57:34] == 24'd2, "tag after a skipped pair is not 2");
    end
  endtask

  // The top of the count lies 2^24 states away, so the count register and
  // its flags are loaded directly, encoded as the loop keeps them.
  logic [27:0] loaded_count;

  task automatic load_count(logic [23:0] count);
    logic [24:0] wide;
    wide = 25'(count);
    @(negedge core_clk);
    loaded_count = {count, wide >= 25'(model_compare), wide + 25'd1 >= 25'(model_compare),
                    count == COUNT_MAX, count >= COUNT_MAX - 24'd1};
    force dut.u_qualifier.skip = loaded_count;
    model_count = count;
    idle(1);
    release dut.u_qualifier.skip;
  endtask

  task automatic test_saturation();
    int base;
    test_name = "saturation";
    core_reset();
    lane5_terms();
    write_register(8'h89, 32'h0000_0008);
    settle();
    // Every start near the top, stepping by one and by two states a pair
    for (int start = 1; start <= 7; start++) begin
      for (int step = 1; step <= 2; step++) begin
        arm();
        idle(3);
        load_count(COUNT_MAX - 24'(start));
        base = seen_records.size();
        repeat (4) pair((step == 2) ? 2'b11 : 2'b01, lane5(0), lane5(0));
        pair(2'b01, lane5(1), lane5(0));
        pair(2'b11, lane5(0), lane5(1));
        stop();
        drain();
        check(seen_records.size() - base == 2, $sformatf("%0d records, expected 2", seen_records.size() - base));
        if (seen_records.size() - base == 2) begin
          check(seen_records[base][57:34] == ((start <= 4 * step) ? COUNT_MAX : COUNT_MAX - 24'(start - 4 * step)),
                $sformatf("tag %h from max - %0d in steps of %0d", seen_records[base][57:34], start, step));
          check(seen_records[base + 1][57:34] == 24'd1, "count after a saturated record is not 1");
        end
      end
    end

    // Forcing at the top of the range, one and two states a pair
    for (int k = 0; k < 4; k++) begin
      write_register(8'h8B, 32'(COUNT_MAX - 24'(k)));
      settle();
      arm();
      idle(3);
      load_count(COUNT_MAX - 24'd6);
      base = seen_records.size();
      for (int i = 0; i < 12; i++) pair((k < 2) ? 2'b11 : 2'b01, lane5(0), lane5(0));
      stop();
      drain();
      check(seen_records.size() > base, $sformatf("no record forced at COUNT_COMPARE = max - %0d", k));
      if (seen_records.size() > base) begin
        check(seen_records[base][60] == 1'b1, "record at the top of the range is not FORCED");
        check(seen_records[base][57:34] == COUNT_MAX - 24'(k), "forced tag at the top of the range");
      end
    end
  endtask

  // Every n-th state forced when nothing else keeps one
  task automatic test_forcing();
    int base;
    test_name = "forcing";
    core_reset();
    lane5_terms();
    write_register(8'h89, 32'h0000_0008);
    for (int compare = 1; compare <= 4; compare++) begin
      write_register(8'h8B, compare);
      settle();
      arm();
      base = seen_records.size();
      for (int i = 0; i < 20; i++) pair(2'b11, lane5(0), lane5(0));
      stop();
      drain();
      check(seen_records.size() - base == 40 / (compare + 1),
            $sformatf("COUNT_COMPARE %0d gave %0d records", compare, seen_records.size() - base));
      for (int i = base; i < seen_records.size(); i++) begin
        check(seen_records[i][60] == 1'b1 && seen_records[i][57:34] == 24'(compare),
              $sformatf("COUNT_COMPARE %0d record %h", compare, seen_records[i]));
      end
    end

    // A state that a term keeps at the compare point is not FORCED
    write_register(8'h8B, 2);
    settle();
    arm();
    base = seen_records.size();
    pair(2'b11, lane5(0), lane5(0));
    pair(2'b01, lane5(1), lane5(0));
    stop();
    drain();
    check(seen_records.size() - base == 1, "kept state at the compare point");
    if (seen_records.size() - base == 1) begin
      check(seen_records[base][60] == 1'b0, "FORCED set on a state that a term keeps");
      check(seen_records[base][57:34] == 24'd2, "tag of the kept state at the compare point");
    end
  endtask

  // --------------------------------------------------------------------------
  // Markers and LOST
  // --------------------------------------------------------------------------

  task automatic test_markers();
    int base;
    test_name = "markers";
    core_reset();
    lane5_terms();
    write_register(8'h89, 32'h8000_0000);
    write_register(8'h8C, 32'h0000_1013);
    settle();
    arm();
    base = seen_records.size();
    pair(2'b11, lane5(1), lane5(0));
    pair(2'b11, lane5(1), lane5(1), 1'b1);
    stop();
    drain();
    check(seen_records.size() - base == 4, "STORE_EVERY did not keep every state");
    if (seen_records.size() - base == 4) begin
      check(seen_records[base][62:61] == 2'b10, "markers of the first state after arming");
      check(seen_records[base + 1][62:61] == 2'b00, "markers on a low lane 5");
      check(seen_records[base + 2][62:61] == 2'b11, "markers on a rising lane 5");
      check(seen_records[base + 3][62:61] == 2'b10, "markers on a steady high lane 5");
      check(seen_records[base + 2][59] == 1'b1 && seen_records[base + 3][59] == 1'b0,
            "LOST not on the first record after the loss");
    end

    // Terms of N_TERMS and above, and disabled markers, read 0
    // With 16 terms every index names a term, so only disabled markers remain.
    write_register(8'h8C, (N_TERMS < 16) ? (32'h0000_0E10 | N_TERMS) : 32'h0000_0E0F);
    settle();
    arm();
    base = seen_records.size();
    pair(2'b11, lane5(1), lane5(0));
    stop();
    drain();
    for (int i = base; i < seen_records.size(); i++) begin
      check(seen_records[i][62:61] == 2'b00, "marker of an absent term");
    end
  endtask

  // LOST waits for the next record kept
  task automatic test_lost();
    int base;
    test_name = "lost";
    core_reset();
    lane5_terms();
    write_register(8'h89, 32'h0000_0008);
    settle();
    arm();
    base = seen_records.size();
    pair(2'b00, lane5(0), lane5(0), 1'b1);
    pair(2'b11, lane5(0), lane5(0));
    pair(2'b11, lane5(0), lane5(1));
    pair(2'b01, lane5(1), lane5(0));
    stop();
    drain();
    check(seen_records.size() - base == 2, "records around a loss");
    if (seen_records.size() - base == 2) begin
      check(seen_records[base][59] == 1'b1, "LOST did not reach the next record kept");
      check(seen_records[base + 1][59] == 1'b0, "LOST on a second record");
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic against the model
  // --------------------------------------------------------------------------

  function automatic logic [33:0] random_state(logic [33:0] focus);
    logic [33:0] state;
    state = {$urandom(), $urandom()};
    // Few channels vary, so that terms hit now and then
    return (state & focus) | ({$urandom(), $urandom()} & ~focus & 34'h0_0000_000F);
  endfunction

  task automatic test_random(int pairs);
    logic [33:0] focus;
    logic [1:0] valid;
    test_name = "random";
    core_reset();
    focus = 34'h3_0000_0F00;
    for (int j = 0; j < N_TERMS; j++) begin
      write_register(8'(8*j + 0), $urandom());
      write_register(8'(8*j + 1), $urandom());
      write_register(8'(8*j + 2), $urandom() & 32'h0000_0F0F & ($urandom() | $urandom()));
      write_register(8'(8*j + 3), $urandom());
      write_register(8'(8*j + 4), $urandom() & $urandom());
      write_register(8'(8*j + 5), $urandom());
      write_register(8'(8*j + 6), $urandom());
      write_register(8'(8*j + 7), $urandom());
    end
    write_register(8'h80, 32'h0000_0400);
    write_register(8'h81, 32'h0000_0B00);
    write_register(8'h84, 32'h0000_0800);
    write_register(8'h85, 32'h0000_0800);
    write_register(8'h86, 32'h1);
    settle();

    for (int round = 0; round < 8; round++) begin
      write_register(8'h89, ($urandom() & 32'h0000_3FFF & $urandom()) | ((round == 5) ? 32'h8000_0000 : 0));
      write_register(8'h8A, (round % 3 == 1) ? ($urandom() & $urandom() & 32'h3FFF) : 0);
      write_register(8'h8B, $urandom_range(0, 6));
      write_register(8'h8C, $urandom() & 32'h1F1F);
      settle();
      arm();
      for (int i = 0; i < pairs; i++) begin
        valid = 2'($urandom());
        if (i % 97 == 50) stop();
        if (i % 97 == 60) arm();
        pair(valid, random_state(focus), random_state(focus), ($urandom_range(0, 40) == 0));
      end
      stop();
      drain();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clear_mirror();
    core_reset();

    test_registers();
    test_edges("rising_only", 0);
    test_edges("falling_only", 1);
    test_edges("random_qualifiers", 2);
    test_dr1_directed();
    test_skip_count();
    test_saturation();
    test_forcing();
    test_markers();
    test_lost();
    test_random(600);

    test_name = "end";
    drain();
    $display("pod_core_tb: %0d hit checks, %0d record checks, %0d errors",
             checked_hits, checked_records, errors);
    if (errors != 0 || checked_records == 0) begin
      $fatal(1, "pod_core_tb: FAIL");
    end
    $display("pod_core_tb: PASS");
    $finish;
  end

endmodule
