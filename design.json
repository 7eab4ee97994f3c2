{
  "top": "invermere_me",
  "files": [
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/prm_arbiter.sv",
    "rtl/win_fill.sv",
    "rtl/job_intake.sv",
    "rtl/result_out.sv",
    "rtl/rate_est.sv",
    "rtl/target_builder.sv",
    "rtl/cand_lane.sv",
    "rtl/row_aligner.sv",
    "rtl/refine_ctrl.sv",
    "rtl/cfg_ring.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/invermere_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "tb/me_job.sv",
      "tb/me_ref_model.sv",
      "tb/invermere_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=sizes",
      "+test=precision",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=bist",
      "+test=tap +faulty_macro=u_cur_0",
      "+test=window",
      "+test=random +seed=2",
      "+test=random +seed=3"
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
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
