{
  "top": "lsu_slice",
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
    "rtl/lsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pessac_lsu_tb",
    "files": [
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
      "rtl/pessac_lsu.sv",
      "tb/pessac_lsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=mix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_slice/config.mk",
    "sdc": [
      "flow/lsu_slice/lsu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}