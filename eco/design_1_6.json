{
  "top": "balta_ibuf",
  "files": [
    "build/g12f/src/rtl/ibuf_clock_gate.sv",
    "build/g12f/src/rtl/ibuf_sync.sv",
    "build/g12f/src/rtl/ibuf_reset_sync.sv",
    "build/g12f/src/rtl/ibuf_sram_32x46.sv",
    "build/g12f/src/rtl/ibuf_sram_64x64.sv",
    "build/g12f/src/rtl/ibuf_apb_slave.sv",
    "build/g12f/src/rtl/ibuf_regs.sv",
    "build/g12f/src/rtl/ibuf_fetch.sv",
    "build/g12f/src/rtl/ibuf_row_table.sv",
    "build/g12f/src/rtl/ibuf_pointers.sv",
    "build/g12f/src/rtl/ibuf_window.sv",
    "build/g12f/src/rtl/ibuf_pick.sv",
    "build/g12f/src/rtl/ibuf_lane_bank.sv",
    "build/g12f/src/rtl/ibuf_storage.sv",
    "build/g12f/src/rtl/ibuf_rotate.sv",
    "build/g12f/src/rtl/ibuf_crack.sv",
    "build/g12f/src/rtl/ibuf_credit.sv",
    "build/g12f/src/rtl/ibuf_pack.sv",
    "build/g12f/src/rtl/balta_ibuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balta_ibuf_tb",
    "files": [
      "build/g12f/src/model/ibuf_model_pkg.sv",
      "build/g12f/src/tb/ibuf_bench_pkg.sv",
      "build/g12f/src/tb/balta_ibuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_pair,workload_full",
      "+test=latency",
      "+test=random,random_full +seed=1",
      "+test=random +seed=2",
      "+test=credits",
      "+test=flush",
      "+test=full",
      "+test=parity",
      "+test=apb,full_read_toggle",
      "+test=reset_core,reset_both",
      "+test=reset_apb,count_stop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/g12f/src/model/ibuf_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_1g2.tcl",
    "sdc": [
      "constraints/func_1g2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_uops_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
