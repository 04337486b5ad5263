{
  "top": "capim_td",
  "files": [
    "rtl/ctd_sync.sv",
    "rtl/ctd_reset.sv",
    "rtl/ctd_rf128x64.sv",
    "rtl/ctd_rf64x64.sv",
    "rtl/ctd_ram256x64.sv",
    "rtl/ctd_intake.sv",
    "rtl/ctd_ring.sv",
    "rtl/ctd_pstore.sv",
    "rtl/ctd_alloc.sv",
    "rtl/ctd_place.sv",
    "rtl/ctd_xbar.sv",
    "rtl/ctd_port.sv",
    "rtl/ctd_psend.sv",
    "rtl/ctd_cmpin.sv",
    "rtl/ctd_score.sv",
    "rtl/ctd_retire.sv",
    "rtl/ctd_ctrl.sv",
    "rtl/capim_td.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "capim_td_tb",
    "files": [
      "tb/capim_td_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=raster",
      "+test=slot_reuse",
      "+test=culled",
      "+test=payload_delay",
      "+test=bad_completions",
      "+test=group_sizes",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctd_rate.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/capim_td.func.sdc"
    ]
  },
  "goal": {
    "figure": "batches_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
