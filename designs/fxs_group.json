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
  "clocks": [{"port": "clk", "period_ns": 0.64, "target_ns": 0.64}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fxs_group/setup.tcl", "sdc": ["constraints/fxs_group.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
