# continuous integration
# the parts run side by side, each as make THREADS=N PART on N cores of its own out of
# CI_CORES, with its log in CI_LOG_DIR. a part written PART:N:OTHER starts once OTHER has
# passed, and counts as failed without running if OTHER failed. every other part runs even
# after one has failed, and the last line counts them

CI_CORES ?= 15
CI_LOG_DIR := build/ci

# parts start in this order as cores come free and keep their cores to the end, so the
# top's sign-off checks, which take most of the time, come first. two whole sign-off runs
# side by side once ran out of memory, so watch memory before giving the top more cores
TEST_PARTS := mutants-top:8 flow:4 test-design-top:1 four-state:1 slow-pclk:1 offset-sweep:1 \
	offset-sweep-fault:1 reset-reach:1 reset-reach-fault:1 test-design-group:3 equivalence:2:flow early:2:flow scan-shift:1:flow \
	floorplan-check:1:flow cell-targets:1:flow cell-targets-fault:1:flow

.PHONY: test test-design test-design-group test-design-top mutants-top

test-design: test-design-group test-design-top mutants-top

test-design-group:
	signoff run signoff/fxs_group.toml --only lock,design,bench,coverage --out build/signoff-ci/fxs_group -j $(THREADS)

test-design-top:
	signoff run signoff/fxs_top.toml --only lock,design,bench,coverage --out build/signoff-ci/fxs_top -j $(THREADS)

# the top's mutants take most of the time, so they run on their own
mutants-top:
	signoff run signoff/fxs_top.toml --only mutants --out build/signoff-ci/fxs_top-mutants -j $(THREADS)

# make is passed under another name so that make -n test prints the parts and runs none
CI_MAKE = $(MAKE)

test:
	@MAKE_COMMAND="$(CI_MAKE)" scripts/run_parts $(CI_CORES) $(CI_LOG_DIR) $(TEST_PARTS)
