{
  "top": "llc_tag",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_tag.v",
    "rtl/sram_repl.v",
    "rtl/llc_req_queue.v",
    "rtl/llc_vic_queue.v",
    "rtl/llc_arbiter.v",
    "rtl/llc_tag_compare.v",
    "rtl/llc_repl_update.v",
    "rtl/llc_bank.v",
    "rtl/llc_repl_select.v",
    "rtl/llc_bypass.v",
    "rtl/llc_fifo.v",
    "rtl/llc_out.v",
    "rtl/llc_cfg.v",
    "rtl/llc_counters.v",
    "rtl/llc_tag.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_cfg", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "llc_tag_tb",
    "files": ["model/llc_ref.sv", "tb/llc_tag_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=sameset", "+test=order", "+test=replace", "+test=bypass", "+test=parity", "+test=backpressure", "+test=reset_core", "+test=reset_cfg", "+test=axi", "+test=fairness"]
  },
  "spec": "doc/interface.rst",
  "model": "model/llc_ref.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/llc_tag/setup.tcl", "sdc": ["constraints/llc_tag_func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
