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

# Global route by CUGR. FastRoute's layer assignment put the buses to the south slices on M2 to M5 over the
# north slices, where only M7 is free, and overflowed there (M7 carried 0.6% of its capacity); CUGR keeps
# them on M7 over every partition.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose

# CUGR lays no wire on M2, so the strip's east-west traffic has M4 and M6 alone; about 1,600 wires cross
# each north-south cut of the strip's 60 um. Derated by 25%, M4 and M6 overflowed 13,511 times; by 10%,
# 4,494. The strip's cells fill about a fifth of it, so its M4 and M6 carry few pin and cell shapes.
export KITE_ROUTE_DERATE = 0.10

# No repair at global route: the resizer could not build a net's tree from CUGR's routes (RSZ-0074, a net of
# the result queue routed to 4 of its 5 pins), so the top is repaired after the tree and by the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route: at most 20 rounds. The channels between the slice rows still overflow in global route, and
# the run must end with a routed database whose violations the sign-off run then counts.
export DETAILED_ROUTE_END_ITERATION = 20
