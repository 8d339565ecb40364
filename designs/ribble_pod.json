{
  "top": "ribble_pod",
  "files": [
    "rtl/ribble_sync.sv",
    "rtl/ribble_reset_sync.sv",
    "rtl/ribble_clock_gate.sv",
    "rtl/ribble_clock_mux.sv",
    "rtl/ribble_pod_capture.sv",
    "rtl/ribble_pod_fifo_read.sv",
    "rtl/ribble_pod_front.sv",
    "rtl/ribble_pod_config.sv",
    "rtl/ribble_pod_terms.sv",
    "rtl/ribble_pod_qualifier.sv",
    "rtl/ribble_pod_writebus.sv",
    "rtl/ribble_pod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "fwd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ribble_sce_tb",
    "files": [
      "rtl/ribble_sram_256x64.sv",
      "rtl/ribble_ring_node.sv",
      "rtl/ribble_registers.sv",
      "rtl/ribble_acquisition.sv",
      "rtl/ribble_bank_pair.sv",
      "rtl/ribble_store.sv",
      "rtl/ribble_upload.sv",
      "rtl/ribble_sce.sv",
      "tb/ribble_tb_pkg.sv",
      "tb/ribble_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=modes",
      "+test=registers",
      "+test=upload",
      "+test=edges",
      "+test=triggers",
      "+test=bursts",
      "+test=resets",
      "+test=model",
      "+test=force"
    ],
    "instance": "dut.u_pod0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ribble_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ribble_pod/config.mk",
    "sdc": [
      "constraints/ribble_pod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pod_states_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
