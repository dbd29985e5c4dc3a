{
  "top": "mrc_top",
  "files": [
    "build/eco2/src/rtl/*.v"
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
      "build/eco2/src/tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/workload",
      "build/eco2/src/tests/cases/capacity",
      "build/eco2/src/tests/cases/carriers",
      "build/eco2/src/tests/cases/skew",
      "build/eco2/src/tests/cases/credit",
      "build/eco2/src/tests/cases/backpressure",
      "build/eco2/src/tests/cases/remotes",
      "build/eco2/src/tests/cases/tags",
      "build/eco2/src/tests/cases/wide",
      "build/eco2/src/tests/cases/disabled",
      "build/eco2/src/tests/cases/config",
      "build/eco2/src/tests/cases/reset"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=capacity +cases=build/eco2/src/tests/cases",
      "+test=carriers +cases=build/eco2/src/tests/cases",
      "+test=skew +cases=build/eco2/src/tests/cases",
      "+test=credit +cases=build/eco2/src/tests/cases",
      "+test=backpressure +cases=build/eco2/src/tests/cases",
      "+test=remotes +cases=build/eco2/src/tests/cases",
      "+test=tags +cases=build/eco2/src/tests/cases",
      "+test=wide +cases=build/eco2/src/tests/cases",
      "+test=disabled +cases=build/eco2/src/tests/cases",
      "+test=config +cases=build/eco2/src/tests/cases",
      "+test=reset +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/mrc_model.py",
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
