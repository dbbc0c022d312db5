# layout of both levels: floorplan, scan, power grid and placement

.PHONY: flow flow-group flow-top floorplan-check floorplan-check-fault pictures views-group

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
GROUP_VIEW_DIR := build/fxs_group/views
GROUP_CORNERS := slow typical fast
GROUP_VIEWS := $(GROUP_VIEW_DIR)/fxs_group.lef $(foreach corner,$(GROUP_CORNERS),$(GROUP_VIEW_DIR)/fxs_group_$(corner).lib)

flow: flow-group flow-top
flow-group: build/fxs_group/6_detail_place.odb build/fxs_group/placed.png $(GROUP_VIEWS)
flow-top: build/fxs_top/6_detail_place.odb build/fxs_top/placed.png
pictures: build/fxs_group/placed.png build/fxs_top/placed.png
views-group: $(GROUP_VIEWS)

# what equivalence and the early sign-off take from the flow
LAST_NETLIST_fxs_group := build/fxs_group/6_detail_place.v
LAST_NETLIST_fxs_top := build/fxs_top/6_detail_place.v
EARLY_INPUT_fxs_group := build/fxs_group/6_detail_place.def
EARLY_INPUT_fxs_top := build/fxs_top/6_detail_place.def

flow_log = build/$(1)/logs/$(2).log

# a stage of a level: $(1) level, $(2) stage, $(3) script, $(4) step, $(5) inputs
define flow_stage
build/$(1)/$(2).stamp: FORCE flow/$(1)/$(3) flow/$(1)/setup.tcl $(FLOW_LIBRARY) $(5)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --text "$$(TOOL_VERSIONS) $(4)"

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@mkdir -p build/$(1)/logs
	FLOW_THREADS=$$(THREADS) FLOW_STEP=$(4) $$(PLACE_ROUTE) flow/$(1)/$(3) > $(call flow_log,$(1),$(2)) 2>&1 \
		|| { tail -n 30 $(call flow_log,$(1),$(2)); false; }

build/$(1)/$(2).def: build/$(1)/$(2).odb
endef

# the top is placed on the partition's abstract and slow timing view
group_sdc := $(GROUP_SDC)
top_sdc := $(TOP_SDC) $(GROUP_VIEW_DIR)/fxs_group.lef $(GROUP_VIEW_DIR)/fxs_group_slow.lib

$(eval $(call flow_stage,fxs_group,1_floorplan,floorplan.tcl,,build/fxs_group/synth.v))
$(eval $(call flow_stage,fxs_group,2_scan_swap,scan.tcl,swap,build/fxs_group/1_floorplan.odb))
$(eval $(call flow_stage,fxs_group,3_pdn,pdn.tcl,,build/fxs_group/2_scan_swap.odb))
$(eval $(call flow_stage,fxs_group,4_global_place,place.tcl,global,build/fxs_group/3_pdn.odb $(group_sdc)))
$(eval $(call flow_stage,fxs_group,5_scan_stitch,scan.tcl,stitch,build/fxs_group/4_global_place.odb $(group_sdc)))
$(eval $(call flow_stage,fxs_group,6_detail_place,place.tcl,detail,build/fxs_group/5_scan_stitch.odb $(group_sdc)))

$(eval $(call flow_stage,fxs_top,1_floorplan,floorplan.tcl,,build/fxs_top/synth.v $(top_sdc)))
$(eval $(call flow_stage,fxs_top,2_scan_swap,scan.tcl,swap,build/fxs_top/1_floorplan.odb))
$(eval $(call flow_stage,fxs_top,3_pdn,pdn.tcl,,build/fxs_top/2_scan_swap.odb))
$(eval $(call flow_stage,fxs_top,4_global_place,place.tcl,global,build/fxs_top/3_pdn.odb $(top_sdc)))
$(eval $(call flow_stage,fxs_top,5_scan_stitch,scan.tcl,stitch,build/fxs_top/4_global_place.odb $(top_sdc)))
$(eval $(call flow_stage,fxs_top,6_detail_place,place.tcl,detail,build/fxs_top/5_scan_stitch.odb $(top_sdc)))

build/fxs_group/6_detail_place.v: build/fxs_group/6_detail_place.odb
build/fxs_top/6_detail_place.v: build/fxs_top/6_detail_place.odb

# partition views, one session for each corner
build/fxs_group/views.stamp: FORCE flow/fxs_group/abstract.tcl flow/fxs_group/setup.tcl $(FLOW_LIBRARY) \
		build/fxs_group/6_detail_place.odb $(GROUP_SDC)
	@$(STAMP) $@ $(filter-out FORCE,$^) --text "$(TOOL_VERSIONS)"

$(GROUP_VIEW_DIR)/fxs_group_%.lib: build/fxs_group/views.stamp
	@mkdir -p $(@D) build/fxs_group/logs
	FLOW_THREADS=$(THREADS) FLOW_CORNER=$* $(PLACE_ROUTE) flow/fxs_group/abstract.tcl \
		> build/fxs_group/logs/views_$*.log 2>&1 || { tail -n 30 build/fxs_group/logs/views_$*.log; false; }

$(GROUP_VIEW_DIR)/fxs_group.lef: $(GROUP_VIEW_DIR)/fxs_group_slow.lib

# pictures of the placed levels, drawn by OpenROAD from the DEF
build/%/placed.png: build/%/6_detail_place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* openroad -no_splash -exit flow/lib/picture.tcl \
		> build/$*/logs/picture.log 2>&1 || { tail -n 30 build/$*/logs/picture.log; false; }
	test -s $@

build/fxs_top/placed.png: $(GROUP_VIEW_DIR)/fxs_group.lef

# floorplan and scan targets of the placed levels
floorplan_check = python3 tests/cases/floorplan_check.py $(1) --floorplan build/$(1)/1_floorplan.def \
	--placed $(2) --setup flow/$(1)/setup.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(3)

floorplan-check: build/fxs_group/6_detail_place.def build/fxs_top/6_detail_place.def $(GROUP_VIEWS)
	$(call floorplan_check,fxs_group,build/fxs_group/6_detail_place.def,$(REGFILE_LEF))
	$(call floorplan_check,fxs_top,build/fxs_top/6_detail_place.def,$(RAM_LEF) $(GROUP_VIEW_DIR)/fxs_group.lef)

# the same check on a copy of the placed partition with one bank turned, which must fail
floorplan-check-fault: build/fxs_group/6_detail_place.def
	@mkdir -p build/fxs_group/fault
	python3 tests/cases/turn_macro.py $< build/fxs_group/fault/6_detail_place.def
	if $(call floorplan_check,fxs_group,build/fxs_group/fault/6_detail_place.def,$(REGFILE_LEF)); then \
		echo "the floorplan check passed a turned bank"; false; \
	else \
		echo "the floorplan check failed the turned bank, as it must"; \
	fi

# the README's picture: the placed top, scaled down (ImageMagick)
.PHONY: doc-picture
doc-picture: build/fxs_top/placed.png
	convert $< -resize 560x560 -strip doc/layout.png
