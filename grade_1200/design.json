{
  "top": "invermere_me",
  "files": [
    "build/grade_1200/rtl/sram_64x256.sv",
    "build/grade_1200/rtl/sram_128x64.sv",
    "build/grade_1200/rtl/sram_256x64.sv",
    "build/grade_1200/rtl/sync_cell.sv",
    "build/grade_1200/rtl/clock_gate.sv",
    "build/grade_1200/rtl/reset_sync.sv",
    "build/grade_1200/rtl/reset_stage.sv",
    "build/grade_1200/rtl/prm_arbiter.sv",
    "build/grade_1200/rtl/win_fill.sv",
    "build/grade_1200/rtl/job_intake.sv",
    "build/grade_1200/rtl/result_out.sv",
    "build/grade_1200/rtl/rate_est.sv",
    "build/grade_1200/rtl/target_builder.sv",
    "build/grade_1200/rtl/cand_lane.sv",
    "build/grade_1200/rtl/row_aligner.sv",
    "build/grade_1200/rtl/refine_ctrl.sv",
    "build/grade_1200/rtl/cfg_ring.sv",
    "build/grade_1200/rtl/mbist.sv",
    "build/grade_1200/rtl/jtag_tap.sv",
    "build/grade_1200/rtl/invermere_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "invermere_me_tb",
    "files": [
      "build/grade_1200/tb/me_job.sv",
      "build/grade_1200/tb/me_ref_model.sv",
      "build/grade_1200/tb/invermere_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/eco"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=vectors +period_ns=0.833",
      "+test=sizes +period_ns=0.833",
      "+test=precision +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=ring +period_ns=0.833",
      "+test=resets +period_ns=0.833",
      "+test=bist +period_ns=0.833",
      "+test=tap +faulty_macro=u_cur_0 +period_ns=0.833",
      "+test=window +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=random +seed=3 +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/invermere_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1200/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
