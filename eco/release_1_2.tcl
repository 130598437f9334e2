# Release 1.2 on the final database of release 1.1: a dirty L2 victim is never bypassed, and ID reads
# 0x4C54_0102. Pins are INSTANCE/PIN as the database names them; a driver pin stands for its net.

# The bypass permission leaves its flop in the band as a buffer tree with both polarities and reaches each
# bank's update logic at 36 to 40 gate pins, because synthesis moved the late input to the end of every cone.
# Each bank's branches of the tree are therefore gated where they split from the other banks, with the
# bank's own u_dirty_q: the true branch by an AND (AO22 with one pair tied low) and the inverted branch by a
# NAND. Pins that the tree fed above a bank's branch point move onto the gated net.

# bank 0
spare_gate spare_grid_2_mux2 eco_bank0_bypass_allowed {A1 wire11883/Y A2 {gen_bank\[0\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place9703/A _56886_/A _56884_/A _56530_/A}
spare_gate spare_grid_2_nand2_2 eco_bank0_bypass_blocked {A wire11883/Y B {gen_bank\[0\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place11213/A}

# bank 1
spare_gate spare_bank1_update_2_mux2 eco_bank1_bypass_allowed {A1 place9701/Y A2 {gen_bank\[1\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place9699/A _53688_/A _53539_/A _53349_/A _53781_/A1 _53762_/A _53677_/A _53596_/A1}
spare_gate spare_bank1_update_1_nand2_1 eco_bank1_bypass_blocked {A place9701/Y B {gen_bank\[1\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place11210/A _53974_/A1 _54095_/A1 _53146_/A}

# bank 2
spare_gate spare_bank2_channel_1_mux2 eco_bank2_bypass_allowed {A1 wire11882/Y A2 {gen_bank\[2\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place9705/A place9704/A}
spare_gate spare_grid_43_nand2_2 eco_bank2_bypass_blocked {A wire11882/Y B {gen_bank\[2\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place11212/A}

# bank 3
spare_gate spare_bank3_channel_2_mux2 eco_bank3_bypass_allowed {A1 place9701/Y A2 {gen_bank\[3\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place9700/A _48337_/A _48283_/A _48163_/A _47920_/A1 _47744_/A1}
spare_gate spare_grid_35_nand2_1 eco_bank3_bypass_blocked {A place9701/Y B {gen_bank\[3\].u_bank.u_dirty_q$_DFF_P_/QN}} \
  {place11209/A _47977_/A}

# ID: bit 1 of the read data register also loads 1 on a read of address 0x000. The register's next state
# is Q & ~ar_take | B, so B gains ar_take & (address == 0), from ~ar_take and the existing nonzero-address OR.
spare_gate spare_grid_28_nor2_1 eco_id_read {A _74770_/Y B _74781_/Y} {}
spare_gate spare_grid_19_mux2 eco_id_bit1 {A1 _75133_/Y A2 _75133_/Y B1 net:eco_id_read B2 net:eco_id_read} {_75134_/B}

# Neighbours that earlier routes left at corner spacing (M2 and M3) to the new wires, because the router
# does not hold a wire to corner spacing against one held as special: six from run r24's first route, and
# _01428_ from the second, against the rerouted net10048. They are routed again with the change.
reroute_nets {_01531_ _21673_ _43269_ _17833_ net10048 _24263_ _01428_}
