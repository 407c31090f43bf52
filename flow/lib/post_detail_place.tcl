# Setup repair after placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# connect the supply pins of cells added since the grid
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
