kind = "block"
kit = "asap7"
cells = 96000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dac_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "vic_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.85

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# outline fixed at RTL freeze: a die of 224.910 x 280.530 um
[[goal]]
figure = "die_area_um2"
min = 63090
max = 63100
