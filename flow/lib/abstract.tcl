# Timing and layout views of a placed partition, one corner a session

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(KITE_ABSTRACT_SOURCE).odb

# the views take the constraints without drivers
set ::env(KITE_ABSTRACT) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
