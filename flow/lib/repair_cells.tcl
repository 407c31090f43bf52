# Cells that the repairs after the clock tree may use

# Synthesis and placement leave the SLVT cells out (mk/flow.mk). The setup repair after the clock tree and the
# ECO may take the combinational ones; registers, latches and clock gates keep the threshold that synthesis gave
# them. Returns the number of cells allowed.
proc kite_allow_slvt {} {
  set allowed {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name] ||
        [string match DHL* $name] || [string match DLL* $name]} {
      continue
    }
    lappend allowed $cell
  }
  if {[llength $allowed] == 0} {
    error "kite_allow_slvt: no SLVT cells are loaded"
  }
  unset_dont_use $allowed
  puts "kite_allow_slvt: [llength $allowed] combinational SLVT cells allowed"
  return [llength $allowed]
}
