set block llc_tag
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis
set synth(vts) {LVT RVT SLVT}
set synth(period) 1250
set synth(driver) BUFx2_ASAP7_75t_L
set synth(load) 3.0
set synth(slvt_max) 0.35
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# scan
set scan(twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(enable) scan_en
set scan(reset_ports) {rst_core_n rst_cfg_n}
set scan(chains) {clk_core 15 clk_cfg 1}
set scan(ports) 16
set scan(in) scan_in
set scan(out) scan_out
set scan(buffer) BUFx2_ASAP7_75t_L
set scan(band) 5.0

# floorplan
set floorplan(utilization) 0.53
set floorplan(frozen_core) {222.750 278.370}
set floorplan(aspect) 1.25
set floorplan(margin) 1.08
set floorplan(channel_margin) 0.5
set floorplan(halo) 1.08
set floorplan(macro_pin_layer) M4
set floorplan(keepout) 25.0
set floorplan(keepout_layers) {M1 M2 M3 M4 M5 M6 M7}
set floorplan(bank3_drop) 27.0
set floorplan(repl_gap) 0.096
set floorplan(tap_distance) 25
set floorplan(pin_pitch) 0.384
set floorplan(pin_length) 0.4
set floorplan(pin_layers) {south {M5 M7} north {M5 M7} west {M4 M6} east {M4 M6}}

# port groups by edge, in pin order (south and north from west to east, west and east from south to north)
set floorplan(pins,south) {clk_core rst_core_n req_valid req_ready req_data rsp_valid rsp_ready rsp_data}
set floorplan(pins,north) {dac_valid dac_ready dac_data}
set floorplan(pins,west) {vic_valid vic_ready vic_data}
set floorplan(pins,east) {
  clk_cfg rst_cfg_n
  cfg_awvalid cfg_awready cfg_awaddr
  cfg_wvalid cfg_wready cfg_wdata cfg_wstrb
  cfg_bvalid cfg_bready cfg_bresp
  cfg_arvalid cfg_arready cfg_araddr
  cfg_rvalid cfg_rready cfg_rdata cfg_rresp
  scan_en scan_in scan_out
}

# power grid
# M7 carries only the sparse straps that join M6 to the M8 mesh.
set pdn(pin_layer) M9
set pdn(rails) {M1 0.018 M2 0.018}
set pdn(straps) {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.608 pitch 21.6 offset 2.0}
  M8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
  M9 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
}
set pdn(connects) {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
# The M1 and M2 rails lie on top of each other, and a cut at every legal step along them put 3.45 million
# V1 cuts into run r08, most of the router's region queries. One cut every ten sites is plenty for a rail.
set pdn(cut_pitch) {M1 0.54 M6 0.078 M8 0.114}
set pdn(macro_halo) 1.0

# placement
# Cells fill under a third of the core outside the macros. At a target of 0.60 the placer packed the
# band's centre and bank 0's second channel to 71%, where the router's violations gathered.
set place(density) 0.45
set place(padding) 1
# Multi-input AND-OR and OR-AND cells drew two to five times their share of the router's M1 and M2
# violations in run r08, for their location and width, so they keep two free sites on each side.
set place(pin_access_masters) {AO221x1 AO33x2 AO32x1 OA33x2 OA222x2 OA211x2 OA22x2 AND3x1}
set place(pin_access_padding) 2
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}
set place(setup_margin) 0

# output port buffers
# A pin under a tag macro is about 10 um from the nearest row, since the macro and its halo cover the edge.
set port_buffer(reach) 15.0

# spare cells
# One group serves a small control fix. The kit has no two-to-one mux, so AO22 with a spare inverter on the
# select stands in. Gates are SLVT, so that a fix on the tightest paths adds the least delay, and the flop
# is the design's own scan flop.
set spare(cells) {
  nand2 NAND2x1_ASAP7_75t_SL 2
  nor2 NOR2x1_ASAP7_75t_SL 2
  inv1 INVx1_ASAP7_75t_SL 1
  inv2 INVx2_ASAP7_75t_SL 1
  aoi21 AOI21x1_ASAP7_75t_SL 1
  oai21 OAI21x1_ASAP7_75t_SL 1
  xor2 XOR2x1_ASAP7_75t_SL 1
  mux2 AO22x1_ASAP7_75t_SL 1
  buf2 BUFx2_ASAP7_75t_SL 1
  buf4 BUFx4_ASAP7_75t_SL 1
  flop SDFHx1_ASAP7_75t_L 1
}
set spare(tie) TIELOx1_ASAP7_75t_L
set spare(prefix) spare
set spare(clock) clk_core
# Groups stand on a regular grid over the cell area, at the mouth of every pin channel, and in extra numbers
# over the control logic, found by register name.
set spare(pitch) 17.0
set spare(clearance) 4.0
set spare(regions) {
  req_queue {^u_req_queue\.} 8
  vic_queue {^u_vic_queue\.} 4
  arbiter {^u_arbiter\.} 4
  out {^u_out\.} 4
  bank0_update {^gen_bank\W+0\W+u_bank\.(f_|result_|u_word_q)} 3
  bank1_update {^gen_bank\W+1\W+u_bank\.(f_|result_|u_word_q)} 3
  bank2_update {^gen_bank\W+2\W+u_bank\.(f_|result_|u_word_q)} 3
  bank3_update {^gen_bank\W+3\W+u_bank\.(f_|result_|u_word_q)} 3
}

# clock tree
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(wire_layer) M5
set cts(hold_margin) 10
set cts(hold_buffers) {HB*xp67_ASAP7_75t_*}
set cts(hold_fix_buffer) HB4xp67_ASAP7_75t_R
set cts(hold_fix_setup_cost) 180
set cts(macro_clock_pin) clk
# At SS the macro's clock pin (25 fF) and a short wire take an ICGx4 edge to about 85 ps and an ICGx8DC
# edge to about 45 ps, near that of the leaf buffers that clocked the macros before they were gated.
set cts(macro_gate) ICGx8DC_ASAP7_75t_L
set cts(macro_leaf_reach) 30.0
set cts(delay_buffer) BUFx4_ASAP7_75t_L
set cts(delay_step) 20.0
set cts(balance_quantile) 0.5
# slew margin (%) of the repair after the tree. On r12's placed database, 10% repaired 92 nets with 178
# buffers here, and global route then found 5 nets over the limit against 35, with setup -19.7 ps against
# -40.2 ps and 2 congested edges against 8.
set cts(slew_margin) 10
# The estimate is made at SS with M5 wire. In run r10 one leaf estimated at 56.9 ps read 111.6 ps at TT
# once routed, and others up to 1.5 times their estimate, so leaves are split from 40 ps on.
set cts(leaf_slew) 40.0
set cts(leaf_span) 30.0
set cts(leaf_split_buffer) BUFx8_ASAP7_75t_L
set cts(pin_buffer) BUFx12_ASAP7_75t_L
set cts(trunk_buffers) {^(clkbuf_[01]_|clkpin_)}

# routing
set route(min_layer) M2
set route(max_layer) M7
set route(min_clock_layer) M4
set route(max_clock_layer) M7
set route(adjustment) 0.25
set route(hold_rounds) 4
# Routed wires came out slower than global route's estimate on long nets. Run r13's worst slew pin read
# 318.4 ps here and 343.3 ps at sign-off, against the 320 ps limit, and run r11's were 4 to 6% over.
set route(slew_margin) 20
# Paths from input ports have no launch clock that moves with the capture clock's routed delay. In run r13
# req_data[61] into a request entry read +11.9 ps of hold at FF here and -4.1 ps at sign-off.
set route(port_hold_margin) 25

# detailed routing
# The router counts its iterations from 0 and stops after the one numbered here, or earlier once clean.
set detail(end_iteration) 63

# engineering change on the routed database
set eco(swap_rounds) 6
set eco(slvt_max) 0.30
set eco(hold_margin) 5
# gates go one flavour slower for hold only where every path through them keeps this setup slack (ps)
set eco(hold_swap_setup) 40
# Port registers within these of their clock's mean arrival at SS (ps), under sign-off's 62.5 and 125 ps, since
# sign-off extracts and derates on its own. In run r28 the request queue's entries stood 79 ps after the mean.
set eco(port_skew_aims) {clk_core 50 clk_cfg 100}
set eco(port_skew_rounds) 60
# the most that one flavour swap moves a clock at SS (ps)
set eco(port_skew_step) 15
# The router has no incremental mode. On run r10's routed database, 580 new cells (573 for hold, 7 for
# slew) changed 917 nets, and the router's first iteration then took 44 minutes on 8 threads over the whole
# die and left 7,307 violations. On run r11's routed database, slew repair alone (4 buffers, 7 nets changed)
# fared no better: the first iteration again covered the whole die and had 2,486 violations at 30% after 24
# minutes on 4 threads. Repairs that add cells therefore stay off, and hold and slew are left to the repairs
# before routing.
set eco(hold_rounds) 0
set eco(slew_repair) 0

# path report, by instance path
set report(issue) {^u_arbiter\.a_}
set report(forward) {u_bank\.f_}
set report(result) {u_bank\.result_}
set report(port) {^u_out\.}

# finishing
# The filler placer matches each gap to its neighbours' threshold-voltage implant, so every flavour is listed.
set finish(fillers) {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend finish(fillers) ${cell}_ASAP7_75t_$vt
  }
}
