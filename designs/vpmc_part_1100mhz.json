{
  "top": "vpmc_part",
  "files": [
    "build/1100mhz/eco/rtl/common/vpmc_clock_gate.sv",
    "build/1100mhz/eco/rtl/common/vpmc_ram_128x64.sv",
    "build/1100mhz/eco/rtl/common/vpmc_ram_64x64.sv",
    "build/1100mhz/eco/rtl/common/vpmc_sync.sv",
    "build/1100mhz/eco/rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vpmc_tb",
    "files": [
      "build/1100mhz/eco/rtl/common/vpmc_clamp_cell.sv",
      "build/1100mhz/eco/rtl/common/vpmc_ram_256x64.sv",
      "build/1100mhz/eco/rtl/top/*.sv",
      "build/1100mhz/eco/tb/vpmc_model_pkg.sv",
      "build/1100mhz/eco/tb/vpmc_stimulus_pkg.sv",
      "build/1100mhz/eco/tb/vpmc_tb.sv"
    ],
    "instance": "dut.u_part0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=power",
      "+test=apb",
      "+test=review"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "tb/vpmc_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpmc_part_1100mhz.tcl",
    "sdc": ["constraints/vpmc_part_1100mhz/func.sdc"]
  },
  "goal": {"figure": "bench_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
