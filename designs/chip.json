{
  "top": "dpsd_chip",
  "files": [
    "rtl/dpsd_pkg.sv",
    "rtl/sync2.sv",
    "rtl/icg.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_sp64x64.sv",
    "rtl/sram_dp256x32.sv",
    "rtl/dpsd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.982, "target_ns": 6.982},
    {"port": "rhcp_clk", "period_ns": 48.875, "target_ns": 48.875},
    {"port": "lhcp_clk", "period_ns": 48.875, "target_ns": 48.875},
    {"port": "host_rx_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dpsd_tb",
    "files": ["tb/dpsd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpsd_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/chip_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
