# Top partition placement

source $::env(KITE_FLOW)/kite_zc/plan.tcl

set plan [kite_zc_plan]

# slices: instance order u_zs0 .. u_zs3
set slices [kite_macros kite_zs]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set places [list \
  [dict get $plan west_x] [dict get $plan north_y] R0 \
  [dict get $plan east_x] [dict get $plan north_y] MY \
  [dict get $plan west_x] [dict get $plan south_y] R0 \
  [dict get $plan east_x] [dict get $plan south_y] MY]
foreach {x y orient} $places slice $slices {
  kite_place_macro $slice $x $y $orient
}

# fill/evict partition between the slice columns
set fill_evict [kite_macros kite_fe]
if {[llength $fill_evict] != 1} {
  error "expected 1 fill/evict partition, found [llength $fill_evict]"
}
kite_place_macro [lindex $fill_evict 0] [dict get $plan fe_x] [dict get $plan south_y] R0


# Move each partition by under half an M4 pitch in y so that its M4 pins lie on the top's M4 tracks, and
# check that its M5 pins lie on the M5 tracks (make_tracks.tcl). Off-track pins have no access point.
proc kite_track_phase {layer coordinate axis} {
  set grid [[kite_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  return [list [expr {($coordinate - $origin) % $pitch}] $pitch]
}

proc kite_first_pin {inst layer} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer} {
          return $iterm
        }
      }
    }
  }
  error "[$inst getName]: no $layer pin"
}

foreach partition [concat [kite_macros kite_zs] [kite_macros kite_fe]] {
  set box [[kite_first_pin $partition M4] getBBox]
  lassign [kite_track_phase M4 [expr {([$box yMin] + [$box yMax]) / 2}] y] phase pitch
  set shift [expr {$phase > $pitch / 2 ? $pitch - $phase : -$phase}]
  if {$shift != 0} {
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation $x [expr {$y + $shift}]
    $partition setPlacementStatus FIRM
    puts [format "macro %-10s moved %+d nm in y onto the M4 tracks" [$partition getName] $shift]
  }
  foreach layer {M4 M5} axis {y x} {
    set box [[kite_first_pin $partition $layer] getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lassign [kite_track_phase $layer $centre $axis] phase pitch
    if {$phase != 0} {
      error "[$partition getName]: $layer pins $phase nm off the top's tracks"
    }
  }
}
