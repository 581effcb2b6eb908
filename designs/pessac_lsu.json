{
  "top": "pessac_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/cell_icg.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/sram_data_256x64.sv",
    "rtl/sram_tpose_64x64.sv",
    "rtl/slice_store_assembly.sv",
    "rtl/slice_staging.sv",
    "rtl/slice_data_array.sv",
    "rtl/slice_transpose.sv",
    "rtl/lsu_slice.sv",
    "rtl/sram_tag_64x28.sv",
    "rtl/lsu_apb_counter.sv",
    "rtl/lsu_apb_port.sv",
    "rtl/lsu_apb_core.sv",
    "rtl/lsu_apb.sv",
    "rtl/lsu_late_select.sv",
    "rtl/lsu_one_hot_select.sv",
    "rtl/lsu_issue.sv",
    "rtl/lsu_coalesce.sv",
    "rtl/lsu_tag_pipe.sv",
    "rtl/lsu_miss.sv",
    "rtl/lsu_return.sv",
    "rtl/lsu_line_port.sv",
    "rtl/lsu_slice_port.sv",
    "rtl/pessac_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pessac_lsu_tb",
    "files": [
      "tb/pessac_lsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dirty",
      "+test=divergent",
      "+test=masks",
      "+test=ret_stall",
      "+test=store_gap",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mix",
      "+test=replay_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_ref.py",
  "macros": [
    "lsu_slice",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pessac_lsu/config.mk",
    "sdc": [
      "flow/pessac_lsu/pessac_lsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}