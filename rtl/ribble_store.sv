// =============================================================================
// ribble_store.sv : record steering and the SRAM field
// =============================================================================

module ribble_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        mode,
  input  logic [3:0][1:0]   accept,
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
  // comes from the write index register, and the records only pass muxes.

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
    assign even_slot[pod]    = odd_first || !accept[pod][0];
    assign even_data[pod]    = (!odd_first && accept[pod][0]) ? slot0_data : slot1_data;

    assign odd_pair[pod]    = pair_of(2'(pod), index, mode);
    assign odd_address[pod] = index[8:1];
    assign odd_write[pod]   = odd_first ? any_record : two_records;
    assign odd_slot[pod]    = !odd_first || !accept[pod][0];
    assign odd_data[pod]    = (odd_first && accept[pod][0]) ? slot0_data : slot1_data;
  end

  // ---------------------------------------------------------------------------
  // Bank pairs
  // ---------------------------------------------------------------------------

  logic [15:0]       pair_read_valid;
  logic [15:0][63:0] pair_read_data;

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    logic [1:0] owner;
    logic [1:0] column;

    assign column = 2'(pair / 4);

    // The owner is registered beside the pair, so that the mode register does
    // not drive the data selects of all sixteen pairs. The mode changes only
    // while every pod is stopped.
    always_ff @(posedge clk) begin
      if (reset) begin
        owner <= column;
      end else begin
        case (mode)
          2'd1:    owner <= {column[1], 1'b0};
          2'd2:    owner <= 2'd0;
          default: owner <= column;
        endcase
      end
    end

    ribble_bank_pair u_pair (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_even    (even_write[owner] && even_pair[owner] == 4'(pair)),
      .slot_even     (even_slot[owner]),
      .address_even  (even_address[owner]),
      .data_even     (even_data[owner]),
      .write_odd     (odd_write[owner] && odd_pair[owner] == 4'(pair)),
      .slot_odd      (odd_slot[owner]),
      .address_odd   (odd_address[owner]),
      .data_odd      (odd_data[owner]),
      .running       (running[owner]),
      .allow_slot1   (allow_slot1[owner]),
      .trigger_slot0 (trigger_slot0[owner]),
      .trigger_slot1 (trigger_slot1[owner]),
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

  // Idle pairs drive zero, so an OR collects the one that was read.
  logic [3:0]       column_valid;
  logic [3:0][63:0] column_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= '0;
      column_data  <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        column_valid[column] <= |pair_read_valid[4*column +: 4];
        column_data[column]  <= pair_read_data[4*column] | pair_read_data[4*column+1]
                              | pair_read_data[4*column+2] | pair_read_data[4*column+3];
      end
    end
  end

  assign return_valid = |column_valid;
  assign return_data  = column_data[0] | column_data[1] | column_data[2] | column_data[3];

endmodule
