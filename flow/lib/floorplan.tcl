# Floorplan procedures

proc kite_block {} {
  return [ord::get_db_block]
}

proc kite_dbu {um} {
  return [expr {round($um * [[kite_block] getDbUnitsPerMicron])}]
}

proc kite_um {dbu} {
  return [expr {double($dbu) / [[kite_block] getDbUnitsPerMicron]}]
}

# core and die outlines in um: {lx ly ux uy}
proc kite_core {} {
  set box [[kite_block] getCoreArea]
  return [list [kite_um [$box xMin]] [kite_um [$box yMin]] [kite_um [$box xMax]] [kite_um [$box yMax]]]
}

proc kite_die {} {
  set box [[kite_block] getDieArea]
  return [list [kite_um [$box xMin]] [kite_um [$box yMin]] [kite_um [$box xMax]] [kite_um [$box yMax]]]
}

# instances of one master, sorted by instance name
proc kite_macros {master_name} {
  set found {}
  foreach inst [[kite_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc kite_master_size {inst} {
  set master [$inst getMaster]
  return [list [kite_um [$master getWidth]] [kite_um [$master getHeight]]]
}

# snap a coordinate to the placement sites (x) or rows (y) of the core
proc kite_snap_x {x} {
  set lx [lindex [kite_core] 0]
  return [expr {$lx + round(($x - $lx) / 0.054) * 0.054}]
}

proc kite_snap_y {y} {
  set ly [lindex [kite_core] 1]
  return [expr {$ly + round(($y - $ly) / 0.27) * 0.27}]
}

# place a macro by the lower left corner of its outline and fix it
proc kite_place_macro {inst x y orient} {
  if {$orient ni {R0 MY}} {
    error "macro [$inst getName]: orientation $orient, only R0 and MY keep the pins on a vertical edge"
  }
  $inst setOrient $orient
  $inst setLocation [kite_dbu [kite_snap_x $x]] [kite_dbu [kite_snap_y $y]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-20s %2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [kite_um [$box xMin]] [kite_um [$box yMin]]]
}

# shift that brings a coordinate onto the nearest track of a pattern, less than half a pitch either way
proc kite_track_shift {coordinate track_origin track_pitch wanted} {
  set phase [expr {($coordinate - $track_origin) % $track_pitch}]
  set shift [expr {$wanted - $phase}]
  if {$shift > $track_pitch / 2} {
    set shift [expr {$shift - $track_pitch}]
  } elseif {$shift < -$track_pitch / 2} {
    set shift [expr {$shift + $track_pitch}]
  }
  return $shift
}

# Place a register file and move it by less than half a pitch in x and in y. Its pins are 24 nm squares on
# M4 in one column (the west edge in R0, the east edge in MY), 96 nm apart.
# - x: the pin column lies halfway between two M5 tracks. With an M5 track inside the pins, the detailed
#   router found no legal path from the via on it (DRT-0255 at every eviction bank of the fill/evict
#   partition), and the banks whose pins lay between tracks routed.
# - y: every pin's centre lies on an M4 track, so that a wire on the pin's own layer can leave it along the
#   track. With the pins between M4 tracks (DRT-0419 on every pin) the router reached a pin only through a
#   via beside it, and its connectivity check then failed on 3 nets of the fill/evict partition and 26 of
#   the slice (DRT-0206, pin not visited), each at a register file pin.
proc kite_place_register_file {inst x y orient} {
  kite_place_macro $inst $x $y $orient
  set tech [ord::get_db_tech]
  set pin_width [kite_dbu 0.024]
  set box [$inst getBBox]
  set pin_x [expr {$orient eq "MY" ? [$box xMax] - $pin_width : [$box xMin]}]
  set grid_x [[kite_block] findTrackGrid [$tech findLayer M5]]
  lassign [$grid_x getGridPatternX 0] track_origin track_count track_pitch
  set wanted [expr {($track_pitch - $pin_width) / 2}]
  set shift_x [kite_track_shift $pin_x $track_origin $track_pitch $wanted]
  set core [[kite_block] getCoreArea]
  if {[$box xMin] + $shift_x < [$core xMin]} {
    set shift_x [expr {$shift_x + $track_pitch}]
  } elseif {[$box xMax] + $shift_x > [$core xMax]} {
    set shift_x [expr {$shift_x - $track_pitch}]
  }

  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      break
    }
  }
  if {$pin_y eq ""} {
    error "register file [$inst getName] has no signal pin"
  }
  set grid_y [[kite_block] findTrackGrid [$tech findLayer M4]]
  lassign [$grid_y getGridPatternY 0] track_origin track_count track_pitch
  set shift_y [kite_track_shift $pin_y $track_origin $track_pitch 0]
  # a register file on an edge of the core moves the other way, so that it stays inside the core
  if {[$box yMin] + $shift_y < [$core yMin]} {
    set shift_y [expr {$shift_y + $track_pitch}]
  } elseif {[$box yMax] + $shift_y > [$core yMax]} {
    set shift_y [expr {$shift_y - $track_pitch}]
  }

  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s moved %+d nm, %+d nm: pins %d nm past an M5 track, centred on M4 tracks" \
    [$inst getName] $shift_x $shift_y $wanted]
}

# ports whose names match any of the patterns, bus bits in index order
proc kite_ports {patterns} {
  set found {}
  foreach bterm [[kite_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# ports in groups: each group is a list of patterns, groups keep their order
proc kite_port_groups {groups} {
  set names {}
  foreach group $groups {
    foreach name [kite_ports $group] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# AXI4 ports in their order along the south edge: each channel together, and the W channel's ready in the middle
# of its data, since it selects the load of every bit of the W output register, whose registers sit at their pins
proc kite_axi_ports {} {
  set w_data [kite_ports {m_axi_wdata*}]
  set half [expr {[llength $w_data] / 2}]
  set names [concat [kite_ports {m_axi_aw*}] [lrange $w_data 0 [expr {$half - 1}]] [kite_ports {m_axi_wready}] \
    [lrange $w_data $half end]]
  foreach name [kite_port_groups {{m_axi_w*} {m_axi_b*} {m_axi_ar*} {m_axi_r*}}] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# spread ports along one die edge between two positions (um along the edge), in the given order
proc kite_pins_on_edge {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  lassign [kite_die] lx ly ux uy
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$edge in {north south}} {
    set pitch [kite_um [$tech_layer getPitchX]]
  } else {
    set pitch [kite_um [$tech_layer getPitchY]]
  }
  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} {
    error "[llength $names] pins do not fit on $layer between $from and $to um of the $edge edge"
  }
  set step [expr {floor($step / $pitch) * $pitch}]
  set start [expr {$from + (($to - $from) - $step * ($count - 1)) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north { set location [list $along $uy] }
      south { set location [list $along $ly] }
      west { set location [list $lx $along] }
      east { set location [list $ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins %4d on the %-5s edge, %s, %8.3f to %8.3f um, step %.3f um" $count $edge $layer $from $to $step]
}

# ports left unplaced by the pin plan are an error
proc kite_check_pins_placed {} {
  set missing {}
  foreach bterm [[kite_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a planned place: [lrange $missing 0 20]"
  }
}

# slice link ports from south to north, for the slice's edge facing the fill/evict partition and for
# that partition's edge facing the slice, so that both sides line up
proc kite_slice_link_ports {prefix} {
  return [lreverse [kite_port_groups [list [list ${prefix}fr_*] [list ${prefix}ev_*] [list ${prefix}fd_*]]]]
}
