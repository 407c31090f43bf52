# Fill/evict pin plan

source $::env(KITE_FLOW)/lib/floorplan.tcl

lassign [kite_die] die_lx die_ly die_ux die_uy
lassign $::env(KITE_ZS_DIE) zs_lx zs_ly zs_ux zs_uy
set zs_h [expr {$zs_uy - $zs_ly}]

# slice links: slices 0 and 2 on the west edge, 1 and 3 (mirrored) on the east edge, each level with its
# slice's pins: slices 2 and 3 from the south edge up, slices 0 and 1 above the channel between the rows
kite_pins_on_edge [kite_slice_link_ports s2_] west $die_ly [expr {$die_ly + $zs_h}] M4
kite_pins_on_edge [kite_slice_link_ports s0_] west [expr {$die_uy - $zs_h}] $die_uy M4
kite_pins_on_edge [kite_slice_link_ports s3_] east $die_ly [expr {$die_ly + $zs_h}] M4
kite_pins_on_edge [kite_slice_link_ports s1_] east [expr {$die_uy - $zs_h}] $die_uy M4

# AXI4 on the south edge, straight down to the die's pins
set axi [kite_axi_ports]
kite_pins_on_edge $axi south $die_lx $die_ux M5

# register bus, status, clock, reset and scan on the north edge, from the top's strip
kite_pins_on_edge [kite_port_groups {{cfg_*} {fl_*} {rst_n} {clk} {scan_en} {scan_in*} {scan_out*}}] north $die_lx $die_ux M5

kite_check_pins_placed
