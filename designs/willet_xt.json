{
  "top": "willet_xt",
  "files": [
    "rtl/top/top_axi_slave.v",
    "rtl/top/top_loader.v",
    "rtl/top/top_merger.v",
    "rtl/top/top_status.v",
    "rtl/top/willet_reset_sync.v",
    "rtl/top/willet_xt.v",
    "rtl/ingest/ingest_config.v",
    "rtl/ingest/ingest_drop_counter.v",
    "rtl/ingest/ingest_frontier.v",
    "rtl/ingest/ingest_link.v",
    "rtl/ingest/ingest_mask.v",
    "rtl/ingest/ingest_port.v",
    "rtl/ingest/willet_ingest.v",
    "rtl/sl/sl_builder.v",
    "rtl/sl/sl_carry_save_tree.v",
    "rtl/sl/sl_coefficients.v",
    "rtl/sl/sl_config.v",
    "rtl/sl/sl_exit_buffer.v",
    "rtl/sl/sl_fit_path.v",
    "rtl/sl/sl_fitter.v",
    "rtl/sl/sl_frontier.v",
    "rtl/sl/sl_lane.v",
    "rtl/sl/sl_layer_queue.v",
    "rtl/sl/sl_layer_queues.v",
    "rtl/sl/sl_near_compare.v",
    "rtl/sl/sl_near_table.v",
    "rtl/sl/sl_product_sum.v",
    "rtl/sl/sl_recip_table.v",
    "rtl/sl/sl_rx_queue.v",
    "rtl/sl/sl_wire_table.v",
    "rtl/sl/sl_xt_table.v",
    "rtl/sl/willet_sl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "willet_xt_tb",
    "files": [
      "tb/willet_xt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=latency",
      "+test=uniform",
      "+test=stalls",
      "+test=table_writes",
      "+test=candidates",
      "+test=config",
      "+test=contention",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "willet_ingest",
    "willet_sl"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/willet_xt.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
