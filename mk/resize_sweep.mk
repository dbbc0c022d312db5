# resize_factor over the runs in tests/cases/resize_sweep.txt, one a line: INSTANCES, seed, then
# FROM,TO,OH_INTERVAL,KP,KI for groups 0 to 3. a case whose sizes are equal runs steady traffic
# alone, which shows whether its gains hold that size. the occupancy is watched from the start of
# each case, and as in sizes.mk the log decides. runs are targets of their own, so -j2 runs two
RESIZE_SWEEP_LIST := tests/cases/resize_sweep.txt
RESIZE_SWEEP_DIR ?= build/resize_sweep
RESIZE_SWEEP_RUNS := $(shell grep -c '^[0-9]' $(RESIZE_SWEEP_LIST))
RESIZE_SWEEP_SIZES := $(sort $(shell awk '/^[0-9]/ { print $$1 }' $(RESIZE_SWEEP_LIST)))
RESIZE_SWEEP_LOGS = $(foreach run,$(shell seq 1 $(RESIZE_SWEEP_RUNS)),$(RESIZE_SWEEP_DIR)/run$(run).log)
RESIZE_SWEEP_BENCH = $(filter-out rtl/fxs_pkg.sv,$(TOP_RTL)) $(shell scripts/design_field $(TOP_DESIGN) bench.files)

.PHONY: resize-sweep

resize-sweep: $(RESIZE_SWEEP_LOGS)
	@failed=""; for log in $^; do \
		if ! grep -q "^BENCH PASS" $$log || grep -q "^BENCH FAIL" $$log; then \
			failed="$$failed $$(basename $$log .log)"; \
		fi; \
	done; \
	echo "resize sweep: $(words $^) runs, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

$(RESIZE_SWEEP_DIR)/fxs_pkg_%.sv: rtl/fxs_pkg.sv
	@mkdir -p $(@D)
	@sed -e 's/localparam int INSTANCES = [0-9]*;/localparam int INSTANCES = $*;/' $< > $@
	@grep -q "localparam int INSTANCES = $*;" $@

$(RESIZE_SWEEP_DIR)/run%.log: $(RESIZE_SWEEP_LIST) $(RESIZE_SWEEP_SIZES:%=$(RESIZE_SWEEP_DIR)/fxs_pkg_%.sv) \
		$(RESIZE_SWEEP_BENCH)
	@set -- $$(grep '^[0-9]' $(RESIZE_SWEEP_LIST) | sed -n $*p); \
	$(SIMULATE) --timescale 1ns/1ps $(RESIZE_SWEEP_DIR)/fxs_pkg_$$1.sv $(RESIZE_SWEEP_BENCH) --top fxs_tb \
		--seed $$2 +seed=$$2 +test=resize_factor +factor_watch_all \
		+factor_g0=$$3 +factor_g1=$$4 +factor_g2=$$5 +factor_g3=$$6 > $@.part 2>&1; \
	mv $@.part $@; \
	if grep -q "^BENCH PASS" $@ && ! grep -q "^BENCH FAIL" $@; then \
		echo "resize sweep run $*, $$*: PASS"; \
	else \
		grep -m 3 "BENCH FAIL" $@; echo "resize sweep run $*, $$*: FAIL, log in $@"; \
	fi
