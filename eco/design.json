{
  "top": "ptw",
  "files": [
    "build/eco/rtl/ptw_pkg.sv",
    "build/eco/rtl/ptw.sv",
    "build/eco/rtl/ptw_axi_rd.sv",
    "build/eco/rtl/ptw_clock_gate.sv",
    "build/eco/rtl/ptw_fill.sv",
    "build/eco/rtl/ptw_intake.sv",
    "build/eco/rtl/ptw_inv.sv",
    "build/eco/rtl/ptw_lookup.sv",
    "build/eco/rtl/ptw_miss.sv",
    "build/eco/rtl/ptw_regs.sv",
    "build/eco/rtl/ptw_reset_sync.sv",
    "build/eco/rtl/ptw_rsp.sv",
    "build/eco/rtl/ptw_sram_128x64.sv",
    "build/eco/rtl/ptw_sram_256x128.sv",
    "build/eco/rtl/ptw_sync.sv",
    "build/eco/rtl/ptw_walk.sv",
    "build/eco/rtl/ptw_walk_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "tb/ptw_tb_handshake.sv",
      "tb/ptw_tb_memory.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=walks +seed=2",
      "+test=stress +seed=3",
      "+test=stress_b +seed=4",
      "+test=inval +seed=5",
      "+test=eco/directed +seed=7",
      "+test=eco/directed +seed=10",
      "+test=reset_core +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=sweep +seed=12",
      "+test=eco/restart +seed=13",
      "+test=eco/restart_meet +seed=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ptw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ptw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mps",
    "claimed": 800.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
