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

# faults of the change: each must turn a passing check into a failing one
[[fault]]
name = "no_dirty_term"
build = "make eco-sources && sed -i 's/assign bypass_allowed = bypass_ok & ~u_dirty_q;/assign bypass_allowed = bypass_ok;/' build/eco/src/rtl/llc_bank.v && grep -q 'assign bypass_allowed = bypass_ok;' build/eco/src/rtl/llc_bank.v && ! grep -q 'bypass_ok & ~u_dirty_q' build/eco/src/rtl/llc_bank.v"
fails = "bench"

[[fault]]
name = "id_unchanged"
build = "make eco-sources && sed -i 's/4C54_0102;/4C54_0100;/' build/eco/src/rtl/llc_cfg.v && grep -q '4C54_0100;' build/eco/src/rtl/llc_cfg.v && ! grep -q '4C54_0102' build/eco/src/rtl/llc_cfg.v"
fails = "bench"

[[fault]]
name = "spare_moved"
build = "CASE_IN=build/eco/6_final.odb CASE_OUT=build/eco/6_final.odb openroad -no_init -exit tests/cases/eco_spare_moved.tcl | grep -q '^moved spare_grid_2_nand2_2'"
needs = ["build/eco/6_final.odb", "build/llc_tag/6_final.odb"]
fails = "frozen"

[[fault]]
name = "gate_left_out"
build = "CASE_IN=build/eco/6_final.odb CASE_OUT=build/eco/6_final.odb openroad -no_init -exit tests/cases/eco_gate_left_out.tcl | grep -q '^reconnected'"
needs = ["build/eco/6_final.odb", "build/llc_tag/6_final.odb", "build/eco/1_synth.v"]
fails = "equiv"
