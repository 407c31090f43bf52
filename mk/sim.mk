# Testbench cases and Verilator runs

SIM_BUILD := build/sim
SIM_JOBS := 3
SIM_PERIOD_NS := 0.943

# packages first in every folder, since modules import them
sim_sources = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))

SIM_RTL := rtl/pkg/kite_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.v) \
	$(call sim_sources,rtl/zs) $(call sim_sources,rtl/fe) $(call sim_sources,rtl/zc)
SIM_BENCH := tb/kite_tb_pkg.sv tb/kite_tb_raster.sv tb/kite_tb_blend.sv tb/kite_tb_l2.sv tb/kite_tb_apb.sv \
	tb/kite_zc_tb.sv
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BINARY := $(SIM_BUILD)/obj/Vkite_zc_tb

# one run per entry; a colon separates plusargs
SIM_RUNS := test=workload:seed=1 test=random_a:seed=2 test=random_b:seed=3 test=slots:seed=4 \
	test=hazards:seed=5 test=functions:seed=6 test=flush:seed=7 test=core_reset:seed=8 \
	test=apb_reset:seed=9 test=axi_error:seed=10 test=state_change:seed=11 test=apb_crossing:seed=12

.PHONY: cases sim sim-build sim-lanes4

cases:
	python3 tests/test_model.py
	python3 tests/gen_cases.py

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module kite_zc_tb -Mdir $(SIM_BUILD)/obj -j $(SIM_JOBS) \
		$(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 \
		|| { tail -30 $(SIM_BUILD)/build.log; exit 1; }

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/runs
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
		name=$$(echo $$run | tr ':' ','); \
		args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
		start=$$(date +%s.%N); \
		$(SIM_BINARY) $$args > $(SIM_BUILD)/runs/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v "^- " $(SIM_BUILD)/runs/$$name.log | tail -1); \
		shown=$$verdict; \
		[ "$$verdict" = "BENCH PASS" ] || shown=$$(grep -m1 "BENCH FAIL" $(SIM_BUILD)/runs/$$name.log || echo "$$verdict"); \
		printf "%-28s %6.2f s  %s\n" "$$name" "$$seconds" "$$shown"; \
		grep -q "BENCH FAIL\|%Error" $(SIM_BUILD)/runs/$$name.log && status=1; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	printf "all runs %.2f s\n" "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$status

# bounded equivalence of the mutants that no bench run can tell from the design
.PHONY: equiv-mutants

equiv-mutants:
	python3 tests/equiv_mutants.py --out $(SIM_BUILD)/equiv_mutants

# The slice at LANES = 4, the other width that the requirements allow: the bench built on a copy of the package with
# LANES = 4, running the cases whose checks hold at both widths (hazards plays the interlock case after its own).
SIM4_BUILD := build/sim_lanes4
SIM4_RUNS := test=hazards:seed=5 test=random_a:seed=2 test=functions:seed=6

$(SIM4_BUILD)/kite_pkg.sv: rtl/pkg/kite_pkg.sv
	mkdir -p $(SIM4_BUILD)
	sed 's/^  localparam int LANES = 8;$$/  localparam int LANES = 4;/' $< > $@
	grep -q '^  localparam int LANES = 4;$$' $@ || { echo "LANES = 8 not found in $<"; rm -f $@; exit 1; }

$(SIM4_BUILD)/obj/Vkite_zc_tb: $(SIM4_BUILD)/kite_pkg.sv $(SIM_RTL) $(SIM_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module kite_zc_tb -Mdir $(SIM4_BUILD)/obj -j $(SIM_JOBS) \
		$(SIM4_BUILD)/kite_pkg.sv $(filter-out rtl/pkg/kite_pkg.sv,$(SIM_RTL)) $(SIM_CELLS) $(SIM_BENCH) \
		> $(SIM4_BUILD)/build.log 2>&1 || { tail -30 $(SIM4_BUILD)/build.log; exit 1; }

sim-lanes4: $(SIM4_BUILD)/obj/Vkite_zc_tb
	@mkdir -p $(SIM4_BUILD)/runs
	@status=0; \
	for run in $(SIM4_RUNS); do \
		name=$$(echo $$run | tr ':' ','); \
		args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
		$< $$args > $(SIM4_BUILD)/runs/$$name.log 2>&1; \
		verdict=$$(grep -v "^- " $(SIM4_BUILD)/runs/$$name.log | tail -1); \
		shown=$$verdict; \
		[ "$$verdict" = "BENCH PASS" ] || shown=$$(grep -m1 "BENCH FAIL" $(SIM4_BUILD)/runs/$$name.log || echo "$$verdict"); \
		printf "LANES = 4 %-24s %s\n" "$$name" "$$shown"; \
		grep -q "BENCH FAIL\|%Error" $(SIM4_BUILD)/runs/$$name.log && status=1; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
