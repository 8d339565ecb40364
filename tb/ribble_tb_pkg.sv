// ============================================================================
// ribble_tb_pkg.sv : reference model and stimulus helpers
// ============================================================================

package ribble_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int N_TERMS      = 16;
  localparam int H            = N_TERMS + 2;
  localparam int PODS         = 4;
  localparam int SKIP_MAX     = 24'hFF_FFFF;
  localparam int RING_ADDRESS = 8'h5C;
  localparam int ID_VALUE     = 32'h5253_4345;
  localparam int REVISION     = 1;

  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_CONFIG          = 16'h0001;
  localparam bit [15:0] REG_COMMAND         = 16'h0002;
  localparam bit [15:0] REG_STATUS          = 16'h0003;
  localparam bit [15:0] REG_REVISION        = 16'h0004;
  localparam bit [15:0] REG_POD_STATE       = 16'h0100;
  localparam bit [15:0] REG_TRIGGER_ADDRESS = 16'h0101;
  localparam bit [15:0] REG_RECORD_COUNT    = 16'h0102;
  localparam bit [15:0] REG_POST_TRIGGER    = 16'h0103;
  localparam bit [15:0] REG_POD_BASE        = 16'h1000;

  localparam bit [7:0] POD_RANGE0_LOW      = 8'h80;
  localparam bit [7:0] POD_RANGE0_HIGH     = 8'h81;
  localparam bit [7:0] POD_RANGE0_CONTROL  = 8'h82;
  localparam bit [7:0] POD_RANGE1_LOW      = 8'h84;
  localparam bit [7:0] POD_RANGE1_HIGH     = 8'h85;
  localparam bit [7:0] POD_RANGE1_CONTROL  = 8'h86;
  localparam bit [7:0] POD_CAPTURE         = 8'h88;
  localparam bit [7:0] POD_STORE_ANY       = 8'h89;
  localparam bit [7:0] POD_STORE_ALL       = 8'h8A;
  localparam bit [7:0] POD_COUNT_COMPARE   = 8'h8B;
  localparam bit [7:0] POD_MARKERS         = 8'h8C;
  localparam bit [7:0] POD_ID              = 8'h8F;

  localparam int OP_ARM    = 1;
  localparam int OP_STOP   = 2;
  localparam int OP_UPLOAD = 3;

  localparam bit [31:0] COMMAND_TRIGGER = 32'h0000_0010;

  localparam int STOPPED   = 0;
  localparam int ARMED     = 1;
  localparam int TRIGGERED = 2;

  localparam int POD_STATE_TRIGGERED = 3;
  localparam int POD_STATE_MARKED    = 4;

  localparam int STATUS_UPLOAD_BUSY     = 0;
  localparam int STATUS_UPLOAD_REFUSED  = 4;
  localparam int STATUS_ARM_REFUSED     = 5;
  localparam int STATUS_CONFIG_REFUSED  = 6;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // An own generator keeps every run the same in both simulators and in the
  // gate-level runs, which reseed $urandom.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value = next();
      if (high <= low) begin
        return low;
      end
      return low + int'(value[62:31] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [33:0] state34();
      bit [63:0] value = next();
      return value[33:0];
    endfunction

    // a mask with about one bit in 2**shift set
    function bit [33:0] sparse34(int shift);
      bit [33:0] mask = '1;
      for (int i = 0; i < shift; i++) begin
        mask &= state34();
      end
      return mask;
    endfunction
  endclass

  // ==========================================================================
  // Pod core: validity, terms, storage qualifier, tagger
  // ==========================================================================

  class pod_model;
    bit [33:0] term_value [N_TERMS];
    bit [33:0] term_mask  [N_TERMS];
    bit [33:0] term_edge  [N_TERMS];
    bit [33:0] term_any   [N_TERMS];
    bit [31:0] range_low  [2];
    bit [31:0] range_high [2];
    bit        range_outside [2];
    bit [1:0]  edges;
    bit [1:0]  qual0;
    bit [1:0]  qual1;
    bit [H-1:0] store_any;
    bit         store_every;
    bit [H-1:0] store_all;
    bit [23:0]  count_compare;
    bit [3:0]   marker_term [2];
    bit         marker_enable [2];

    bit [33:0] last_state;
    bit        has_previous;
    int        skip_count;
    bit        lost_pending;

    function new();
      reset();
    endfunction

    function void reset();
      for (int j = 0; j < N_TERMS; j++) begin
        term_value[j] = '0;
        term_mask[j]  = '0;
        term_edge[j]  = '0;
        term_any[j]   = '0;
      end
      for (int r = 0; r < 2; r++) begin
        range_low[r]     = '0;
        range_high[r]    = '0;
        range_outside[r] = 1'b0;
        marker_term[r]   = '0;
        marker_enable[r] = 1'b0;
      end
      edges         = '0;
      qual0         = '0;
      qual1         = '0;
      store_any     = '0;
      store_every   = 1'b0;
      store_all     = '0;
      count_compare = '0;
      last_state    = '0;
      has_previous  = 1'b0;
      skip_count    = 0;
      lost_pending  = 1'b0;
    endfunction

    function void arm();
      has_previous = 1'b0;
      skip_count   = 0;
    endfunction

    // register file
    function void write(bit [7:0] address, bit [31:0] data);
      int j = address[7:3];
      if (address < 8'h80) begin
        if (j >= N_TERMS) begin
          return;
        end
        case (address[2:0])
          3'd0: term_value[j][31:0]  = data;
          3'd1: term_value[j][33:32] = data[1:0];
          3'd2: term_mask[j][31:0]   = data;
          3'd3: term_mask[j][33:32]  = data[1:0];
          3'd4: term_edge[j][31:0]   = data;
          3'd5: term_edge[j][33:32]  = data[1:0];
          3'd6: term_any[j][31:0]    = data;
          3'd7: term_any[j][33:32]   = data[1:0];
        endcase
        return;
      end
      case (address)
        POD_RANGE0_LOW:     range_low[0]     = data;
        POD_RANGE0_HIGH:    range_high[0]    = data;
        POD_RANGE0_CONTROL: range_outside[0] = data[0];
        POD_RANGE1_LOW:     range_low[1]     = data;
        POD_RANGE1_HIGH:    range_high[1]    = data;
        POD_RANGE1_CONTROL: range_outside[1] = data[0];
        POD_CAPTURE: begin
          edges = data[1:0];
          qual0 = data[3:2];
          qual1 = data[5:4];
        end
        POD_STORE_ANY: begin
          store_any   = data[H-1:0];
          store_every = data[31];
        end
        POD_STORE_ALL:     store_all     = data[H-1:0];
        POD_COUNT_COMPARE: count_compare = data[23:0];
        POD_MARKERS: begin
          marker_term[0]   = data[3:0];
          marker_enable[0] = data[4];
          marker_term[1]   = data[11:8];
          marker_enable[1] = data[12];
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] read(bit [7:0] address);
      int j = address[7:3];
      if (address < 8'h80) begin
        if (j >= N_TERMS) begin
          return '0;
        end
        case (address[2:0])
          3'd0: return term_value[j][31:0];
          3'd1: return {30'd0, term_value[j][33:32]};
          3'd2: return term_mask[j][31:0];
          3'd3: return {30'd0, term_mask[j][33:32]};
          3'd4: return term_edge[j][31:0];
          3'd5: return {30'd0, term_edge[j][33:32]};
          3'd6: return term_any[j][31:0];
          default: return {30'd0, term_any[j][33:32]};
        endcase
      end
      case (address)
        POD_RANGE0_LOW:     return range_low[0];
        POD_RANGE0_HIGH:    return range_high[0];
        POD_RANGE0_CONTROL: return {31'd0, range_outside[0]};
        POD_RANGE1_LOW:     return range_low[1];
        POD_RANGE1_HIGH:    return range_high[1];
        POD_RANGE1_CONTROL: return {31'd0, range_outside[1]};
        POD_CAPTURE:        return {26'd0, qual1, qual0, edges};
        POD_STORE_ANY:      return {store_every, {(31-H){1'b0}}, store_any};
        POD_STORE_ALL:      return {{(32-H){1'b0}}, store_all};
        POD_COUNT_COMPARE:  return {8'd0, count_compare};
        POD_MARKERS:        return {19'd0, marker_enable[1], marker_term[1], 3'd0,
                                    marker_enable[0], marker_term[0]};
        POD_ID:             return N_TERMS;
        default:            return '0;
      endcase
    endfunction

    function bit valid(bit [33:0] sample, bit slot);
      bit edge_ok;
      bit qual0_ok;
      bit qual1_ok;
      case (edges)
        2'd1:    edge_ok = (slot == 1'b0);
        2'd2:    edge_ok = (slot == 1'b1);
        default: edge_ok = 1'b1;
      endcase
      case (qual0)
        2'd1:    qual0_ok = (sample[32] == 1'b1);
        2'd2:    qual0_ok = (sample[32] == 1'b0);
        default: qual0_ok = 1'b1;
      endcase
      case (qual1)
        2'd1:    qual1_ok = (sample[33] == 1'b1);
        2'd2:    qual1_ok = (sample[33] == 1'b0);
        default: qual1_ok = 1'b1;
      endcase
      return edge_ok && qual0_ok && qual1_ok;
    endfunction

    function bit [H-1:0] hits(bit [33:0] sample);
      bit [H-1:0] result = '0;
      for (int j = 0; j < N_TERMS; j++) begin
        bit match = 1'b1;
        for (int c = 0; c < 34; c++) begin
          bit changed = has_previous && (last_state[c] != sample[c]);
          if (!term_mask[j][c]) begin
            continue;
          end
          if (!term_edge[j][c]) begin
            match &= (sample[c] == term_value[j][c]);
          end else if (!term_any[j][c]) begin
            match &= changed && (sample[c] == term_value[j][c]);
          end else begin
            match &= changed;
          end
        end
        result[j] = match;
      end
      for (int r = 0; r < 2; r++) begin
        bit in_range = (sample[31:0] >= range_low[r]) && (sample[31:0] <= range_high[r]);
        result[N_TERMS + r] = in_range ^ range_outside[r];
      end
      return result;
    endfunction

    // one state in capture order, 1 with a record (TRIGGER at 0) when kept
    function bit step(input bit [33:0] sample, input bit slot, input bit run,
                      output bit is_valid, output bit [H-1:0] hit_vector,
                      output bit [63:0] record);
      bit by_rule;
      bit forced;
      bit marker [2];
      record     = '0;
      hit_vector = '0;
      is_valid   = valid(sample, slot);
      if (!is_valid) begin
        return 1'b0;
      end
      hit_vector   = hits(sample);
      last_state   = sample;
      has_previous = 1'b1;
      if (!run) begin
        return 1'b0;
      end
      by_rule = store_every || ((hit_vector & store_any) != 0) ||
                ((store_all != 0) && ((hit_vector & store_all) == store_all));
      forced  = !by_rule && (count_compare != 0) && (skip_count >= count_compare);
      if (!by_rule && !forced) begin
        if (skip_count < SKIP_MAX) begin
          skip_count++;
        end
        return 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        marker[m] = marker_enable[m] && (marker_term[m] < N_TERMS) && hit_vector[marker_term[m]];
      end
      record[33:0]  = sample;
      record[57:34] = skip_count[23:0];
      record[58]    = slot;
      record[59]    = lost_pending;
      record[60]    = forced;
      record[61]    = marker[1];
      record[62]    = marker[0];
      skip_count    = 0;
      lost_pending  = 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Acquisition and state store of one pod
  // ==========================================================================

  class acquisition_model;
    int        state;
    bit        wrapped;
    bit        triggered;
    int        trigger_address;
    int        record_count;
    int        write_index;
    int        depth;
    int        post_remaining;
    bit        pending;
    bit        marked;
    bit [63:0] store [8192];

    function new();
      state = STOPPED;
      depth = 2048;
      clear();
    endfunction

    function void clear();
      wrapped         = 1'b0;
      triggered       = 1'b0;
      trigger_address = 0;
      record_count    = 0;
      write_index     = 0;
      pending         = 1'b0;
      marked          = 1'b0;
    endfunction

    function void arm(int mode_depth, int post_trigger);
      clear();
      depth          = mode_depth;
      post_remaining = (post_trigger < depth - 1) ? post_trigger : depth - 1;
      state          = ARMED;
    endfunction

    // A mark of the sequencer in ARMED makes the pending trigger or selects
    // the trigger record, and sets MARKED.
    function void mark();
      if (state == ARMED) begin
        pending = 1'b1;
        marked  = 1'b1;
      end
    endfunction

    // A forced trigger acts as a mark on a skipped state, but leaves MARKED.
    function void force_trigger();
      if (state == ARMED) begin
        pending = 1'b1;
      end
    endfunction

    function void take(bit [63:0] record);
      if (state == STOPPED) begin
        return;
      end
      if (state == ARMED && pending) begin
        record[63]      = 1'b1;
        trigger_address = write_index;
        triggered       = 1'b1;
        state           = TRIGGERED;
        pending         = 1'b0;
      end else if (state == TRIGGERED) begin
        post_remaining--;
      end
      store[write_index] = record;
      write_index = (write_index + 1) % depth;
      if (write_index == 0) begin
        wrapped = 1'b1;
      end
      if (record_count < depth) begin
        record_count++;
      end
      if (state == TRIGGERED && post_remaining == 0) begin
        state = STOPPED;
      end
    endfunction

    function bit [31:0] pod_state();
      return {27'd0, marked, triggered, wrapped, state[1:0]};
    endfunction

    function int upload_start();
      return wrapped ? write_index : 0;
    endfunction
  endclass

  // ==========================================================================
  // Trigger sequencer rule
  // ==========================================================================

  // Marks the state of the N-th hit of term T, or with next_slot the slot
  // after it, which is empty or another state.
  class sequencer_rule;
    bit enable;
    bit next_slot;
    int term;
    int occurrence;
    int count;

    function new();
      enable = 1'b0;
      next_slot = 1'b0;
      term = 0;
      occurrence = 1;
      count = 0;
    endfunction

    function void set(int t, int n, bit after = 1'b0);
      enable     = (n > 0);
      term       = t;
      occurrence = n;
      next_slot  = after;
      count      = 0;
    endfunction

    function void restart();
      count = 0;
    endfunction

    // 0: no mark, 1: mark this slot, 2: mark the next slot
    function int observe(bit [H-1:0] hit_vector);
      if (!enable || !hit_vector[term]) begin
        return 0;
      end
      count++;
      if (count != occurrence) begin
        return 0;
      end
      return next_slot ? 2 : 1;
    endfunction
  endclass

  // ==========================================================================
  // Record text
  // ==========================================================================

  function automatic string describe(bit [63:0] record);
    return $sformatf("%016h (ch %09h tag %0d edge %0b lost %0b forced %0b m1 %0b m0 %0b trig %0b)",
                     record, record[33:0], record[57:34], record[58], record[59],
                     record[60], record[61], record[62], record[63]);
  endfunction

  function automatic int mode_depth(int mode);
    case (mode)
      1:       return 4096;
      2:       return 8192;
      default: return 2048;
    endcase
  endfunction

  function automatic bit pod_active(int mode, int pod);
    case (mode)
      1:       return (pod == 0) || (pod == 2);
      2:       return (pod == 0);
      default: return 1'b1;
    endcase
  endfunction

endpackage
