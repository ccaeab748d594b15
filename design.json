{
  "top": "deflicker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_input.sv",
    "rtl/stream_output.sv",
    "rtl/stats.sv",
    "rtl/solver.sv",
    "rtl/outlier.sv",
    "rtl/smoother.sv",
    "rtl/params.sv",
    "rtl/correct.sv",
    "rtl/control.sv",
    "rtl/deflicker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "deflicker_tb",
    "files": [
      "tb/deflicker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1 +ana_gap=20 +cin_gap=20 +cfg_gap=30 +cout_stall=20 +rsp_stall=30",
      "+test=basic +seed=2 +ana_gap=5 +cin_gap=5 +cout_stall=5 +cin_delay=12000",
      "+test=grain",
      "+test=scenecut",
      "+test=heights +seed=3 +cout_stall=30 +rsp_stall=30",
      "+test=sizechange",
      "+test=relock",
      "+test=darkframe",
      "+test=packets +seed=4 +cfg_gap=20 +rsp_stall=50",
      "+test=framing",
      "+test=reset +case=alphaswap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/deflicker_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/deflicker.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}