{
  "top": "dpsd_chip",
  "files": [
    "build/eco/rtl/dpsd_pkg.sv",
    "build/eco/rtl/sync2.sv",
    "build/eco/rtl/icg.sv",
    "build/eco/rtl/clk_mux.sv",
    "build/eco/rtl/sram_sp64x64.sv",
    "build/eco/rtl/sram_dp256x32.sv",
    "build/eco/rtl/test_mux.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_stretch.sv",
    "build/eco/rtl/byte_fifo_async.sv",
    "build/eco/rtl/delay_line.sv",
    "build/eco/rtl/mul_pipe.sv",
    "build/eco/rtl/bist_march.sv",
    "build/eco/rtl/accum.sv",
    "build/eco/rtl/clk_rst.sv",
    "build/eco/rtl/ingest.sv",
    "build/eco/rtl/sched.sv",
    "build/eco/rtl/chan_state.sv",
    "build/eco/rtl/accum_rhcp.sv",
    "build/eco/rtl/accum_lhcp.sv",
    "build/eco/rtl/history.sv",
    "build/eco/rtl/loop_eng.sv",
    "build/eco/rtl/test_eng.sv",
    "build/eco/rtl/host_rx.sv",
    "build/eco/rtl/host_tx.sv",
    "build/eco/rtl/sums_read.sv",
    "build/eco/rtl/bist_ctrl.sv",
    "build/eco/rtl/pps_tag.sv",
    "build/eco/rtl/corr_nco.sv",
    "build/eco/rtl/corr_code.sv",
    "build/eco/rtl/corr_lane.sv",
    "build/eco/rtl/corr_sum.sv",
    "build/eco/rtl/dpsd_corr.sv",
    "build/eco/rtl/dpsd_core.sv",
    "build/eco/rtl/dpsd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.982,
      "target_ns": 6.982
    },
    {
      "port": "rhcp_clk",
      "period_ns": 48.875,
      "target_ns": 48.875
    },
    {
      "port": "lhcp_clk",
      "period_ns": 48.875,
      "target_ns": 48.875
    },
    {
      "port": "host_rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpsd_tb",
    "files": [
      "build/eco/tb/dpsd_tb_pkg.sv",
      "build/eco/tb/decision_model.sv",
      "build/eco/tb/test_case.sv",
      "build/eco/tb/chip_model.sv",
      "build/eco/tb/sample_source.sv",
      "build/eco/tb/host_sender.sv",
      "build/eco/tb/report_monitor.sv",
      "build/eco/tb/dpsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=config",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=xpol",
      "+test=cn0",
      "+test=reassign",
      "+test=lhcp_reset",
      "+test=rhcp_reset",
      "+test=tracking",
      "+test=sums",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/dpsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dpsd_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
