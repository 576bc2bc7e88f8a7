{
  "top": "dpm_top",
  "files": [
    "build/eco/src/rtl/dpm_clock_gate.sv",
    "build/eco/src/rtl/dpm_sram_1024x64.sv",
    "build/eco/src/rtl/dpm_sram_512x64.sv",
    "build/eco/src/rtl/beam_input.sv",
    "build/eco/src/rtl/beam_history.sv",
    "build/eco/src/rtl/beam_products.sv",
    "build/eco/src/rtl/beam_accumulate.sv",
    "build/eco/src/rtl/beam_readout.sv",
    "build/eco/src/rtl/dpm_beam.sv",
    "build/eco/src/rtl/dpm_moment_log_table.sv",
    "build/eco/src/rtl/dpm_moment_exp_table.sv",
    "build/eco/src/rtl/dpm_moment_log.sv",
    "build/eco/src/rtl/dpm_moment_exp.sv",
    "build/eco/src/rtl/dpm_moment_db.sv",
    "build/eco/src/rtl/dpm_moment_cordic.sv",
    "build/eco/src/rtl/dpm_moment_unit.sv",
    "build/eco/src/rtl/dpm_sync.sv",
    "build/eco/src/rtl/dpm_reset_sync.sv",
    "build/eco/src/rtl/dpm_clock_mux.sv",
    "build/eco/src/rtl/dpm_lane_distributor.sv",
    "build/eco/src/rtl/dpm_apb_slave.sv",
    "build/eco/src/rtl/dpm_apb_register_file.sv",
    "build/eco/src/rtl/dpm_apb_regs.sv",
    "build/eco/src/rtl/dpm_readout_arbiter.sv",
    "build/eco/src/rtl/dpm_moment_output.sv",
    "build/eco/src/rtl/dpm_top.sv"
  ],
  "inc": [],
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/dpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dpm_beam"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpm_tb",
    "files": [
      "build/eco/src/tb/dpm_tb_model.sv",
      "build/eco/src/tb/dpm_tb_stimulus.sv",
      "build/eco/src/tb/dpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention +seed=1",
      "+test=contention +seed=2",
      "+test=dwell_write",
      "+test=reset",
      "+test=reset_sweep",
      "+test=registers",
      "+test=moments",
      "+test=dwells",
      "+test=long",
      "+test=calibration",
      "+test=calibration_write"
    ]
  },
  "flow": {
    "config": "flow/eco/config.mk",
    "sdc": [
      "constraints/dpm_top/func.sdc"
    ]
  }
}
