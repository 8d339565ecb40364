// =============================================================================
// ribble_ring_node.sv : configuration ring node and its core crossing
// =============================================================================

module ribble_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        crossing_reset,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [7:0] RING_ADDRESS = 8'h5C;

  typedef enum logic [1:0] {
    RECEIVE = 2'd0,
    EXECUTE = 2'd1,
    SEND    = 2'd2
  } ring_state_t;

  // ---------------------------------------------------------------------------
  // Ring domain
  // ---------------------------------------------------------------------------

  ring_state_t      ring_state;
  logic [7:0][7:0]  frame;
  logic [2:0]       byte_count;
  logic             request_toggle;
  logic             acknowledge_synced;
  logic             acknowledge_toggle;
  logic [31:0]      read_hold;

  logic frame_complete;
  logic frame_for_node;

  // input delay
  // Bytes wait two ring cycles, the depth of the reset synchronizer, so a byte
  // in the first cycle after the reset pin rises meets a node out of reset,
  // while a byte sent during reset still meets it in reset. A byte that
  // arrives while the node sends is dropped on entry, since the last bytes of
  // a frame leave after the state has returned to RECEIVE.
  logic [1:0]      delay_valid;
  logic [1:0][7:0] delay_data;
  logic            byte_valid;
  logic [7:0]      byte_data;
  logic            byte_accepted;

  assign byte_accepted = in_valid && (ring_state == RECEIVE) && !out_valid;

  always_ff @(posedge ring_clk) begin
    delay_valid <= {delay_valid[0], byte_accepted};
    delay_data  <= {delay_data[0], in_data};
  end

  assign byte_valid = delay_valid[1];
  assign byte_data  = delay_data[1];

  assign frame_complete = (ring_state == RECEIVE) && byte_valid && (byte_count == 3'd7);

  // A frame that already carries the done bit has been served and passes on.
  assign frame_for_node = (frame[0] == RING_ADDRESS) && !frame[1][7];

  ribble_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  // frame sequence
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RECEIVE;
      byte_count <= '0;
    end else begin
      case (ring_state)
        RECEIVE: begin
          if (byte_valid) begin
            byte_count <= byte_count + 3'd1;
          end
          if (frame_complete && frame_for_node) begin
            ring_state <= EXECUTE;
          end else if (frame_complete) begin
            ring_state <= SEND;
          end
        end
        EXECUTE: begin
          if (acknowledge_synced == request_toggle) begin
            ring_state <= SEND;
          end
        end
        default: begin
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd7) begin
            ring_state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // request toggle
  // Cleared one ring cycle after the node's reset, when the core side of the
  // crossing has taken its own reset, so that the change starts no access.
  logic toggle_reset;

  always_ff @(posedge ring_clk) begin
    toggle_reset <= ring_reset;
  end

  always_ff @(posedge ring_clk) begin
    if (toggle_reset) begin
      request_toggle <= 1'b0;
    end else if (frame_complete && frame_for_node) begin
      request_toggle <= ~request_toggle;
    end
  end

  // frame buffer
  always_ff @(posedge ring_clk) begin
    if (ring_state == RECEIVE && byte_valid) begin
      frame[byte_count] <= byte_data;
    end
    if (ring_state == EXECUTE && acknowledge_synced == request_toggle) begin
      frame[1][7] <= 1'b1;
      if (!frame[1][0]) begin
        frame[4] <= read_hold[31:24];
        frame[5] <= read_hold[23:16];
        frame[6] <= read_hold[15:8];
        frame[7] <= read_hold[7:0];
      end
    end
  end

  // output bytes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= (ring_state == SEND);
      out_data  <= (ring_state == SEND) ? frame[byte_count] : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic busy;

  ribble_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (core_clk),
    .reset (crossing_reset),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // held fields, stable while the request toggle is pending
  assign access_valid   = (request_synced != request_seen) && !busy && !crossing_reset;
  assign access_write   = frame[1][0];
  assign access_address = {frame[2], frame[3]};
  assign access_wdata   = {frame[4], frame[5], frame[6], frame[7]};

  always_ff @(posedge core_clk) begin
    if (crossing_reset) begin
      request_seen       <= 1'b0;
      busy               <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (access_valid) begin
        request_seen <= request_synced;
        busy         <= 1'b1;
      end
      if (busy && access_done) begin
        busy               <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
