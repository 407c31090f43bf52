# Fill/evict macro placement

source $::env(KITE_FLOW)/kite_fe/plan.tcl

set plan [kite_fe_plan]
set bank_h [dict get $plan bank_h]
set stack_gap [dict get $plan stack_gap]
set column_y [dict get $plan column_y]

# split the banks by buffer
set fill_banks {}
set evict_banks {}
foreach inst [kite_macros fakeregfile_64x64] {
  if {[string match *fill* [$inst getName]]} {
    lappend fill_banks $inst
  } elseif {[string match *evict* [$inst getName]]} {
    lappend evict_banks $inst
  }
}
if {[llength $fill_banks] != 4 || [llength $evict_banks] != 4} {
  error "expected 4 fill and 4 eviction banks, found [llength $fill_banks] and [llength $evict_banks]"
}

# fill buffer banks, pins facing west
foreach inst $fill_banks row {0 1 2 3} {
  kite_place_register_file $inst [dict get $plan fill_x] [expr {$column_y + $row * ($bank_h + $stack_gap)}] R0
}

# eviction buffer banks, pins facing east
foreach inst $evict_banks row {0 1 2 3} {
  kite_place_register_file $inst [dict get $plan evict_x] [expr {$column_y + $row * ($bank_h + $stack_gap)}] MY
}
