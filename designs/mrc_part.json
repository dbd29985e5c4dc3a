{
  "top": "mrc_part",
  "files": [
    "rtl/mrc_clock_gate.v",
    "rtl/mrc_sram_2p256x32.v",
    "rtl/mrc_sram_1p256x48.v",
    "rtl/mrc_align_remote.v",
    "rtl/mrc_align_tags.v",
    "rtl/mrc_align.v",
    "rtl/mrc_lane.v",
    "rtl/mrc_wstore.v",
    "rtl/mrc_part_cfg.v",
    "rtl/mrc_part.v"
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
      "rtl/mrc_reset_sync.v",
      "rtl/mrc_sram_1p256x16.v",
      "rtl/mrc_align_ctrl.v",
      "rtl/mrc_ref_bcast.v",
      "rtl/mrc_combine.v",
      "rtl/mrc_out_merge.v",
      "rtl/mrc_cfg.v",
      "rtl/mrc_top.v",
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/capacity",
      "tests/cases/carriers",
      "tests/cases/skew",
      "tests/cases/credit",
      "tests/cases/backpressure",
      "tests/cases/remotes",
      "tests/cases/tags",
      "tests/cases/wide",
      "tests/cases/disabled",
      "tests/cases/config",
      "tests/cases/reset",
      "tests/cases/reference",
      "tests/cases/straddle",
      "tests/cases/late",
      "tests/cases/rejoin",
      "tests/cases/power",
      "tests/cases/weightless",
      "tests/cases/takeback",
      "tests/cases/opener",
      "tests/cases/rounding",
      "tests/cases/lastdrop",
      "tests/cases/reenable",
      "tests/cases/symbol0",
      "tests/cases/passed",
      "tests/cases/alone",
      "tests/cases/empty"
    ],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity +then=alone",
      "+test=carriers +then=empty",
      "+test=skew +then=reenable",
      "+test=credit +then=lastdrop",
      "+test=backpressure +then=symbol0",
      "+test=remotes +then=straddle,late,rejoin",
      "+test=tags +then=passed",
      "+test=wide +then=rounding",
      "+test=disabled +then=power,weightless",
      "+test=config +then=reference,takeback",
      "+test=reset +then=opener"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrc_model.py",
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
