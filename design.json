{
  "top": "albion_ota",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/regs_file.sv",
    "rtl/regs.sv",
    "rtl/pilot_acc.sv",
    "rtl/pilot_store.sv",
    "rtl/coef_store.sv",
    "rtl/apply_mult.sv",
    "rtl/apply_column.sv",
    "rtl/apply_output.sv",
    "rtl/apply.sv",
    "rtl/inv_recip.sv",
    "rtl/inv_lane.sv",
    "rtl/inv_format.sv",
    "rtl/inv.sv",
    "rtl/albion_ota.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_main_n",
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
    "top": "albion_ota_tb",
    "files": [
      "tb/albion_ota_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1 +reg_phase_ns=2.7",
      "+test=gaps +seed=2 +reg_drift_ps=9",
      "+test=framing +reg_phase_ns=7.3",
      "+test=swap +reg_drift_ps=-13",
      "+test=phases +seed=3",
      "+test=main_reset +seed=4 +reg_drift_ps=7",
      "+test=reg_reset +seed=5 +reg_phase_ns=0.4",
      "+test=both_resets +seed=6 +reg_drift_ps=-5",
      "+test=levels +reg_phase_ns=5.9",
      "+test=probes +seed=8",
      "+test=counts +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/albion.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "count": 13,
      "model": "tb/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/albion_ota_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Training Sequence-Based Chromatic Dispersion Estimation With Ultra-Low Sampling Rate for Optical Fiber Communication Systems"
    ]
  }
}
