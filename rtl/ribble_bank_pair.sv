// =============================================================================
// ribble_bank_pair.sv : one bank pair with its P5 and read registers
// =============================================================================

module ribble_bank_pair (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_even,
  input  logic        slot_even,
  input  logic [7:0]  address_even,
  input  logic [62:0] data_even,
  input  logic        write_odd,
  input  logic        slot_odd,
  input  logic [7:0]  address_odd,
  input  logic [62:0] data_odd,
  input  logic        running,
  input  logic        allow_slot1,
  input  logic        trigger_slot0,
  input  logic        trigger_slot1,
  input  logic        read_even,
  input  logic        read_odd,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // P5 input registers
  // ---------------------------------------------------------------------------

  logic        even_clk;
  logic        odd_clk;
  logic        p5_write_even;
  logic        p5_write_odd;
  logic        p5_slot_even;
  logic        p5_slot_odd;
  logic [7:0]  p5_address_even;
  logic [7:0]  p5_address_odd;
  logic [62:0] p5_data_even;
  logic [62:0] p5_data_odd;

  ribble_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (write_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  ribble_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (write_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      p5_write_even <= 1'b0;
      p5_write_odd  <= 1'b0;
    end else begin
      p5_write_even <= write_even;
      p5_write_odd  <= write_odd;
    end
  end

  always_ff @(posedge even_clk) begin
    p5_slot_even    <= slot_even;
    p5_address_even <= address_even;
    p5_data_even    <= data_even;
  end

  always_ff @(posedge odd_clk) begin
    p5_slot_odd    <= slot_odd;
    p5_address_odd <= address_odd;
    p5_data_odd    <= data_odd;
  end

  // ---------------------------------------------------------------------------
  // Trigger merge
  // ---------------------------------------------------------------------------

  logic sram_write_even;
  logic sram_write_odd;
  logic trigger_even;
  logic trigger_odd;

  assign sram_write_even = p5_write_even && running && (!p5_slot_even || allow_slot1);
  assign sram_write_odd  = p5_write_odd && running && (!p5_slot_odd || allow_slot1);
  assign trigger_even    = p5_slot_even ? trigger_slot1 : trigger_slot0;
  assign trigger_odd     = p5_slot_odd ? trigger_slot1 : trigger_slot0;

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  logic [1:0] read_enable;
  logic [7:0] read_address_q;
  logic [1:0] read_return;
  logic       read_address_clk;
  logic       read_data_clk;

  ribble_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_even || read_odd),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_return <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_enable <= {read_odd, read_even};
      read_return <= read_enable;
      read_valid  <= (read_return != 2'b00);
    end
  end

  always_ff @(posedge read_address_clk) begin
    read_address_q <= read_address;
  end

  // Read data falls back to zero after a read so that the store can OR the pairs.
  ribble_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_return != 2'b00 || read_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  logic [63:0] sram_read_even;
  logic [63:0] sram_read_odd;

  always_ff @(posedge read_data_clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (read_return[1]) begin
      read_data <= sram_read_odd;
    end else if (read_return[0]) begin
      read_data <= sram_read_even;
    end else begin
      read_data <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  // Each SRAM is clocked only in cycles that may access it. The enables
  // come straight from the P5 write flag and the read enable, a superset of
  // ce_in, so that running and allow_slot1 stay on ce_in and we_in alone.
  logic sram_even_clk;
  logic sram_odd_clk;

  ribble_clock_gate u_sram_even_gate (
    .clk         (clk),
    .enable      (p5_write_even || read_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (sram_even_clk)
  );

  ribble_clock_gate u_sram_odd_gate (
    .clk         (clk),
    .enable      (p5_write_odd || read_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (sram_odd_clk)
  );

  ribble_sram_256x64 u_sram_even (
    .clk        (sram_even_clk),
    .enable     (sram_write_even || read_enable[0]),
    .write      (sram_write_even),
    .address    (read_enable[0] ? read_address_q : p5_address_even),
    .write_data ({trigger_even, p5_data_even}),
    .read_data  (sram_read_even)
  );

  ribble_sram_256x64 u_sram_odd (
    .clk        (sram_odd_clk),
    .enable     (sram_write_odd || read_enable[1]),
    .write      (sram_write_odd),
    .address    (read_enable[1] ? read_address_q : p5_address_odd),
    .write_data ({trigger_odd, p5_data_odd}),
    .read_data  (sram_read_odd)
  );

endmodule
