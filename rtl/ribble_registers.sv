// =============================================================================
// ribble_registers.sv : top register file and command decode
// =============================================================================

module ribble_registers (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic [3:0]       cfg_wr,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  output logic [1:0]       mode,
  output logic [3:0][12:0] post_trigger,
  output logic [3:0]       arm,
  output logic [3:0]       stop,
  output logic [3:0]       force_trigger,
  output logic             config_clear,
  input  logic [3:0][1:0]  pod_state,
  input  logic [3:0]       wrapped,
  input  logic [3:0]       triggered,
  input  logic [3:0]       marked,
  input  logic [3:0][12:0] trigger_address,
  input  logic [3:0][13:0] record_count,
  output logic             upload_start,
  output logic [1:0]       upload_pod,
  input  logic             upload_busy,
  input  logic [1:0]       upload_busy_pod
);

  localparam logic [31:0] ID_VALUE       = 32'h5253_4345;
  localparam logic [31:0] REVISION_VALUE = 32'd1;

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_ARM    = 2'd1;
  localparam logic [1:0] OP_STOP   = 2'd2;
  localparam logic [1:0] OP_UPLOAD = 2'd3;

  localparam logic [1:0] STOPPED = 2'd0;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       select_id;
  logic       select_config;
  logic       select_command;
  logic       select_status;
  logic       select_revision;
  logic       select_pod_status;
  logic       select_pod_register;
  logic [1:0] status_pod;
  logic [1:0] status_register;
  logic [1:0] register_pod;

  assign select_id           = (access_address == 16'h0000);
  assign select_config       = (access_address == 16'h0001);
  assign select_command      = (access_address == 16'h0002);
  assign select_status       = (access_address == 16'h0003);
  assign select_revision     = (access_address == 16'h0004);
  assign select_pod_status   = (access_address[15:6] == 10'b0000_0001_00) && (access_address[3:2] == 2'b00);
  assign select_pod_register = (access_address[15:10] == 6'b0001_00);
  assign status_pod          = access_address[5:4];
  assign status_register     = access_address[1:0];
  assign register_pod        = access_address[9:8];

  logic do_write;
  logic do_read;

  assign do_write = access_valid && access_write;
  assign do_read  = access_valid && !access_write;

  // ---------------------------------------------------------------------------
  // Command acceptance
  // ---------------------------------------------------------------------------

  logic [1:0] command_pod;
  logic [1:0] command_op;
  logic [3:0] pod_active;
  logic       pods_stopped;
  logic       command_write;
  logic       arm_accepted;
  logic       upload_accepted;
  logic       config_write;
  logic       config_accepted;

  assign command_pod   = access_wdata[1:0];
  assign command_op    = access_wdata[3:2];
  assign command_write = do_write && select_command;
  assign config_write  = do_write && select_config;

  always_comb begin
    case (mode)
      2'd1:    pod_active = 4'b0101;
      2'd2:    pod_active = 4'b0001;
      default: pod_active = 4'b1111;
    endcase
  end

  assign pods_stopped = (pod_state[0] == STOPPED) && (pod_state[1] == STOPPED)
                     && (pod_state[2] == STOPPED) && (pod_state[3] == STOPPED);

  assign arm_accepted = pod_active[command_pod]
                     && (pod_state[command_pod] == STOPPED)
                     && !(upload_busy && upload_busy_pod == command_pod);

  assign upload_accepted = !upload_busy
                        && pod_active[command_pod]
                        && (pod_state[command_pod] == STOPPED)
                        && (record_count[command_pod] != 14'd0);

  assign config_accepted = pods_stopped && !upload_busy && (access_wdata[1:0] != 2'd3);

  // Forced trigger (release 1.2): a COMMAND write with OP 0 and TRIGGER
  // ([4]) set, decoded in the cycle of the access itself. The pod's
  // acquisition takes it only while ARMED, so no status bit is needed, and a
  // write with OP 1 to 3 ignores bit 4.
  logic force_write;

  assign force_write   = command_write && (command_op == OP_NONE) && access_wdata[4];
  assign force_trigger = {4{force_write}} & (4'b0001 << command_pod);

  // Commands, status bits, the pod write strobes, the read wait and the read
  // data change only in an access and in the cycle that completes it. Every
  // strobe is set by a write, which completes in the next cycle, so
  // access_done also lets the strobes fall.
  logic       access_clk;
  logic [1:0] read_wait;

  ribble_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reset || access_valid || access_done || read_wait != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (reset) begin
      arm          <= '0;
      stop         <= '0;
      upload_start <= 1'b0;
      upload_pod   <= '0;
      config_clear <= 1'b0;
    end else begin
      arm          <= '0;
      stop         <= '0;
      upload_start <= 1'b0;
      config_clear <= config_write && config_accepted;
      if (command_write) begin
        upload_pod <= command_pod;
        case (command_op)
          OP_ARM:    arm[command_pod]  <= arm_accepted;
          OP_STOP:   stop[command_pod] <= 1'b1;
          OP_UPLOAD: upload_start      <= upload_accepted;
          default:   ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status bits
  // ---------------------------------------------------------------------------

  logic upload_refused;
  logic arm_refused;
  logic config_refused;

  always_ff @(posedge access_clk) begin
    if (reset) begin
      upload_refused <= 1'b0;
      arm_refused    <= 1'b0;
      config_refused <= 1'b0;
    end else if (do_write && select_status) begin
      upload_refused <= upload_refused && !access_wdata[4];
      arm_refused    <= arm_refused && !access_wdata[5];
      config_refused <= config_refused && !access_wdata[6];
    end else begin
      if (command_write && command_op == OP_UPLOAD && !upload_accepted) begin
        upload_refused <= 1'b1;
      end
      if (command_write && command_op == OP_ARM && !arm_accepted) begin
        arm_refused <= 1'b1;
      end
      if (config_write && !config_accepted) begin
        config_refused <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic       mode_clk;
  logic [3:0] post_trigger_write;

  ribble_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      ((config_write && config_accepted) || reset),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (reset) begin
      mode <= 2'd0;
    end else begin
      mode <= access_wdata[1:0];
    end
  end

  for (genvar pod = 0; pod < 4; pod++) begin : g_post_trigger
    logic        post_trigger_clk;
    logic [12:0] value;

    assign post_trigger_write[pod] = do_write && select_pod_status
                                  && status_pod == 2'(pod) && status_register == 2'd3;

    ribble_clock_gate u_post_trigger_gate (
      .clk         (clk),
      .enable      (post_trigger_write[pod] || reset),
      .test_enable (scan_en),
      .gated_clk   (post_trigger_clk)
    );

    always_ff @(posedge post_trigger_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= access_wdata[12:0];
      end
    end

    assign post_trigger[pod] = value;
  end

  // ---------------------------------------------------------------------------
  // Pod configuration bus
  // ---------------------------------------------------------------------------

  logic       pod_access;
  logic       bus_clk;
  logic [1:0] read_pod;

  assign pod_access = access_valid && select_pod_register;

  ribble_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (pod_access || reset),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (reset) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      read_pod  <= '0;
    end else begin
      cfg_addr  <= access_address[7:0];
      cfg_wdata <= access_wdata;
      read_pod  <= register_pod;
    end
  end

  always_ff @(posedge access_clk) begin
    if (reset) begin
      cfg_wr <= '0;
    end else begin
      for (int pod = 0; pod < 4; pod++) begin
        cfg_wr[pod] <= do_write && select_pod_register && register_pod == 2'(pod);
      end
    end
  end

  // Pod reads hold cfg_addr for three cycles, then sample cfg_rdata.
  always_ff @(posedge access_clk) begin
    if (reset) begin
      read_wait <= '0;
    end else if (do_read && select_pod_register) begin
      read_wait <= 2'd3;
    end else if (read_wait != 2'd0) begin
      read_wait <= read_wait - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and completion
  // ---------------------------------------------------------------------------

  logic [31:0] top_read_data;

  always_comb begin
    top_read_data = '0;
    if (select_id) begin
      top_read_data = ID_VALUE;
    end else if (select_config) begin
      top_read_data = {30'd0, mode};
    end else if (select_status) begin
      top_read_data = {25'd0, config_refused, arm_refused, upload_refused, 3'd0, upload_busy};
    end else if (select_revision) begin
      top_read_data = REVISION_VALUE;
    end else if (select_pod_status) begin
      case (status_register)
        2'd0:    top_read_data = {27'd0, marked[status_pod], triggered[status_pod], wrapped[status_pod],
                                  pod_state[status_pod]};
        2'd1:    top_read_data = {19'd0, trigger_address[status_pod]};
        2'd2:    top_read_data = {18'd0, record_count[status_pod]};
        default: top_read_data = {19'd0, post_trigger[status_pod]};
      endcase
    end
  end

  always_ff @(posedge access_clk) begin
    if (reset) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= (access_valid && !(do_read && select_pod_register)) || read_wait == 2'd1;
      if (read_wait == 2'd1) begin
        access_rdata <= cfg_rdata[read_pod];
      end else if (do_read) begin
        access_rdata <= top_read_data;
      end
    end
  end

endmodule
