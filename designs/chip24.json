{
  "top": "dpsd_chip24",
  "files": [
    "rtl/dpsd_pkg.sv",
    "rtl/sync2.sv",
    "rtl/icg.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_sp64x64.sv",
    "rtl/sram_dp256x32.sv",
    "rtl/test_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stretch.sv",
    "rtl/byte_fifo_async.sv",
    "rtl/delay_line.sv",
    "rtl/mul_pipe.sv",
    "rtl/bist_march.sv",
    "rtl/accum.sv",
    "rtl/clk_rst.sv",
    "rtl/ingest.sv",
    "rtl/sched.sv",
    "rtl/chan_state.sv",
    "rtl/accum_rhcp.sv",
    "rtl/accum_lhcp.sv",
    "rtl/history.sv",
    "rtl/loop_eng.sv",
    "rtl/test_eng.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/sums_read.sv",
    "rtl/bist_ctrl.sv",
    "rtl/pps_tag.sv",
    "rtl/corr_nco.sv",
    "rtl/corr_code.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_sum.sv",
    "rtl/dpsd_corr.sv",
    "rtl/dpsd_core.sv",
    "rtl/dpsd_chip.sv"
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
  "defines": {
    "DPSD_LANES": "4",
    "DPSD_PART24": "1"
  },
  "bench": {
    "top": "dpsd_tb",
    "files": [
      "tb/dpsd_tb_pkg.sv",
      "tb/decision_model.sv",
      "tb/test_case.sv",
      "tb/chip_model.sv",
      "tb/sample_source.sv",
      "tb/host_sender.sv",
      "tb/report_monitor.sv",
      "tb/dpsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases24"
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
  "model": "model/dpsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dpsd_corr24"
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
