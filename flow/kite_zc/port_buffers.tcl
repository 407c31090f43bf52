# Port buffers of the south slices, before global placement
#
# The north-edge pins of u_zs2 and u_zs3 face the 5 um channel between the slice rows, and the top reaches
# that channel only on M7, straight down over the north slices. Left to placement, the repair buffers of
# these nets sat along the channel and their wires ran there sideways, which overflowed it (17,297 at global
# route). Here every signal pin on such an edge gets one buffer in the strip's south rows, at the pin's own
# x: the sideways part of the net stays in the strip, and the wire from the buffer to the pin runs only on
# the vertical M7 track above it. That wire is dont_touch, so that no later repair moves the sideways run
# back into the channel; repair may still size the buffer and buffer the net that feeds it. The buffer is
# FIRM through global placement only (release_port_buffers.tcl). The clock pin is left to the clock tree.

source $::env(KITE_FLOW)/kite_zc/plan.tcl

set port_buffer_master [[ord::get_db] findMaster $::env(KITE_PORT_BUFFER)]
if {$port_buffer_master eq "NULL"} {
  error "port buffer cell $::env(KITE_PORT_BUFFER) not found"
}
set port_buffer_rows $::env(KITE_PORT_BUFFER_ROWS)

# Rows of the strip nearest the north slices, lowest first: the lowest rows that run the core's full width,
# above every partition and its halo
proc kite_strip_levels {count} {
  set core [[kite_block] getCoreArea]
  set partitions_top 0
  foreach inst [[kite_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set partitions_top [expr {max($partitions_top, [[$inst getBBox] yMax])}]
    }
  }
  set levels {}
  foreach row [[kite_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $partitions_top && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
      lappend levels [list [$box yMin] $row]
    }
  }
  set levels [lsort -integer -index 0 $levels]
  if {[llength $levels] < $count} {
    error "the strip has [llength $levels] full rows, $count wanted for port buffers"
  }
  return [lmap pair [lrange $levels 0 [expr {$count - 1}]] {list [lindex $pair 1]}]
}

# the row segment of a level that holds x
proc kite_level_row {level x} {
  foreach row $level {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "no strip row at [kite_um $x] um"
}

# occupied x intervals of a row, from the cells already placed in it (taps)
proc kite_row_occupied {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[kite_block] getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > [$box xMin] &&
        [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# the first free site at or right of x in a row, for a cell of the given width
proc kite_row_free_x {row x width occupied_name} {
  upvar $occupied_name occupied
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  set row_end [[$row getBBox] xMax]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $occupied {
      lassign $span x_min x_max
      if {$x < $x_max && $x + $width > $x_min} {
        set x [expr {$row_x + (($x_max - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > $row_end} {
    error "no free site for a port buffer right of [kite_um $x] um in row [$row getName]"
  }
  lappend occupied [list $x [expr {$x + $width}]]
  return $x
}

# signal pins of an instance on its north edge, sorted by x: {x iterm}
proc kite_north_pins {inst} {
  set north [[$inst getBBox] yMax]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$mterm getName] eq "clk"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] < $north - [kite_dbu 0.5]} {
      continue
    }
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  return [lsort -integer -index 0 $pins]
}

# the south slices: those in the lower row
set south_y [tcl::mathfunc::min {*}[lmap slice [kite_macros kite_zs] {[$slice getBBox] yMin}]]
set levels [kite_strip_levels $port_buffer_rows]
set occupied [dict create]
foreach level $levels {
  foreach row $level {
    dict set occupied [$row getName] [kite_row_occupied $row]
  }
}
set width [$port_buffer_master getWidth]
set inserted 0
foreach slice [kite_macros kite_zs] {
  if {[[$slice getBBox] yMin] != $south_y} {
    continue
  }
  set slice_name [$slice getName]
  set index 0
  foreach pair [kite_north_pins $slice] {
    lassign $pair x iterm
    set row [kite_level_row [lindex $levels [expr {$index % $port_buffer_rows}]] $x]
    set row_occupied [dict get $occupied [$row getName]]
    set x [kite_row_free_x $row [expr {$x - $width / 2}] $width row_occupied]
    dict set occupied [$row getName] $row_occupied
    lassign [$row getOrigin] row_x row_y
    set net [$iterm getNet]
    set pin_name "$slice_name/[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9_]} "${slice_name}_[[$iterm getMTerm] getName]" _ stem
    set buffer_name "port_buffer_$stem"
    set wire_name "port_wire_$stem"
    if {[$iterm getIoType] eq "INPUT"} {
      # the buffer drives this pin alone
      set created [insert_buffer -buffer_cell [$port_buffer_master getName] -load_pins [list $pin_name] \
        -location [list [kite_um $x] [kite_um $row_y]] -buffer_name $buffer_name -net_name $wire_name]
    } else {
      # the pin drives this buffer alone, and the buffer takes the net's loads
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
      # (insert_buffer takes a single load's net from the load itself)
      set net_args [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
      set created [insert_buffer -buffer_cell [$port_buffer_master getName] {*}$net_args \
        -load_pins $loads -location [list [kite_um $x] [kite_um $row_y]] \
        -buffer_name $buffer_name -net_name $wire_name]
    }
    # insert_buffer appends a number to the names it is given
    set buffer [[kite_block] findInst [get_full_name $created]]
    if {$buffer eq "NULL"} {
      error "port buffer for $pin_name was not created"
    }
    set long_net [$iterm getNet]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM

    incr index
    incr inserted
  }
}
puts "port_buffers: $inserted buffers in $port_buffer_rows strip rows above the south slices"
