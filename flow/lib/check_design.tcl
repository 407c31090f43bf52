# Constraints and supply grid of the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# read the committed constraints, not the flow's rewritten copy, so that a name that matches nothing shows
puts "constraints: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  error "constraints: check_setup found problems, see $report"
}
puts "constraints: check_setup clean"

# check that every supply shape and pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "grid: VDD and VSS connected"
