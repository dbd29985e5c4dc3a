{
  "top": "mrc_top",
  "files": [
    "rtl/*.v"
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
    "mrc_part",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_top/config.mk",
    "sdc": [
      "constraints/mrc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
