# Scan shift and four-state reset simulations

SCAN_LEVELS := kite_zs kite_fe kite_zc
SCAN_BUILD := build/scan
RESET_BUILD := build/reset
SCAN_THREADS ?= 3

# Netlists come from the routed databases once every one the level needs exists, else from the placed
# ones; SCAN_STAGE=place or final chooses.
SCAN_STAGE ?=

.PHONY: scan-sim $(addprefix scan-sim-,$(SCAN_LEVELS)) reset-sim $(addprefix reset-sim-,kite_zs kite_fe)

# every chain of a level under Verilator; the top takes its partitions' netlists of the same stage
$(addprefix scan-sim-,$(SCAN_LEVELS)): scan-sim-%:
	python3 tests/scan_shift.py --level $* $(if $(SCAN_STAGE),--stage $(SCAN_STAGE)) --build $(SCAN_BUILD)/$* --threads $(SCAN_THREADS)

scan-sim: $(addprefix scan-sim-,$(SCAN_LEVELS))

# the top's RTL under Icarus, every flop unknown at the start
reset-sim:
	python3 tests/reset_4state.py --level kite_zc --build $(RESET_BUILD)/kite_zc

# a partition's synthesized netlist
$(addprefix reset-sim-,kite_zs kite_fe): reset-sim-%:
	python3 tests/reset_4state.py --level $* --build $(RESET_BUILD)/$*_netlist \
	  --netlist build/flow/$*/results/asap7/$*/base/1_2_yosys.v

# the same runs with every register file loaded from random (seed RESET_SEED) or all-ones contents
RESET_SEED ?= 1
RESET_LOADS := random ones
RESET_PARTITION_LOADS := $(foreach level,kite_zs kite_fe,$(addprefix reset-sim-$(level)-,$(RESET_LOADS)))

.PHONY: reset-sim-registers $(addprefix reset-sim-,$(RESET_LOADS)) $(RESET_PARTITION_LOADS)

$(addprefix reset-sim-,$(RESET_LOADS)): reset-sim-%:
	python3 tests/reset_4state.py --level kite_zc --build $(RESET_BUILD)/kite_zc_$* --macro-init $* --seed $(RESET_SEED)

$(RESET_PARTITION_LOADS): reset-sim-%:
	python3 tests/reset_4state.py --level $(firstword $(subst -, ,$*)) --build $(RESET_BUILD)/$(subst -,_netlist_,$*) \
	  --netlist build/flow/$(firstword $(subst -, ,$*))/results/asap7/$(firstword $(subst -, ,$*))/base/1_2_yosys.v \
	  --macro-init $(lastword $(subst -, ,$*)) --seed $(RESET_SEED)

reset-sim-registers: $(addprefix reset-sim-,$(RESET_LOADS)) $(RESET_PARTITION_LOADS)
