# Fill/evict floorplan plan

source $::env(KITE_FLOW)/lib/floorplan.tcl

# The fill buffer faces west and the eviction buffer east, back to back in the middle of the column,
# so that each side's logic sits between its buffer and the two slices on that side.
proc kite_fe_plan {} {
  lassign [kite_core] lx ly ux uy
  set master [[ord::get_db] findMaster fakeregfile_64x64]
  set bank_w [kite_um [$master getWidth]]
  set bank_h [kite_um [$master getHeight]]

  # gap between the two columns placed back to back, and between stacked banks
  set back_gap 2.0
  set stack_gap 0.54

  set column_h [expr {4 * $bank_h + 3 * $stack_gap}]
  set side_w [expr {(($ux - $lx) - 2 * $bank_w - $back_gap) / 2.0}]
  if {$side_w < 14.0} {
    error "core [expr {$ux - $lx}] um wide leaves $side_w um beside the buffers, under the 14 um that a row with taps needs"
  }
  dict set plan bank_h $bank_h
  dict set plan stack_gap $stack_gap
  dict set plan fill_x [expr {$lx + $side_w}]
  dict set plan evict_x [expr {$lx + $side_w + $bank_w + $back_gap}]
  dict set plan column_y [expr {$ly + (($uy - $ly) - $column_h) / 2.0}]
  return $plan
}
