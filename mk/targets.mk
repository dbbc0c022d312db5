# flat timing across both levels, and the targets that sign-off doesn't measure

.PHONY: port-arrivals flat-timing flat-timing-fault clock-targets clock-targets-fault cell-targets cell-targets-fault \
	ir-targets ir-targets-fault

TARGETS_DIR := build/targets
TARGETS_FAULT_DIR := $(TARGETS_DIR)/fault
FLAT_DIR := $(TARGETS_DIR)/flat

# inputs, the routed levels unless given on the command line
FLAT_TOP_NETLIST ?= build/fxs_top/final.v
FLAT_GROUP_NETLIST ?= build/fxs_group/final.v
FLAT_TOP_SPEF ?= build/fxs_top/final.spef
FLAT_GROUP_SPEF ?= build/fxs_group/final.spef
FLAT_REFERENCE ?= build/fxs_top/clock_reference.txt
TARGETS_TOP_DEF ?= build/fxs_top/final.def
TARGETS_GROUP_DEF ?= build/fxs_group/final.def
HTREE_TAPS ?= build/fxs_top/htree.txt
IR_GROUP_DIR ?= build/signoff/fxs_group
IR_TOP_DIR ?= build/signoff/fxs_top

# flat timing
# one session for each mode and corner, at 4 threads; make -j2 runs two side by side

STA ?= sta
FLAT_THREADS := 4
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
CLOCK_REPORTS := $(FLAT_DIR)/func_slow.clock $(FLAT_DIR)/func_fast.clock

# the port budgets count from the top's own reference registers, which the top's final stage
# records, because a mean over both levels' registers would move them
flat_reference = $(shell awk '$$1 == "$(1)" {print $$2}' $(FLAT_REFERENCE))

$(FLAT_DIR)/%.rpt: $(FLAT_TOP_NETLIST) $(FLAT_GROUP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_GROUP_SPEF) $(TOP_SDC) \
		$(FLAT_REFERENCE) scripts/flat_timing.tcl flow/lib/common.tcl
	@mkdir -p $(@D)
	@echo "flat timing, $*, log in $(@D)/$*.log"
	@test -n '$(call flat_reference,clk)' -a -n '$(call flat_reference,pclk)' \
		|| { echo "no reference registers in $(FLAT_REFERENCE)"; false; }
	@CLK_REFERENCE_PIN='$(call flat_reference,clk)' PCLK_REFERENCE_PIN='$(call flat_reference,pclk)' \
		SDC_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT=$@ \
		$(if $(filter func_%,$*),FLAT_CLOCK_REPORT=$(@D)/$*.clock) FLAT_SDC=$(TOP_SDC) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF) FLAT_MACRO_LIBS="$(REGFILE_LIB) $(RAM_LIB)" \
		$(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
		|| { grep -v "^Warning" $(@D)/$*.log | tail -n 20; false; }

$(CLOCK_REPORTS): $(FLAT_DIR)/%.clock: $(FLAT_DIR)/%.rpt

flat-timing: $(FLAT_REPORTS)
	python3 scripts/flat_summary.py --pending signoff/pending --out $(FLAT_DIR)/summary.txt $^

# the same with a setup slack made negative, and nothing listed, must fail
flat-timing-fault: $(FLAT_REPORTS)
	@mkdir -p $(TARGETS_FAULT_DIR)
	@rm -f $(TARGETS_FAULT_DIR)/flat.log
	python3 tests/cases/break_targets.py slack $(FLAT_DIR)/func_slow.rpt $(TARGETS_FAULT_DIR)/func_slow.rpt
	@if python3 scripts/flat_summary.py --pending /dev/null --out $(TARGETS_FAULT_DIR)/summary.txt \
		$(TARGETS_FAULT_DIR)/func_slow.rpt $(filter-out %/func_slow.rpt,$^) > $(TARGETS_FAULT_DIR)/flat.log 2>&1 \
		|| ! grep -q "^flat-func-slow-setup: .* not listed" $(TARGETS_FAULT_DIR)/flat.log; then \
		echo "flat timing passed a negative slack"; false; \
	else \
		grep "^flat-func-slow-setup" $(TARGETS_FAULT_DIR)/flat.log; echo "flat timing failed a negative slack, as it must"; \
	fi

# the table of clk's arrivals at the port registers in the integration notes
port-arrivals: $(CLOCK_REPORTS)
	python3 scripts/port_arrivals.py $(FLAT_DIR)/func_slow.clock $(FLAT_DIR)/func_fast.clock > $(TARGETS_DIR)/port_arrivals.rst
	@cat $(TARGETS_DIR)/port_arrivals.rst

# clock targets

clock-targets: $(CLOCK_REPORTS) $(HTREE_TAPS)
	python3 scripts/clock_targets.py --corner slow $(FLAT_DIR)/func_slow.clock --corner fast $(FLAT_DIR)/func_fast.clock \
		--taps $(HTREE_TAPS) --out $(TARGETS_DIR)/clock.txt

# the same with a late pin among the taps must fail on the tap spread
clock-targets-fault: $(CLOCK_REPORTS) $(HTREE_TAPS)
	@mkdir -p $(TARGETS_FAULT_DIR)
	@rm -f $(TARGETS_FAULT_DIR)/clock.txt
	python3 tests/cases/break_targets.py taps $(FLAT_DIR)/func_slow.clock $(HTREE_TAPS) $(TARGETS_FAULT_DIR)/htree.txt
	@if python3 scripts/clock_targets.py --corner slow $(FLAT_DIR)/func_slow.clock --corner fast $(FLAT_DIR)/func_fast.clock \
		--taps $(TARGETS_FAULT_DIR)/htree.txt --out $(TARGETS_FAULT_DIR)/clock.txt > /dev/null 2>&1 \
		|| ! grep -q "tap spread .* over" $(TARGETS_FAULT_DIR)/clock.txt; then \
		echo "the clock targets passed a late tap"; false; \
	else \
		grep "tap spread .* over" $(TARGETS_FAULT_DIR)/clock.txt; echo "the clock targets failed a late tap, as it must"; \
	fi

# cell targets

CELL_TARGET_LEFS = $(CELL_LEFS) $(REGFILE_LEF) $(RAM_LEF) $(GROUP_VIEW_DIR)/fxs_group.lef
cell_targets = python3 scripts/cell_targets.py --lef $(CELL_TARGET_LEFS) --level fxs_top $(1) --level fxs_group $(2) --out $(3) $(4)

cell-targets: $(TARGETS_TOP_DEF) $(TARGETS_GROUP_DEF)
	@mkdir -p $(TARGETS_DIR)
	$(call cell_targets,$(TARGETS_TOP_DEF),$(TARGETS_GROUP_DEF),$(TARGETS_DIR)/cells.txt,--pending signoff/pending)

# the same with every fourth cell of the partition named as a hold buffer, and again with
# every cell swapped to SLVT, must fail each time, with the pending list read
cell-targets-fault: $(TARGETS_TOP_DEF) $(TARGETS_GROUP_DEF)
	@mkdir -p $(TARGETS_FAULT_DIR)
	@rm -f $(TARGETS_FAULT_DIR)/cells_*.txt
	python3 tests/cases/break_targets.py hold $(TARGETS_GROUP_DEF) $(TARGETS_FAULT_DIR)/hold.def
	python3 tests/cases/break_targets.py slvt $(TARGETS_GROUP_DEF) $(TARGETS_FAULT_DIR)/slvt.def
	@for fault in hold:"hold buffers are" slvt:"SLVT cells are"; do \
		name=$${fault%%:*}; reason=$${fault#*:}; \
		if $(call cell_targets,$(TARGETS_TOP_DEF),$(TARGETS_FAULT_DIR)/$$name.def,$(TARGETS_FAULT_DIR)/cells_$$name.txt,--pending signoff/pending) \
			> /dev/null 2>&1 || ! grep -q "^fxs_group: $$reason" $(TARGETS_FAULT_DIR)/cells_$$name.txt; then \
			echo "the cell targets passed the $$name copy"; exit 1; \
		fi; \
		grep "^fxs_group: $$reason" $(TARGETS_FAULT_DIR)/cells_$$name.txt; \
	done
	@echo "the cell targets failed both copies, as they must"

# static drop of both levels, from each level's sign-off report

ir_targets = python3 scripts/ir_targets.py --level fxs_group $(1) $(TARGETS_GROUP_DEF) \
	--level fxs_top $(2) $(TARGETS_TOP_DEF) --out $(3)

ir-targets:
	@mkdir -p $(TARGETS_DIR)
	$(call ir_targets,$(IR_GROUP_DIR)/report.json,$(IR_TOP_DIR)/report.json,$(TARGETS_DIR)/ir.txt)

# the same with the partition's drop raised must fail
ir-targets-fault:
	@mkdir -p $(TARGETS_FAULT_DIR)
	@rm -f $(TARGETS_FAULT_DIR)/ir.txt
	python3 tests/cases/break_targets.py ir $(IR_GROUP_DIR)/report.json $(TARGETS_FAULT_DIR)/ir_report.json
	@if $(call ir_targets,$(TARGETS_FAULT_DIR)/ir_report.json,$(IR_TOP_DIR)/report.json,$(TARGETS_FAULT_DIR)/ir.txt) \
		> /dev/null 2>&1 || ! grep -q "summed drop .* over" $(TARGETS_FAULT_DIR)/ir.txt; then \
		echo "the IR targets passed a large drop"; false; \
	else \
		grep "summed drop .* over" $(TARGETS_FAULT_DIR)/ir.txt; echo "the IR targets failed a large drop, as they must"; \
	fi
