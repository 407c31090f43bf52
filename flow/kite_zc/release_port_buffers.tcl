# Port buffers released after global placement

# Global placement has kept the port buffers where port_buffers.tcl put them. From here on repair may size
# them up, and a FIRM cell that grows is not legalized: one that grew to BUFx12f overlapped a tap cell after
# the clock-tree repair. Placed again, a grown buffer moves by a few sites at most.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_port_buffers: $released port buffers placed, no longer FIRM"
