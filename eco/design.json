{
  "top": "llc_tag",
  "files": [
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_tag.v",
    "build/eco/src/rtl/sram_repl.v",
    "build/eco/src/rtl/llc_req_queue.v",
    "build/eco/src/rtl/llc_vic_queue.v",
    "build/eco/src/rtl/llc_arbiter.v",
    "build/eco/src/rtl/llc_tag_compare.v",
    "build/eco/src/rtl/llc_repl_update.v",
    "build/eco/src/rtl/llc_bank.v",
    "build/eco/src/rtl/llc_repl_select.v",
    "build/eco/src/rtl/llc_bypass.v",
    "build/eco/src/rtl/llc_fifo.v",
    "build/eco/src/rtl/llc_out.v",
    "build/eco/src/rtl/llc_cfg.v",
    "build/eco/src/rtl/llc_counters.v",
    "build/eco/src/rtl/llc_tag.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tag_tb",
    "files": [
      "build/eco/src/model/llc_ref.sv",
      "build/eco/src/tb/llc_tag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sameset",
      "+test=order",
      "+test=replace",
      "+test=bypass",
      "+test=parity",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=axi",
      "+test=fairness"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/llc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_tag/setup.tcl",
    "sdc": [
      "constraints/llc_tag_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}