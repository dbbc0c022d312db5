# layout of both levels: floorplan, scan, power grid and placement

.PHONY: flow flow-group flow-top floorplan-check floorplan-check-fault pictures views-group

FLOW_LIBRARY := flow/lib/common.tcl flow/lib/picture.tcl flow/lib/scan.tcl
ROUTE_LIBRARY := flow/lib/route.tcl $(PLACE_ROUTE_HOOKS)
GROUP_VIEW_DIR := build/fxs_group/views
GROUP_CORNERS := slow typical fast
GROUP_VIEWS := $(GROUP_VIEW_DIR)/fxs_group.lef $(foreach corner,$(GROUP_CORNERS),$(GROUP_VIEW_DIR)/fxs_group_$(corner).lib)

flow: flow-group flow-top
flow-group: build/fxs_group/final.odb build/fxs_group/placed.png $(GROUP_VIEWS)
flow-top: build/fxs_top/final.odb build/fxs_top/placed.png
pictures: build/fxs_group/placed.png build/fxs_top/placed.png build/fxs_group/routed.png build/fxs_top/routed.png
views-group: $(GROUP_VIEWS)

# what equivalence and the early sign-off take from the flow
LAST_NETLIST_fxs_group := build/fxs_group/final.v
LAST_NETLIST_fxs_top := build/fxs_top/final.v
EARLY_INPUT_fxs_group := build/fxs_group/final.def
EARLY_INPUT_fxs_top := build/fxs_top/final.def

flow_log = build/$(1)/logs/$(2).log

# the timer's warnings for a constraint whose object list is empty
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

# a stage of a level: $(1) level, $(2) stage, $(3) script, $(4) step, $(5) inputs
define flow_stage
build/$(1)/$(2).stamp: FORCE flow/$(1)/$(3) flow/$(1)/setup.tcl $(FLOW_LIBRARY) $(5)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --text "$$(TOOL_VERSIONS) $(4)"

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@mkdir -p build/$(1)/logs
	FLOW_THREADS=$$(THREADS) FLOW_STEP=$(4) $$(PLACE_ROUTE) flow/$(1)/$(3) > $(call flow_log,$(1),$(2)) 2>&1 \
		|| { tail -n 30 $(call flow_log,$(1),$(2)); false; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(call flow_log,$(1),$(2)) \
		|| { echo "a constraint of $(1) matches nothing"; rm -f $$@; false; }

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
$(eval $(call flow_stage,fxs_group,7_clock,clock.tcl,,build/fxs_group/6_detail_place.odb $(group_sdc) $(ROUTE_LIBRARY)))
$(eval $(call flow_stage,fxs_group,8_route,route.tcl,,build/fxs_group/7_clock.odb $(group_sdc) $(ROUTE_LIBRARY)))
$(eval $(call flow_stage,fxs_group,final,final.tcl,,build/fxs_group/8_route.odb $(group_sdc) $(ROUTE_LIBRARY)))

$(eval $(call flow_stage,fxs_top,1_floorplan,floorplan.tcl,,build/fxs_top/synth.v $(top_sdc)))
$(eval $(call flow_stage,fxs_top,2_scan_swap,scan.tcl,swap,build/fxs_top/1_floorplan.odb))
$(eval $(call flow_stage,fxs_top,3_pdn,pdn.tcl,,build/fxs_top/2_scan_swap.odb))
$(eval $(call flow_stage,fxs_top,4_global_place,place.tcl,global,build/fxs_top/3_pdn.odb $(top_sdc)))
$(eval $(call flow_stage,fxs_top,5_scan_stitch,scan.tcl,stitch,build/fxs_top/4_global_place.odb $(top_sdc)))
$(eval $(call flow_stage,fxs_top,6_detail_place,place.tcl,detail,build/fxs_top/5_scan_stitch.odb flow/fxs_top/ports.tcl $(top_sdc)))
$(eval $(call flow_stage,fxs_top,7_clock,clock.tcl,,build/fxs_top/6_detail_place.odb flow/fxs_top/htree.tcl flow/fxs_top/taps.tcl $(top_sdc) $(GROUP_VIEWS) $(ROUTE_LIBRARY)))
$(eval $(call flow_stage,fxs_top,8_route,route.tcl,,build/fxs_top/7_clock.odb $(top_sdc) $(GROUP_VIEWS) $(ROUTE_LIBRARY)))
$(eval $(call flow_stage,fxs_top,9_eco,eco.tcl,,build/fxs_top/8_route.odb flow/lib/eco.tcl $(top_sdc) $(GROUP_VIEWS) $(ROUTE_LIBRARY)))
$(eval $(call flow_stage,fxs_top,final,final.tcl,,build/fxs_top/9_eco.odb flow/fxs_top/taps.tcl scripts/gds_dedupe.py $(top_sdc) $(GROUP_VIEWS) build/fxs_group/final.gds $(ROUTE_LIBRARY)))

build/fxs_group/6_detail_place.v: build/fxs_group/6_detail_place.odb
build/fxs_top/6_detail_place.v: build/fxs_top/6_detail_place.odb
build/fxs_group/final.v build/fxs_group/final.spef build/fxs_group/final.gds build/fxs_group/final.sdc: build/fxs_group/final.odb
build/fxs_top/final.v build/fxs_top/final.spef build/fxs_top/final.gds build/fxs_top/final.sdc \
		build/fxs_top/clock_reference.txt: build/fxs_top/final.odb

# partition views, one session for each corner
build/fxs_group/views.stamp: FORCE flow/fxs_group/abstract.tcl flow/fxs_group/setup.tcl $(FLOW_LIBRARY) \
		build/fxs_group/final.odb $(GROUP_SDC)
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

# pictures of the finished levels, drawn by KLayout from the GDS
build/%/routed.png: build/%/final.gds scripts/layout_picture.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ -rd size=1600 \
		-r scripts/layout_picture.py > build/$*/logs/routed_picture.log 2>&1 \
		|| { tail -n 30 build/$*/logs/routed_picture.log; false; }
	test -s $@

# the README's picture is drawn by make doc-floorplan (mk/pictures.mk)
.PHONY: doc-picture
doc-picture: doc-floorplan

# the top grid's static drop, to rank grids before a sign-off run (flow/fxs_top/ir_probe.tcl,
# in openroad). the partitions draw what their own sign-off run measured (signoff9), the
# pacing memories the specification's estimate and the top's cells the rest of signoff11's
# 558.1 mW. IR_PROBE_ODB reads sign-off's own copy of a layout in place of the DEF.
# ir-path splits a sign-off run's drop by layer along its worst path, with the probe's
# resistances (scripts/ir_path.py)
IR_PROBE_STAGE ?= final
IR_PROBE_ODB ?=
IR_PROBE_GROUP_W ?= 0.1308
IR_PROBE_RAM_W ?= 0.0024
IR_PROBE_CELLS_W ?= 0.0301
IR_PROBE_OUT ?= build/fxs_top/ir_probe
IR_PATH_RUN ?= build/signoff/fxs_top
.PHONY: ir-probe ir-path
ir-probe: $(if $(IR_PROBE_ODB),$(IR_PROBE_ODB),build/fxs_top/$(IR_PROBE_STAGE).def)
	@mkdir -p build/fxs_top/logs $(IR_PROBE_OUT)
	IR_PROBE_STAGE=$(IR_PROBE_STAGE) IR_PROBE_ODB=$(IR_PROBE_ODB) IR_PROBE_GROUP_W=$(IR_PROBE_GROUP_W) \
		IR_PROBE_RAM_W=$(IR_PROBE_RAM_W) IR_PROBE_CELLS_W=$(IR_PROBE_CELLS_W) IR_PROBE_OUT=$(IR_PROBE_OUT) \
		openroad -no_init -no_splash -threads 1 -exit flow/fxs_top/ir_probe.tcl \
		> $(IR_PROBE_OUT)/probe.log 2>&1 || { tail -n 30 $(IR_PROBE_OUT)/probe.log; false; }
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(IR_PROBE_OUT)/probe.log \
		| tee $(IR_PROBE_OUT)/summary.txt
	test $$(grep -c "Worstcase IR drop" $(IR_PROBE_OUT)/summary.txt) -eq 2
ir-path:
	for net in VDD VSS; do \
		python3 scripts/ir_path.py $(IR_PATH_RUN)/ir/$$net.current.csv $(IR_PROBE_OUT)/$$net.sp \
			--report $(IR_PATH_RUN)/report.json | tee $(IR_PROBE_OUT)/$$net.path.txt || exit 1; \
	done
