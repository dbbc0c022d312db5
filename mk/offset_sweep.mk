# calendar switch requested at every offset of the scheduler's prefetch window, a grow and a
# shrink at each, on the bench's models with the group's overhead interval at 1
OFFSET_SWEEP_FILES = $(TOP_RTL) $(filter-out tb/fxs_tb.sv,$(shell scripts/design_field $(TOP_DESIGN) bench.files)) \
	tests/cases/offset_sweep_tb.sv
OFFSET_SWEEP_LOG := build/checks/offset_sweep.log

.PHONY: offset-sweep offset-sweep-fault

offset-sweep:
	@mkdir -p build/checks
	@$(SIMULATE) $(OFFSET_SWEEP_FILES) --top offset_sweep_tb --seed 1 > $(OFFSET_SWEEP_LOG) 2>&1 \
		|| { grep -v -i warning $(OFFSET_SWEEP_LOG) | tail -n 20; false; }
	@if grep -q "^OFFSET-SWEEP PASS" $(OFFSET_SWEEP_LOG) && ! grep -q -w FAIL $(OFFSET_SWEEP_LOG); then \
		grep "first offset" $(OFFSET_SWEEP_LOG); echo "offset-sweep: PASS, log in $(OFFSET_SWEEP_LOG)"; \
	else \
		grep -w FAIL $(OFFSET_SWEEP_LOG) | tail -n 20; echo "offset-sweep: FAIL, log in $(OFFSET_SWEEP_LOG)"; false; \
	fi

# one block of the resized client dropped from, or entered twice in, the stream that the scoreboard
# expects, at offset 43 of a short sweep: the sweep must fail at that offset and no other
offset-sweep-fault:
	@mkdir -p build/checks
	@for fault in drop duplicate; do \
		log=build/checks/offset_sweep_$${fault}.log; \
		$(SIMULATE) $(OFFSET_SWEEP_FILES) --top offset_sweep_tb --seed 1 +fault=$$fault +fault_offset=43 \
			+offset_first=41 +offset_last=45 > $$log 2>&1; \
		if grep -q "^OFFSET-SWEEP FAIL offsets 43$$" $$log; then \
			echo "offset-sweep failed offset 43 under the $$fault fault, as it must"; \
		else \
			grep -v -i warning $$log | tail -n 20; echo "offset-sweep did not fail offset 43 alone under the $$fault fault"; \
			exit 1; \
		fi; \
	done
