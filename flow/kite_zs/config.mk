# ZS slice partition

export DESIGN_NAME = kite_zs
export DESIGN_NICKNAME = kite_zs
include $(dir $(DESIGN_CONFIG))../common.mk

# sources and constraints
export VERILOG_FILES = $(shell python3 $(KITE_FLOW)/design_files.py $(KITE_ROOT)/designs/kite_zs.json $(KITE_ROOT))
export SDC_FILE = $(KITE_ROOT)/constraints/kite_zs_func.sdc
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# outline from the synthesized cell area
-include $(dir $(DESIGN_CONFIG))outline.mk

# power grid and routing
export PDN_TCL = $(KITE_FLOW)/lib/partition_pdn.tcl
export MAX_ROUTING_LAYER = M6

# scan chains on scan_in[3:0] and scan_out[3:0]
export KITE_SCAN_CHAINS = {0 clk} {1 clk} {2 clk} {3 clk}

# placement
export PLACE_DENSITY = 0.60
