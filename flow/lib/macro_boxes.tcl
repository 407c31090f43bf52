# Outlines of a level's macros in um, one a line (class x0 y0 x1 y1), for flow/layout_picture.py

read_db $::env(KITE_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KITE_PICTURE_BOXES) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $out
puts "macro_boxes: wrote $count outlines"
