# the asynchronous assertion of rst_n and presetn reaches only the clear pins of synchronizer flops,
# in the whole design's RTL flattened, with test_mode and scan_en at 0
RESET_REACH_LOG := build/checks/reset_reach.log
RESET_REACH_FAULT_LOG := build/checks/reset_reach_fault.log

.PHONY: reset-reach reset-reach-fault

reset-reach:
	@mkdir -p build/checks
	@if python3 tests/cases/reset_reach.py --design $(TOP_DESIGN) --work build/checks/reset_reach \
		> $(RESET_REACH_LOG) 2>&1 && grep -q "^RESET-REACH PASS" $(RESET_REACH_LOG); then \
		echo "reset-reach: PASS, log in $(RESET_REACH_LOG)"; \
	else \
		grep -v "^synchronizer stage\|^output stage" $(RESET_REACH_LOG) | tail -n 40; \
		echo "reset-reach: FAIL, log in $(RESET_REACH_LOG)"; false; \
	fi

# fxs_top beside a counter reset by rst_n itself must fail, and name the counter
reset-reach-fault:
	@mkdir -p build/checks
	@if python3 tests/cases/reset_reach.py --design $(TOP_DESIGN) --top reset_reach_fault_top \
		--extra tests/cases/reset_reach_fault_top.sv --work build/checks/reset_reach_fault \
		> $(RESET_REACH_FAULT_LOG) 2>&1; then \
		echo "reset-reach passed a register reset by rst_n itself"; false; \
	elif grep -q "^OFFENDING fault_count" $(RESET_REACH_FAULT_LOG) && grep -q "^RESET-REACH FAIL" $(RESET_REACH_FAULT_LOG); then \
		grep "^OFFENDING fault_count" $(RESET_REACH_FAULT_LOG); \
		echo "reset-reach failed the added register, as it must"; \
	else \
		tail -n 20 $(RESET_REACH_FAULT_LOG); echo "reset-reach did not find the added register"; false; \
	fi
