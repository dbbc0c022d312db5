# the bench at the other group sizes
# the package is copied with INSTANCES set, and each named test runs at each seed. the
# simulator exits 0 on BENCH FAIL, so the log decides, and a run without BENCH PASS fails
SIZE_TESTS_3 ?= whole_client
SIZE_TESTS_4 ?= whole_client resize_shrink resize_grow resize_factor
SIZE_SEEDS ?= 1 2 3 4 5 6
SIZE_BENCH_FILES = $(filter-out rtl/fxs_pkg.sv,$(TOP_RTL)) $(shell scripts/design_field $(TOP_DESIGN) bench.files)

.PHONY: sizes size3 size4
sizes: size3 size4

build/size%/fxs_pkg.sv: rtl/fxs_pkg.sv
	@mkdir -p $(@D)
	sed -e 's/localparam int INSTANCES = [0-9]*;/localparam int INSTANCES = $*;/' $< > $@
	@grep -q "localparam int INSTANCES = $*;" $@

size3 size4: size%: build/size%/fxs_pkg.sv
	@failed=""; for test in $(SIZE_TESTS_$*); do for seed in $(SIZE_SEEDS); do \
		log=build/size$*/$$test.$$seed.log; \
		$(SIMULATE) --timescale 1ns/1ps $< $(SIZE_BENCH_FILES) --top fxs_tb --seed $$seed +seed=$$seed \
			+test=$$test > $$log 2>&1; \
		if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
			echo "size $* $$test seed $$seed: PASS"; \
		else \
			grep -m 3 "BENCH FAIL" $$log; echo "size $* $$test seed $$seed: FAIL, log in $$log"; \
			failed="$$failed $$test.$$seed"; \
		fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "size $* failed:$$failed"; false; fi
