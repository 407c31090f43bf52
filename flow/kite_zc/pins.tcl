# Top pin plan

source $::env(KITE_FLOW)/kite_zc/plan.tcl

# tracks first, since the pins snap to them
source $::env(KITE_FLOW)/kite_zc/make_tracks.tcl

set plan [kite_zc_plan]
lassign [kite_die] die_lx die_ly die_ux die_uy

# raster links and pass masks on the north edge in pipe order
set quarter [expr {($die_ux - $die_lx) / 4.0}]
foreach pipe {0 1 2 3} {
  set from [expr {$die_lx + $pipe * $quarter}]
  set names [kite_port_groups [list [list rp${pipe}_*] [list pm${pipe}_*]]]
  kite_pins_on_edge $names north $from [expr {$from + $quarter}] M5
}

# AXI4 on the south edge under the fill/evict partition
set axi [kite_axi_ports]
set fe_x [dict get $plan fe_x]
kite_pins_on_edge $axi south $fe_x [expr {$fe_x + [dict get $plan fe_w]}] M5

# APB, clocks, resets and scan on the west edge beside the strip, since the slices take M1 to M6 below it
set west [kite_port_groups {{apb_*} {pclk} {presetn} {clk} {rst_n} {scan_en} {scan_in*} {scan_out*}}]
kite_pins_on_edge $west west [dict get $plan strip_y] $die_uy M4

kite_check_pins_placed
