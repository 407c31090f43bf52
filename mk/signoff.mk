# Checks that CI runs on every landing, and the full sign-off run

SIGNOFF_LEVELS := kite_zs kite_fe kite_zc

.PHONY: test test-function test-flow test-early signoff regfile-libs

test: test-function test-flow test-early

# The partitions' sign-off reads the register files from the kit's Liberty without its power groups
# (flow/regfile_lib.py), so that each instance counts at the locked macro power; generated here, not committed.
REGFILE_LIBS := $(foreach size,128x64 64x64 32x46,build/regfile/fakeregfile_$(size).lib)
build/regfile/fakeregfile_%.lib: flow/regfile_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_%.lib
	mkdir -p $(@D)
	python3 flow/regfile_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_$*.lib $@
regfile-libs: $(REGFILE_LIBS)
# the early sign-off of the partitions reads them too (its rule is in mk/flow.mk, an input of every floorplan stage)
early-kite_zs early-kite_fe: regfile-libs

# lock, design, bench and mutants of the top; the partitions are tested where they stand
test-function: regfile-libs
	signoff run signoff/kite_zc.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/kite_zs.toml --only lock,design
	signoff run signoff/kite_fe.toml --only lock,design
	$(MAKE) --no-print-directory sim-lanes4

# the main partition through global placement and repair, with its floorplan, scan and constraint checks
test-flow: ci-flow

# constraints and taps of every level before routing: the partitions placed, the top synthesized on their views,
# which its early sign-off reads as its partitions' sign-off views
test-early: test-flow
	$(MAKE) --no-print-directory place-kite_fe synth-kite_zc FLOW_VIEW_SOURCE=3_place
	for level in kite_zs kite_fe; do \
	  rm -rf build/flow/$$level/signoff_views && cp -r build/flow/$$level/views build/flow/$$level/signoff_views && \
	  echo 3_place > build/flow/$$level/signoff_views/variant || exit 1; \
	done
	$(MAKE) --no-print-directory early-kite_zs early-kite_fe early-kite_zc

# Every level from a clean checkout to GDS with the ECO rounds that its sign-off reads, then the sign-off run of
# each level (partitions first) and the project's own checks. The slice is signed off after six ECO rounds
# (eco to eco4 in a row, then eco6 from eco4 and eco7 from eco6; variant eco7), the fill/evict partition after two
# (eco, then eco2, which routes again the scan-enable net of the markers that eco's router left), and the top after
# one (eco), timed on their views and
# holding their GDS. It takes hours and runs outside CI. Every step runs even when an earlier one fails, and the target fails if any
# did. A partition's run goes to build/signoff/LEVEL_VARIANT, where the top's levels check reads it.
SIGNOFF_THREADS ?= 8
SIGNOFF_ZS_VARIANT := eco7
SIGNOFF_FE_VARIANT := eco2
signoff_gds = $(abspath build/flow/$(1)/results/asap7/$(1)/$(2)/6_final_merge.gds)
# The top's GDS holds each partition's GDS (ORFS merges ADDITIONAL_GDS into it), from the variant that the
# top's sign-off reads; without them the merge stops on the partitions' empty cells. Each enters as a copy whose
# via cells carry the partition's name (flow/partition_gds.py), since the merge joins cells of one name and
# the partitions' via cells of one name differ.
$(abspath build/flow)/%/6_final_merge.gds: $(abspath build/flow)/%/6_final.gds
	klayout -zz -r flow/partition_gds.py -rd input=$< -rd output=$@ -rd top=$(firstword $(subst /, ,$*))

TOP_BLOCK_GDS ?= $(call signoff_gds,kite_zs,$(SIGNOFF_ZS_VARIANT)) $(call signoff_gds,kite_fe,$(SIGNOFF_FE_VARIANT))
signoff: regfile-libs
	$(MAKE) --no-print-directory final-kite_zs final-kite_fe FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs ECO_FROM=eco ECO_VARIANT=eco2 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs ECO_FROM=eco2 ECO_VARIANT=eco3 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs ECO_FROM=eco3 ECO_VARIANT=eco4 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs ECO_FROM=eco4 ECO_VARIANT=eco6 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_zs ECO_FROM=eco6 ECO_VARIANT=eco7 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_fe FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-kite_fe ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE=net20231 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory $(TOP_BLOCK_GDS)
	$(MAKE) --no-print-directory final-kite_zc FLOW_THREADS=$(SIGNOFF_THREADS) ADDITIONAL_GDS="$(TOP_BLOCK_GDS)"
	$(MAKE) --no-print-directory signoff-views-kite_zs SIGNOFF_VIEW_VARIANT=$(SIGNOFF_ZS_VARIANT)
	$(MAKE) --no-print-directory signoff-views-kite_fe SIGNOFF_VIEW_VARIANT=$(SIGNOFF_FE_VARIANT)
	$(MAKE) --no-print-directory eco-kite_zc FLOW_THREADS=$(SIGNOFF_THREADS) ADDITIONAL_GDS="$(TOP_BLOCK_GDS)"
	status=0; \
	signoff run signoff/kite_zs.toml -D variant=$(SIGNOFF_ZS_VARIANT) --record -j $(SIGNOFF_THREADS) \
	  --out build/signoff/kite_zs_$(SIGNOFF_ZS_VARIANT) || status=1; \
	signoff run signoff/kite_fe.toml -D variant=$(SIGNOFF_FE_VARIANT) --record -j $(SIGNOFF_THREADS) \
	  --out build/signoff/kite_fe_$(SIGNOFF_FE_VARIANT) || status=1; \
	signoff run signoff/kite_zc.toml -D zs_variant=$(SIGNOFF_ZS_VARIANT) -D fe_variant=$(SIGNOFF_FE_VARIANT) -D top_variant=eco \
	  --record -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory check-final-kite_zs FLOW_VARIANT=$(SIGNOFF_ZS_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-final-kite_fe FLOW_VARIANT=$(SIGNOFF_FE_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-final-kite_zc FLOW_VARIANT=eco || status=1; \
	for check in flat-timing scan-sim reset-sim reset-sim-registers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The top's share of the IR drop on its M7 straps with each partition's current spread over its area. Sign-off's IR
# check injects each partition's whole current at one node at the instance's centre (u_zs2 at (84.591, 54.087)
# um, where both rails read their worst drop in run kite_zc_eco), so this check stands in for the partitions'
# share. Powers at the workload with the requirements' macro figures, from the sign-off runs of the layouts that
# the top's ECO round reads: a slice 25.32 mW (run kite_zs_eco7: 7.07 mW of logic, 18.25 mW of register files),
# the fill/evict partition 20.90 mW (run kite_fe_eco), the top's strip 8.2 mW (run kite_zc_eco: 130.4 mW less the
# partitions' 122.2 mW). Outline and partition boxes of the top's floorplan at 56% (its 2_floorplan.odb, flow
# 791c422, unchanged since), straps and the M8 feed offsets from flow/power.mk; M7 0.401 ohm per square and V6
# 8.2 ohm a cut as the sign-off's IR run takes them. The first VDD strap lies at x = 3.348 um, VSS half a pitch
# east of it.
IR_SHARE := --die 449.496:272.430 --strap-pitch $(KITE_M7_PITCH) --width $(KITE_M7_WIDTH) --feed-pitch $(KITE_M8_PITCH) \
  --ohms 0.401 --via-ohms 8.2 --cuts 2 --m6-pitch 5.4 --volts 0.63 --limit 2.0 \
  --load u_zs0:1.080:168.102:113.682:211.422:25.32 --load u_zs1:281.394:448.416:113.682:211.422:25.32 \
  --load u_zs2:1.080:168.102:6.210:103.950:25.32 --load u_zs3:281.394:448.416:6.210:103.950:25.32 \
  --load u_fe:173.880:273.132:6.210:211.410:20.90 --load strip:0.5:449.0:211.422:271.930:8.2
.PHONY: ir-strap-share
ir-strap-share:
	python3 flow/ir_strap_share.py --net VDD --strap-offset 3.348 --feed-offset $(KITE_M8_VDD_OFFSET) $(IR_SHARE)
	python3 flow/ir_strap_share.py --net VSS --strap-offset 8.748 --feed-offset $(KITE_M8_VSS_OFFSET) $(IR_SHARE)
