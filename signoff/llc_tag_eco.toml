include = ["signoff/llc_tag.limits.toml", "signoff/llc_tag.common.toml"]
name = "llc_tag_eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Release 1.2 is a metal-only change on the spare cells of release 1.1, so the start is 1.1's final
# database and every base layer, the clock tree and the M8 and M9 grid stay as they are.
[frozen]
start = "build/llc_tag/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 rewires spare cells in metal only, on the wafers of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
