{
  "top": "invermere_me",
  "files": [
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/sram_128x64.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_stage.sv",
    "build/eco/rtl/prm_arbiter.sv",
    "build/eco/rtl/win_fill.sv",
    "build/eco/rtl/job_intake.sv",
    "build/eco/rtl/result_out.sv",
    "build/eco/rtl/rate_est.sv",
    "build/eco/rtl/target_builder.sv",
    "build/eco/rtl/cand_lane.sv",
    "build/eco/rtl/row_aligner.sv",
    "build/eco/rtl/refine_ctrl.sv",
    "build/eco/rtl/cfg_ring.sv",
    "build/eco/rtl/mbist.sv",
    "build/eco/rtl/jtag_tap.sv",
    "build/eco/rtl/invermere_me.sv"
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
      "build/eco/tb/me_job.sv",
      "build/eco/tb/me_ref_model.sv",
      "build/eco/tb/invermere_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/eco"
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
