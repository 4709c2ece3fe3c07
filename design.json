{
  "top": "balta_ibuf",
  "files": [
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_sync.sv",
    "rtl/ibuf_reset_sync.sv",
    "rtl/ibuf_sram_32x46.sv",
    "rtl/ibuf_sram_64x64.sv",
    "rtl/ibuf_apb_slave.sv",
    "rtl/ibuf_regs.sv",
    "rtl/ibuf_fetch.sv",
    "rtl/ibuf_row_table.sv",
    "rtl/ibuf_pointers.sv",
    "rtl/ibuf_window.sv",
    "rtl/ibuf_pick.sv",
    "rtl/ibuf_lane_bank.sv",
    "rtl/ibuf_storage.sv",
    "rtl/ibuf_rotate.sv",
    "rtl/ibuf_crack.sv",
    "rtl/ibuf_credit.sv",
    "rtl/ibuf_pack.sv",
    "rtl/balta_ibuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "model/ibuf_model_pkg.sv",
      "tb/ibuf_bench_pkg.sv",
      "tb/balta_ibuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_pair",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credits",
      "+test=flush",
      "+test=full",
      "+test=parity",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ibuf_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
