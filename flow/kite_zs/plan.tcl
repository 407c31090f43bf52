# ZS slice floorplan plan

source $::env(KITE_FLOW)/lib/floorplan.tcl

proc kite_master_um {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [kite_um [$master getWidth]] [kite_um [$master getHeight]]]
}

# column positions from west to east, in um:
#   data banks 0/4 (MY) | lanes A | data banks 1/5 (R0) | FIFO 0/1 and tag 0 (MY) | FIFO 2/3 and tag 1 (R0)
#   | FIFO 4 (MY) | data banks 2/6 (MY) | lanes B | data banks 3/7 (R0) | fill and eviction staging
proc kite_zs_plan {} {
  lassign [kite_core] lx ly ux uy
  lassign [kite_master_um fakeregfile_128x64] bank_w bank_h
  lassign [kite_master_um fakeregfile_64x64] fifo_w fifo_h
  lassign [kite_master_um fakeregfile_32x46] tag_w tag_h

  # channel in front of facing pin edges, room for the hold buffers at the macro inputs
  set pin_channel 6.0
  # gap between macros placed back to back
  set back_gap 2.0
  # fill data staging along the east edge, wider than 14 um so that its rows get taps
  set east_strip 15.0

  set center_w [expr {3 * $fifo_w + $back_gap + 2 * $pin_channel}]
  set lanes_w [expr {(($ux - $lx) - 4 * $bank_w - $back_gap - $center_w - $east_strip) / 2.0}]
  if {$lanes_w < 2 * $pin_channel} {
    error "core [expr {$ux - $lx}] um wide leaves lanes of $lanes_w um"
  }
  set column_h [expr {2 * $bank_h}]
  set center_h [expr {2 * $fifo_h + $tag_h + 2 * 0.54}]
  if {$column_h > $uy - $ly || $center_h > $uy - $ly} {
    error "core [expr {$uy - $ly}] um high is lower than a bank column"
  }

  set x $lx
  dict set plan bank_w $bank_w
  dict set plan bank_h $bank_h
  dict set plan fifo_h $fifo_h
  dict set plan tag_h $tag_h
  dict set plan col04 $x
  set x [expr {$x + $bank_w}]
  dict set plan lanes_a [list $x [expr {$x + $lanes_w}]]
  set x [expr {$x + $lanes_w}]
  dict set plan col15 $x
  set x [expr {$x + $bank_w + $back_gap}]
  dict set plan center_start $x
  dict set plan fifo_a $x
  set x [expr {$x + $fifo_w + $pin_channel}]
  dict set plan fifo_b $x
  set x [expr {$x + $fifo_w + $back_gap}]
  dict set plan fifo_c $x
  set x [expr {$x + $fifo_w + $pin_channel}]
  dict set plan center_end $x
  dict set plan col26 $x
  set x [expr {$x + $bank_w}]
  dict set plan lanes_b [list $x [expr {$x + $lanes_w}]]
  set x [expr {$x + $lanes_w}]
  dict set plan col37 $x
  set x [expr {$x + $bank_w}]
  dict set plan east_strip [list $x $ux]
  return $plan
}
