// ============================================================================
// files.f : design and testbench sources, in compile order
// ============================================================================
rtl/ribble_sync.sv
rtl/ribble_reset_sync.sv
rtl/ribble_clock_gate.sv
rtl/ribble_clock_mux.sv
rtl/ribble_sram_256x64.sv
rtl/ribble_pod_capture.sv
rtl/ribble_pod_fifo_read.sv
rtl/ribble_pod_front.sv
rtl/ribble_pod_config.sv
rtl/ribble_pod_terms.sv
rtl/ribble_pod_qualifier.sv
rtl/ribble_pod_writebus.sv
rtl/ribble_pod.sv
rtl/ribble_ring_node.sv
rtl/ribble_registers.sv
rtl/ribble_acquisition.sv
rtl/ribble_bank_pair.sv
rtl/ribble_store.sv
rtl/ribble_upload.sv
rtl/ribble_sce.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x64.sv
tb/ribble_tb_pkg.sv
tb/ribble_sce_tb.sv
