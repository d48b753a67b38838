{
  "top": "occ",
  "files": [
    "build/eco_metal_1200/source/rtl/occ_pkg.sv",
    "build/eco_metal_1200/source/rtl/occ.sv",
    "build/eco_metal_1200/source/rtl/occ_clock_gate.sv",
    "build/eco_metal_1200/source/rtl/occ_compare_select.sv",
    "build/eco_metal_1200/source/rtl/occ_cost_banks.sv",
    "build/eco_metal_1200/source/rtl/occ_ingest.sv",
    "build/eco_metal_1200/source/rtl/occ_ingest_argmin.sv",
    "build/eco_metal_1200/source/rtl/occ_ingest_weight.sv",
    "build/eco_metal_1200/source/rtl/occ_label_plane.sv",
    "build/eco_metal_1200/source/rtl/occ_lane.sv",
    "build/eco_metal_1200/source/rtl/occ_lane_argmin.sv",
    "build/eco_metal_1200/source/rtl/occ_lane_cost.sv",
    "build/eco_metal_1200/source/rtl/occ_output.sv",
    "build/eco_metal_1200/source/rtl/occ_regfile_64x64.sv",
    "build/eco_metal_1200/source/rtl/occ_regs.sv",
    "build/eco_metal_1200/source/rtl/occ_regs_port.sv",
    "build/eco_metal_1200/source/rtl/occ_reset_sync.sv",
    "build/eco_metal_1200/source/rtl/occ_sequencer.sv",
    "build/eco_metal_1200/source/rtl/occ_sram_2048x39.sv",
    "build/eco_metal_1200/source/rtl/occ_sram_256x64.sv",
    "build/eco_metal_1200/source/rtl/occ_sync_bit.sv"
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
      "build/eco_metal_1200/source/tb/occ_tb_pkg.sv",
      "build/eco_metal_1200/source/tb/occ_tb.sv"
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
      "+test=framing,dropped +seed=3 +period_ns=0.833",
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
    "config": "eco/metal.mk",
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
