# Wire parasitics for the estimates made before routing

# The platform's layer and via figures stand. Its signal wire capacitance per micron, 0.173 fF, is raised by
# KITE_WIRE_CAP_SCALE: on the routed slice (flow 86fd932), one net in seven read 1.19 times the wire
# capacitance in the extracted parasitics that the placement estimate gave it over the same cells, and the
# nets estimated above 8 fF read 1.43 times. With the platform's figure the slice's setup slack fell from
# +0.3 ps after the clock tree to -159.2 ps routed. The clock wire figure is unchanged.
source $::env(PLATFORM_DIR)/setRC.tcl
set kite_signal_capacitance [expr {1.73323e-01 * $::env(KITE_WIRE_CAP_SCALE)}]
set_wire_rc -signal -resistance 3.23151e-02 -capacitance $kite_signal_capacitance
puts [format "set_rc: signal wires at %.4f fF/um (platform figure times %s)" $kite_signal_capacitance \
  $::env(KITE_WIRE_CAP_SCALE)]
