{
  "top": "mrc_part",
  "files": [
    "build/eco3/src/rtl/mrc_clock_gate.v",
    "build/eco3/src/rtl/mrc_sram_2p256x32.v",
    "build/eco3/src/rtl/mrc_sram_1p256x48.v",
    "build/eco3/src/rtl/mrc_align_remote.v",
    "build/eco3/src/rtl/mrc_align_tags.v",
    "build/eco3/src/rtl/mrc_align.v",
    "build/eco3/src/rtl/mrc_lane.v",
    "build/eco3/src/rtl/mrc_wstore.v",
    "build/eco3/src/rtl/mrc_part_cfg.v",
    "build/eco3/src/rtl/mrc_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mrc_tb",
    "files": [
      "build/eco3/src/rtl/mrc_reset_sync.v",
      "build/eco3/src/rtl/mrc_sram_1p256x16.v",
      "build/eco3/src/rtl/mrc_align_ctrl.v",
      "build/eco3/src/rtl/mrc_ref_bcast.v",
      "build/eco3/src/rtl/mrc_combine.v",
      "build/eco3/src/rtl/mrc_out_merge.v",
      "build/eco3/src/rtl/mrc_cfg.v",
      "build/eco3/src/rtl/mrc_top.v",
      "build/eco3/src/tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases/workload",
      "build/eco3/src/tests/cases/capacity",
      "build/eco3/src/tests/cases/carriers",
      "build/eco3/src/tests/cases/skew",
      "build/eco3/src/tests/cases/credit",
      "build/eco3/src/tests/cases/backpressure",
      "build/eco3/src/tests/cases/remotes",
      "build/eco3/src/tests/cases/tags",
      "build/eco3/src/tests/cases/wide",
      "build/eco3/src/tests/cases/disabled",
      "build/eco3/src/tests/cases/config",
      "build/eco3/src/tests/cases/reset"
    ],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=capacity +cases=build/eco3/src/tests/cases",
      "+test=carriers +cases=build/eco3/src/tests/cases",
      "+test=skew +cases=build/eco3/src/tests/cases",
      "+test=credit +cases=build/eco3/src/tests/cases",
      "+test=backpressure +cases=build/eco3/src/tests/cases",
      "+test=remotes +cases=build/eco3/src/tests/cases",
      "+test=tags +cases=build/eco3/src/tests/cases",
      "+test=wide +cases=build/eco3/src/tests/cases",
      "+test=disabled +cases=build/eco3/src/tests/cases",
      "+test=config +cases=build/eco3/src/tests/cases",
      "+test=reset +cases=build/eco3/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/mrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_part/config.mk",
    "sdc": [
      "constraints/mrc_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
