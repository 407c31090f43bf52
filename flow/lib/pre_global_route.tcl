# Global route capacity

# Derate every routing layer of the level, M2 to MAX_ROUTING_LAYER, by KITE_ROUTE_DERATE in place of the
# platform's 25%. At 25% the slice's first global route left 7 overflowing gcells at 37% average use, and
# FastRoute then repeated its 60 rounds with the clock nets' rules dropped one net at a time (three repeats
# of about 9 minutes). The detailed router meets the real track limits in those few gcells.
# The partitions end at M6. In the top, M7 carries only the supply straps, and FastRoute takes M7 over the
# partitions as blocked (no M7 guide lies over any partition), so the south slices' buses reach them through
# the channels beside the fill/evict partition. With M7 at the platform's 25% the top's global route on its
# clock-tree database overflowed 2,411 times at the east channel; with M7 at 10% like the rest, 0.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(KITE_ROUTE_DERATE)

# A level may derate single layers otherwise: KITE_ROUTE_LAYER_DERATE is a list of layer and derating pairs.
if {[info exists ::env(KITE_ROUTE_LAYER_DERATE)]} {
  foreach {layer derate} $::env(KITE_ROUTE_LAYER_DERATE) {
    set_global_routing_layer_adjustment $layer $derate
  }
}
