{
  "top": "vpmc",
  "files": [
    "build/eco/rtl/common/*.sv",
    "build/eco/rtl/part/*.sv",
    "build/eco/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vpmc_tb",
    "files": ["build/eco/tb/vpmc_model_pkg.sv", "build/eco/tb/vpmc_stimulus_pkg.sv", "build/eco/tb/vpmc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_batches",
      "+test=fourfold",
      "+test=single_viewport",
      "+test=mixed_strips",
      "+test=stalled_port",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=power",
      "+test=apb",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vpmc_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "vpmc_part"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/vpmc/func.sdc"]
  },
  "goal": {"figure": "bench_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
