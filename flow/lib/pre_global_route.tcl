# Global route capacity

# Derate every routing layer of the level, M2 to MAX_ROUTING_LAYER, by KITE_ROUTE_DERATE in place of the
# platform's 25%. At 25% the slice's first global route left 7 overflowing gcells at 37% average use, and
# FastRoute then repeated its 60 rounds with the clock nets' rules dropped one net at a time (three repeats
# of about 9 minutes). The detailed router meets the real track limits in those few gcells.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(KITE_ROUTE_DERATE)

# A level may derate single layers otherwise: KITE_ROUTE_LAYER_DERATE is a list of layer and derating pairs.
if {[info exists ::env(KITE_ROUTE_LAYER_DERATE)]} {
  foreach {layer derate} $::env(KITE_ROUTE_LAYER_DERATE) {
    set_global_routing_layer_adjustment $layer $derate
  }
}

# Global routing takes the level's top routing layer as blocked over a block whose obstructions reach the
# layer under it. On the top's clock-tree database (flow c0b647d), with M7 as the top layer, every gcell over
# every partition had M7 fully used in the gcell grid with no wire on it, also with the partitions' obstructions
# and supply pins removed, and M7's resources (804,591 before derating) equalled M6's. With M8 in the range at
# zero capacity, M7 had 1,587,319, carried 91,585 of demand after the first route instead of none, and the
# overflow after it fell from 102,962 to 18,779 gcells. So where a block's obstructions reach the layer under
# MAX_ROUTING_LAYER, global routing runs to the next layer, which gets no capacity and so no wire;
# post_global_route.tcl sets the range back before the database is written, so that the detailed router and
# the later stages stay at MAX_ROUTING_LAYER.
set kite_top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set kite_top_level [$kite_top_layer getRoutingLevel]
set kite_block_reaches 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $kite_top_level - 1} {
      set kite_block_reaches 1
    }
  }
}
if {$kite_block_reaches} {
  set kite_shadow_layer [[ord::get_db_tech] findRoutingLayer [expr {$kite_top_level + 1}]]
  if {$kite_shadow_layer eq "NULL"} {
    error "pre_global_route: no routing layer above $::env(MAX_ROUTING_LAYER)"
  }
  set kite_shadow [$kite_shadow_layer getName]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$kite_shadow -clock $::env(MIN_CLK_ROUTING_LAYER)-$kite_shadow
  set_global_routing_layer_adjustment $kite_shadow 1.0
  puts "pre_global_route: blocks reach [[ord::get_db_tech] findRoutingLayer [expr {$kite_top_level - 1}]]; global routing runs to $kite_shadow at zero capacity"
}
