{
  "top": "occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_compare_select.sv",
    "rtl/occ_cost_banks.sv",
    "rtl/occ_ingest.sv",
    "rtl/occ_ingest_argmin.sv",
    "rtl/occ_ingest_weight.sv",
    "rtl/occ_label_plane.sv",
    "rtl/occ_lane.sv",
    "rtl/occ_lane_argmin.sv",
    "rtl/occ_lane_cost.sv",
    "rtl/occ_output.sv",
    "rtl/occ_regfile_64x64.sv",
    "rtl/occ_regs.sv",
    "rtl/occ_regs_port.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_sequencer.sv",
    "rtl/occ_sram_2048x39.sv",
    "rtl/occ_sram_256x64.sv",
    "rtl/occ_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_tb_pkg.sv",
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=passes +period_ns=0.833",
      "+test=width +period_ns=0.833",
      "+test=short_rows +period_ns=0.833",
      "+test=backpressure +seed=2 +period_ns=0.833",
      "+test=framing +seed=3 +period_ns=0.833",
      "+test=config +seed=4 +period_ns=0.833",
      "+test=reset_traffic +seed=5 +reg_period_ns=10.003 +period_ns=0.833",
      "+test=reset_min +seed=6 +reg_period_ns=9.997 +reg_phase_ns=6.1 +period_ns=0.833",
      "+test=directed +seed=7 +period_ns=0.833",
      "+test=soak +seed=8 +period_ns=0.833",
      "+test=soak +seed=9 +reg_period_ns=10.003 +period_ns=0.833"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/occ_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/occ.mk",
    "sdc": [
      "constraints/occ_1200_func.sdc"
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
