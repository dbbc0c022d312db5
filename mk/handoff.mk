# hand-off views of both levels, and the report of the top's H-tree

.PHONY: handoff htree-report htree-report-fault

HANDOFF_DIR := build/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 3
HANDOFF_MODES := func shift
GROUP_HANDOFF := $(HANDOFF_DIR)/fxs_group
TOP_HANDOFF := $(HANDOFF_DIR)/fxs_top

# views that the flow already writes, and which the top, sign-off or flat timing read,
# are copied as they are: hand-off file and its source
GROUP_COPIES := \
	$(GROUP_HANDOFF)/fxs_group.gds:build/fxs_group/final.gds \
	$(GROUP_HANDOFF)/fxs_group.lef:$(GROUP_VIEW_DIR)/fxs_group.lef \
	$(GROUP_HANDOFF)/fxs_group_slow.lib:$(GROUP_VIEW_DIR)/fxs_group_slow.lib \
	$(GROUP_HANDOFF)/fxs_group_typical.lib:$(GROUP_VIEW_DIR)/fxs_group_typical.lib \
	$(GROUP_HANDOFF)/fxs_group_fast.lib:$(GROUP_VIEW_DIR)/fxs_group_fast.lib \
	$(GROUP_HANDOFF)/fxs_group.v:build/fxs_group/final.v \
	$(GROUP_HANDOFF)/fxs_group.spef:build/fxs_group/final.spef
# the top's GDS already holds the partition's layout, which its final stage merges in
TOP_COPIES := \
	$(TOP_HANDOFF)/fxs_top.gds:build/fxs_top/final.gds \
	$(TOP_HANDOFF)/fxs_top.v:build/fxs_top/final.v \
	$(TOP_HANDOFF)/fxs_top.spef:build/fxs_top/final.spef
HANDOFF_COPIES := $(GROUP_COPIES) $(TOP_COPIES)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# views that nothing reads yet, written from the routed levels
GROUP_WRITTEN := $(GROUP_HANDOFF)/fxs_group.pg.v $(foreach mode,$(HANDOFF_MODES),$(GROUP_HANDOFF)/fxs_group_$(mode).sdc)
TOP_WRITTEN := $(TOP_HANDOFF)/fxs_top.pg.v $(TOP_HANDOFF)/fxs_top.lef \
	$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/fxs_top_$(mode).sdc)
HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) $(GROUP_WRITTEN) $(TOP_WRITTEN)

# private, so that a flow stage that these sessions wait for keeps its own thread count
$(GROUP_WRITTEN) $(TOP_WRITTEN): private THREADS = $(HANDOFF_THREADS)

handoff_session = @mkdir -p $(HANDOFF_LOG_DIR) && \
	FLOW_THREADS=$(THREADS) HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(@D) $(2) $(PLACE_ROUTE) $(3) > $(4) 2>&1 \
	|| { tail -n 30 $(4); false; }

$(GROUP_HANDOFF)/fxs_group.pg.v: build/fxs_group/final.odb flow/lib/handoff_views.tcl flow/lib/common.tcl
	@echo "supply netlist of fxs_group, log in $(HANDOFF_LOG_DIR)/fxs_group_views.log"
	$(call handoff_session,fxs_group,,flow/lib/handoff_views.tcl,$(HANDOFF_LOG_DIR)/fxs_group_views.log)

$(TOP_HANDOFF)/fxs_top.pg.v: build/fxs_top/final.odb flow/lib/handoff_views.tcl flow/lib/common.tcl
	@echo "supply netlist and abstract of fxs_top, log in $(HANDOFF_LOG_DIR)/fxs_top_views.log"
	$(call handoff_session,fxs_top,,flow/lib/handoff_views.tcl,$(HANDOFF_LOG_DIR)/fxs_top_views.log)

$(TOP_HANDOFF)/fxs_top.lef: $(TOP_HANDOFF)/fxs_top.pg.v

# a mode's constraints, as the timer holds them on the routed level with SDC_MODE set
handoff_unmatched = @! grep -E '$(UNMATCHED_CONSTRAINT)' $(1) || { echo "a constraint of $(2) matches nothing"; rm -f $@; false; }

$(GROUP_HANDOFF)/fxs_group_%.sdc: build/fxs_group/final.odb build/fxs_group/final.spef $(GROUP_SDC) \
		flow/lib/handoff_sdc.tcl flow/lib/common.tcl
	@echo "constraints of fxs_group in mode $*, log in $(HANDOFF_LOG_DIR)/fxs_group_$*.log"
	$(call handoff_session,fxs_group,SDC_MODE=$*,flow/lib/handoff_sdc.tcl,$(HANDOFF_LOG_DIR)/fxs_group_$*.log)
	$(call handoff_unmatched,$(HANDOFF_LOG_DIR)/fxs_group_$*.log,fxs_group)

$(TOP_HANDOFF)/fxs_top_%.sdc: build/fxs_top/final.odb build/fxs_top/final.spef $(TOP_SDC) $(GROUP_VIEWS) \
		flow/lib/handoff_sdc.tcl flow/lib/common.tcl
	@echo "constraints of fxs_top in mode $*, log in $(HANDOFF_LOG_DIR)/fxs_top_$*.log"
	$(call handoff_session,fxs_top,SDC_MODE=$*,flow/lib/handoff_sdc.tcl,$(HANDOFF_LOG_DIR)/fxs_top_$*.log)
	$(call handoff_unmatched,$(HANDOFF_LOG_DIR)/fxs_top_$*.log,fxs_top)

# every view present and not empty, then the notes and the list
handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR)/README.txt \
		$(foreach pair,$(HANDOFF_COPIES),--view $(pair)) $(foreach file,$(GROUP_WRITTEN) $(TOP_WRITTEN),--view $(file):written)

# H-tree report
# taps, per-placement insertion and skew from flat timing at SS and FF, and the tree's wires
# and cells from the routed top. flat timing names only the latest and earliest sink of the
# whole chip, so a clock session of its own finds them for each placement, and the report
# checks that its overall figures agree with flat timing's

HTREE_DIR := $(HANDOFF_DIR)/htree
HTREE_CLOCKS := build/targets/flat/func_slow.clock build/targets/flat/func_fast.clock
HTREE_SINKS := $(HTREE_DIR)/func_slow.sinks $(HTREE_DIR)/func_fast.sinks
HTREE_TAP_LIST := build/fxs_top/htree.txt
HTREE_DEF := build/fxs_top/final.def
HTREE_INPUTS := build/fxs_top/final.v build/fxs_group/final.v build/fxs_top/final.spef build/fxs_group/final.spef

# a missing input stops the session, which names it, rather than starting the flow
$(HTREE_DIR)/func_%.sinks: private THREADS = $(HANDOFF_THREADS)
$(HTREE_DIR)/func_%.sinks: scripts/htree_sinks.tcl $(wildcard $(HTREE_INPUTS) $(TOP_SDC))
	@mkdir -p $(@D)
	@echo "clock sinks of each placement at the $* corner, log in $(@D)/func_$*.log"
	@FLOW_THREADS=$(THREADS) HTREE_CORNER=$* HTREE_SINKS=$@ HTREE_TOP_NETLIST=$(word 1,$(HTREE_INPUTS)) \
		HTREE_GROUP_NETLIST=$(word 2,$(HTREE_INPUTS)) HTREE_TOP_SPEF=$(word 3,$(HTREE_INPUTS)) \
		HTREE_GROUP_SPEF=$(word 4,$(HTREE_INPUTS)) HTREE_SDC=$(TOP_SDC) HTREE_MACRO_LIBS="$(REGFILE_LIB) $(RAM_LIB)" \
		$(PLACE_ROUTE) scripts/htree_sinks.tcl > $(@D)/func_$*.log 2>&1 || { tail -n 30 $(@D)/func_$*.log; rm -f $@; false; }

htree_report = python3 scripts/htree_report.py --clock slow $(1) --clock fast $(word 2,$(HTREE_CLOCKS)) \
	--sinks slow $(word 1,$(HTREE_SINKS)) --sinks fast $(word 2,$(HTREE_SINKS)) \
	--taps $(HTREE_TAP_LIST) --def $(HTREE_DEF) --out $(2)

htree-report: $(HTREE_SINKS)
	$(call htree_report,$(firstword $(HTREE_CLOCKS)),$(HANDOFF_DIR)/htree_report.txt)

# the same with one tap 20 ps late at SS must fail on the tap spread
htree-report-fault: $(HTREE_SINKS)
	@mkdir -p $(HTREE_DIR)/fault
	@rm -f $(HTREE_DIR)/fault/htree_report.txt
	awk '$$1 == "pin" && $$2 == "htree_tap_u_group1/A" { $$3 = sprintf("%.2f", $$3 + 20); late = 1 } { print } \
		END { exit !late }' $(firstword $(HTREE_CLOCKS)) > $(HTREE_DIR)/fault/func_slow.clock
	@if $(call htree_report,$(HTREE_DIR)/fault/func_slow.clock,$(HTREE_DIR)/fault/htree_report.txt) > /dev/null 2>&1 \
		|| ! grep -q "tap spread .* over" $(HTREE_DIR)/fault/htree_report.txt; then \
		echo "the H-tree report passed a late tap"; false; \
	else \
		grep "tap spread .* over" $(HTREE_DIR)/fault/htree_report.txt; echo "the H-tree report failed a late tap, as it must"; \
	fi
