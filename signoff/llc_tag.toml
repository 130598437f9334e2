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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
