{
  "top": "tailwind_rve",
  "files": [
    "rtl/rve_chunk_state.sv",
    "rtl/rve_clock_gate.sv",
    "rtl/rve_completion.sv",
    "rtl/rve_config.sv",
    "rtl/rve_doorbell.sv",
    "rtl/rve_flop_fifo_async.sv",
    "rtl/rve_host_axi.sv",
    "rtl/rve_link_control.sv",
    "rtl/rve_put_builder.sv",
    "rtl/rve_read_align.sv",
    "rtl/rve_read_engine.sv",
    "rtl/rve_read_fifo.sv",
    "rtl/rve_regfile_32x46.sv",
    "rtl/rve_regfile_64x64.sv",
    "rtl/rve_reset_sync.sv",
    "rtl/rve_ring_node.sv",
    "rtl/rve_rx_chunk_table.sv",
    "rtl/rve_rx_staging.sv",
    "rtl/rve_sram_256x128.sv",
    "rtl/rve_sync.sv",
    "rtl/rve_tx_staging.sv",
    "rtl/rve_write_engine.sv",
    "rtl/rve_write_fifo.sv",
    "rtl/tailwind_rve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tailwind_rve_tb",
    "files": [
      "tb/rve_ref_model.sv",
      "tb/rve_scoreboard.sv",
      "tb/rve_host_memory.sv",
      "tb/rve_axi_checker.sv",
      "tb/rve_net_peer.sv",
      "tb/rve_doorbell_driver.sv",
      "tb/rve_ring_master.sv",
      "tb/tailwind_rve_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=page_cross",
      "+test=backpressure",
      "+test=ack_order",
      "+test=errors",
      "+test=ring",
      "+test=host_reset",
      "+test=core_reset_both",
      "+test=ring_reset",
      "+test=model_cases",
      "+test=peer_loss",
      "+test=repairs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rve_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
