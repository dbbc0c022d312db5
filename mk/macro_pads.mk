# the partition's supply via pads over its memories lie inside the memories' own M4 pins,
# and each M4.W.3 marker of the top's drc lies on such a pad (MACRO_PADS_MARKERS, drc's
# violations.txt of a top sign-off run)
MACRO_PADS_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
MACRO_PADS_MARKERS ?= build/signoff/fxs_top/drc/violations.txt
MACRO_PADS_LOG := build/checks/macro_pads.log
MACRO_PADS_FAULT_DIR := build/checks/macro_pads_fault
macro_pads = python3 tests/cases/macro_pad_check.py --def $(1) --lef $(MACRO_PADS_LEF) --macro fakeregfile_64x64 \
	--top-def build/fxs_top/final.def --markers $(2)

.PHONY: macro-pads macro-pads-fault

macro-pads: build/fxs_group/final.def build/fxs_top/final.def
	@mkdir -p build/checks
	@if $(call macro_pads,build/fxs_group/final.def,$(MACRO_PADS_MARKERS)) > $(MACRO_PADS_LOG) 2>&1; then \
		cat $(MACRO_PADS_LOG); \
	else \
		cat $(MACRO_PADS_LOG); false; \
	fi

# a pad moved off its pin by 0.2 um, and a marker away from every pad, must each fail
macro-pads-fault: build/fxs_group/final.def build/fxs_top/final.def
	@mkdir -p $(MACRO_PADS_FAULT_DIR)
	@awk 'moved == 0 && /SHAPE STRIPE \( [0-9]+ [0-9]+ \) VIA45_1_5_58_58/ \
		{ match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), point, " "); \
		  sub(/\( [0-9]+ [0-9]+ \)/, "( " point[1] " " point[2] + 200 " )"); moved = 1 } { print }' \
		build/fxs_group/final.def > $(MACRO_PADS_FAULT_DIR)/moved_pad.def
	@echo "M4.W.3 100.000 100.000 100.000 100.096" > $(MACRO_PADS_FAULT_DIR)/stray_marker.txt
	@if $(call macro_pads,$(MACRO_PADS_FAULT_DIR)/moved_pad.def,$(MACRO_PADS_FAULT_DIR)/stray_marker.txt) \
		> $(MACRO_PADS_FAULT_DIR)/moved_pad.log 2>&1; then \
		echo "macro-pads passed a pad moved off its pin"; false; \
	elif ! grep -q "lies inside no" $(MACRO_PADS_FAULT_DIR)/moved_pad.log; then \
		cat $(MACRO_PADS_FAULT_DIR)/moved_pad.log; echo "macro-pads failed the moved pad for another reason"; false; \
	elif $(call macro_pads,build/fxs_group/final.def,$(MACRO_PADS_FAULT_DIR)/stray_marker.txt) \
		> $(MACRO_PADS_FAULT_DIR)/stray_marker.log 2>&1; then \
		echo "macro-pads passed a marker away from every pad"; false; \
	elif ! grep -q "not on a pad" $(MACRO_PADS_FAULT_DIR)/stray_marker.log; then \
		cat $(MACRO_PADS_FAULT_DIR)/stray_marker.log; echo "macro-pads failed the stray marker for another reason"; false; \
	else \
		grep -h "lies inside no\|not on a pad" $(MACRO_PADS_FAULT_DIR)/*.log; \
		echo "macro-pads failed the moved pad and the stray marker, as it must"; \
	fi
