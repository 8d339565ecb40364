// =============================================================================
// ribble_upload.sv : upload stream master
// =============================================================================

module ribble_upload (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic        start,
  input  logic [1:0]  pod,
  input  logic [12:0] start_index,
  input  logic [13:0] length,
  output logic        busy,
  output logic [1:0]  busy_pod,
  output logic        read_valid,
  output logic [3:0]  read_pair,
  output logic        read_odd,
  output logic [7:0]  read_address,
  input  logic        return_valid,
  input  logic [63:0] return_data,
  output logic [63:0] up_tdata,
  output logic        up_tvalid,
  output logic        up_tlast,
  input  logic        up_tready
);

  // The FIFO takes every read in flight, so a read is issued only when a
  // place is reserved for it and up_tready low never loses a record.
  localparam int FIFO_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Upload latched at its start
  // ---------------------------------------------------------------------------

  logic [1:0]  upload_mode;
  logic [12:0] index_mask;
  logic [12:0] read_index;
  logic [13:0] issue_left;
  logic [13:0] last_beat;
  logic [13:0] received;
  logic [3:0]  reserved;
  logic        issue;
  logic        pop;

  always_comb begin
    case (upload_mode)
      2'd1:    index_mask = 13'h0FFF;
      2'd2:    index_mask = 13'h1FFF;
      default: index_mask = 13'h07FF;
    endcase
  end

  assign issue = busy && (issue_left != 14'd0) && (reserved < 4'(FIFO_DEPTH));

  // The last beat leaves the stream register in the cycle in which busy
  // falls, so every read has returned by then and the FIFO is empty. The
  // gate therefore needs no term of the FIFO or the stream register.
  logic upload_clk;

  ribble_clock_gate u_upload_gate (
    .clk         (clk),
    .enable      (reset || start || busy),
    .test_enable (scan_en),
    .gated_clk   (upload_clk)
  );

  always_ff @(posedge upload_clk) begin
    if (reset) begin
      busy        <= 1'b0;
      busy_pod    <= '0;
      upload_mode <= '0;
      read_index  <= '0;
      issue_left  <= '0;
      last_beat   <= '0;
    end else if (start && !busy) begin
      busy        <= 1'b1;
      busy_pod    <= pod;
      upload_mode <= mode;
      read_index  <= start_index;
      issue_left  <= length;
      last_beat   <= length - 14'd1;
    end else begin
      if (up_tvalid && up_tready && up_tlast) begin
        busy <= 1'b0;
      end
      if (issue) begin
        read_index <= (read_index + 13'd1) & index_mask;
        issue_left <= issue_left - 14'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge upload_clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_pair    <= '0;
      read_odd     <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid   <= issue;
      read_odd     <= read_index[0];
      read_address <= read_index[8:1];
      case (upload_mode)
        2'd1:    read_pair <= {busy_pod[1], read_index[11:9]};
        2'd2:    read_pair <= read_index[12:9];
        default: read_pair <= {busy_pod, read_index[10:9]};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Return FIFO
  // ---------------------------------------------------------------------------

  logic [FIFO_DEPTH-1:0][64:0] fifo;
  logic [3:0]                  write_pointer;
  logic [3:0]                  read_pointer;
  logic                        fifo_empty;

  assign fifo_empty = (write_pointer == read_pointer);
  assign pop        = !fifo_empty && (!up_tvalid || up_tready);

  always_ff @(posedge upload_clk) begin
    if (reset || (start && !busy)) begin
      write_pointer <= '0;
      received      <= '0;
    end else if (return_valid) begin
      write_pointer <= write_pointer + 4'd1;
      received      <= received + 14'd1;
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [64:0] entry_data;

    assign entry_write = return_valid && (write_pointer[2:0] == 3'(entry));

    ribble_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {received == last_beat, return_data};
    end

    assign fifo[entry] = entry_data;
  end

  always_ff @(posedge upload_clk) begin
    if (reset || (start && !busy)) begin
      read_pointer <= '0;
      reserved     <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Stream output
  // ---------------------------------------------------------------------------

  always_ff @(posedge upload_clk) begin
    if (reset) begin
      up_tvalid <= 1'b0;
      up_tlast  <= 1'b0;
      up_tdata  <= '0;
    end else if (pop) begin
      up_tvalid <= 1'b1;
      up_tlast  <= fifo[read_pointer[2:0]][64];
      up_tdata  <= fifo[read_pointer[2:0]][63:0];
    end else if (up_tready) begin
      up_tvalid <= 1'b0;
    end
  end

endmodule
