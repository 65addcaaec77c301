{
  "top": "hollandite_inv",
  "files": [
    "rtl/inv_pkg.sv",
    "rtl/collector.sv",
    "rtl/collector_intake.sv",
    "rtl/collector_map_buffer.sv",
    "rtl/collector_park.sv",
    "rtl/collector_pending.sv",
    "rtl/cpl_tx.sv",
    "rtl/inv_clock_gate.sv",
    "rtl/inv_reset_sync.sv",
    "rtl/inv_sram_ram256x64.sv",
    "rtl/inv_sram_ram64x256.sv",
    "rtl/inv_sram_rf128x64.sv",
    "rtl/inv_sram_rf32x46.sv",
    "rtl/inv_sram_rf64x64.sv",
    "rtl/inv_sync.sv",
    "rtl/issue.sv",
    "rtl/regs.sv",
    "rtl/req_fifo.sv",
    "rtl/req_rx.sv",
    "rtl/ring_node.sv",
    "rtl/scoreboard.sv",
    "rtl/timebase.sv",
    "rtl/timeout.sv",
    "rtl/window_array.sv",
    "rtl/hollandite_inv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hollandite_inv_tb",
    "files": [
      "tb/inv_ref_model.sv",
      "tb/inv_bench_pkg.sv",
      "tb/hollandite_inv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=targets,issue_rate",
      "+test=backpressure,full_intake,tx_queue",
      "+test=exhaust",
      "+test=cc",
      "+test=timeout",
      "+test=drain,held_drain",
      "+test=ring",
      "+test=core_reset,reset_quiet",
      "+test=side_resets",
      "+test=reset_min",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/inv_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}