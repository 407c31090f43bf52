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

# constraints and taps of every level before routing: the partitions placed, the top synthesized on their views
test-early: test-flow
	$(MAKE) --no-print-directory place-kite_fe synth-kite_zc
	$(MAKE) --no-print-directory early-kite_zs early-kite_fe early-kite_zc
