// =============================================================================
// ribble_store.sv : record steering and the SRAM field
// =============================================================================

module ribble_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        mode,
  input  logic              config_clear,
  input  logic [3:0][1:0]   accept,
  input  logic [3:0][1:0]   rec_valid,
  input  logic [3:0][127:0] rec_data,
  input  logic [3:0][12:0]  write_index,
  input  logic [3:0]        running,
  input  logic [3:0]        allow_slot1,
  input  logic [3:0]        trigger_slot0,
  input  logic [3:0]        trigger_slot1,
  input  logic              read_valid,
  input  logic [3:0]        read_pair,
  input  logic              read_odd,
  input  logic [7:0]        read_address,
  output logic              return_valid,
  output logic [63:0]       return_data
);

  // ---------------------------------------------------------------------------
  // Even and odd ports of each pod
  // ---------------------------------------------------------------------------

  // Slot 0's record takes the write index and slot 1's the next one, so the
  // two records of a pair always land in different SRAMs. Every select below
  // comes from the write index register or the pod's P4 valid register, and
  // the records only pass muxes. The acquisition state gates only the write
  // enables, which keeps it off the wide data selects across the field.

  logic [3:0]       even_write;
  logic [3:0]       even_slot;
  logic [3:0][3:0]  even_pair;
  logic [3:0][7:0]  even_address;
  logic [3:0][62:0] even_data;
  logic [3:0]       odd_write;
  logic [3:0]       odd_slot;
  logic [3:0][3:0]  odd_pair;
  logic [3:0][7:0]  odd_address;
  logic [3:0][62:0] odd_data;

  logic [12:0] index_mask;

  always_comb begin
    case (mode)
      2'd1:    index_mask = 13'h0FFF;
      2'd2:    index_mask = 13'h1FFF;
      default: index_mask = 13'h07FF;
    endcase
  end

  function automatic logic [3:0] pair_of(input logic [1:0] pod, input logic [12:0] index,
                                         input logic [1:0] store_mode);
    case (store_mode)
      2'd1:    pair_of = {pod[1], index[11:9]};
      2'd2:    pair_of = index[12:9];
      default: pair_of = {pod, index[10:9]};
    endcase
  endfunction

  for (genvar pod = 0; pod < 4; pod++) begin : g_port
    logic [12:0] index;
    logic [12:0] next_index;
    logic        odd_first;
    logic        any_record;
    logic        two_records;
    logic [62:0] slot0_data;
    logic [62:0] slot1_data;

    assign index       = write_index[pod];
    assign next_index  = (index + 13'd1) & index_mask;
    assign odd_first   = index[0];
    assign any_record  = accept[pod][0] || accept[pod][1];
    assign two_records = accept[pod][0] && accept[pod][1];
    assign slot0_data  = rec_data[pod][62:0];
    assign slot1_data  = rec_data[pod][126:64];

    assign even_pair[pod]    = pair_of(2'(pod), odd_first ? next_index : index, mode);
    assign even_address[pod] = odd_first ? next_index[8:1] : index[8:1];
    assign even_write[pod]   = odd_first ? two_records : any_record;
    assign even_slot[pod]    = odd_first || !rec_valid[pod][0];
    assign even_data[pod]    = (!odd_first && rec_valid[pod][0]) ? slot0_data : slot1_data;

    assign odd_pair[pod]    = pair_of(2'(pod), index, mode);
    assign odd_address[pod] = index[8:1];
    assign odd_write[pod]   = odd_first ? any_record : two_records;
    assign odd_slot[pod]    = !odd_first || !rec_valid[pod][0];
    assign odd_data[pod]    = (odd_first && rec_valid[pod][0]) ? slot0_data : slot1_data;
  end

  // ---------------------------------------------------------------------------
  // Bank pairs
  // ---------------------------------------------------------------------------

  logic [15:0]       pair_read_valid;
  logic [15:0][63:0] pair_read_data;

  // Each pair can take records only from the pods that own it in some mode,
  // so its select has at most three constant sources: the pod of its column
  // (x1), pod 2 for the east half (x2) and pod 0 (x2 west half, x4). A select
  // indexed by a full owner number would wire every pod to every pair.
  typedef struct packed {
    logic        write_even;
    logic        slot_even;
    logic [3:0]  pair_even;
    logic [7:0]  address_even;
    logic [62:0] data_even;
    logic        write_odd;
    logic        slot_odd;
    logic [3:0]  pair_odd;
    logic [7:0]  address_odd;
    logic [62:0] data_odd;
    logic        running;
    logic        allow_slot1;
    logic        trigger_slot0;
    logic        trigger_slot1;
  } port_t;

  port_t [3:0] port;

  for (genvar pod = 0; pod < 4; pod++) begin : g_port_bundle
    assign port[pod] = '{
      write_even:    even_write[pod],
      slot_even:     even_slot[pod],
      pair_even:     even_pair[pod],
      address_even:  even_address[pod],
      data_even:     even_data[pod],
      write_odd:     odd_write[pod],
      slot_odd:      odd_slot[pod],
      pair_odd:      odd_pair[pod],
      address_odd:   odd_address[pod],
      data_odd:      odd_data[pod],
      running:       running[pod],
      allow_slot1:   allow_slot1[pod],
      trigger_slot0: trigger_slot0[pod],
      trigger_slot1: trigger_slot1[pod]
    };
  end

  // The owners follow the mode, which changes only in a CONFIG write. The
  // new mode is first seen in the cycle in which config_clear is high.
  logic owner_clk;

  ribble_clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (reset || config_clear),
    .test_enable (scan_en),
    .gated_clk   (owner_clk)
  );

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    localparam int COLUMN = pair / 4;
    localparam int HALF   = COLUMN & 2;

    logic  take_column;
    logic  take_half;
    port_t source;

    // The owner is registered beside the pair, so that the mode register does
    // not drive the data selects of all sixteen pairs. The mode changes only
    // while every pod is stopped.
    always_ff @(posedge owner_clk) begin
      if (reset) begin
        take_column <= 1'b1;
        take_half   <= 1'b0;
      end else begin
        case (mode)
          2'd1: begin
            take_column <= (COLUMN == HALF);
            take_half   <= 1'b1;
          end
          2'd2: begin
            take_column <= (COLUMN == 0);
            take_half   <= 1'b0;
          end
          default: begin
            take_column <= 1'b1;
            take_half   <= 1'b0;
          end
        endcase
      end
    end

    assign source = take_column ? port[COLUMN] : (take_half ? port[HALF] : port[0]);

    ribble_bank_pair u_pair (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_even    (source.write_even && source.pair_even == 4'(pair)),
      .slot_even     (source.slot_even),
      .address_even  (source.address_even),
      .data_even     (source.data_even),
      .write_odd     (source.write_odd && source.pair_odd == 4'(pair)),
      .slot_odd      (source.slot_odd),
      .address_odd   (source.address_odd),
      .data_odd      (source.data_odd),
      .running       (source.running),
      .allow_slot1   (source.allow_slot1),
      .trigger_slot0 (source.trigger_slot0),
      .trigger_slot1 (source.trigger_slot1),
      .read_even     (read_valid && read_pair == 4'(pair) && !read_odd),
      .read_odd      (read_valid && read_pair == 4'(pair) && read_odd),
      .read_address  (read_address),
      .read_valid    (pair_read_valid[pair]),
      .read_data     (pair_read_data[pair])
    );
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // Idle pairs drive zero, so an OR collects the one that was read. A pair's
  // data is zero whenever its read_valid is low, so a column's registers
  // need their clock only while one of its pairs returns a word and in the
  // cycle after, when they fall back to zero.
  logic [3:0]       column_valid;
  logic [3:0][63:0] column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic        column_clk;
    logic        valid;
    logic [63:0] data;

    ribble_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (reset || (|pair_read_valid[4*column +: 4]) || valid),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (reset) begin
        valid <= 1'b0;
        data  <= '0;
      end else begin
        valid <= |pair_read_valid[4*column +: 4];
        data  <= pair_read_data[4*column] | pair_read_data[4*column+1]
               | pair_read_data[4*column+2] | pair_read_data[4*column+3];
      end
    end

    assign column_valid[column] = valid;
    assign column_data[column]  = data;
  end

  assign return_valid = |column_valid;
  assign return_data  = column_data[0] | column_data[1] | column_data[2] | column_data[3];

endmodule
