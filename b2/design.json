{
  "top": "invermere_me",
  "files": [
    "build/b2/rtl/sram_64x256.sv",
    "build/b2/rtl/sram_128x64.sv",
    "build/b2/rtl/sram_256x64.sv",
    "build/b2/rtl/sync_cell.sv",
    "build/b2/rtl/clock_gate.sv",
    "build/b2/rtl/reset_sync.sv",
    "build/b2/rtl/reset_stage.sv",
    "build/b2/rtl/prm_arbiter.sv",
    "build/b2/rtl/win_fill.sv",
    "build/b2/rtl/job_intake.sv",
    "build/b2/rtl/result_out.sv",
    "build/b2/rtl/rate_est.sv",
    "build/b2/rtl/target_builder.sv",
    "build/b2/rtl/cand_lane.sv",
    "build/b2/rtl/row_aligner.sv",
    "build/b2/rtl/refine_ctrl.sv",
    "build/b2/rtl/cfg_ring.sv",
    "build/b2/rtl/mbist.sv",
    "build/b2/rtl/spare_group.sv",
    "build/b2/rtl/spare_group_sync.sv",
    "build/b2/rtl/spare_group_flops.sv",
    "build/b2/rtl/version_bit_low.sv",
    "build/b2/rtl/version_bit_high.sv",
    "build/b2/rtl/jtag_tap.sv",
    "build/b2/rtl/invermere_me.sv"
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
      "build/b2/tb/me_job.sv",
      "build/b2/tb/me_ref_model.sv",
      "build/b2/tb/invermere_me_tb.sv"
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
