{
  "top": "ribble_sce",
  "files": [
    "build/eco/src/rtl/ribble_sync.sv",
    "build/eco/src/rtl/ribble_reset_sync.sv",
    "build/eco/src/rtl/ribble_clock_gate.sv",
    "build/eco/src/rtl/ribble_clock_mux.sv",
    "build/eco/src/rtl/ribble_pod_capture.sv",
    "build/eco/src/rtl/ribble_pod_fifo_read.sv",
    "build/eco/src/rtl/ribble_pod_front.sv",
    "build/eco/src/rtl/ribble_pod_config.sv",
    "build/eco/src/rtl/ribble_pod_terms.sv",
    "build/eco/src/rtl/ribble_pod_qualifier.sv",
    "build/eco/src/rtl/ribble_pod_writebus.sv",
    "build/eco/src/rtl/ribble_pod.sv",
    "build/eco/src/rtl/ribble_sram_256x64.sv",
    "build/eco/src/rtl/ribble_ring_node.sv",
    "build/eco/src/rtl/ribble_registers.sv",
    "build/eco/src/rtl/ribble_acquisition.sv",
    "build/eco/src/rtl/ribble_bank_pair.sv",
    "build/eco/src/rtl/ribble_store.sv",
    "build/eco/src/rtl/ribble_upload.sv",
    "build/eco/src/rtl/ribble_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fwd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fwd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fwd_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fwd_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ribble_sce_tb",
    "files": [
      "build/eco/src/tb/ribble_tb_pkg.sv",
      "build/eco/src/tb/ribble_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ribble_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/eco/src/tb/models/fakeram_256x64.sv"
    },
    {
      "name": "ribble_pod"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ribble_sce/config.mk",
    "sdc": [
      "constraints/ribble_sce.sdc"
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
