{
  "top": "wrc20",
  "files": [
    "rtl/wrc_pkg.sv",
    "rtl/wrc_sram_1r1w.sv",
    "rtl/wrc_clock_gate.sv",
    "rtl/wrc_sync.sv",
    "rtl/wrc_reset_sync.sv",
    "rtl/wrc_intake.sv",
    "rtl/wrc_tracker.sv",
    "rtl/wrc_lane.sv",
    "rtl/wrc_launch.sv",
    "rtl/wrc_wave_table.sv",
    "rtl/wrc_victim.sv",
    "rtl/wrc_preempt.sv",
    "rtl/wrc_regs.sv",
    "rtl/wrc_event_check.sv",
    "rtl/wrc_mbist.sv",
    "rtl/wrc_tap.sv",
    "rtl/wrc.sv",
    "rtl/wrc20.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrc_tb",
    "files": [
      "model/wrc_defs_pkg.sv",
      "model/wrc_model.sv",
      "tb/wrc_ld_source.sv",
      "tb/wrc_pq_source.sv",
      "tb/wrc_cu_array.sv",
      "tb/wrc_ahb_manager.sv",
      "tb/wrc_tap_driver.sv",
      "tb/wrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency,pause_resume,pause_status,pause_edges",
      "+test=bist +sram_fault=u_wave_table.g_bank[8]",
      "+test=bist_fault +sram_fault=u_tracker.g_charge[2] +sram_fault_everywhere_ns=4000",
      "+test=preempt,pause_preempt",
      "+test=shortfall",
      "+test=registers,event_errors,event_errors_preempt,event_errors_reset,ctrl,id",
      "+test=limits,pause_load,pause_idle,pause_bist",
      "+test=reset_fclk,reset_tck",
      "+test=hazards,bist_ld_edge",
      "+test=random +seed=1"
    ],
    "defines": [
      "WRC20"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wrc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/wrc_func.sdc"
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