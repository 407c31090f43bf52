# Timing and layout views of a partition, one corner a session

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set source $::env(RESULTS_DIR)/$::env(KITE_ABSTRACT_SOURCE)
read_db $source.odb

# The views take the constraints without drivers. A routed partition is timed with its built tree and
# its extracted parasitics, a clock-tree database with its tree and estimated wires (clock wires on M5, as
# the flow estimates them), and a placed one with ideal clocks and estimated wires.
set ::env(KITE_ABSTRACT) 1
if {[file exists $source.spef]} {
  set ::clock_tree_built 1
  read_spef $source.spef
  read_sdc $::env(SDC_FILE)
} elseif {[string match 4_* $::env(KITE_ABSTRACT_SOURCE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# the top adds the clock's source latency, so the view leaves it out
set_clock_latency -source 0 [all_clocks]

set out $::env(KITE_VIEW_DIR)
file mkdir $out
set design $::env(DESIGN_NAME)
set corner $::env(KITE_VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "abstract: wrote the $corner view of $design"
