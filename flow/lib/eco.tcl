# Timing and transition ECO on a routed level

source $::env(SCRIPTS_DIR)/util.tcl

# The top is repaired against its partitions' sign-off views, written from their final databases, in place of
# the views that its flow stages took (KITE_ECO_VIEW_FOLDER=signoff_views).
if {[env_var_exists_and_non_empty KITE_ECO_VIEW_FOLDER]} {
  foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
    set ::env($key) [string map [list /views/ /$::env(KITE_ECO_VIEW_FOLDER)/] $::env($key)]
    foreach lib $::env($key) {
      if {![file exists $lib]} {
        error "eco: no view $lib"
      }
    }
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read a parasitics file at every corner. The kit has one set of extraction rules, so the slow and the fast
# corner share one SPEF.
proc kite_eco_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Report setup, hold, slew and capacitance misses at every corner; return their count.
proc kite_eco_report {when} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set setup_total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_total [sta::total_negative_slack -corner $corner -min]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slews [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes $corner
    set loads [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d slew and %d capacitance misses" \
      $when $corner [expr {min($setup, 0)}] $setup_total [expr {min($hold, 0)}] $hold_total $slews $loads]
    if {$setup < 0} {
      incr misses
    }
    if {$hold < 0} {
      incr misses
    }
    incr misses [expr {$slews + $loads}]
  }
  return $misses
}

# Name a net's terminals, so that a net whose pins changed can be found after the repair.
proc kite_eco_terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc kite_eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Clock pins over the clock-slew limit: the specification allows 60 ps at the typical corner, which this
# session does not load. On the routed slice (flow c0b647d) the 11 clock pins over 60 ps at TT (65.5 to
# 100.7 ps) read 78.3 to 112.0 ps at SS, and the next pin read 54.6 ps at TT and 71.3 ps at SS, so a pin over
# 75 ps at the slow corner is taken as over the limit. They sit at the far ends of long leaf nets (a BUFx8
# driving 5 to 7 pins), so each such net gets a clock buffer at the centre of its slow pins, which then
# drives those pins alone. The repair after this step times the new leaf's delay. On the slice's third round
# (eco3) one pin read 62.0 ps at TT with less than 75 ps at the slow corner, so the limit is 70 ps.
# A partition's clock pin is no register leaf: the top's tree is balanced to the partition's own latency
# behind that pin. On the top's first round (eco) this step gave u_fe/clk a buffer of its own, placed at the
# partition's centre, and the pin's slew rose to 219 ps at TT and the hold at the partition's AXI inputs fell
# to -65 ps at FF. So only registers' clock pins are split, each load placed by its pin.
proc kite_eco_clock_leaves {} {
  set limit 70.0
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend slow_pins [get_nets -of_objects $pin] $pin
    }
  }
  set count 0
  dict for {net pins} $slow_pins {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $pins]
    # the buffer and its net are made in the database (insert_buffer stopped with a floating-point exception
    # on a routed clock net)
    set block [ord::get_db_block]
    set db_net [sta::sta_to_db_net $net]
    set index [kite_eco_free_index kite_eco_clock_leaf]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(KITE_MACRO_CLOCK_BUFFER)] \
      kite_eco_clock_leaf_$index]
    set leaf [odb::dbNet_create $block kite_eco_clock_leaf_net_$index]
    $leaf setSigType CLOCK
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
    $buffer setPlacementStatus PLACED
    puts "eco: $n clock pins of [get_full_name $net] over $limit ps at the slow corner get the clock buffer kite_eco_clock_leaf_$index"
    incr count
  }
  puts "eco: $count clock leaves split"
}

# Clock-tree nets whose loads exceed 90% of the transition limit at the slow corner. In the slice after the
# new RTL (round eco) one BUFx12 of the FIFO head's gated tree drove 15 leaf buffers over about 40 um, and its
# far leaves' inputs read 177.8 ps at SS (run kite_zs_eco). The driver, a buffer, takes the smallest larger
# buffer of its threshold whose loads then stay under 90% of the limit, timed on the same extracted wire; a
# larger driver only moves its subtree a few ps earlier, so the tree's balance stands. On that round no size
# mended either net over the mark (the FIFO head's and a lane group's TA tree), since their wire dominates, so
# such a net is split.
proc kite_eco_clock_branches {limit} {
  set target [expr {0.9 * $limit}]
  set count 0
  set split 0
  set nets [dict create]
  foreach net [get_nets -hierarchical *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      continue
    }
    if {[kite_eco_net_slew $net] > $target} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: clock net $name reads [format %.1f [kite_eco_net_slew $net]] ps and has no single driver; left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    set cell_name [get_name $cell]
    if {![string match BUFx* $cell_name]} {
      puts "eco: clock net $name reads [format %.1f [kite_eco_net_slew $net]] ps behind $cell_name; left"
      continue
    }
    regexp {_ASAP7_75t_[A-Z]+$} $cell_name vt
    set area [get_property $cell area]
    set sizes {}
    sta::make_equiv_cells [$cell liberty_library]
    foreach equiv [sta::find_equiv_cells $cell] {
      set equiv_name [get_name $equiv]
      if {[string match BUFx* $equiv_name] && [string match *$vt $equiv_name] && [get_property $equiv area] > $area} {
        lappend sizes [list [get_property $equiv area] $equiv_name]
      }
    }
    set before [kite_eco_net_slew $net]
    set mended 0
    foreach size [lsort -real -index 0 $sizes] {
      replace_cell $inst [lindex $size 1]
      if {[kite_eco_net_slew $net] <= $target} {
        set mended 1
        break
      }
    }
    if {$mended} {
      puts [format "eco: clock net %s: %s takes %s for %s, worst load %.1f ps (%.1f ps before)" $name \
        [get_full_name $inst] [lindex $size 1] $cell_name [kite_eco_net_slew $net] $before]
      incr count
    } else {
      replace_cell $inst $cell_name
      # A net with one load has nothing to split. The top's first round after the interlock fix stopped on one
      # with a division by zero in the split.
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      if {$loads < 2} {
        puts [format "eco: clock net %s reads %.1f ps behind %s with %d load, which no larger buffer mends; left" \
          $name $before $cell_name $loads]
        continue
      }
      kite_eco_split_clock_net [sta::sta_to_db_net $net] $before
      incr split
    }
  }
  puts "eco: $count clock-tree drivers resized, $split clock-tree nets split"
}

# The longest Manhattan distance, in database units, from a point to loads given as {iterm x y}.
proc kite_eco_reach {x y loads} {
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
  }
  return $reach
}

# The centre of loads given as {iterm x y}, in database units.
proc kite_eco_centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {int($x / [llength $loads])}] [expr {int($y / [llength $loads])}]]
}

# A clock-tree net that no larger driver mends is split: a copy of its driver, fed from the same net, takes the
# loads on one side of a cut along the loads' wider spread and stands at their centre, so both parts keep one
# buffer level and the tree's balance. The cut is the one that leaves the shortest longest reach from either
# driver. In the slice's first round after the interlock fix a cut at the median left a lane group's TA branch
# with its far leaf buffer 73 um from the driver (163.7 ps at SS; run kite_zs_eco of 2026-12-24), since the
# copy took the four loads on the driver's other side.
proc kite_eco_split_clock_net {db_net before} {
  set block [ord::get_db_block]
  set driver_iterm ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set driver [$driver_iterm getInst]
  set feed [[$driver findITerm A] getNet]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis 1
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 2
  }
  set loads [lsort -integer -index $axis $loads]
  lassign [$driver getLocation] driver_x driver_y
  # Of the cuts along that axis, take the one whose longer reach, from the driver to the loads it keeps or
  # from the copy at their centre to the loads it takes, is least; a balanced cut wins a tie.
  set best ""
  set count [llength $loads]
  for {set cut 1} {$cut < $count} {incr cut} {
    set low [lrange $loads 0 [expr {$cut - 1}]]
    set high [lrange $loads $cut end]
    foreach {kept taken} [list $low $high $high $low] {
      set reach [kite_eco_reach $driver_x $driver_y $kept]
      lassign [kite_eco_centre $taken] centre_x centre_y
      set reach [expr {max($reach, [kite_eco_reach $centre_x $centre_y $taken])}]
      set balance [expr {abs(2 * $cut - $count)}]
      if {$best eq "" || $reach < [lindex $best 0] || ($reach == [lindex $best 0] && $balance < [lindex $best 1])} {
        set best [list $reach $balance $taken]
      }
    }
  }
  set far [lindex $best 2]
  set index [kite_eco_free_index kite_eco_clock_split]
  set copy [odb::dbInst_create $block [$driver getMaster] kite_eco_clock_split_$index]
  set net [odb::dbNet_create $block kite_eco_clock_split_net_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $far {
    kite_eco_reconnect [lindex $load 0] $net
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set x [expr {int($x / [llength $far])}]
  set y [expr {int($y / [llength $far])}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "eco: clock net %s reads %.1f ps and no larger buffer mends it: %s, a copy of %s, takes %d of its %d loads at (%.1f, %.1f) um" \
    [$db_net getName] $before [$copy getName] [$driver getName] [llength $far] [llength $loads] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}

# Port registers whose clock arrives far from the mean at the slow corner. The specification holds the
# registers on port paths within 5% of the period of the mean clock arrival at every corner (47.15 ps at
# 943 ps), and the slow corner spreads most. Two causes were read on the repaired partitions (flow ab5c1e3):
# - late: in the slice the 16-leaf branch net of one register-tree buffer spans 35 um, its far leaf's input
#   slew is 131 ps and the net adds 42 ps of wire delay and 16 ps of leaf delay, so 17 fd_data input
#   registers are clocked 52 ps after the mean. The buffer whose output net adds the most wire delay to a late
#   register moves to the centre of that net's loads, where the same net spans less than half as far.
# - early: in the fill/evict partition one clock gate's subtree (the 63 link registers of slice 0) has fewer
#   buffers than the rest and is clocked 52 ps before the mean. The gate's output gets tree buffers in series,
#   one per 30 ps that the subtree is early (a BUFx8 between two tree buffers takes 30 to 33 ps at the slow
#   corner on these trees), rounded to the nearest count.
# A trunk net of two or three loads feeds whole halves of the tree, and moving its driver would shift one half
# against the other, so only branch nets of four loads or more are shortened. Registers within 40 ps of the
# mean are left as they are. The repair and the route after this step time the
# new wires; sign-off reads the result.
proc kite_eco_clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return $driver
}

# The nearest clock gate above a register's clock pin, by its database name, or "" where there is none.
proc kite_eco_gate_above {clock_pin} {
  set load $clock_pin
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [kite_eco_clock_driver $load]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
      return [[sta::sta_to_db_inst $cell] getName]
    }
    set load [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return ""
}

proc kite_eco_port_registers {} {
  set registers [dict create]
  foreach reg [all_registers -cells] {
    dict set registers [get_full_name $reg] 1
  }
  set found [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set cell [get_full_name $cell]
    if {[dict exists $registers $cell] && [get_property $pin lib_pin_name] ni {SE SI}} {
      dict set found $cell 1
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set cell [get_full_name $cell]
    if {[dict exists $registers $cell]} {
      dict set found $cell 1
    }
  }
  return [dict keys $found]
}

proc kite_eco_port_skew {} {
  set target 40.0
  set per_buffer 30.0
  set corner [lindex $::env(CORNERS) 0]
  set mean [mean_clock_arrival clk $corner]
  set latencies [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[sta::time_sta_ui [dict get $corners $corner]]}]
    dict set latencies [sta::get_full_name [$pin instance]] $time
  }
  set block [ord::get_db_block]
  set late_drivers [dict create]
  set early_gates [dict create]
  set late 0
  set early 0
  set registers [kite_eco_port_registers]
  # The input-port setup misses are read before any other query, which would free the timer's paths.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set input_ends {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend input_ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set register_gates [dict create]
  set gate_latest [dict create]
  foreach name $registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    # the register's latency midway between its early and late arrival at the slow corner, as the port
    # budgets take it
    if {![dict exists $latencies $name]} {
      continue
    }
    set offset [expr {[dict get $latencies $name] - $mean}]
    # the latest port register under each clock gate, which bounds how far a gate may be delayed
    set gate [kite_eco_gate_above $clock_pin]
    if {$gate ne ""} {
      dict set register_gates $name $gate
      if {![dict exists $gate_latest $gate] || [dict get $gate_latest $gate] < $offset} {
        dict set gate_latest $gate $offset
      }
    }
    if {$offset > $target} {
      incr late
      # walk up the tree and take the net with the most wire delay
      set load $clock_pin
      set worst_wire 0.0
      set worst_driver ""
      for {set depth 0} {$depth < 30} {incr depth} {
        set driver [kite_eco_clock_driver $load]
        if {$driver eq ""} {
          break
        }
        set wire [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
        set cell [get_cells -of_objects $driver]
        set function [get_name [get_lib_cells -of_objects $cell]]
        if {$wire > $worst_wire && [string match BUF* $function]} {
          set worst_wire $wire
          set worst_driver [[sta::sta_to_db_inst $cell] getName]
        }
        set load [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
      }
      if {$worst_driver ne "" && $worst_wire > 15.0 &&
          [llength [[[[[ord::get_db_block] findInst $worst_driver] findITerm Y] getNet] getITerms]] > 4} {
        dict set late_drivers $worst_driver $worst_wire
      }
    } elseif {$offset < -$target} {
      incr early
      if {$gate ne "" && (![dict exists $early_gates $gate] || [dict get $early_gates $gate] > $offset)} {
        dict set early_gates $gate $offset
      }
    }
  }
  # Gated branches whose registers capture input-port setup misses. The input budget counts from the late
  # arrival at the reference register and the capture from the early arrival at the gated register, so a
  # gated branch inside the skew target can still miss: in the fill/evict partition after the clock tree,
  # m_axi_wready into u_write.u_w.out_data missed by 37.7 ps with the W output register 18 ps before the mean
  # behind u_out_gate (the tree diverges 189 ps from the clock pin). Such a gate gets a tree buffer per 30 ps of
  # the worst miss under it, as far as its latest port register stays within the target after the mean.
  set setup_gates [dict create]
  foreach end $input_ends {
    lassign $end endpoint slack
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_gates $register]} {
      continue
    }
    set gate [dict get $register_gates $register]
    if {[dict exists $early_gates $gate]} {
      continue
    }
    if {![dict exists $setup_gates $gate] || [dict get $setup_gates $gate] > $slack} {
      dict set setup_gates $gate $slack
    }
  }
  set gate_buffers [dict create]
  dict for {name offset} $early_gates {
    dict set gate_buffers $name [expr {round(-$offset / $per_buffer)}]
    puts [format "eco: port skew: the registers under %s are clocked up to %.1f ps before the mean" \
      $name [expr {-$offset}]]
  }
  dict for {name slack} $setup_gates {
    set wanted [expr {int(ceil(-$slack / $per_buffer))}]
    set room [expr {int(floor(($target - [dict get $gate_latest $name]) / $per_buffer))}]
    set count [expr {min($wanted, $room)}]
    puts [format "eco: port skew: registers under %s miss input setup by up to %.1f ps; their latest port register is %.1f ps after the mean; %d of %d buffers fit the target" \
      $name [expr {-$slack}] [dict get $gate_latest $name] [expr {max($count, 0)}] $wanted]
    if {$count > 0} {
      dict set gate_buffers $name $count
    }
  }
  puts [format "eco: port skew: %d port registers, mean clock arrival %.1f ps at the %s corner, %d over %.0f ps late and %d over %.0f ps early" \
    [llength $registers] $mean $corner $late $target $early $target]
  dict for {name wire} $late_drivers {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set n 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr n
    }
    set old [$inst getLocation]
    set x [expr {$x / $n}]
    set y [expr {$y / $n}]
    # off the blocks: from the centre, step back towards the old place until no block covers it
    for {set step 0} {$step < 50 && [kite_eco_over_block $x $y]} {incr step} {
      set x [expr {$x + ([lindex $old 0] - $x) / 8}]
      set y [expr {$y + ([lindex $old 1] - $y) / 8}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: port skew: %s adds %.1f ps of wire delay to a late register; moved from (%.1f, %.1f) towards the centre of its %d loads, to (%.1f, %.1f) um" \
      $name $wire [expr {[lindex $old 0] / 1000.0}] [expr {[lindex $old 1] / 1000.0}] $n \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  set master [[ord::get_db] findMaster $::env(KITE_MACRO_CLOCK_BUFFER)]
  dict for {name count} $gate_buffers {
    set gate [$block findInst $name]
    set gclk [$gate findITerm GCLK]
    set location [$gate getLocation]
    for {set i 0} {$i < $count} {incr i} {
      set net [$gclk getNet]
      set index [kite_eco_free_index kite_eco_clock_delay]
      set buffer [odb::dbInst_create $block $master kite_eco_clock_delay_$index]
      set feed [odb::dbNet_create $block kite_eco_clock_delay_net_$index]
      $feed setSigType CLOCK
      $gclk disconnect
      $gclk connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
    }
    puts "eco: port skew: $count clock buffers follow $name"
  }
}

# Hold buffers on paths that miss setup. On the slice's third round (eco3) the port-skew step clocked 44
# fd_data input registers 30 to 40 ps earlier: their setup at the slow corner fell to -12.3 ps while their hold
# at the fast corner gained about 20 ps, and each of those input paths still carries the three hold buffers
# (BUFx2, 26 to 32 ps each at the slow corner) that the first rounds gave it against the later clock. Along the
# worst path of each setup miss, hold buffers (the resizer names them hold*) are taken out one at a time, each
# joining its loads to its input net, while the endpoint's hold slack at the fast corner, less the buffer's
# own fast delay, stays at the flow's hold margin or above, and until the buffers' slow delays cover the miss.
proc kite_eco_hold_room {margin} {
  set block [ord::get_db_block]
  set removed 0
  set paths 0
  # The misses are read in full before any change. The hold buffers are found by tracing back from the
  # endpoint through the chain of buffers that feeds it.
  # Any further query frees the timer's path objects (a second one stopped the session), so the endpoints
  # and their slacks are read first.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set misses {}
  foreach end $ends {
    lassign $end endpoint slack
    # an output port has no hold buffer of its own to take out (the fill/evict partition's s2_fd_valid
    # stopped its first round after the new pin plan here)
    if {[llength [get_pins -quiet $endpoint]] != 1} {
      continue
    }
    set hold [get_property [get_pins $endpoint] slack_min]
    if {![string is double -strict $hold]} {
      continue
    }
    set candidates {}
    set load [get_pins $endpoint]
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_name [get_lib_cells -of_objects $cell]]]} {
        break
      }
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set name [get_full_name $cell]
      if {[string match hold* $name]} {
        lappend candidates [list $name \
          [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}] \
          [expr {[get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise]}]]
      }
      set load $input
    }
    lappend misses [list $endpoint $slack $hold $candidates]
  }
  foreach miss $misses {
    lassign $miss endpoint slack hold candidates
    set gained 0.0
    set taken 0
    foreach candidate $candidates {
      lassign $candidate name slow fast
      if {$slack + $gained >= 0 || $hold - $fast < $margin} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set gained [expr {$gained + $slow}]
      set hold [expr {$hold - $fast}]
      incr taken
    }
    if {$taken > 0} {
      incr removed $taken
      incr paths
      puts [format "eco: hold room: %s misses setup by %.1f ps; %d hold buffers out, %.1f ps back, hold %.1f ps left" \
        $endpoint [expr {-$slack}] $taken $gained $hold]
    }
  }
  puts "eco: hold room: $removed hold buffers taken out of $paths setup paths"
}

# Input pins of data nets over the transition limit at the slow corner, timed with the routed level's
# extracted parasitics, as a dictionary from each pin's net (the timer's object) to its pins (clock nets have
# their own step). The resizer's own repair estimates a net from its global route,
# and on the slice's ECO variant (685e4c5) it found 41 of the 64 pins that the extracted parasitics put over
# the limit.
proc kite_eco_slew_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend pins $net $pin
  }
  return $pins
}

proc kite_eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Weak drivers of long nets. On the slice (flows c0b647d and 685e4c5) most pins over the 150 ps limit are
# the single loads of HB1xp67 delay cells that the hold repair put on the fd_data inputs' paths, each driving
# 20 to 50 um of wire at 165 to 260 ps. Each such driver, if a buffer, delay cell or inverter, takes the
# smallest cell of its own function and threshold whose loads then stay under 90% of the limit, timed on the
# same extracted wire. A net that no size mends, or with a driver of another kind, is left for the repeater
# step.
proc kite_eco_weak_drivers {limit} {
  set target [expr {0.9 * $limit}]
  set count 0
  set left {}
  dict for {net pins} [kite_eco_slew_pins $limit] {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      dict set left $net $pins
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      dict set left $net $pins
      continue
    }
    set cell [get_lib_cells -of_objects $inst]
    set name [get_name $cell]
    # buffers, delay cells and inverters only: the timer's table of equivalent cells stopped the session
    # (signal 11) on a driver of another kind on the fill/evict partition
    if {![regexp {^(BUFx|HB[0-9]|INVx)} $name]} {
      dict set left $net $pins
      continue
    }
    regexp {_ASAP7_75t_[A-Z]+$} $name vt
    set area [get_property $cell area]
    set sizes {}
    sta::make_equiv_cells [$cell liberty_library]
    foreach equiv [sta::find_equiv_cells $cell] {
      set equiv_name [get_name $equiv]
      if {[string match *$vt $equiv_name] && [get_property $equiv area] > $area &&
          ![get_property $equiv dont_use]} {
        lappend sizes [list [get_property $equiv area] $equiv_name]
      }
    }
    set mended 0
    foreach size [lsort -real -index 0 $sizes] {
      replace_cell $inst [lindex $size 1]
      if {[kite_eco_net_slew $net] <= $target} {
        set mended 1
        break
      }
    }
    if {$mended} {
      puts [format "eco: %s drives %s: %s for %s, worst load %.1f ps" [get_full_name $inst] [get_full_name $net] [lindex $size 1] \
        $name [kite_eco_net_slew $net]]
      incr count
    } else {
      replace_cell $inst $name
      dict set left $net $pins
    }
  }
  puts "eco: $count weak drivers resized"
  return $left
}

# Long nets whose far loads stay over the limit with a strong driver: on the slice's ECO variant the
# test-enable net of a BUFx10 reads 51 ps at the driver and 263 ps at two clock-gate SE pins 45 um away. The
# loads over 80% of the limit get a repeater half-way from the driver to their centre, which then drives them
# alone.
# Two faults of the slice's first revision (run kite_zs_revb) shape the repeater: a BUFx4f for every net left
# 29 to 48 loads behind one BUFx4f at up to 136.5 ps, and a repeater on a setup path (kite_revb_repeater_98,
# 54 ps) cost the revision 20.9 ps of setup. So a load whose setup slack is under 30 ps stays on its net, and
# the repeater takes the smallest size whose loads stay at the 80% mark with the branch's wire estimated from
# the loads' spread (the extracted parasitics do not cover a new net).
# The register files' clock buffers (flow/lib/post_cts.tcl, one BUFx8 for each macro, placed at its clock
# pins) stand at the ends of the rows beside the macros. There the M1 and M2 rails are fed from one side
# only, since the M3 stripes stop at the macro's halo, and the buffer, which draws about 25 uW at the
# workload (five times a register's), is up to 5.2 um of rail from the nearest supply via stack. On the
# slice's eco4 sign-off read 6.45 mV (1.02%) of static drop on VSS at the buffer of g_data_bank[3], against
# its 1.0% share, and the next worst point, 5.18 mV, at that of g_data_bank[7] (run kite_zs_eco4_pwr). With
# both buffers 3.78 um further along their rows, towards the stripes, the same analysis read 3.94 mV (0.63%).
# So each such buffer more than half a stripe pitch from the nearest via stack of either supply on its
# rails (VIA23, where the stripes meet the rails) moves along its row to the midpoint of the nearest pair of
# VDD and VSS stacks that lie off the blocks; the legalization below places it and the route joins its
# nets again.
proc kite_eco_rail_feeds {net_name} {
  set feeds {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return $feeds
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] != 2} {
        continue
      }
      lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $feeds
}

# The x positions (database units) of the feeds on the rail at height y, within reach of x.
proc kite_eco_feeds_on_rail {feeds x y reach} {
  set found {}
  foreach feed $feeds {
    lassign $feed fx y0 y1
    if {$y >= $y0 && $y <= $y1 && abs($fx - $x) <= $reach} {
      lappend found $fx
    }
  }
  return $found
}

proc kite_eco_supply_feed {} {
  set block [ord::get_db_block]
  set pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  set limit [expr {$pitch / 2}]
  set reach [expr {3 * $pitch}]
  set feeds [dict create VDD [kite_eco_rail_feeds VDD] VSS [kite_eco_rail_feeds VSS]]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set rails {}
    set far 0
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL"} {
        error "eco: supply feed: [$inst getName] has no $supply pin"
      }
      set pin [$iterm getBBox]
      set rail [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set on_rail [kite_eco_feeds_on_rail [dict get $feeds $supply] $x $rail $reach]
      dict set rails $supply $on_rail
      set nearest $reach
      foreach fx $on_rail {
        set nearest [expr {min($nearest, abs($fx - $x))}]
      }
      set far [expr {max($far, $nearest)}]
    }
    if {$far <= $limit} {
      continue
    }
    # the midpoint of the nearest VDD and VSS feed pair, off the blocks
    set best ""
    foreach vdd [dict get $rails VDD] {
      foreach vss [dict get $rails VSS] {
        if {abs($vdd - $vss) > $pitch} {
          continue
        }
        set mid [expr {($vdd + $vss) / 2}]
        set x0 [expr {$mid - $width / 2}]
        if {[kite_eco_over_block $x0 [$box yMin]] || [kite_eco_over_block [expr {$x0 + $width}] [$box yMin]]} {
          continue
        }
        if {$best eq "" || abs($mid - $x) < abs($best - $x)} {
          set best $mid
        }
      }
    }
    if {$best eq ""} {
      puts [format "eco: supply feed: %s is %.2f um from its nearest feed, and no feed pair lies within %.1f um off the blocks" \
        [$inst getName] [expr {$far / 1000.0}] [expr {$reach / 1000.0}]]
      continue
    }
    set location [$inst getLocation]
    $inst setLocation [expr {$best - $width / 2}] [lindex $location 1]
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "eco: supply feed: %s was %.2f um from its farther supply's nearest feed; moved %.2f um along its row to %.2f um" \
      [$inst getName] [expr {$far / 1000.0}] [expr {($best - $x) / 1000.0}] [expr {$best / 1000.0}]]
  }
  puts "eco: supply feed: $moved register-file clock buffers moved towards their rails' feeds"
}

# Whether a point (database units) lies on a block or macro, where no cell can stand.
proc kite_eco_over_block {x y} {
  if {![info exists ::kite_eco_block_boxes]} {
    set ::kite_eco_block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::kite_eco_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::kite_eco_block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Move a load pin to another net. A register or macro under dont_touch keeps its cell, but its pin may
# still take a repeater's output, so its hold is lifted for the move alone.
proc kite_eco_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Whether the level holds partitions. The partitions' register files are blocks too, so they do not count: with
# them counted, the slice's first round after the new RTL (eco) skipped its port-skew step.
proc kite_eco_holds_blocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeregfile_* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc kite_eco_has_signals {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# The first free index of a new cell and its net: a database that an earlier round repaired already holds
# that round's names, and creating a name twice gives no object.
proc kite_eco_free_index {stem} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Wire capacitance in fF of a branch from a point to its loads (database units), at the signal wires' 0.2063
# fF/um of flow/lib/set_rc.tcl. The length is the larger of the box's half perimeter and the expected
# rectilinear Steiner tree of n points spread over the box, 0.75 * sqrt(n * area), times 1.3 for the detours
# of the detailed route: with the half perimeter times 1.2 alone, the slice's second revision estimated 84.9 ps
# for a BUFx4f driving 28 loads that the first revision's sign-off read at up to 136 ps.
proc kite_eco_branch_wire {x y pins} {
  set x0 $x
  set x1 $x
  set y0 $y
  set y1 $y
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  set length [expr {max($width + $height, 0.75 * sqrt([llength $pins] * $width * $height))}]
  return [expr {1.3 * 0.2063 * $length}]
}

set kite_eco_repeater_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

proc kite_eco_far_loads {nets limit} {
  set far_limit [expr {0.8 * $limit}]
  set critical_ps 30.0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::kite_eco_repeater_sizes 0]]
  set stem kite_eco_repeater
  if {[env_var_equals KITE_ECO_REVISION 1]} {
    set stem kite_revb_repeater
  }
  set count 0
  dict for {net pins} $nets {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: [get_full_name $net] has [llength $driver] drivers and keeps its loads"
      continue
    }
    set far {}
    set kept 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $pin slew_max] > $far_limit} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $critical_ps} {
          incr kept
          continue
        }
        lappend far $pin
      }
    }
    if {[llength $far] == 0} {
      puts "eco: [get_full_name $net]: its $kept far loads are on setup paths and stay on the net"
      continue
    }
    # pin positions, not cell centres, since a load or driver may be a block's pin
    set x 0
    set y 0
    foreach pin $far {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $far]
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + $x / $n) / 2}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 + $y / $n) / 2}]
    # keep the repeater off the blocks: from halfway, step towards the driver until no block covers it
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set step 0} {$step < 50 && [kite_eco_over_block $x $y]} {incr step} {
      set x [expr {$x + ($driver_x - $x) / 8}]
      set y [expr {$y + ($driver_y - $y) / 8}]
    }
    if {[kite_eco_over_block $x $y]} {
      set x $driver_x
      set y $driver_y
    }
    set db_net [sta::sta_to_db_net $net]
    set index [kite_eco_free_index $stem]
    set name ${stem}_$index
    set repeater [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${stem}_net_$index]
    foreach pin $far {
      kite_eco_reconnect [sta::sta_to_db_pin $pin] $branch
    }
    [$repeater findITerm A] connect $db_net
    [$repeater findITerm Y] connect $branch
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    # size it on the branch's estimated wire, which the timer takes as the new net's load alone
    set sta_branch [get_nets [$branch getName]]
    set wire [kite_eco_branch_wire $x $y $far]
    set_load $wire $sta_branch
    set sta_repeater [get_cells $name]
    foreach size $::kite_eco_repeater_sizes {
      replace_cell $sta_repeater $size
      set worst 0.0
      foreach pin [get_pins -of_objects $sta_branch -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $far_limit} {
        break
      }
    }
    set_load 0 $sta_branch
    puts [format "eco: %d loads of %s over %.0f ps get the repeater %s (%s, %.1f fF of wire, %.1f ps) at (%.1f, %.1f) um%s" \
      $n [get_full_name $net] $far_limit $name $size $wire $worst [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$kept > 0 ? ", $kept loads on setup paths stay" : ""}]]
    incr count
  }
  puts "eco: $count repeaters added"
}

# Add a block's obstructions from its layout view (LEF) to its master in the database. The database's master
# is frozen, so its own obstructions stay and the new ones cover them.
proc kite_eco_block_obstructions {name lef} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    return
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "eco: $lef has no obstructions"
  }
  set text [string range $text $start end]
  set text [string range $text 0 [string first "\n  END" $text]]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer NULL
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer_name]} {
      set layer [$tech findLayer $layer_name]
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      odb::dbBox_create $master $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      incr count
    }
  }
  puts "eco: $name takes $count obstructions of $lef"
}

# The design's max transition as the constraints left it, in ps: the last set_max_transition on the design
# wins, so the constraints are written out and read back.
proc kite_eco_sdc_max_transition {} {
  set file $::env(OBJECTS_DIR)/eco_constraints.sdc
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set limits [regexp -all -inline {set_max_transition\s+(\S+)\s+\[current_design\]} $text]
  if {[llength $limits] == 0} {
    error "eco: the constraints set no max transition on the design"
  }
  return [expr {double([lindex $limits end])}]
}

# Keep registers, macros and the clock network as they are: the sign-off's frozen logic check still lets their
# sizes change, so the resizer is told to leave them.
proc kite_eco_dont_touch {} {
  set registers 0
  set macros 0
  set clock_cells 0
  set clock_nets 0
  set ::kite_eco_kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master isSequential]} {
      incr registers
    } else {
      continue
    }
    $inst setDoNotTouch 1
    dict set ::kite_eco_kept [$inst getName] [$master getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr clock_cells
      }
    }
  }
  puts "eco: dont_touch on $registers registers, $macros macros, $clock_cells clock-tree cells and $clock_nets clock nets"
}

# The resizer inserts no buffer before a pin of a dont_touch cell: on the slice it stopped with RSZ-3006 at a
# register file's wmask_in pin (ODB-1211), and hold buffers go before register inputs. So registers and
# macros are released for the resizer's repairs alone, while no register cell may replace another
# (set_dont_use) and a macro has no other size, and each must keep its cell afterwards.
proc kite_eco_hold_kept {flag} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name master} $::kite_eco_kept {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend changed $name
      continue
    }
    $inst setDoNotTouch $flag
  }
  if {[llength $changed] > 0} {
    error "eco: [llength $changed] registers or macros lost their cell in the repair, such as [lindex $changed 0]"
  }
}

set started [clock seconds]
set source $::env(KITE_ECO_SOURCE)
set out $::env(RESULTS_DIR)
# KITE_ECO_RESUME=1 takes the round's database kept after a route that left nets without wires
# (eco_unrouted.odb), routes it again and writes the round.
set resume [env_var_equals KITE_ECO_RESUME 1]
if {$resume} {
  log_cmd read_db $out/eco_unrouted.odb
} else {
  log_cmd read_db $source/6_final.odb
}
set block [ord::get_db_block]
# the nets named to be routed again must be the level's signal nets
if {[env_var_exists_and_non_empty KITE_ECO_REROUTE_NETS]} {
  foreach name $::env(KITE_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: KITE_ECO_REROUTE_NETS names $name, which is no signal net of the level"
    }
  }
}

# The top's flow stages took its partitions' layout views from an earlier stage of theirs. A routed partition's
# obstructions reach further: the routed slice's reach 1.0 um further south, where its own wires run to its
# south pins, and the top's wires there shorted with them. Each partition's master takes the obstructions of
# its sign-off view as well, and the detailed route below moves the top's wires out of them.
if {[env_var_exists_and_non_empty KITE_ECO_VIEW_FOLDER]} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string first /$::env(KITE_ECO_VIEW_FOLDER)/ $lib] >= 0} {
      set name [regsub {_slow\.lib$} [file tail $lib] ""]
      kite_eco_block_obstructions $name [file dirname $lib]/$name.lef
    }
  }
}

# Load the level's global routes from the database's route guides before any change: once a net is added
# or its pins change, the router no longer takes them from the database. On the routed fill/evict partition
# (flow f29d99d) the check after the transition steps found none, and the route of the level then laid
# only the 25 new nets, since the others keep their detailed wires. The level's own layer derating and range
# come first, since the routes were made with them: without the top's range to M8, its routes over the
# partitions on M7 overflowed, and the first incremental route ran for over 30 minutes on one thread.
source_step_tcl PRE GLOBAL_ROUTE
set have_global_routes [grt::have_routes]

# Time the routed level with the parasitics that its final report extracted. An extraction in this session
# would reorder the routed wires, which the detailed router then no longer reads as connected.
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $source/6_final.spef]} {
  error "eco: $source/6_final.spef is missing"
}
kite_eco_parasitics $source/6_final.spef
set constraints $::env(SDC_FILE)
if {[env_var_exists_and_non_empty KITE_ECO_SDC]} {
  set constraints $::env(KITE_ECO_SDC)
}
set ::clock_tree_built 1
log_cmd read_sdc $constraints
set_propagated_clock [all_clocks]

# The incremental global route may leave guides on the layer above MAX_ROUTING_LAYER, which the top's global
# route takes in at zero capacity (flow/lib/pre_global_route.tcl), and the detailed router follows a guide
# whatever the routing range: the top's first round laid 52 nets on M8 there (run kite_zc_eco_t), where the
# range had been set back to M7. Each such guide is laid on MAX_ROUTING_LAYER in the same box, which over the
# partitions is the top's own free layer.
proc kite_eco_lower_guides {} {
  set top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
  set top_level [$top getRoutingLevel]
  set lowered 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set high {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high $guide
      }
    }
    if {[llength $high] == 0} {
      continue
    }
    incr nets
    foreach guide $high {
      set via [$guide getViaLayer]
      if {$via ne "NULL" && [$via getRoutingLevel] > $top_level} {
        set via $top
      }
      odb::dbGuide_create $net $top $via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr lowered
    }
  }
  puts "eco: $lowered route guides of $nets nets above $::env(MAX_ROUTING_LAYER) laid on it"
}

# At a level that holds partitions, the detailed router laid 46 repaired nets on M8 at the strip's south edge,
# where no guide was above MAX_ROUTING_LAYER (third attempt of the top's round, run kite_zc_eco_t). Every routing
# layer above MAX_ROUTING_LAYER is covered by an obstruction over the die for the detailed route, and the
# obstructions are removed before the database is written. The supply straps there are special wires, which the
# router does not lay.
proc kite_eco_cover_upper_layers {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set covers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} {
      continue
    }
    lappend covers [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    puts "eco: [$layer getName] covered for the detailed route"
  }
  return $covers
}

# A net that the ECO added and whose pins all lie in one global-route cell may get no route guide from the
# incremental global route, and the detailed router then leaves it without wires: in the fill/evict partition's
# round, kite_eco_clock_delay_net_6 (a port-skew buffer in the row below its clock gate, pins 0.9 um apart) had
# none and was the one net without wires after 4,346 s of route. Each net without wires or guides gets a guide
# on M1 to M3 over its pins' box, widened by 1 um each way and out to the global-route cells' lines.
# The global-route cell line at or below (side -1) or at or above (side 1) a coordinate, or the coordinate
# itself where no line lies on that side.
proc kite_eco_grid_line {lines value side} {
  set found $value
  foreach line $lines {
    if {$side < 0 && $line <= $value} {
      set found $line
    }
    if {$side > 0 && $line >= $value} {
      return $line
    }
  }
  return $found
}

proc kite_eco_guide_bare_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2} {
      continue
    }
    set x0 ""
    foreach term $terms {
      set box [$term getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set x0 [kite_eco_grid_line $xs [expr {max([$die xMin], $x0 - $margin)}] -1]
    set y0 [kite_eco_grid_line $ys [expr {max([$die yMin], $y0 - $margin)}] -1]
    set x1 [kite_eco_grid_line $xs [expr {min([$die xMax], $x1 + $margin)}] 1]
    set y1 [kite_eco_grid_line $ys [expr {min([$die yMax], $y1 + $margin)}] 1]
    # each guide names the layer that it meets by a via, as the global router's own do; the top one its own
    foreach {name via} {M1 M2 M2 M3 M3 M3} {
      odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts "eco: route guide: [$net getName] had none; guided over ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) to ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]) um"
    incr guided
  }
  puts "eco: route guide: $guided nets without wires or guides given one"
}

# Route the level and write the round: the detailed route with the flow's settings, the checks after it,
# fill and supply pins, the database and the figures after the repair. With resume set, the round's kept
# database is routed again, its routed nets as they stand, in at most three passes.
proc kite_eco_route_and_write {resume} {
  global out started
  set block [ord::get_db_block]
  # detailed route with the flow's settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  if {$resume} {
    set at [lsearch -exact $route_args -droute_end_iter]
    if {$at >= 0} {
      set route_args [lreplace $route_args $at [expr {$at + 1}]]
    }
    lappend route_args -droute_end_iter 3
  }
  lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  kite_eco_lower_guides
  kite_eco_guide_bare_nets
  set upper_covers {}
  if {[kite_eco_holds_blocks]} {
    set upper_covers [kite_eco_cover_upper_layers]
  }

  # A pin without an access point stops the router (DRT-1231), also on a net that kept its wires. Destroy that
  # net's wires as well and route again. Each new attempt keeps the wires laid so far. The fill/evict partition's
  # round stopped so twice, on two unchanged registers' pins (a D pin in the third pass, an SE pin in the second
  # pass of the next attempt), and the slice's eco6 and eco7 once each, so up to six attempts are made.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 6 || $message ne "DRT-1231" || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set net NULL
      if {[string match PIN/* $pin]} {
        set bterm [$block findBTerm [string range $pin 4 end]]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } else {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL"} {
        puts "eco: $pin has no access point, so [$net getName] is routed again"
        kite_eco_unroute $net
      }
    }
  }
  set violations [drt::detailed_route_num_drvs]
  foreach cover $upper_covers {
    odb::dbObstruction_destroy $cover
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  # Name the nets left without wires, and keep the database for their diagnosis, before the stage fails: the
  # fill/evict partition's round after the rebuild ended its route with no violations and unrouted nets, and its
  # database of 2.5 hours was lost unread.
  if {![design_is_routed]} {
    set unrouted_names {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted_names [$net getName]
      }
    }
    puts "eco: [llength $unrouted_names] nets without wires after detailed route: [lrange $unrouted_names 0 19]"
    write_db $out/eco_unrouted.odb
    error "eco: unrouted nets after detailed route (database kept as eco_unrouted.odb)"
  }

  # fill and supply pins
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Write the database ahead of the extraction, which reorders its wires.
  write_db $out/6_1_fill.odb
  write_sdc -no_timestamp $out/6_1_fill.sdc

  # figures after the repair
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  kite_eco_parasitics $::env(OBJECTS_DIR)/eco.spef
  kite_eco_report after
  puts "eco: $violations routing violations after detailed route"
  puts "eco: wrote $out/6_1_fill.odb in [expr {[clock seconds] - $started}] s"
}

# A resumed round goes straight to its route.
if {$resume} {
  kite_eco_route_and_write 1
  exit
}

# The stepping-B revision (KITE_ECO_REVISION=1) repairs to its own constraints' transition limit and keeps
# registers, macros and the clock network. Its trial (KITE_ECO_TRIAL=1) runs every repair and stops before
# the route.
set revision [env_var_equals KITE_ECO_REVISION 1]
set trial [env_var_equals KITE_ECO_TRIAL 1]
set max_slew 150.0
if {$revision} {
  set max_slew [kite_eco_sdc_max_transition]
  puts "eco: revision: transition limit $max_slew ps from $constraints"
}
set misses [kite_eco_report before]

# A level without misses keeps its routed database as it is.
if {$misses == 0 && $revision && $trial} {
  puts "eco: trial: no setup, hold, slew or capacitance misses, so the revision would keep the routed database"
  exit
}
if {$misses == 0} {
  puts "eco: no setup, hold, slew or capacitance misses, so the routed database is kept unchanged"
  file copy -force $source/6_final.odb $out/6_1_fill.odb
  write_sdc -no_timestamp $out/6_1_fill.sdc
  puts "eco: wrote $out/6_1_fill.odb in [expr {[clock seconds] - $started}] s"
  exit
}

# Keep the registers: no register cell may replace another. The clock tree lies on no data path, so the
# repair leaves it alone.
set registers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend registers [$master getName]
    }
  }
}
set_dont_use $registers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(KITE_FLOW)/lib/repair_cells.tcl
kite_allow_slvt
# A revision may add hold buffers and repeaters and resize other cells, so the repair neither clones gates nor
# removes buffers.
if {$revision} {
  kite_eco_dont_touch
  set ::env(SKIP_GATE_CLONING) 1
  set ::env(SKIP_BUFFER_REMOVAL) 1
}

# Record each cell and each routed net, so that the changes can be found after the repair.
log_cmd remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set terminals {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set terminals [$net getName] [kite_eco_terminals $net]
  }
}

# Transition repairs on the extracted wires, ahead of the resizer's own repair: the specification's limit,
# 150 ps, as the constraints set it, or the revision's own. The nets that they change are routed globally
# again from the loaded routes.
set congestion_args {}
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  set congestion_args -allow_congestion
  grt::set_allow_congestion 1
}
if {$have_global_routes} {
  log_cmd global_route -start_incremental {*}$congestion_args
}
kite_eco_far_loads [kite_eco_weak_drivers $max_slew] $max_slew
if {!$revision} {
  kite_eco_supply_feed
}

# KITE_ECO_TRIAL=1 stops here and reports the transition steps' result on the extracted wires, which still
# hold for every net whose driver was only resized; nothing is written.
if {$trial && !$revision} {
  set left [kite_eco_slew_pins $max_slew]
  set count 0
  dict for {net pins} $left {
    incr count [llength $pins]
  }
  puts "eco: trial: $count data pins on [dict size $left] nets over $max_slew ps at the slow corner after the transition steps (new nets untimed)"
  exit
}

if {$have_global_routes} {
  log_cmd global_route -end_incremental {*}$congestion_args
}

# Repair with the flow's margins. A changed net's parasitics are estimated from its new global route, which
# starts from the level's saved routes; that route may leave the overflow that the flow allows.
# The flow's final database keeps its global routes; an ECO variant's holds its detailed wires alone. A second
# round so routes the level globally first, with the flow's layer derating and arguments, so that the repairs
# can estimate the nets they change and the incremental route can start. The detailed wires stay, and the
# router lays only the nets without them, so most nets still have no global route then.
if {!$have_global_routes} {
  puts "eco: $source/6_final.odb holds no global routes, so the level is routed globally first"
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/eco_grt_congestion.rpt
}
if {![grt::have_routes]} {
  error "eco: $source/6_final.odb holds no global routes"
}
est::set_parasitics_src detailed_routing
if {!$revision} {
  kite_eco_hold_room $::env(HOLD_SLACK_MARGIN)
  kite_eco_clock_leaves
  kite_eco_clock_branches $max_slew
  # At the top the register tree's branch nets span about 100 um: on its first round (eco) this step moved
  # clkbuf_3_0_0_clk_regs 52 um and clkbuf_3_1_0_clk_regs 84 um, the late register came 64 ps later still and
  # the port skew rose from 99.2 to 164.0 ps (run kite_zc_eco_t). The step stays with the partitions, where
  # it was measured.
  if {[kite_eco_holds_blocks]} {
    puts "eco: port skew: the level holds partitions, so its register tree is left as built"
  } else {
    kite_eco_port_skew
  }
}
# On a level routed globally again from its detailed wires (a second round), the resizer stops with RSZ-0074
# where a net's global route reaches fewer pins than the net has. It stopped the revision of the slice's eco7 in
# repair_design (net _01100_, 2 of 3 pins), which left 37 pins over the revised limit at sign-off (run
# kite_zs_revb), and the fill/evict partition's round eco2 in the setup repair (net _28402_, 5 of 6 pins). Each
# repair therefore runs again with such a net held (dont_touch), up to 20 times, and the nets are freed after it.
proc kite_eco_repair {args} {
  set block [ord::get_db_block]
  set held {}
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    # the error's message holds only its code, so the net's name is read from the logged error
    set output ""
    if {![catch {tee -variable output $args} message]} {
      break
    }
    if {![regexp {RSZ-0074\] [^\n]*net '([^']+)'} $output -> name]} {
      error $message
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      error "eco: [lindex $args 0] stopped on RSZ-0074 at $name again: $message"
    }
    $net setDoNotTouch 1
    lappend held $net
    puts "eco: [join $args] stopped on RSZ-0074 at net $name (its global route misses a pin); held and run again"
  }
  if {$attempt > 20} {
    error "eco: [join $args] stopped on RSZ-0074 twenty times"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}
if {$revision} {
  kite_eco_hold_kept 0
  # The resizer times a changed net on its global route, which reads lower than the extracted wire: on the
  # slice's first revision (run kite_zs_revb) 196 pins that its repair had passed read 110 to 136.5 ps at
  # sign-off, 119 of them behind three far-load repeaters. A slew margin of 25% for the repair added 2,781
  # cells (7.44%, over the revision's 3%), so the repair keeps the limit itself, and the far-load step's
  # repeaters are sized on the Steiner estimate above. SLEW_MARGIN, if set, still applies.
  if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
    puts "eco: revision: repair_design with a slew margin of $::env(SLEW_MARGIN)%"
  }
}
kite_eco_repair repair_design_helper
# The resizer's buffer removal crashed the slice's second round after the new RTL (signal 11 in
# UnbufferMove, estimateSlewsAfterBufferRemoval, on its first endpoint), so the setup repair here resizes,
# swaps and inserts only.
set ::env(SKIP_BUFFER_REMOVAL) 1
kite_eco_repair repair_timing_helper -setup
kite_eco_repair repair_timing_helper -hold
if {$revision} {
  kite_eco_hold_kept 1
  puts "eco: every register and macro kept its cell"
}

# Legalize new and resized cells around the others, which stay where they are. The repairs routed their
# changed nets themselves, so the incremental global route opens only here, for the cells that legalization
# moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd global_route -start_incremental {*}$congestion_args
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the changed cells
set added 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed $name 1
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    dict set changed $name 1
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    dict set changed $name 1
  }
}
set total [dict size $cells]
set removed [expr {$total + $added - [llength [$block getInsts]]}]
# The revision is held to the limits as sign-off counts them: of the cells with signal pins, so without taps.
if {$revision} {
  set total 0
  dict for {name record} $cells {
    if {[kite_eco_has_signals [[ord::get_db] findMaster [lindex $record 0]]]} {
      incr total
    }
  }
}
puts [format "eco: of %d cells, %d added (%.2f%%), %d resized (%.2f%%), %d moved (%.2f%%), %d removed" $total \
  $added [expr {100.0 * $added / $total}] $resized [expr {100.0 * $resized / $total}] \
  $moved [expr {100.0 * $moved / $total}] $removed]
set over_limits [expr {$added + $resized > 0.03 * $total || $moved + $removed > 0.01 * $total}]
if {$over_limits} {
  puts "eco: the changes exceed the specification's limits of 3% of cells added or resized and 1% moved"
}
if {$over_limits && $revision && !$trial} {
  error "eco: revision stopped before the route: the changes exceed 3% of cells added or resized or 1% moved"
}

# No pin access is computed ahead of the detailed route. Run in this session after the cells changed,
# pin_access made the detailed router take no net's wires as routed: it laid every net of the level again from
# its guides in its first pass (12,428 to 12,781 violations after that pass in each of the slice's rounds eco to
# eco5, its track assignment over all 285,000 guide wires). Read on the slice's eco4 with one repeater resized,
# the same sequence without the pin_access call kept the other nets' wires (83 violations at 30% of the first
# pass against 3,155 with it). A pin without an access point still stops the route with DRT-1231, and the loop
# after the route then routes that pin's net again.

# The revision's trial reports the repaired level's timing on the estimated wires, and writes nothing.
if {$revision && $trial} {
  kite_eco_report trial
  set left [kite_eco_slew_pins $max_slew]
  set count 0
  dict for {net pins} $left {
    incr count [llength $pins]
  }
  puts "eco: trial: $count data pins on [dict size $left] nets over $max_slew ps after the repair (changed nets estimated)"
  # list every pin left over the limit, drivers and clock pins too
  foreach corner $::env(CORNERS) {
    report_check_types -max_slew -violators -scenes $corner > $::env(REPORTS_DIR)/eco_trial_slew_$corner.rpt
  }
  if {$over_limits} {
    error "eco: trial: the changes exceed 3% of cells added or resized or 1% moved"
  }
  exit
}

# Destroy the wires of every net whose pins changed or moved, and route those nets again.
set unrouted 0
set routed_again {}
dict for {name old} $terminals {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set touched [expr {[kite_eco_terminals $net] ne $old}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    kite_eco_unroute $net
    incr unrouted
    dict set routed_again $name 1
  }
}
# Nets named in KITE_ECO_REROUTE_NETS, such as those of the source round's router markers, are routed again too.
if {[env_var_exists_and_non_empty KITE_ECO_REROUTE_NETS]} {
  foreach name $::env(KITE_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: KITE_ECO_REROUTE_NETS names $name, which the repair removed"
    }
    if {![dict exists $routed_again $name]} {
      kite_eco_unroute $net
      incr unrouted
      puts "eco: $name routed again as named"
    }
  }
}
puts "eco: $unrouted nets to route again"
log_cmd global_route -end_incremental {*}$congestion_args -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
source_step_tcl POST GLOBAL_ROUTE

kite_eco_route_and_write 0
