include = "signoff/llc_tag.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llc_tag/1_synth.v"
odb = "build/llc_tag/6_final.odb"
gds = "build/llc_tag/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/llc_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_tag_shift.sdc"]

# The port answers only OKAY (0) and SLVERR (2), so bit 0 of each response is tied low.
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bit is 0"

# each reset input is released through a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1"]
reason = "assert and release are synchronous, through two flops on clk_core, and the input is held for at least four cycles with the clock running"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_sync_cfg.stage1"]
reason = "assert and release are synchronous, through two flops on clk_cfg, and the input is held for at least four cycles with the clock running"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock and reset pins take the same driver as the interfaces
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# scan ports in functional operation, at the mesh edge's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# functional ports keep their budgets while scan shifts
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dac_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "vic_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# release 1.3 cuts the power at the workload from 116.9 mW by gating the macro clocks
[[goal]]
figure = "power_mw"
max = 99
