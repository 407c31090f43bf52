# Checks that CI runs on every landing, and the full sign-off run

SIGNOFF_LEVELS := kite_zs kite_fe kite_zc

.PHONY: test test-function test-flow test-early signoff

test: test-function test-flow test-early

# lock, design, bench and mutants of the top; the partitions are tested where they stand
test-function:
	signoff run signoff/kite_zc.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/kite_zs.toml --only lock,design
	signoff run signoff/kite_fe.toml --only lock,design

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

# Every level from a clean checkout to GDS, then the sign-off run of each level (partitions first) and the
# project's own checks. It takes hours and runs outside CI. Every step runs even when an earlier one fails,
# and the target fails if any did.
SIGNOFF_THREADS ?= 8
# The top's GDS holds each partition's GDS (ORFS merges ADDITIONAL_GDS into it), from the variant that the
# top's sign-off reads; without them the merge stops on the partitions' empty cells.
TOP_BLOCK_GDS ?= $(abspath build/flow/kite_zs/results/asap7/kite_zs/base/6_final.gds \
  build/flow/kite_fe/results/asap7/kite_fe/base/6_final.gds)
signoff:
	$(MAKE) --no-print-directory final-kite_zs final-kite_fe FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory final-kite_zc FLOW_THREADS=$(SIGNOFF_THREADS) ADDITIONAL_GDS="$(TOP_BLOCK_GDS)"
	$(MAKE) --no-print-directory signoff-views-kite_zs signoff-views-kite_fe
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	for check in $(addprefix check-final-,$(SIGNOFF_LEVELS)) flat-timing scan-sim reset-sim reset-sim-registers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
