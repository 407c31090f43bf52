# KITE-ZC top level

export DESIGN_NAME = kite_zc
export DESIGN_NICKNAME = kite_zc
include $(dir $(DESIGN_CONFIG))../common.mk

# sources and constraints
# the partitions enter as their ports alone; their cells come from their timing views
export VERILOG_FILES = $(shell python3 $(KITE_FLOW)/design_files.py $(KITE_ROOT)/design.json $(KITE_ROOT) \
  --stub kite_zs rtl/zs $(KITE_ROOT)/build/flow/kite_zc/stubs --stub kite_fe rtl/fe $(KITE_ROOT)/build/flow/kite_zc/stubs)
export SDC_FILE = $(KITE_ROOT)/constraints/kite_zc_func.sdc

# partitions as placed blocks: their layout view, and one timing view a corner
export ADDITIONAL_LEFS = $(KITE_ROOT)/build/flow/kite_zs/views/kite_zs.lef $(KITE_ROOT)/build/flow/kite_fe/views/kite_fe.lef
export ADDITIONAL_LIBS = $(KITE_ROOT)/build/flow/kite_zs/views/kite_zs_slow.lib $(KITE_ROOT)/build/flow/kite_fe/views/kite_fe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(KITE_ROOT)/build/flow/kite_zs/views/kite_zs_fast.lib $(KITE_ROOT)/build/flow/kite_fe/views/kite_fe_fast.lib

# outline around the partitions, from flow/size_outline.py
-include $(dir $(DESIGN_CONFIG))outline.mk

# power grid and routing
export PDN_TCL = $(KITE_FLOW)/kite_zc/pdn.tcl
export POST_PDN_TCL = $(KITE_FLOW)/kite_zc/post_pdn.tcl
export MAX_ROUTING_LAYER = M7

# the top's own chains on scan_in[23:20] and scan_out[23:20], one for the APB clock's flops
export KITE_SCAN_CHAINS = {20 clk} {21 clk} {22 clk} {23 pclk}

# Port buffers of the south slices in the strip's south rows, each at its pin's x, before global placement
export PRE_GLOBAL_PLACE_TCL = $(KITE_FLOW)/kite_zc/port_buffers.tcl
export KITE_PORT_BUFFER = BUFx4_ASAP7_75t_R
export KITE_PORT_BUFFER_ROWS = 6
export PRE_RESIZE_TCL = $(KITE_FLOW)/kite_zc/release_port_buffers.tcl

# Placement: the top's cells fill about a fifth of the strip. At a density of 0.60 the crossbar packed into a
# third of the strip and global routing overflowed on M2 and M3, so its cells spread wider.
export PLACE_DENSITY = 0.35

# Global route by FastRoute with 30 rounds of congestion removal. On the top's clock-tree database of flow
# 327e9cf (partitions' clock-tree views, port buffers of the south slices in the strip) it ended with no
# overflow: M2 38.6%, M4 37.9%, M6 19.0% and M7 3.0% of their capacity, 838 mm of wire, 21 minutes on 2 threads.
# CUGR on the same database lays almost no wire on M2 (103 of 1,652 tracks at the strip's middle cut), so the
# strip's east-west traffic has M4 and M6 alone, and 6,930 gcells overflowed at this 10% derating. An earlier
# FastRoute run, before the south slices' port buffers stood in the strip, overflowed over the north slices.
# With M7 as its top layer FastRoute gave M7 no capacity over the partitions, so the south slices' buses passed
# the channels beside the fill/evict partition. On the clock-tree database of flow c0b647d that overflowed in
# the 5.13 um east channel (72 gcells with every layer at 10%), and ORFS's incremental route after power
# recovery then stops (GRT-0116). Global route now runs to M8 at zero capacity, which frees M7 over the
# partitions (flow/lib/pre_global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose

# The strip's cells fill about a fifth of it, so its M2 to M6 carry few pin and cell shapes: 10% derating.
export KITE_ROUTE_DERATE = 0.10

# No repair at global route: the resizer could not build a net's tree from CUGR's routes (RSZ-0074, a net of
# the result queue routed to 4 of its 5 pins), so the top is repaired after the tree and by the ECO stage. With
# FastRoute's routes that repair has not been tried yet.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route: at most 20 rounds, so that the run ends with a routed database whose violations the sign-off
# run then counts. The first detailed route of CUGR's routes counted 8,474 violations after its first round.
export DETAILED_ROUTE_END_ITERATION = 20

# Global route runs one layer past M7 at zero capacity (flow/lib/pre_global_route.tcl); this sets the range
# back to M7 before the database is written.
export POST_GLOBAL_ROUTE_TCL = $(KITE_FLOW)/lib/post_global_route.tcl
