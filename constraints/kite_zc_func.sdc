# KITE-ZC top level, functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# functional mode: scan enable held low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# views are written without drivers, since the timing model would add one to every arc
if {![info exists ::env(KITE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports m_axi_* -filter "direction == output"]
set_max_transition 150 [current_design]

# raster pipes and pass masks
set core [at_mean_arrival clk]
set raster_inputs [get_ports {rp*_valid rp*_qp* pm*_ready}]
set raster_outputs [get_ports {rp*_ready pm*_valid pm*_mask* pm*_qid*}]
set_input_delay {*}$core -max 380 $raster_inputs
set_input_delay {*}$core -min 0 $raster_inputs
set_output_delay {*}$core -max 380 $raster_outputs
set_output_delay {*}$core -min 0 $raster_outputs

# AXI4 master to L2
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB slave
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
# chain 23 holds the APB clock's flops and shifts on pclk, so its ports are timed against pclk
set apb_chain 23
set scan_inputs [get_ports scan_en]
set scan_outputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$apb_chain\]"} {
    lappend scan_inputs $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$apb_chain\]"} {
    lappend scan_outputs $port
  }
}
set_input_delay {*}$core -max 380 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 380 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$apb -max 380 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 380 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# A chain captures only with scan_en high, which this mode holds low, so a path into a scan input has no setup
# check here; the shift mode times it at 5 ns. Its hold check stays, because the flow repairs in this mode
# alone and the chains need hold repair for the shift mode. The synthesized netlist has no scan flops yet, and
# the partitions' scan inputs are leaf pins only where each partition is one cell of its timing view.
set scan_captures [get_pins -quiet -hierarchical */SI]
if {[llength $scan_captures] > 0} {
  set_false_path -setup -to $scan_captures
}
if {[llength [get_lib_cells -quiet {*/kite_zs */kite_fe}]] > 0} {
  set_false_path -setup -to [get_pins {u_zs*/scan_in* u_fe/scan_in*}]
}
set_false_path -setup -to [get_ports scan_out*]

# asynchronous resets
# rst_n and presetn only reach reset synchronizers: bound their wire, and leave hold to the synchronizers
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# requests and acknowledges pass two-stage synchronizers and the data is held while they do, so a
# crossing path needs only a bound of one core period on its wire and no hold check
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
