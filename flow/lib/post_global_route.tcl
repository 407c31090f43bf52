# Global route range back to the level's own layers

# pre_global_route.tcl may extend global routing one layer past MAX_ROUTING_LAYER at zero capacity, and the
# database keeps the routing range; the detailed router and the later stages take it from there.
set kite_block [ord::get_db_block]
set kite_top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {[$kite_block getMaxRoutingLayer] != $kite_top_level} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  puts "post_global_route: routing range set back to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
if {[$kite_block getMaxRoutingLayer] != $kite_top_level} {
  error "post_global_route: the routing range ends at layer [$kite_block getMaxRoutingLayer]"
}
