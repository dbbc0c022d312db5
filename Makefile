SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# one level takes 8 threads, two levels side by side (make -j) take 4 each
THREADS ?= $(if $(filter -j%,$(MAKEFLAGS)),4,8)

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := RVT LVT SLVT

# flops and clock gates come from RVT alone, logic from all three thresholds, RVT first
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(foreach vt,$(THRESHOLDS),$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
		$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
		$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
		$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# memories, with a typical view only
REGFILE_LIB := $(KIT_LIB_DIR)/fakeregfile_64x64.lib
REGFILE_LEF := $(KIT_LEF_DIR)/fakeregfile_64x64.lef
RAM_LIB := $(KIT_LIB_DIR)/fakeram7_128x64.lib
RAM_LEF := $(KIT_LEF_DIR)/fakeram7_128x64.lef

# levels
GROUP_DESIGN := designs/fxs_group.json
TOP_DESIGN := design.json
GROUP_RTL := $(shell scripts/design_field $(GROUP_DESIGN) files)
TOP_RTL := $(shell scripts/design_field $(TOP_DESIGN) files)
GROUP_SDC := constraints/fxs_group.sdc
TOP_SDC := constraints/fxs_top.sdc
SIGNOFF_SDC_DIR := /opt/signoff

STAMP := scripts/content_stamp

.PHONY: all synth synth-group synth-top equivalence equivalence-group equivalence-top \
	equivalence-fault early early-group early-top signoff FORCE
all: synth
FORCE:

include tools/tools.mk

# synthesis
# the top takes the partition as a black box, so that it needs no layout of the partition

synth: synth-group synth-top
synth-group: build/fxs_group/synth.v
synth-top: build/fxs_top/synth.v

synthesis = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(6)" SYNTH_RESETS="$(7)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_WIRE_RC=$(WIRE_RC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) SYNTH_DIR=$(@D)/synth SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; false; }

build/fxs_group/synth.stamp: FORCE $(GROUP_RTL) $(GROUP_SDC) tools/synth.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLOW_LIBS) $(REGFILE_LIB) --text "$(TOOL_VERSIONS)"

build/fxs_group/synth.v: build/fxs_group/synth.stamp
	@echo "synthesis of fxs_group, log in $(@D)/synth.log"
	@mkdir -p $(@D)
	@$(call synthesis,fxs_group,$(GROUP_RTL),$(GROUP_SDC),$(REGFILE_LIB),,$(REGFILE_LEF),rst_n)

build/fxs_top/synth.stamp: FORCE $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLOW_LIBS) $(RAM_LIB) --text "$(TOOL_VERSIONS)"

build/fxs_top/synth.v: build/fxs_top/synth.stamp
	@echo "synthesis of fxs_top, log in $(@D)/synth.log"
	@mkdir -p $(@D)
	@$(call synthesis,fxs_top,$(TOP_RTL),$(TOP_SDC),$(RAM_LIB),fxs_group,$(RAM_LEF),rst_n presetn)

# layout stages, models
include $(wildcard mk/*.mk)

# the flow's last netlist and placed design of each level, as far as the flow has gone;
# mk/flow.mk names them
LAST_NETLIST_fxs_group ?=
LAST_NETLIST_fxs_top ?=
EARLY_INPUT_fxs_group ?=
EARLY_INPUT_fxs_top ?=
last_netlist = $(firstword $(wildcard $(LAST_NETLIST_$(1))) build/$(1)/synth.v)
early_input = $(firstword $(wildcard $(EARLY_INPUT_$(1))) build/$(1)/synth.v)

# equivalence of the last netlist with the RTL

equivalence: equivalence-group equivalence-top
equivalence-group: build/fxs_group/equivalence.passed
equivalence-top: build/fxs_top/equivalence.passed

# scan_en is held at 0, and once the chains are stitched the scan outputs, which the RTL
# ties low, are left out. timing repair swaps flops to the other thresholds too
SEQ_OTHER_LIBS := $(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
equivalence = EQUIV_LIBS="$(SLOW_LIBS) $(SEQ_OTHER_LIBS) $(5)" EQUIV_CLOCKS="$(6)" EQUIV_BLACKBOXES="$(7)" \
	EQUIV_RESETS="$(foreach reset,$(9),$(reset)=0)" EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_REMOVE_PORTS="$(if $(filter-out %/synth.v,$(2)),scan_out)" \
	EQUIV_THREADS=$(THREADS) $(EQUIVALENCE) $(1) $(2) $(3) $(4) $(8) > $(4).log 2>&1

build/fxs_group/equivalence.stamp: FORCE $(GROUP_RTL) $(call last_netlist,fxs_group) build/fxs_group/synth.v
	@$(STAMP) $@ $(filter-out FORCE,$^) tools/equivalence.sh --text "$(TOOL_VERSIONS)"

build/fxs_group/equivalence.passed: build/fxs_group/equivalence.stamp
	@echo "equivalence of $(call last_netlist,fxs_group) with the RTL, log in $(@D)/equivalence.log"
	@$(call equivalence,fxs_group,$(call last_netlist,fxs_group),$(@D)/synth/stages,$(@D)/equivalence,$(REGFILE_LIB),clk,,$(GROUP_RTL),rst_n) \
		|| { tail -n 30 $(@D)/equivalence.log; false; }
	@touch $@

build/fxs_top/equivalence.stamp: FORCE $(TOP_RTL) $(call last_netlist,fxs_top) build/fxs_top/synth.v
	@$(STAMP) $@ $(filter-out FORCE,$^) tools/equivalence.sh --text "$(TOOL_VERSIONS)"

build/fxs_top/equivalence.passed: build/fxs_top/equivalence.stamp
	@echo "equivalence of $(call last_netlist,fxs_top) with the RTL, log in $(@D)/equivalence.log"
	@$(call equivalence,fxs_top,$(call last_netlist,fxs_top),$(@D)/synth/stages,$(@D)/equivalence,$(RAM_LIB),clk pclk,fxs_group,$(TOP_RTL),rst_n presetn) \
		|| { tail -n 30 $(@D)/equivalence.log; false; }
	@touch $@

# the same check on a copy of the top's netlist with one gate changed, which must fail
equivalence-fault: build/fxs_top/synth.v
	@scripts/break_netlist $< build/fxs_top/fault/synth.v
	@if $(call equivalence,fxs_top,build/fxs_top/fault/synth.v,build/fxs_top/synth/stages,build/fxs_top/fault/equivalence,$(RAM_LIB),clk pclk,fxs_group,$(TOP_RTL),rst_n presetn); then \
		echo "equivalence passed the changed netlist"; false; \
	else \
		tail -n 1 build/fxs_top/fault/equivalence.log; echo "equivalence failed the changed netlist, as it must"; \
	fi

# constraints and taps before routing

early: early-group early-top
early-group: $(call early_input,fxs_group)
	signoff run signoff/fxs_group.toml --early $< -j $(THREADS)
early-top: $(call early_input,fxs_top)
	signoff run signoff/fxs_top.toml --early $< -j $(THREADS)

# sign-off of every level, partition first

SIGNOFF_FILES := build/fxs_group/synth.v build/fxs_group/final.def build/fxs_group/final.gds \
	build/fxs_top/synth.v build/fxs_top/final.def build/fxs_top/final.gds

# then flat timing across both levels and the targets that sign-off doesn't measure, each
# with its check on a broken copy

SIGNOFF_SCRIPTS := flat-timing flat-timing-fault clock-targets clock-targets-fault cell-targets cell-targets-fault \
	macro-pads macro-pads-fault \
	ir-targets ir-targets-fault

# the layouts are built at THREADS, and sign-off may take more jobs once they stand
SIGNOFF_JOBS ?= $(THREADS)

signoff: $(SIGNOFF_FILES)
	@failed=""; for level in fxs_group fxs_top; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for part in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; false; fi
