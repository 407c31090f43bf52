# ZS slice macro placement

source $::env(KITE_FLOW)/kite_zs/plan.tcl

set plan [kite_zs_plan]
lassign [kite_core] lx ly ux uy
set bank_h [dict get $plan bank_h]
set fifo_h [dict get $plan fifo_h]
set tag_h [dict get $plan tag_h]
set stack_gap 0.54

# data banks: upper half-line 0..3 above lower half-line 4..7, pin edges facing the lanes
set data_banks [kite_macros fakeregfile_128x64]
if {[llength $data_banks] != 8} {
  error "expected 8 data banks, found [llength $data_banks]"
}
set columns [list [dict get $plan col04] MY [dict get $plan col15] R0 [dict get $plan col26] MY [dict get $plan col37] R0]
foreach {x orient} $columns column {0 1 2 3} {
  kite_place_register_file [lindex $data_banks [expr {$column + 4}]] $x $ly $orient
  kite_place_register_file [lindex $data_banks $column] $x [expr {$ly + $bank_h + $stack_gap}] $orient
}

# FIFO banks: two facing stacks and one more facing the east, from the south edge up
set fifo_banks [kite_macros fakeregfile_64x64]
if {[llength $fifo_banks] != 5} {
  error "expected 5 FIFO banks, found [llength $fifo_banks]"
}
set fifo_places [list \
  [dict get $plan fifo_a] $ly MY \
  [dict get $plan fifo_a] [expr {$ly + $fifo_h + $stack_gap}] MY \
  [dict get $plan fifo_b] $ly R0 \
  [dict get $plan fifo_b] [expr {$ly + $fifo_h + $stack_gap}] R0 \
  [dict get $plan fifo_c] $ly MY]
foreach {x y orient} $fifo_places bank $fifo_banks {
  kite_place_register_file $bank $x $y $orient
}

# tag banks: on top of the facing FIFO stacks, their pin edges in the same channel. The band above them, up to
# the north edge, is left to logic: the quad-pair pins enter there and spread east and west before they reach
# their loads. With the tag banks at the north edge those pins landed on the banks, and global route overflowed
# on the rows along the edge between x = 45 and 70 um.
set tag_banks [kite_macros fakeregfile_32x46]
if {[llength $tag_banks] != 2} {
  error "expected 2 tag banks, found [llength $tag_banks]"
}
lassign [kite_master_size [lindex $tag_banks 0]] tag_w tag_h
lassign [kite_master_size [lindex $fifo_banks 0]] fifo_w fifo_h
set tag_y [expr {$ly + 2 * ($fifo_h + $stack_gap)}]
if {$tag_y + $tag_h > $uy} {
  error "tag banks at y = $tag_y um end above the core"
}
kite_place_register_file [lindex $tag_banks 0] [expr {[dict get $plan fifo_a] + $fifo_w - $tag_w}] $tag_y MY
kite_place_register_file [lindex $tag_banks 1] [dict get $plan fifo_b] $tag_y R0
