DESIGN = garble_resolver
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_STAGES = floorplan macros pins scan pdn global_place repair detail_place

export FLOW_BUILD = $(FLOW_DIR)
export NETLIST

.PHONY: synth plan place $(FLOW_STAGES) check_floorplan check_floorplan_test FORCE
FORCE:

# Stamps hold a hash of their inputs' contents and are rewritten only when that hash changes,
# so a stage reruns on a changed input and never on a touched one.
define content_stamp
	@mkdir -p $(dir $@)
	@stamp="$$(sha256sum $(filter-out FORCE,$^) | sha256sum)" && \
		if [ "$$stamp" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$stamp" > $@; fi
endef

# synthesis
$(SYNTH_DIR)/synth.sum: design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/synth.sum
	rm -f $@
	$(SYNTHESIS) $(SYNTH_DIR) constraints/func.sdc $(DESIGN) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

synth: $(NETLIST)

# floorplan plan: outline, memory places, channels, pin places and region boxes, one file a stage,
# each record a line of tab-separated fields with its kind first
PLAN_DIR = $(FLOW_DIR)/plan
PLAN_FILES = $(PLAN_DIR)/floorplan.tsv $(PLAN_DIR)/macros.tsv $(PLAN_DIR)/pins.tsv $(PLAN_DIR)/regions.tsv

$(FLOW_DIR)/plan.sum: scripts/floorplan_plan.py flow/settings.tcl $(SYNTH_DIR)/synth.sum FORCE
	$(content_stamp)

$(PLAN_FILES) &: $(FLOW_DIR)/plan.sum | $(NETLIST)
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_TIMED) python3 scripts/floorplan_plan.py --netlist $(NETLIST) --settings flow/settings.tcl --out $(PLAN_DIR) \
		> $(FLOW_DIR)/logs/plan.log 2>&1

plan: $(PLAN_FILES)

# layout stages, each from the database of the one before
FLOW_COMMON = flow/open.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk

$(FLOW_DIR)/floorplan.sum: flow/floorplan.tcl flow/plan.tcl $(PLAN_DIR)/floorplan.tsv $(FLOW_COMMON) $(SYNTH_DIR)/synth.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/macros.sum: flow/macros.tcl flow/plan.tcl $(PLAN_DIR)/macros.tsv $(FLOW_COMMON) $(FLOW_DIR)/floorplan.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/pins.sum: flow/pins.tcl flow/plan.tcl $(PLAN_DIR)/pins.tsv $(FLOW_COMMON) $(FLOW_DIR)/macros.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/scan.sum: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/pins.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/pdn.sum: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/global_place.sum: flow/global_place.tcl flow/scan_stitch.tcl flow/channel_cells.tcl $(FLOW_COMMON) $(FLOW_DIR)/pdn.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/repair.sum: flow/repair.tcl flow/channel_cells.tcl flow/memory_ties.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_place.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/detail_place.sum: flow/detail_place.tcl flow/regions.tcl flow/plan.tcl $(PLAN_DIR)/regions.tsv flow/channel_cells.tcl $(FLOW_COMMON) $(FLOW_DIR)/repair.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum | $(NETLIST)
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/macros.sum | $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/pins.sum | $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum | $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum | $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sum | $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.sum | $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/detail_place.sum | $(FLOW_DIR)/repair.odb

STAGE_SCRIPT_scan = flow/scan_swap.tcl
$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	$(LAYOUT) $(or $(STAGE_SCRIPT_$*),flow/$*.tcl) > $(FLOW_DIR)/logs/$*.log 2>&1

$(FLOW_STAGES): %: $(FLOW_DIR)/%.odb

place: detail_place

# floorplan and scan targets of the placed design
check_floorplan: detail_place
	python3 scripts/check_floorplan.py $(FLOW_DIR)/placed.def --settings flow/settings.tcl

# the check refuses a placed DEF with a west pin moved to the east edge
check_floorplan_test: detail_place
	sh tests/check_floorplan_bad_pin.sh $(FLOW_DIR)/placed.def

# clock tree, routing and the final database
ROUTE_STAGES = cts global_route detail_route eco
TREE_COMMON = flow/tree_constraints.tcl flow/clock_lead.tcl flow/memory_hold.tcl

.PHONY: $(ROUTE_STAGES) route finish ir_drop gds pictures

$(FLOW_DIR)/cts.sum: flow/cts.tcl flow/channel_cells.tcl $(TREE_COMMON) $(FLOW_COMMON) $(FLOW_DIR)/detail_place.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/global_route.sum: flow/global_route.tcl $(TREE_COMMON) $(FLOW_COMMON) $(FLOW_DIR)/cts.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/detail_route.sum: flow/detail_route.tcl tools/route_finish.tcl $(TREE_COMMON) $(FLOW_COMMON) $(FLOW_DIR)/global_route.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/eco.sum: flow/eco.tcl tools/routed_repair.tcl tools/route_finish.tcl $(TREE_COMMON) $(FLOW_COMMON) $(FLOW_DIR)/detail_route.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/final.sum: flow/finish.tcl tools/route_check.tcl $(TREE_COMMON) $(FLOW_COMMON) $(FLOW_DIR)/eco.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum | $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.sum | $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/detail_route.sum | $(FLOW_DIR)/global_route.odb
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum | $(FLOW_DIR)/detail_route.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum | $(FLOW_DIR)/eco.odb

STAGE_SCRIPT_final = flow/finish.tcl

$(ROUTE_STAGES): %: $(FLOW_DIR)/%.odb

route: detail_route

finish: $(FLOW_DIR)/final.odb

# written by the finish stage with the database
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.odb ;

# supply drop at the typical corner, with the [power] sources for sign-off
$(FLOW_DIR)/ir_drop.sum: flow/ir_drop.tcl $(FLOW_COMMON) $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/reports/ir_drop.rpt: $(FLOW_DIR)/ir_drop.sum | $(FLOW_DIR)/final.odb
	rm -f $@
	$(LAYOUT) flow/ir_drop.tcl > $(FLOW_DIR)/logs/ir_drop.log 2>&1

ir_drop: $(FLOW_DIR)/reports/ir_drop.rpt

# layout with the cells' and memories' drawn views
$(FLOW_DIR)/gds.sum: flow/merge_gds.py $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sum | $(FLOW_DIR)/final.odb
	rm -f $@
	$(GDS_MERGE) flow/merge_gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1

gds: $(FLOW_DIR)/final.gds

# pictures of the placed and the routed design
$(FLOW_DIR)/placed_picture.sum: flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/detail_place.sum FORCE
	$(content_stamp)
$(FLOW_DIR)/routed_picture.sum: flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/placed_picture.sum | $(FLOW_DIR)/detail_place.odb
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/placed_picture.log 2>&1

$(FLOW_DIR)/reports/routed.png: $(FLOW_DIR)/routed_picture.sum | $(FLOW_DIR)/final.odb
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1

# placement with the memories and each unit's registers in their own colour
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MEMORY_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
$(FLOW_DIR)/units_picture.sum: scripts/placement_picture.py $(FLOW_DIR)/detail_place.sum FORCE
	$(content_stamp)

$(FLOW_DIR)/reports/placed_units.png: $(FLOW_DIR)/units_picture.sum | $(FLOW_DIR)/detail_place.odb
	$(PYTHON_EXE) scripts/placement_picture.py $(FLOW_DIR)/placed.def $@ --width 1400 \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(foreach master,$(MEMORY_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef --memory $(master)) \
		> $(FLOW_DIR)/logs/units_picture.log 2>&1

pictures: $(FLOW_DIR)/reports/placed.png $(FLOW_DIR)/reports/routed.png $(FLOW_DIR)/reports/placed_units.png

# Stage databases of this build against another build's (REFERENCE, a build folder), as DEF byte
# for byte. Only this build's stages are made; the reference is read and never written.
COMPARE_STAGES ?= floorplan macros pins
COMPARE_DIR = $(FLOW_DIR)/compare
.PHONY: compare_stages
compare_stages: $(COMPARE_STAGES)
	@test -n "$(REFERENCE)" || { echo "compare_stages needs REFERENCE, the build folder to compare with"; exit 1; }
	@mkdir -p $(COMPARE_DIR) $(FLOW_DIR)/logs
	@for stage in $(COMPARE_STAGES); do \
		test -f $(REFERENCE)/flow/$$stage.odb || { echo "no $$stage.odb in $(REFERENCE)/flow"; exit 1; }; \
		STAGE_ODB=$(FLOW_DIR)/$$stage.odb STAGE_DEF=$(COMPARE_DIR)/$$stage.def \
			$(LAYOUT) flow/stage_def.tcl > $(FLOW_DIR)/logs/compare_$$stage.log 2>&1 || exit 1; \
		STAGE_ODB=$(REFERENCE)/flow/$$stage.odb STAGE_DEF=$(COMPARE_DIR)/$${stage}_reference.def \
			$(LAYOUT) flow/stage_def.tcl > $(FLOW_DIR)/logs/compare_$${stage}_reference.log 2>&1 || exit 1; \
	done
	@status=0; for stage in $(COMPARE_STAGES); do \
		if cmp -s $(COMPARE_DIR)/$$stage.def $(COMPARE_DIR)/$${stage}_reference.def; then \
			echo "same     $$stage $$(sha256sum < $(COMPARE_DIR)/$$stage.def | cut -c1-16)"; \
		else \
			echo "differs  $$stage: $$(cmp $(COMPARE_DIR)/$$stage.def $(COMPARE_DIR)/$${stage}_reference.def | head -1)"; status=1; \
		fi; \
	done; exit $$status

# the comparison refuses a floorplan database against a macro database
.PHONY: compare_stages_test
compare_stages_test: macros
	sh tests/compare_stages/run.sh
