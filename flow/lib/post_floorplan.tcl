# Scan flop swap

source $::env(KITE_FLOW)/lib/scan.tcl
kite_scan_replace
