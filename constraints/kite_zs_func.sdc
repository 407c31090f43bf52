# ZS slice, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# functional mode: scan enable held low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
# views for the top level are written without drivers, since the timing model would add one to every arc
if {![info exists ::env(KITE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

# partition ports: flop to pin or pin to flop, 30% of the period inside, 660 ps outside
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 660 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 660 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]


# A chain captures only with scan_en high, which this mode holds low, so a path into a scan input or out of
# scan_out has no setup check here; the shift mode times both at 5 ns. Their hold checks stay, because the flow
# repairs in this mode alone and the chains need hold repair for the shift mode. The synthesized netlist has
# no scan flops yet. flow/check_place.py checks that scan_en reaches every scan flop's SE pin through buffers
# alone.
set scan_captures [get_pins -quiet -hierarchical */SI]
if {[llength $scan_captures] > 0} {
  set_false_path -setup -to $scan_captures
}
set_false_path -setup -to [get_ports scan_out*]
