# ZS slice pin plan

source $::env(KITE_FLOW)/kite_zs/plan.tcl

set plan [kite_zs_plan]
lassign [kite_die] die_lx die_ly die_ux die_uy

# north edge: control over lanes A, quad pairs over the tag and FIFO column, results over lanes B
set control [kite_port_groups {{cfg_*} {fl_*} {rst_n} {clk} {scan_en} {scan_in*} {scan_out*}}]
kite_pins_on_edge $control north $die_lx [dict get $plan center_start] M5
kite_pins_on_edge [kite_port_groups {{in_valid} {in_pipe*} {in_qp*} {in_credit}}] north \
  [dict get $plan center_start] [dict get $plan center_end] M5
kite_pins_on_edge [kite_port_groups {{res_*}}] north [dict get $plan center_end] $die_ux M5

# east edge, facing the fill/evict partition: requests, victim data, fill data from north to south
kite_pins_on_edge [kite_slice_link_ports ""] east $die_ly $die_uy M4

kite_check_pins_placed
