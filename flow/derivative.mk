# Four-lane derivative garble_resolver_4lane: the function of release 1.2 with LANE_COUNT at 4 and
# its own outline. Its source is a copy of the tree in build/lane4/src with both ECO patches and the
# derivative's own changes applied; the three-lane releases are built from the tree as it stands.
LANE4_DIR = build/lane4
LANE4_SOURCE = $(LANE4_DIR)/src
LANE4_SYNTH = $(LANE4_DIR)/synth
LANE4_FLOW = $(LANE4_DIR)/flow
LANE4_RTL_CHANGES = eco/amp_mismatch.patch eco/release_id.patch derivative/lanes.patch
LANE4_CHANGES = $(LANE4_RTL_CHANGES) derivative/bench.patch
LANE4_SETTINGS = flow/settings_4lane.tcl
LANE4_CONFIG = signoff/garble_resolver_4lane.toml
LANE4_NETLIST = $(LANE4_SYNTH)/$(DESIGN).v
LANE4_PDN = flow/pdn.tcl
LANE4_ENV = FLOW_BUILD=$(LANE4_FLOW) NETLIST=$(LANE4_NETLIST) FLOW_SETTINGS=$(LANE4_SETTINGS)

.PHONY: lane4_source lane4_model_test lane4_bench lane4_units lane4_latency_rtl lane4_synth lane4_plan lane4_place \
	lane4_check_floorplan lane4_check_spares lane4_check_spares_test lane4_route lane4_finish lane4_gds lane4_function

# source copy, with the model's cases generated again at four lanes; it is made again when a file
# that the model, the benches, the own checks or synthesis read changes, and not for layout scripts
LANE4_TREE_FILES := $(shell git ls-files rtl model tb tests tools scripts constraints design.json 2>/dev/null)
$(LANE4_DIR)/source.sum: $(LANE4_TREE_FILES) $(LANE4_CHANGES) scripts/eco_design.py FORCE
	$(content_stamp)

# The copy is made afresh beside the old one and then synchronized by content, so a file whose
# content is unchanged is never rewritten, and a bench that reads the copy while make runs again
# sees each file either old or new. Outputs that runs leave in the copy stay.
LANE4_STAGING = $(LANE4_DIR)/src.new
$(LANE4_DIR)/design.json: $(LANE4_DIR)/source.sum
	rm -rf $(LANE4_STAGING)
	mkdir -p $(LANE4_STAGING) $(LANE4_SOURCE)
	git ls-files | grep -v -e '^doc/' -e '^runs/' -e '^eco/' -e '^derivative/' | tar -c -T - | tar -x -C $(LANE4_STAGING)
	for change in $(LANE4_CHANGES); do patch -d $(LANE4_STAGING) -p1 --no-backup-if-mismatch < $$change || exit 1; done
	cd $(LANE4_STAGING)/model && python3 gen_cases.py > ../../cases.log 2>&1
	python3 scripts/eco_design.py $(LANE4_STAGING)/design.json $(LANE4_SOURCE) $@.new
	rm -rf $(LANE4_STAGING)/model/__pycache__
	rsync --recursive --links --perms --checksum --delete --itemize-changes \
		--exclude=/build/ --exclude=__pycache__ --exclude=.pytest_cache \
		$(LANE4_STAGING)/ $(LANE4_SOURCE)/ > $(LANE4_DIR)/source_sync.log
	rm -rf $(LANE4_STAGING)
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
	@echo "source copy: $$(grep -c '^>f' $(LANE4_DIR)/source_sync.log || true) files written, $$(grep -c '^\*deleting' $(LANE4_DIR)/source_sync.log || true) deleted"

lane4_source: $(LANE4_DIR)/design.json

lane4_model_test: $(LANE4_DIR)/design.json
	cd $(LANE4_SOURCE)/model && $(MODEL_PYTHON) -m pytest -q

lane4_bench: $(LANE4_DIR)/design.json
	cd $(LANE4_SOURCE) && tb/run_bench.sh

lane4_units: $(LANE4_DIR)/design.json
	cd $(LANE4_SOURCE) && tests/unit/run_cluster_engine.sh && tests/unit/run_rest_units.sh

# decision latency on the copy's RTL and workload, and a bound below it that must fail
lane4_latency_rtl: $(LANE4_DIR)/design.json
	cd $(LANE4_SOURCE) && scripts/check_latency.sh rtl && scripts/check_latency.sh self-test

# synthesis of the copy
$(LANE4_SYNTH)/synth.sum: design.json $(RTL_FILES) $(LANE4_RTL_CHANGES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(content_stamp)

$(LANE4_NETLIST): $(LANE4_SYNTH)/synth.sum | $(LANE4_DIR)/design.json
	rm -f $@
	cd $(LANE4_SOURCE) && $(SYNTHESIS) $(abspath $(LANE4_SYNTH)) constraints/func.sdc $(DESIGN) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		> $(abspath $(LANE4_SYNTH))/synth.log 2>&1

lane4_synth: $(LANE4_NETLIST)

# floorplan plan
LANE4_PLAN = $(LANE4_FLOW)/plan
LANE4_PLAN_FILES = $(LANE4_PLAN)/floorplan.tsv $(LANE4_PLAN)/macros.tsv $(LANE4_PLAN)/pins.tsv $(LANE4_PLAN)/regions.tsv

$(LANE4_FLOW)/plan.sum: scripts/floorplan_plan.py $(LANE4_SETTINGS) \
		$(LANE4_SYNTH)/synth.sum FORCE
	$(content_stamp)

$(LANE4_PLAN_FILES) &: $(LANE4_FLOW)/plan.sum | $(LANE4_NETLIST)
	@mkdir -p $(LANE4_FLOW)/logs
	$(RUN_TIMED) python3 scripts/floorplan_plan.py --netlist $(LANE4_NETLIST) --settings $(LANE4_SETTINGS) \
		--out $(LANE4_PLAN) > $(LANE4_FLOW)/logs/plan.log 2>&1

lane4_plan: $(LANE4_PLAN_FILES)

# layout stages, each from the database of the one before
LANE4_COMMON = $(FLOW_COMMON) $(LANE4_SETTINGS)

$(LANE4_FLOW)/floorplan.sum: flow/floorplan.tcl flow/plan.tcl $(LANE4_PLAN)/floorplan.tsv $(LANE4_COMMON) $(LANE4_SYNTH)/synth.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/macros.sum: flow/macros.tcl flow/plan.tcl $(LANE4_PLAN)/macros.tsv $(LANE4_COMMON) $(LANE4_FLOW)/floorplan.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/pins.sum: flow/pins.tcl flow/plan.tcl $(LANE4_PLAN)/pins.tsv $(LANE4_COMMON) $(LANE4_FLOW)/macros.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/scan.sum: flow/scan_swap.tcl $(LANE4_COMMON) $(LANE4_FLOW)/pins.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/pdn.sum: $(LANE4_PDN) $(LANE4_COMMON) $(LANE4_FLOW)/scan.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/global_place.sum: flow/global_place.tcl flow/scan_stitch.tcl flow/channel_cells.tcl flow/reset_trees.tcl $(LANE4_COMMON) $(LANE4_FLOW)/pdn.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/repair.sum: flow/repair.tcl flow/channel_cells.tcl flow/memory_ties.tcl $(LANE4_COMMON) $(LANE4_FLOW)/global_place.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/detail_place.sum: flow/detail_place.tcl flow/regions.tcl flow/plan.tcl $(LANE4_PLAN)/regions.tsv flow/channel_cells.tcl \
		flow/reset_repeaters.tcl flow/reset_trees.tcl flow/spare_cells.tcl $(LANE4_COMMON) $(LANE4_FLOW)/repair.sum FORCE
	$(content_stamp)

$(LANE4_FLOW)/floorplan.odb: $(LANE4_FLOW)/floorplan.sum | $(LANE4_NETLIST)
$(LANE4_FLOW)/macros.odb: $(LANE4_FLOW)/macros.sum | $(LANE4_FLOW)/floorplan.odb
$(LANE4_FLOW)/pins.odb: $(LANE4_FLOW)/pins.sum | $(LANE4_FLOW)/macros.odb
$(LANE4_FLOW)/scan.odb: $(LANE4_FLOW)/scan.sum | $(LANE4_FLOW)/pins.odb
$(LANE4_FLOW)/pdn.odb: $(LANE4_FLOW)/pdn.sum | $(LANE4_FLOW)/scan.odb
$(LANE4_FLOW)/global_place.odb: $(LANE4_FLOW)/global_place.sum | $(LANE4_FLOW)/pdn.odb
$(LANE4_FLOW)/repair.odb: $(LANE4_FLOW)/repair.sum | $(LANE4_FLOW)/global_place.odb
$(LANE4_FLOW)/detail_place.odb: $(LANE4_FLOW)/detail_place.sum | $(LANE4_FLOW)/repair.odb

LANE4_SCRIPT_scan = flow/scan_swap.tcl
LANE4_SCRIPT_pdn = $(LANE4_PDN)
LANE4_SCRIPT_final = flow/finish.tcl
$(LANE4_FLOW)/%.odb:
	@mkdir -p $(LANE4_FLOW)/logs $(LANE4_FLOW)/reports
	rm -f $@
	$(LANE4_ENV) $(LAYOUT) $(or $(LANE4_SCRIPT_$*),flow/$*.tcl) > $(LANE4_FLOW)/logs/$*.log 2>&1

lane4_place: $(LANE4_FLOW)/detail_place.odb

lane4_check_floorplan: lane4_place
	python3 scripts/check_floorplan.py $(LANE4_FLOW)/placed.def --settings $(LANE4_SETTINGS)

# spare cells that a metal-only change can free one input at a time, and the check's own test
lane4_check_spares: lane4_place
	python3 scripts/check_spares.py $(LANE4_FLOW)/placed.def

lane4_check_spares_test: lane4_place
	tests/spares/run.sh $(LANE4_FLOW)/placed.def

# clock tree, routing and the final database
$(LANE4_FLOW)/cts.sum: flow/cts.tcl flow/channel_cells.tcl $(TREE_COMMON) $(LANE4_COMMON) $(LANE4_FLOW)/detail_place.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/global_route.sum: flow/global_route.tcl $(TREE_COMMON) $(LANE4_COMMON) $(LANE4_FLOW)/cts.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/detail_route.sum: flow/detail_route.tcl tools/route_finish.tcl $(TREE_COMMON) $(LANE4_COMMON) $(LANE4_FLOW)/global_route.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/eco.sum: flow/eco.tcl tools/routed_repair.tcl tools/route_finish.tcl $(TREE_COMMON) $(LANE4_COMMON) $(LANE4_FLOW)/detail_route.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/final.sum: flow/finish.tcl tools/route_check.tcl $(TREE_COMMON) $(LANE4_COMMON) $(LANE4_FLOW)/eco.sum FORCE
	$(content_stamp)

$(LANE4_FLOW)/cts.odb: $(LANE4_FLOW)/cts.sum | $(LANE4_FLOW)/detail_place.odb
$(LANE4_FLOW)/global_route.odb: $(LANE4_FLOW)/global_route.sum | $(LANE4_FLOW)/cts.odb
	@mkdir -p $(LANE4_FLOW)/logs $(LANE4_FLOW)/reports
	rm -f $@ $(LANE4_FLOW)/reports/congestion.rpt
	$(LANE4_ENV) $(LAYOUT) flow/global_route.tcl > $(LANE4_FLOW)/logs/global_route.log 2>&1
$(LANE4_FLOW)/detail_route.odb: $(LANE4_FLOW)/detail_route.sum | $(LANE4_FLOW)/global_route.odb
$(LANE4_FLOW)/eco.odb: $(LANE4_FLOW)/eco.sum | $(LANE4_FLOW)/detail_route.odb
$(LANE4_FLOW)/final.odb: $(LANE4_FLOW)/final.sum | $(LANE4_FLOW)/eco.odb

lane4_route: $(LANE4_FLOW)/detail_route.odb

lane4_finish: $(LANE4_FLOW)/final.odb

$(LANE4_FLOW)/final.v $(LANE4_FLOW)/final.def $(LANE4_FLOW)/final_slow.spef $(LANE4_FLOW)/final_fast.spef: $(LANE4_FLOW)/final.odb ;

$(LANE4_FLOW)/gds.sum: flow/merge_gds.py $(LANE4_FLOW)/final.sum FORCE
	$(content_stamp)

$(LANE4_FLOW)/final.gds: $(LANE4_FLOW)/gds.sum | $(LANE4_FLOW)/final.odb
	rm -f $@
	$(GDS_MERGE) flow/merge_gds.py $(LANE4_FLOW)/final.def $@ > $(LANE4_FLOW)/logs/gds.log 2>&1

lane4_gds: $(LANE4_FLOW)/final.gds

# sign-off groups that need only the sources
lane4_function: $(LANE4_DIR)/design.json
	signoff run $(LANE4_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lane4_function

# supply drop at the typical corner, and the feed points that sign-off reads
$(LANE4_FLOW)/ir_drop.sum: flow/ir_drop.tcl $(LANE4_COMMON) $(LANE4_FLOW)/final.sum FORCE
	$(content_stamp)

$(LANE4_FLOW)/reports/ir_drop.rpt: $(LANE4_FLOW)/ir_drop.sum | $(LANE4_FLOW)/final.odb
	rm -f $@
	$(LANE4_ENV) $(LAYOUT) flow/ir_drop.tcl > $(LANE4_FLOW)/logs/ir_drop.log 2>&1

LANE4_POWER_SOURCES = signoff/power_sources_4lane.toml
LANE4_POWER_HEADER = \# generated by flow/ir_drop.tcl with make lane4_power_sources: feed points where the chip TopMetal2 straps cross the TopMetal1 pins of the four-lane derivative
.PHONY: lane4_ir_drop lane4_power_sources lane4_power_sources_current
lane4_ir_drop: $(LANE4_FLOW)/reports/ir_drop.rpt

lane4_power_sources: $(LANE4_FLOW)/reports/ir_drop.rpt
	{ echo '$(LANE4_POWER_HEADER)'; cat $(LANE4_FLOW)/reports/power_sources.toml; } > $(LANE4_POWER_SOURCES)

lane4_power_sources_current: $(LANE4_FLOW)/reports/ir_drop.rpt
	{ echo '$(LANE4_POWER_HEADER)'; cat $(LANE4_FLOW)/reports/power_sources.toml; } | cmp -s - $(LANE4_POWER_SOURCES) \
		|| { echo "$(LANE4_POWER_SOURCES) differs from the grid just built: run make lane4_power_sources"; exit 1; }

# worst slack of each lane stage, placed, after the tree and routed
.PHONY: lane4_stage_balance lane4_stage_balance_tree lane4_stage_balance_routed
lane4_stage_balance: $(LANE4_FLOW)/detail_place.odb
	STAGE_DB=detail_place STAGE_PARASITICS=placement $(LANE4_ENV) $(LAYOUT) flow/stages.tcl > $(LANE4_FLOW)/logs/stages.log 2>&1
	python3 scripts/check_stage_balance.py $(LANE4_FLOW)/reports/detail_place_stages.rpt

lane4_stage_balance_tree: $(LANE4_FLOW)/cts.odb
	STAGE_DB=cts STAGE_PARASITICS=placement $(LANE4_ENV) $(LAYOUT) flow/stages.tcl > $(LANE4_FLOW)/logs/stages_tree.log 2>&1
	python3 scripts/check_stage_balance.py $(LANE4_FLOW)/reports/cts_stages.rpt

lane4_stage_balance_routed: $(LANE4_FLOW)/final.odb
	STAGE_DB=final STAGE_PARASITICS=$(LANE4_FLOW)/final_slow.spef $(LANE4_ENV) $(LAYOUT) flow/stages.tcl > $(LANE4_FLOW)/logs/stages_final.log 2>&1
	python3 scripts/check_stage_balance.py $(LANE4_FLOW)/reports/final_stages.rpt --pending signoff/pending --key garble_resolver_4lane:stage_balance_routed

# longest string of buffers between a unit's reset repeater and a reset pin, routed, against the
# levels that a tree of fanout 8 needs for the repeater's pins, plus one, with every pin within
# the repeater spacing that the specification derives (Resets of the four-lane derivative)
.PHONY: lane4_reset_trees lane4_reset_spacing
LANE4_RESET_SPACING = 2500
lane4_reset_trees: $(LANE4_FLOW)/final.odb
	REPORT_DB=final $(LANE4_ENV) $(LAYOUT) flow/reset_report.tcl > $(LANE4_FLOW)/logs/reset_trees.log 2>&1
	python3 scripts/check_reset_trees.py $(LANE4_FLOW)/reports/reset_trees_final.rpt --spacing $(LANE4_RESET_SPACING) \
		--pending signoff/pending

# the longest wire that each tree buffer drives within the slow corner's slew limit
lane4_reset_spacing: $(LANE4_FLOW)/detail_place.odb
	$(LANE4_ENV) $(LAYOUT) flow/reset_spacing.tcl > $(LANE4_FLOW)/logs/reset_spacing.log 2>&1
	cat $(LANE4_FLOW)/reports/reset_spacing.rpt

# One look of the repair's crosstalk estimate at each stage's database, and the reset tree nets
# that it names. LANE4_CROSSTALK_ARGS may hold --clean STAGE, which fails a look at that stage
# that names any net.
.PHONY: lane4_reset_crosstalk
LANE4_CROSSTALK_STAGES = detail_place cts global_route final
lane4_reset_crosstalk: $(LANE4_FLOW)/final.odb
	for stage in $(LANE4_CROSSTALK_STAGES); do \
		CROSSTALK_STAGE=$$stage $(LANE4_ENV) $(LAYOUT) tools/reset_crosstalk.tcl \
			> $(LANE4_FLOW)/logs/crosstalk_$$stage.log 2>&1 || exit 1; \
	done
	python3 tools/reset_crosstalk.py $(LANE4_CROSSTALK_STAGES:%=$(LANE4_FLOW)/logs/crosstalk_%.log) $(LANE4_CROSSTALK_ARGS)

# every net over the estimate's threshold at each stage, where a look names only the worst
.PHONY: lane4_reset_crosstalk_list
lane4_reset_crosstalk_list: $(LANE4_FLOW)/final.odb
	for stage in $(LANE4_CROSSTALK_STAGES); do \
		CROSSTALK_STAGE=$$stage $(LANE4_ENV) $(LAYOUT) tools/reset_crosstalk_list.tcl \
			> $(LANE4_FLOW)/logs/crosstalk_list_$$stage.log 2>&1 || exit 1; \
		grep -h '^crosstalk ' $(LANE4_FLOW)/logs/crosstalk_list_$$stage.log; \
		grep -q '^crosstalk list at' $(LANE4_FLOW)/logs/crosstalk_list_$$stage.log || exit 1; \
	done

# the count passes the release 2.0 excerpts and fails a log without the look's closing line
.PHONY: lane4_reset_crosstalk_test
lane4_reset_crosstalk_test:
	tools/reset_crosstalk_test.sh

# the check refuses a deep tree, a pin beyond one buffer's reach, an unread line and an empty report
.PHONY: lane4_reset_trees_test
lane4_reset_trees_test:
	tests/reset_trees/run.sh

# pictures: placement by unit, the global route's use of each gcell, and the routed layout
.PHONY: lane4_pictures
# PICTURE_RUN names the run on the pictures that can show it
LANE4_MEMORY_LEFS = $(foreach master,$(MEMORY_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef)
$(LANE4_FLOW)/reports/placed_units.png: $(LANE4_FLOW)/detail_place.odb scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $(LANE4_FLOW)/placed.def $@ --width 1400 \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(foreach master,$(MEMORY_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef --memory $(master)) \
		--mark 'spare cells=^spare_=000000' --mark 'lane 3=(u_cluster\.)?g_lane(_reset)?\\?\[3\\?\]=e377c2' \
		--legend --trace --cell-table $(LANE4_FLOW)/reports/placed_units.tsv > $(LANE4_FLOW)/logs/units_picture.log 2>&1
	tail -n 1 $(LANE4_FLOW)/logs/units_picture.log

$(LANE4_FLOW)/reports/gcell_usage.tsv: $(LANE4_FLOW)/global_route.odb flow/gcell_usage.tcl
	rm -f $@
	$(LANE4_ENV) $(LAYOUT) flow/gcell_usage.tcl > $(LANE4_FLOW)/logs/gcell_usage.log 2>&1

$(LANE4_FLOW)/reports/congestion.png: $(LANE4_FLOW)/reports/gcell_usage.tsv scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py $< $(LANE4_FLOW)/placed.def $@ --width 1400 \
		$(if $(PICTURE_RUN),--title "run $(PICTURE_RUN)") $(LANE4_MEMORY_LEFS) > $(LANE4_FLOW)/logs/congestion_picture.log 2>&1

$(LANE4_FLOW)/reports/routed.png: $(LANE4_FLOW)/final.odb flow/picture.tcl
	PICTURE_DEF=$(LANE4_FLOW)/final.def PICTURE_PNG=$@ FLOW_SETTINGS=$(LANE4_SETTINGS) $(PICTURE) flow/picture.tcl \
		> $(LANE4_FLOW)/logs/routed_picture.log 2>&1

# the traced colours of a small DEF, and a DEF that cannot be read
.PHONY: lane4_picture_test
lane4_picture_test:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/placement_picture/run.sh

lane4_pictures: $(LANE4_FLOW)/reports/placed_units.png $(LANE4_FLOW)/reports/congestion.png $(LANE4_FLOW)/reports/routed.png

# the project's own checks, run in the source copy on the routed derivative
.PHONY: lane4_own_checks lane4_signoff
lane4_own_checks: $(LANE4_FLOW)/final.odb $(LANE4_DIR)/design.json
	mkdir -p $(LANE4_SOURCE)/build
	ln -sfn $(abspath $(LANE4_FLOW)) $(LANE4_SOURCE)/build/flow
	cd $(LANE4_SOURCE) && OWN_CHECK_SETTINGS=flow/settings_4lane.tcl scripts/run_own_checks.sh $(abspath $(LANE4_FLOW))

# the whole sign-off run of the derivative, both modes
lane4_signoff: $(LANE4_FLOW)/final.gds lane4_power_sources_current
	signoff run $(LANE4_CONFIG) --out build/signoff/garble_resolver_4lane

# pin order of the routed derivative, with the event bus held to one height a bit
.PHONY: lane4_pin_order
lane4_pin_order: $(LANE4_FLOW)/final.odb
	python3 scripts/pin_order.py $(LANE4_FLOW)/final.def -o $(LANE4_DIR)/pin_order.csv

# constraints and placement legality of the placed derivative
.PHONY: lane4_early
lane4_early: $(LANE4_FLOW)/detail_place.odb
	signoff run $(LANE4_CONFIG) --early $(LANE4_FLOW)/placed.def --out build/signoff/lane4_early

# hand-off views of the routed derivative by the three-lane block's rules, with its own settings,
# the source copy's constraints and its own committed pin order; the database and stream are made
# by the rules above
LANE4_HANDOFF_DIR = $(LANE4_DIR)/handoff
LANE4_HANDOFF = $(MAKE) FLOW_DIR=$(LANE4_FLOW) FLOW_SETTINGS=$(LANE4_SETTINGS) HANDOFF_SDC_DIR=$(LANE4_SOURCE)/constraints \
	HANDOFF_DIR=$(LANE4_HANDOFF_DIR) HANDOFF_CHECK_DIR=$(LANE4_HANDOFF_DIR)/check HANDOFF_CHECK_LOGS=$(LANE4_HANDOFF_DIR)/logs \
	PIN_ORDER_DOC=doc/pin_order_4lane.csv PIN_ORDER_TARGET=lane4_pin_order_doc \
	-o $(LANE4_FLOW)/final.sum -o $(LANE4_FLOW)/final.odb -o $(LANE4_FLOW)/final.def -o $(LANE4_FLOW)/gds.sum \
	-o $(LANE4_FLOW)/final.gds

.PHONY: lane4_handoff lane4_handoff_check lane4_pin_order_doc lane4_handoff_current
lane4_handoff: $(LANE4_FLOW)/final.gds $(LANE4_DIR)/design.json
	$(LANE4_HANDOFF) handoff

lane4_handoff_check: lane4_handoff
	$(LANE4_HANDOFF) handoff_check

lane4_pin_order_doc: $(LANE4_FLOW)/final.odb
	$(LANE4_HANDOFF) pin_order

lane4_handoff_current: $(LANE4_FLOW)/final.odb
	$(LANE4_HANDOFF) handoff_current
