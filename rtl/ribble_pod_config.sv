// ============================================================================
// ribble_pod_config.sv : pod configuration registers and bus
// ============================================================================

module ribble_pod_config #(
  parameter int N_TERMS = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      cfg_wr,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  input  logic                      cfg_arm,
  input  logic                      cfg_run,
  output logic                      config_written,

  output logic                      arm,
  output logic                      run,
  output logic [N_TERMS-1:0][33:0]  term_value,
  output logic [N_TERMS-1:0][33:0]  term_mask,
  output logic [N_TERMS-1:0][33:0]  term_edge,
  output logic [N_TERMS-1:0][33:0]  term_any,
  output logic [1:0][31:0]          range_low,
  output logic [1:0][31:0]          range_high,
  output logic [1:0]                range_outside,
  output logic [1:0]                capture_edges,
  output logic [1:0]                capture_qual0,
  output logic [1:0]                capture_qual1,
  output logic [N_TERMS+1:0]        store_any,
  output logic                      store_every,
  output logic [N_TERMS+1:0]        store_all,
  output logic [23:0]               count_compare,
  output logic [3:0]                marker0_term,
  output logic                      marker0_enable,
  output logic [3:0]                marker1_term,
  output logic                      marker1_enable
);

  localparam int H = N_TERMS + 2;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] RANGE_BASE    = 8'h80;
  localparam logic [7:0] CAPTURE       = 8'h88;
  localparam logic [7:0] STORE_ANY     = 8'h89;
  localparam logic [7:0] STORE_ALL     = 8'h8A;
  localparam logic [7:0] COUNT_COMPARE = 8'h8B;
  localparam logic [7:0] MARKERS       = 8'h8C;
  localparam logic [7:0] POD_ID        = 8'h8F;

  // --------------------------------------------------------------------------
  // North-edge bus registers
  // --------------------------------------------------------------------------

  logic         write;
  logic [7:0]   address;
  logic [31:0]  write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
      arm        <= 1'b0;
      run        <= 1'b0;
    end else begin
      write      <= cfg_wr;
      address    <= cfg_addr;
      write_data <= cfg_wdata;
      arm        <= cfg_arm;
      run        <= cfg_run;
    end
  end

  // Reset opens every gate, so the registers clear while it is asserted
  logic [255:0] load;

  assign load = write ? (256'd1 << address) : '0;

  // The register gates below take their clock from this one, so that none
  // of them sees an edge between writes.
  logic write_clk;

  ribble_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Pattern term registers
  // --------------------------------------------------------------------------

  // Word f of term j: VALUE, MASK, EDGE, ANY for f = 0 to 3, each split into
  // bits [31:0] at address 8j + 2f and bits [33:32] at 8j + 2f + 1.
  logic [N_TERMS-1:0][3:0][31:0] term_low;
  logic [N_TERMS-1:0][3:0][1:0]  term_high;

  for (genvar j = 0; j < N_TERMS; j++) begin : g_term
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic        low_clk;
      logic        high_clk;
      logic [31:0] low_word;
      logic [1:0]  high_word;

      ribble_clock_gate u_low_gate (
        .clk         (write_clk),
        .enable      (load[8*j+2*f] | reset),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ribble_clock_gate u_high_gate (
        .clk         (write_clk),
        .enable      (load[8*j+2*f+1] | reset),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_word <= reset ? '0 : write_data;
      end

      always_ff @(posedge high_clk) begin
        high_word <= reset ? '0 : write_data[1:0];
      end

      assign term_low[j][f]  = low_word;
      assign term_high[j][f] = high_word;
    end

    assign term_value[j] = {term_high[j][0], term_low[j][0]};
    assign term_mask[j]  = {term_high[j][1], term_low[j][1]};
    assign term_edge[j]  = {term_high[j][2], term_low[j][2]};
    assign term_any[j]   = {term_high[j][3], term_low[j][3]};
  end

  // --------------------------------------------------------------------------
  // Range term registers
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : g_range
    localparam int BASE = int'(RANGE_BASE) + 4 * r;

    logic        low_clk;
    logic        high_clk;
    logic        control_clk;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic        outside;

    ribble_clock_gate u_low_gate (
      .clk         (write_clk),
      .enable      (load[BASE] | reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ribble_clock_gate u_high_gate (
      .clk         (write_clk),
      .enable      (load[BASE+1] | reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    ribble_clock_gate u_control_gate (
      .clk         (write_clk),
      .enable      (load[BASE+2] | reset),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= reset ? '0 : write_data;
    end

    always_ff @(posedge high_clk) begin
      high_word <= reset ? '0 : write_data;
    end

    always_ff @(posedge control_clk) begin
      outside <= reset ? 1'b0 : write_data[0];
    end

    assign range_low[r]     = low_word;
    assign range_high[r]    = high_word;
    assign range_outside[r] = outside;
  end

  // --------------------------------------------------------------------------
  // Capture, qualifier and marker registers
  // --------------------------------------------------------------------------

  logic         capture_clk;
  logic         store_any_clk;
  logic         store_all_clk;
  logic         compare_clk;
  logic         markers_clk;

  ribble_clock_gate u_capture_gate (
    .clk         (write_clk),
    .enable      (load[CAPTURE] | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  ribble_clock_gate u_store_any_gate (
    .clk         (write_clk),
    .enable      (load[STORE_ANY] | reset),
    .test_enable (scan_en),
    .gated_clk   (store_any_clk)
  );

  ribble_clock_gate u_store_all_gate (
    .clk         (write_clk),
    .enable      (load[STORE_ALL] | reset),
    .test_enable (scan_en),
    .gated_clk   (store_all_clk)
  );

  ribble_clock_gate u_compare_gate (
    .clk         (write_clk),
    .enable      (load[COUNT_COMPARE] | reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  ribble_clock_gate u_markers_gate (
    .clk         (write_clk),
    .enable      (load[MARKERS] | reset),
    .test_enable (scan_en),
    .gated_clk   (markers_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_edges <= '0;
      capture_qual0 <= '0;
      capture_qual1 <= '0;
    end else begin
      capture_edges <= write_data[1:0];
      capture_qual0 <= write_data[3:2];
      capture_qual1 <= write_data[5:4];
    end
  end

  always_ff @(posedge store_any_clk) begin
    if (reset) begin
      store_any   <= '0;
      store_every <= 1'b0;
    end else begin
      store_any   <= write_data[H-1:0];
      store_every <= write_data[31];
    end
  end

  always_ff @(posedge store_all_clk) begin
    store_all <= reset ? '0 : write_data[H-1:0];
  end

  always_ff @(posedge compare_clk) begin
    count_compare <= reset ? '0 : write_data[23:0];
  end

  always_ff @(posedge markers_clk) begin
    if (reset) begin
      marker0_term   <= '0;
      marker0_enable <= 1'b0;
      marker1_term   <= '0;
      marker1_enable <= 1'b0;
    end else begin
      marker0_term   <= write_data[3:0];
      marker0_enable <= write_data[4];
      marker1_term   <= write_data[11:8];
      marker1_enable <= write_data[12];
    end
  end

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  logic [31:0]  read_word;
  logic [1:0]   read_field;
  logic [3:0]   read_term;

  assign read_field = address[2:1];
  assign read_term  = address[6:3];

  always_comb begin
    read_word = '0;
    if (!address[7]) begin
      for (int j = 0; j < N_TERMS; j++) begin
        if (read_term == 4'(j)) begin
          read_word = address[0] ? 32'(term_high[j][read_field]) : term_low[j][read_field];
        end
      end
    end else begin
      case (address)
        RANGE_BASE + 8'd0 : read_word = range_low[0];
        RANGE_BASE + 8'd1 : read_word = range_high[0];
        RANGE_BASE + 8'd2 : read_word = 32'(range_outside[0]);
        RANGE_BASE + 8'd4 : read_word = range_low[1];
        RANGE_BASE + 8'd5 : read_word = range_high[1];
        RANGE_BASE + 8'd6 : read_word = 32'(range_outside[1]);
        CAPTURE           : read_word = 32'({capture_qual1, capture_qual0, capture_edges});
        STORE_ANY         : read_word = {store_every, 31'(store_any)};
        STORE_ALL         : read_word = 32'(store_all);
        COUNT_COMPARE     : read_word = 32'(count_compare);
        MARKERS           : read_word = {19'd0, marker1_enable, marker1_term, 3'd0, marker0_enable, marker0_term};
        POD_ID            : read_word = 32'(N_TERMS);
        default           : read_word = '0;
      endcase
    end
  end

  // The read word changes only after a write or when the address moves
  // away from the one whose word cfg_rdata holds. The address is compared
  // with its registered copy rather than with cfg_addr, whose budget at the
  // pin leaves no room for the compare.
  logic        written;
  logic [7:0]  read_address;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
    end else begin
      written <= write;
    end
  end

  assign config_written = written;

  ribble_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | written | (address != read_address)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_address <= '0;
      cfg_rdata    <= '0;
    end else begin
      read_address <= address;
      cfg_rdata    <= read_word;
    end
  end

endmodule
