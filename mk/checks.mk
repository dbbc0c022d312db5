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

# scan shift through every chain of both routed levels, on the kit's cell models
# (the models exist for RVT only, so LVT and SLVT cells are read as their RVT twins)
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
chain_lengths = $(shell awk '/^chain/ {print "+length" $$2 "=" $$6}' build/fxs_group/scan_chains.txt)
top_chain_lengths = $(shell awk '/^chain/ {print "+length" $$2 "=" $$6}' build/fxs_top/scan_chains.txt)

.PHONY: scan-shift scan-shift-fault

build/checks/group_net.v: build/fxs_group/final.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g; s/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $< > $@

# the top's partitions are simulated as their RTL, whose scan outputs are tied low
build/checks/top_net.v: build/fxs_top/final.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g; s/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $< > $@

scan-shift: build/checks/group_net.v build/checks/top_net.v
	$(SIMULATE) -nospecify $< $(CELL_MODELS) rtl/models/fakeregfile_64x64.sv tests/cases/scan_shift_tb.sv \
		--top scan_shift_tb --seed 1 $(chain_lengths) > build/checks/scan_shift.log 2>&1 \
		|| { grep -v -i warning build/checks/scan_shift.log | tail -n 20; false; }
	@grep "SCAN PASS" build/checks/scan_shift.log
	$(SIMULATE) -nospecify build/checks/top_net.v $(CELL_MODELS) rtl/models/fakeram7_128x64.sv \
		rtl/models/fakeregfile_64x64.sv $(GROUP_RTL) tests/cases/scan_shift_top_tb.sv \
		--top scan_shift_top_tb --seed 1 $(top_chain_lengths) > build/checks/scan_shift_top.log 2>&1 \
		|| { grep -v -i warning build/checks/scan_shift_top.log | tail -n 20; false; }
	@grep "SCAN PASS" build/checks/scan_shift_top.log

# the same with one flop's scan input tied low must fail
scan-shift-fault: build/checks/group_net.v
	python3 tests/cases/break_chain.py $< build/checks/group_net_broken.v
	@if $(SIMULATE) -nospecify build/checks/group_net_broken.v $(CELL_MODELS) rtl/models/fakeregfile_64x64.sv \
		tests/cases/scan_shift_tb.sv --top scan_shift_tb --seed 1 $(chain_lengths) \
		> build/checks/scan_shift_fault.log 2>&1; then \
		echo "scan shift passed a broken chain"; false; \
	else \
		grep "SCAN FAIL" build/checks/scan_shift_fault.log; echo "scan shift failed a broken chain, as it must"; \
	fi

# the workload with pclk at its own 10 ns, in place of the bench's short period: the run
# that gives the top's power. the bench prints its verdict, so the log decides; a BENCH FAIL
# passes only while signoff/pending names it workload-slow-pclk, and anything else without
# BENCH PASS fails
SLOW_PCLK_FILES = $(TOP_RTL) $(shell scripts/design_field $(TOP_DESIGN) bench.files)

.PHONY: slow-pclk
slow-pclk:
	@mkdir -p build/checks
	@$(SIMULATE) --timescale 1ns/1ps $(SLOW_PCLK_FILES) --top fxs_tb --seed 1 +test=workload +pclk_ns=10 \
		> build/checks/slow_pclk.log 2>&1; \
	listed=$$(grep -c "^workload-slow-pclk " signoff/pending); \
	if grep -q "^BENCH PASS" build/checks/slow_pclk.log && ! grep -q "^BENCH FAIL" build/checks/slow_pclk.log; then \
		if [ "$$listed" != 0 ]; then \
			echo "slow-pclk: passes, so workload-slow-pclk must leave signoff/pending"; exit 1; \
		fi; \
		echo "slow-pclk: PASS"; \
	elif grep -q "^BENCH FAIL" build/checks/slow_pclk.log && [ "$$listed" != 0 ]; then \
		grep -m 1 "^BENCH FAIL" build/checks/slow_pclk.log; \
		echo "slow-pclk: FAIL, listed in signoff/pending as workload-slow-pclk"; \
	else \
		grep -v warning build/checks/slow_pclk.log | tail -n 20; echo "slow-pclk: FAIL"; exit 1; \
	fi
