// ============================================================================
// ribble_pod_fifo_read.sv : FIFO read side, held-pair fetch and P0
// ============================================================================

module ribble_pod_fifo_read (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [1:0]        cfg_edges,
  input  logic [1:0]        cfg_qual0,
  input  logic [1:0]        cfg_qual1,
  input  logic              wr_in_reset,
  input  logic [4:0]        wr_gray,
  input  logic              rise_tog,
  input  logic              fall_tog,
  input  logic              started,
  input  logic              lost_pending,
  input  logic [33:0]       rise_q,
  input  logic [33:0]       fall_q,
  input  logic [15:0][69:0] fifo_entry,
  output logic [4:0]        rd_gray,
  output logic [1:0]        p0_valid,
  output logic [33:0]       p0_state0,
  output logic [33:0]       p0_state1,
  output logic              p0_lost,
  output logic              fwd_in_reset
);

  // --------------------------------------------------------------------------
  // Crossings from the forwarded domain
  // --------------------------------------------------------------------------

  logic       wr_reset_sync;
  logic [4:0] wr_gray_sync;
  logic [2:0] toggle_sync;

  ribble_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_status_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (wr_in_reset),
    .q     (wr_reset_sync)
  );

  // One stage more than the status, so a pointer cleared by a new write-side
  // reset never arrives ahead of the status that hides it.
  ribble_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  ribble_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_toggle_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     ({started, fall_tog, rise_tog}),
    .q     (toggle_sync)
  );

  logic rise_tog_sync;
  logic fall_tog_sync;
  logic started_sync;

  assign rise_tog_sync = toggle_sync[0];
  assign fall_tog_sync = toggle_sync[1];
  assign started_sync  = toggle_sync[2];

  // --------------------------------------------------------------------------
  // Read hold
  // --------------------------------------------------------------------------

  // The hold lasts two cycles beyond the status, because the write pointer
  // cleared at the write side's reset may still be settling in its longer
  // synchronizer when the status is released. The core reset is kept out of
  // the hold and acts on each register directly, as it arrives late.
  logic [1:0] settle;
  logic       read_hold;
  logic       read_clk;

  always_ff @(posedge read_clk) begin
    if (core_reset || wr_reset_sync) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign read_hold    = wr_reset_sync | ~settle[1];
  assign fwd_in_reset = read_hold;

  // --------------------------------------------------------------------------
  // Read-side clock
  // --------------------------------------------------------------------------

  // Once the hold has cleared itself under a write-side reset, it has cleared
  // every register below, and they keep no clock until that reset ends. The
  // toggles may still move then, but toggle_last catches up while the hold
  // counts out, before anything reads the toggles again.
  ribble_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (core_reset | ~wr_reset_sync | settle[0]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic [4:0]  rd_binary;
  logic [4:0]  rd_binary_next;
  logic [15:0] rd_select;
  logic        fifo_empty;
  logic        fifo_pop;

  assign fifo_empty     = (rd_gray == wr_gray_sync);
  assign fifo_pop       = ~fifo_empty & ~read_hold;
  assign rd_binary_next = rd_binary + 5'd1;

  // The pointer takes a clock only to pop or to clear. The hold clears it
  // when the write side enters reset, seen as the status set while settle[0]
  // still is, and it stays clear until the hold has counted out.
  logic pointer_clk;

  ribble_clock_gate u_pointer_gate (
    .clk         (core_clk),
    .enable      (core_reset | fifo_pop | (wr_reset_sync & settle[0])),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (core_reset || read_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_select <= 16'd1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      rd_select <= {rd_select[14:0], rd_select[15]};
    end
  end

  // --------------------------------------------------------------------------
  // Quiet counter
  // --------------------------------------------------------------------------

  logic [2:0] toggle_last;
  logic       toggles_moved;
  logic [4:0] quiet_count;

  assign toggles_moved = (toggle_sync != toggle_last);

  always_ff @(posedge read_clk) begin
    if (core_reset) begin
      toggle_last <= '0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  always_ff @(posedge read_clk) begin
    if (core_reset || read_hold || toggles_moved) begin
      quiet_count <= '0;
    end else if (quiet_count != 5'd31) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Held-pair fetch
  // --------------------------------------------------------------------------

  logic [1:0]  fetched_mask;
  logic        fetched_parity;
  logic [1:0]  fetched_here;
  logic [1:0]  waiting_mask;
  logic [1:0]  unfetched_mask;
  logic        fetch_start;
  logic        fetch_pending;
  logic [1:0]  fetch_wait;
  logic [1:0]  pending_mask;
  logic        pending_whole;
  logic        pending_parity;
  logic        pending_first;
  logic        fetch_inject;
  logic [33:0] held_rise;
  logic [33:0] held_fall;
  logic        held_lost;

  // Slot 0 waits alone when the clock stopped after a rising edge
  assign waiting_mask   = (fall_tog_sync == rise_tog_sync) ? 2'b11 : 2'b01;
  assign fetched_here   = (fetched_parity == rise_tog_sync) ? fetched_mask : 2'b00;
  assign unfetched_mask = waiting_mask & ~fetched_here;

  assign fetch_start = quiet_count[4]
                     & ~toggles_moved
                     & ~fetch_pending
                     & started_sync
                     & fifo_empty
                     & ~read_hold
                     & (unfetched_mask != 2'b00);

  assign fetch_inject = fetch_pending
                      & (fetch_wait == 2'd3)
                      & ~toggles_moved
                      & fifo_empty
                      & ~read_hold;

  // The capture registers are sampled while the forwarded clock looks still.
  // A late edge shows in the toggles before the wait ends and drops the
  // sample, and the FIFO then delivers the pair instead.
  logic fetch_clk;

  ribble_clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (fetch_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    held_rise <= rise_q;
    held_fall <= fall_q;
    held_lost <= lost_pending;
  end

  always_ff @(posedge read_clk) begin
    if (core_reset || read_hold || toggles_moved || fifo_pop) begin
      fetch_pending <= 1'b0;
      fetch_wait    <= '0;
    end else if (fetch_start) begin
      fetch_pending <= 1'b1;
      fetch_wait    <= '0;
    end else if (fetch_pending) begin
      fetch_pending <= (fetch_wait != 2'd3);
      fetch_wait    <= fetch_wait + 2'd1;
    end
  end

  always_ff @(posedge fetch_clk) begin
    pending_mask   <= unfetched_mask;
    pending_whole  <= waiting_mask[1];
    pending_parity <= rise_tog_sync;
    pending_first  <= (fetched_here == 2'b00);
  end

  // --------------------------------------------------------------------------
  // FIFO output and discard of fetched slots
  // --------------------------------------------------------------------------

  logic [69:0] entry_out;
  logic [33:0] entry_rise;
  logic [33:0] entry_fall;
  logic        entry_parity;
  logic        entry_lost;
  logic        entry_fetched;
  logic        entry_reported;
  logic [1:0]  entry_discard;

  // One-hot select, so that no decoder lies before the wide read mux
  always_comb begin
    entry_out = '0;
    for (int entry = 0; entry < 16; entry++) begin
      entry_out = entry_out | (fifo_entry[entry] & {70{rd_select[entry]}});
    end
  end

  assign entry_rise   = entry_out[33:0];
  assign entry_fall   = entry_out[67:34];
  assign entry_parity = entry_out[68];
  assign entry_lost   = entry_out[69];

  assign entry_fetched = (fetched_mask != 2'b00) & (entry_parity == fetched_parity);
  assign entry_discard = entry_fetched ? fetched_mask : 2'b00;

  // A fetched pair carried its LOST flag already, so its FIFO copy drops it.
  // After an overflow the write side can also drop a whole fetched pair at
  // its first edge, as its copy of the read pointer is stale from before the
  // stop. The LOST flag of the entry that follows is then no loss either.
  assign entry_reported = entry_fetched | (fetched_mask == 2'b11);

  always_ff @(posedge read_clk) begin
    if (core_reset || read_hold || fifo_pop) begin
      fetched_mask   <= '0;
      fetched_parity <= 1'b0;
    end else if (fetch_inject) begin
      fetched_mask   <= {pending_whole, 1'b1};
      fetched_parity <= pending_parity;
    end
  end

  // --------------------------------------------------------------------------
  // State validity
  // --------------------------------------------------------------------------

  logic [33:0] source_rise;
  logic [33:0] source_fall;
  logic [1:0]  slot_mask;
  logic [1:0]  edge_enable;
  logic [1:0]  qualified;

  assign source_rise = fetch_inject ? held_rise : entry_rise;
  assign source_fall = fetch_inject ? held_fall : entry_fall;
  assign slot_mask   = fetch_inject ? pending_mask : ~entry_discard;

  assign edge_enable[0] = (cfg_edges != 2'd2);
  assign edge_enable[1] = (cfg_edges != 2'd1);

  function automatic logic qualifier_holds(input logic [1:0] mode, input logic sample);
    case (mode)
      2'd1:    qualifier_holds = sample;
      2'd2:    qualifier_holds = ~sample;
      default: qualifier_holds = 1'b1;
    endcase
  endfunction

  assign qualified[0] = qualifier_holds(cfg_qual0, source_rise[32])
                      & qualifier_holds(cfg_qual1, source_rise[33]);
  assign qualified[1] = qualifier_holds(cfg_qual0, source_fall[32])
                      & qualifier_holds(cfg_qual1, source_fall[33]);

  // --------------------------------------------------------------------------
  // P0 register
  // --------------------------------------------------------------------------

  always_ff @(posedge read_clk) begin
    if (core_reset || read_hold) begin
      p0_valid <= '0;
      p0_lost  <= 1'b0;
    end else begin
      p0_valid <= (fifo_pop | fetch_inject) ? (slot_mask & edge_enable & qualified) : 2'b00;
      p0_lost  <= (fifo_pop & entry_lost & ~entry_reported)
                | (fetch_inject & held_lost & pending_first);
    end
  end

  logic p0_load;
  logic p0_clk;

  assign p0_load = fifo_pop | fetch_inject;

  ribble_clock_gate u_p0_gate (
    .clk         (core_clk),
    .enable      (p0_load),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_state0 <= source_rise;
    p0_state1 <= source_fall;
  end

endmodule
