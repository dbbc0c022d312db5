{
  "top": "fxs_group",
  "files": [
    "rtl/fxs_pkg.sv",
    "rtl/fxs_clock_gate.sv",
    "rtl/fxs_ram_2p64x64.sv",
    "rtl/fxs_ingress.sv",
    "rtl/fxs_elastic_buffer.sv",
    "rtl/fxs_group_regs.sv",
    "rtl/fxs_calendar.sv",
    "rtl/fxs_scheduler.sv",
    "rtl/fxs_overhead.sv",
    "rtl/fxs_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fxs_tb",
    "files": [
      "rtl/fxs_sync.sv",
      "rtl/fxs_reset_sync.sv",
      "rtl/fxs_ram_1p128x64.sv",
      "rtl/fxs_pacing.sv",
      "rtl/fxs_resize.sv",
      "rtl/fxs_top_regs.sv",
      "rtl/fxs_apb_bridge.sv",
      "rtl/fxs_top.sv",
      "model/fxs_ref_pkg.sv",
      "tb/fxs_tb_pkg.sv",
      "tb/fxs_tb_switch.sv",
      "tb/fxs_tb_pcs.sv",
      "tb/fxs_tb_far_end.sv",
      "tb/fxs_tb.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/fakeram7_128x64.sv",
      "rtl/models/ICGx1_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=resize",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=corners",
      "+test=full_load",
      "+test=disable_enable",
      "+test=resize_shrink",
      "+test=resize_grow",
      "+test=resize_factor",
      "+test=resize_abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fxs_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxs_group/setup.tcl",
    "sdc": [
      "constraints/fxs_group.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
