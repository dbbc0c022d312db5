# four-state simulation of the top: no control output is unknown after each reset
FOUR_STATE_FILES = $(TOP_RTL) rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_128x64.sv \
	rtl/models/ICGx1_ASAP7_75t_R.sv tests/cases/four_state_reset_tb.sv

.PHONY: four-state four-state-fault

four-state:
	@mkdir -p build/checks
	$(SIMULATE) $(FOUR_STATE_FILES) --top four_state_reset_tb --seed 1 > build/checks/four_state.log 2>&1 \
		|| { grep -v warning build/checks/four_state.log | tail -n 20; false; }
	@grep -q "FOUR-STATE PASS" build/checks/four_state.log
	@echo "four-state: every control output known after each reset"

# the same without any reset must fail
four-state-fault:
	@mkdir -p build/checks
	@if $(SIMULATE) $(FOUR_STATE_FILES) --top four_state_reset_tb --seed 1 +skip_reset \
		> build/checks/four_state_fault.log 2>&1; then \
		echo "four-state passed without a reset"; false; \
	else \
		grep "FOUR-STATE FAIL" build/checks/four_state_fault.log; echo "four-state failed without a reset, as it must"; \
	fi
