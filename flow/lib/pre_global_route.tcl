# Global route capacity

# Derate M2 to M6 by KITE_ROUTE_DERATE in place of the platform's 25%. At 25% the slice's first global route
# left 7 overflowing gcells at 37% average use, and FastRoute then repeated its 60 rounds with the clock
# nets' rules dropped one net at a time (three repeats of about 9 minutes). The detailed router meets the
# real track limits in those few gcells.
set_global_routing_layer_adjustment M2-M6 $::env(KITE_ROUTE_DERATE)
