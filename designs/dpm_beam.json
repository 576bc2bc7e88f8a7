{
  "top": "dpm_beam",
  "files": [
    "rtl/dpm_clock_gate.sv",
    "rtl/dpm_sram_1024x64.sv",
    "rtl/dpm_sram_512x64.sv",
    "rtl/beam_input.sv",
    "rtl/beam_history.sv",
    "rtl/beam_products.sv",
    "rtl/beam_accumulate.sv",
    "rtl/beam_readout.sv",
    "rtl/dpm_beam.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/dpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpm_tb",
    "files": [
      "rtl/dpm_clock_gate.sv",
      "rtl/dpm_sram_1024x64.sv",
      "rtl/dpm_sram_512x64.sv",
      "rtl/dpm_moment_log_table.sv",
      "rtl/dpm_moment_exp_table.sv",
      "rtl/dpm_moment_log.sv",
      "rtl/dpm_moment_exp.sv",
      "rtl/dpm_moment_db.sv",
      "rtl/dpm_moment_cordic.sv",
      "rtl/dpm_moment_unit.sv",
      "rtl/dpm_sync.sv",
      "rtl/dpm_reset_sync.sv",
      "rtl/dpm_clock_mux.sv",
      "rtl/dpm_lane_distributor.sv",
      "rtl/dpm_apb_slave.sv",
      "rtl/dpm_apb_register_file.sv",
      "rtl/dpm_apb_regs.sv",
      "rtl/dpm_readout_arbiter.sv",
      "rtl/dpm_moment_output.sv",
      "rtl/dpm_top.sv",
      "tb/dpm_tb_model.sv",
      "tb/dpm_tb_stimulus.sv",
      "tb/dpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_beam0",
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
      "+test=long"
    ]
  },
  "flow": {
    "config": "flow/dpm_beam/config.mk",
    "sdc": [
      "constraints/dpm_beam/func.sdc"
    ]
  }
}