include = ["signoff/llc_tag.limits.toml", "signoff/llc_tag.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/llc_tag/1_synth.v"
odb = "build/llc_tag/6_final.odb"
gds = "build/llc_tag/6_final.gds"
