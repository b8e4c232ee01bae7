{
  "top": "muang_cxl",
  "files": [
    "rtl/cxl_async_fifo.sv",
    "rtl/cxl_axi_out_stage.sv",
    "rtl/cxl_clock_controller.sv",
    "rtl/cxl_clock_gate.sv",
    "rtl/cxl_clock_mux.sv",
    "rtl/cxl_completion_store.sv",
    "rtl/cxl_config_ring.sv",
    "rtl/cxl_crc16.sv",
    "rtl/cxl_flit_rx.sv",
    "rtl/cxl_flit_tx.sv",
    "rtl/cxl_host_port.sv",
    "rtl/cxl_line_cache.sv",
    "rtl/cxl_reset_sync.sv",
    "rtl/cxl_retry_buffer.sv",
    "rtl/cxl_sram_256x128.sv",
    "rtl/cxl_sram_256x64.sv",
    "rtl/cxl_sram_64x256.sv",
    "rtl/cxl_sync.sv",
    "rtl/cxl_trace_pipe.sv",
    "rtl/cxl_tracker.sv",
    "rtl/muang_cxl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muang_cxl_tb",
    "files": [
      "tb/host_memory_model.sv",
      "tb/trace_bus_checker.sv",
      "tb/muang_cxl_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=completions",
      "+test=retry",
      "+test=backpressure",
      "+test=ring",
      "+test=trace",
      "+test=reset_link",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=first_access +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
