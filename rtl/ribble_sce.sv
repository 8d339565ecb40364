// =============================================================================
// ribble_sce.sv : Ribble-SCE top with four pods and the store
// =============================================================================

module ribble_sce #(
  // Must equal the pod's own default, because the hardened pod is
  // instantiated without a parameter override.
  parameter int N_TERMS = 16
) (
  input  logic [33:0]              pod0_lane,
  input  logic                     fwd_clk0,
  input  logic                     fwd_rst_n0,
  input  logic [33:0]              pod1_lane,
  input  logic                     fwd_clk1,
  input  logic                     fwd_rst_n1,
  input  logic [33:0]              pod2_lane,
  input  logic                     fwd_clk2,
  input  logic                     fwd_rst_n2,
  input  logic [33:0]              pod3_lane,
  input  logic                     fwd_clk3,
  input  logic                     fwd_rst_n3,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic [8*(N_TERMS+2)-1:0] seq_hit,
  input  logic [7:0]               seq_mark,
  output logic [63:0]              up_tdata,
  output logic                     up_tvalid,
  output logic                     up_tlast,
  input  logic                     up_tready,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [19:0]              scan_in,
  output logic [19:0]              scan_out
);

  localparam int H = N_TERMS + 2;

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic ring_clock;
  logic core_reset;
  logic ring_reset;
  logic crossing_reset_async;
  logic crossing_reset;

  ribble_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  ribble_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  ribble_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  // Either reset clears both sides of the ring crossing.
  ribble_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n_in (ring_rst_n & core_rst_n),
    .reset    (ring_reset)
  );

  ribble_reset_sync #(
    .STAGES (2)
  ) u_crossing_reset_sync (
    .clk      (core_clock),
    .rst_n_in (ring_rst_n & core_rst_n),
    .reset    (crossing_reset_async)
  );

  // The core side of the ring crossing is also asserted at core_clk edges,
  // so that every register behind an access sees the reset in one cycle.
  ribble_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_crossing_reset_stages (
    .clk   (core_clock),
    .reset (1'b0),
    .d     (crossing_reset_async),
    .q     (crossing_reset)
  );

  // ---------------------------------------------------------------------------
  // Pods
  // ---------------------------------------------------------------------------

  logic [3:0][33:0]    pod_lane;
  logic [3:0]          pod_fwd_clk;
  logic [3:0]          pod_fwd_rst_n;
  logic [3:0]          cfg_wr;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0][31:0]    cfg_rdata;
  logic [3:0]          cfg_arm;
  logic [3:0]          cfg_run;
  logic [3:0][2*H-1:0] pod_hit;
  logic [3:0][1:0]     rec_valid;
  logic [3:0][127:0]   rec_data;

  assign pod_lane      = {pod3_lane, pod2_lane, pod1_lane, pod0_lane};
  assign pod_fwd_clk   = {fwd_clk3, fwd_clk2, fwd_clk1, fwd_clk0};
  assign pod_fwd_rst_n = {fwd_rst_n3, fwd_rst_n2, fwd_rst_n1, fwd_rst_n0};

  for (genvar pod = 0; pod < 4; pod++) begin : g_pod
    assign seq_hit[2*H*pod +: 2*H] = pod_hit[pod];
  end

  ribble_pod u_pod0 (
    .lane       (pod_lane[0]),
    .fwd_clk    (pod_fwd_clk[0]),
    .fwd_rst_n  (pod_fwd_rst_n[0]),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cfg_wr     (cfg_wr[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_arm    (cfg_arm[0]),
    .cfg_run    (cfg_run[0]),
    .hit        (pod_hit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  ribble_pod u_pod1 (
    .lane       (pod_lane[1]),
    .fwd_clk    (pod_fwd_clk[1]),
    .fwd_rst_n  (pod_fwd_rst_n[1]),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cfg_wr     (cfg_wr[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_arm    (cfg_arm[1]),
    .cfg_run    (cfg_run[1]),
    .hit        (pod_hit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  ribble_pod u_pod2 (
    .lane       (pod_lane[2]),
    .fwd_clk    (pod_fwd_clk[2]),
    .fwd_rst_n  (pod_fwd_rst_n[2]),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cfg_wr     (cfg_wr[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_arm    (cfg_arm[2]),
    .cfg_run    (cfg_run[2]),
    .hit        (pod_hit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  ribble_pod u_pod3 (
    .lane       (pod_lane[3]),
    .fwd_clk    (pod_fwd_clk[3]),
    .fwd_rst_n  (pod_fwd_rst_n[3]),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cfg_wr     (cfg_wr[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_arm    (cfg_arm[3]),
    .cfg_run    (cfg_run[3]),
    .hit        (pod_hit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Ring node and registers
  // ---------------------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  logic [1:0]       mode;
  logic [3:0][12:0] post_trigger;
  logic [3:0]       arm;
  logic [3:0]       force_trigger;
  logic [3:0]       stop;
  logic             config_clear;
  logic             upload_start;
  logic [1:0]       upload_pod;
  logic             upload_busy;
  logic [1:0]       upload_busy_pod;

  logic [3:0][1:0]  pod_state;
  logic [3:0]       wrapped;
  logic [3:0]       triggered;
  logic [3:0]       marked;
  logic [3:0][12:0] trigger_address;
  logic [3:0][13:0] record_count;
  logic [3:0][12:0] upload_start_index;

  ribble_ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_reset     (ring_reset),
    .core_clk       (core_clock),
    .crossing_reset (crossing_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  ribble_registers u_registers (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .cfg_wr          (cfg_wr),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .mode            (mode),
    .post_trigger    (post_trigger),
    .arm             (arm),
    .stop            (stop),
    .force_trigger   (force_trigger),
    .config_clear    (config_clear),
    .pod_state       (pod_state),
    .wrapped         (wrapped),
    .triggered       (triggered),
    .marked          (marked),
    .trigger_address (trigger_address),
    .record_count    (record_count),
    .upload_start    (upload_start),
    .upload_pod      (upload_pod),
    .upload_busy     (upload_busy),
    .upload_busy_pod (upload_busy_pod)
  );

  // ---------------------------------------------------------------------------
  // Acquisition control
  // ---------------------------------------------------------------------------

  logic [3:0][1:0]  accept;
  logic [3:0][12:0] write_index;
  logic [3:0]       running;
  logic [3:0]       allow_slot1;
  logic [3:0]       trigger_slot0;
  logic [3:0]       trigger_slot1;

  for (genvar pod = 0; pod < 4; pod++) begin : g_acquisition
    ribble_acquisition u_acquisition (
      .clk                (core_clock),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .mode               (mode),
      .arm                (arm[pod]),
      .stop               (stop[pod]),
      .force_trigger      (force_trigger[pod]),
      .config_clear       (config_clear),
      .post_trigger       (post_trigger[pod]),
      .rec_valid          (rec_valid[pod]),
      .seq_mark           (seq_mark[2*pod +: 2]),
      .cfg_arm            (cfg_arm[pod]),
      .cfg_run            (cfg_run[pod]),
      .accept             (accept[pod]),
      .write_index        (write_index[pod]),
      .running            (running[pod]),
      .allow_slot1        (allow_slot1[pod]),
      .trigger_slot0      (trigger_slot0[pod]),
      .trigger_slot1      (trigger_slot1[pod]),
      .state              (pod_state[pod]),
      .wrapped            (wrapped[pod]),
      .triggered          (triggered[pod]),
      .marked             (marked[pod]),
      .trigger_address    (trigger_address[pod]),
      .record_count       (record_count[pod]),
      .upload_start_index (upload_start_index[pod])
    );
  end

  // ---------------------------------------------------------------------------
  // State store and upload
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic [3:0]  read_pair;
  logic        read_odd;
  logic [7:0]  read_address;
  logic        return_valid;
  logic [63:0] return_data;

  ribble_store u_store (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .mode          (mode),
    .config_clear  (config_clear),
    .accept        (accept),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .write_index   (write_index),
    .running       (running),
    .allow_slot1   (allow_slot1),
    .trigger_slot0 (trigger_slot0),
    .trigger_slot1 (trigger_slot1),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_odd      (read_odd),
    .read_address  (read_address),
    .return_valid  (return_valid),
    .return_data   (return_data)
  );

  ribble_upload u_upload (
    .clk          (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .mode         (mode),
    .start        (upload_start),
    .pod          (upload_pod),
    .start_index  (upload_start_index[upload_pod]),
    .length       (record_count[upload_pod]),
    .busy         (upload_busy),
    .busy_pod     (upload_busy_pod),
    .read_valid   (read_valid),
    .read_pair    (read_pair),
    .read_odd     (read_odd),
    .read_address (read_address),
    .return_valid (return_valid),
    .return_data  (return_data),
    .up_tdata     (up_tdata),
    .up_tvalid    (up_tvalid),
    .up_tlast     (up_tlast),
    .up_tready    (up_tready)
  );

endmodule
