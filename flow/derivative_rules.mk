.PHONY: {level}_source {level}_model_test {level}_bench {level}_units {level}_latency_rtl {level}_synth {level}_plan {level}_place \
	{level}_check_floorplan {level}_check_spares {level}_route {level}_finish {level}_gds {level}_function

# source copy, with the model's cases generated again at four lanes; it is made again when a file
# that the model, the benches, the own checks or synthesis read changes, and not for layout scripts
{LEVEL}_TREE_FILES := $(shell git ls-files rtl model tb tests tools scripts constraints design.json 2>/dev/null)
$({LEVEL}_DIR)/source.sum: $({LEVEL}_TREE_FILES) $({LEVEL}_CHANGES) scripts/eco_design.py FORCE
	$(content_stamp)

# The copy is made afresh beside the old one and then synchronized by content, so a file whose
# content is unchanged is never rewritten, and a bench that reads the copy while make runs again
# sees each file either old or new. Outputs that runs leave in the copy stay.
{LEVEL}_STAGING = $({LEVEL}_DIR)/src.new
$({LEVEL}_DIR)/design.json: $({LEVEL}_DIR)/source.sum
	rm -rf $({LEVEL}_STAGING)
	mkdir -p $({LEVEL}_STAGING) $({LEVEL}_SOURCE)
	git ls-files | grep -v -e '^doc/' -e '^runs/' -e '^eco/' -e '^derivative/' | tar -c -T - | tar -x -C $({LEVEL}_STAGING)
	for change in $({LEVEL}_CHANGES); do patch -d $({LEVEL}_STAGING) -p1 --no-backup-if-mismatch < $$change || exit 1; done
	cd $({LEVEL}_STAGING)/model && python3 gen_cases.py > ../../cases.log 2>&1
	python3 scripts/eco_design.py $({LEVEL}_STAGING)/design.json $({LEVEL}_SOURCE) $@.new
	rm -rf $({LEVEL}_STAGING)/model/__pycache__
	rsync --recursive --links --perms --checksum --delete --itemize-changes \
		--exclude=/build/ --exclude=__pycache__ --exclude=.pytest_cache \
		$({LEVEL}_STAGING)/ $({LEVEL}_SOURCE)/ > $({LEVEL}_DIR)/source_sync.log
	rm -rf $({LEVEL}_STAGING)
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
	@echo "source copy: $$(grep -c '^>f' $({LEVEL}_DIR)/source_sync.log || true) files written, $$(grep -c '^\*deleting' $({LEVEL}_DIR)/source_sync.log || true) deleted"

{level}_source: $({LEVEL}_DIR)/design.json

{level}_model_test: $({LEVEL}_DIR)/design.json
	cd $({LEVEL}_SOURCE)/model && $(MODEL_PYTHON) -m pytest -q

{level}_bench: $({LEVEL}_DIR)/design.json
	cd $({LEVEL}_SOURCE) && tb/run_bench.sh

{level}_units: $({LEVEL}_DIR)/design.json {level}_repair_units
	cd $({LEVEL}_SOURCE) && tests/unit/run_cluster_engine.sh && tests/unit/run_rest_units.sh

# Decoder take bound under the densest train and in a lagging queue, and APB accesses right after
# presetn alone
.PHONY: {level}_repair_units
{level}_repair_units: $({LEVEL}_DIR)/design.json
	tests/unit/run_decoder_take.sh $({LEVEL}_SOURCE) $(abspath $({LEVEL}_DIR))/unit/decoder_take
	tests/unit/run_apb_presetn.sh $({LEVEL}_SOURCE) $(abspath $({LEVEL}_DIR))/unit/apb_presetn
	CASES="a b c d" tests/unit/run_decoder_lag.sh $({LEVEL}_SOURCE) $(abspath $({LEVEL}_DIR))/unit/decoder_lag

# decision latency on the copy's RTL and workload, and a bound below it that must fail
{level}_latency_rtl: $({LEVEL}_DIR)/design.json
	cd $({LEVEL}_SOURCE) && scripts/check_latency.sh rtl && scripts/check_latency.sh self-test

# synthesis of the copy
$({LEVEL}_SYNTH)/synth.sum: design.json $(RTL_FILES) $({LEVEL}_RTL_CHANGES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(content_stamp)

$({LEVEL}_NETLIST): $({LEVEL}_SYNTH)/synth.sum | $({LEVEL}_DIR)/design.json
	rm -f $@
	cd $({LEVEL}_SOURCE) && $(SYNTHESIS) $(abspath $({LEVEL}_SYNTH)) constraints/func.sdc $(DESIGN) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		> $(abspath $({LEVEL}_SYNTH))/synth.log 2>&1

{level}_synth: $({LEVEL}_NETLIST)

# floorplan plan
{LEVEL}_PLAN = $({LEVEL}_FLOW)/plan
{LEVEL}_PLAN_FILES = $({LEVEL}_PLAN)/floorplan.tsv $({LEVEL}_PLAN)/macros.tsv $({LEVEL}_PLAN)/pins.tsv $({LEVEL}_PLAN)/regions.tsv

$({LEVEL}_FLOW)/plan.sum: scripts/floorplan_plan.py $({LEVEL}_SETTINGS) \
		$({LEVEL}_SYNTH)/synth.sum FORCE
	$(content_stamp)

$({LEVEL}_PLAN_FILES) &: $({LEVEL}_FLOW)/plan.sum | $({LEVEL}_NETLIST)
	@mkdir -p $({LEVEL}_FLOW)/logs
	$(RUN_TIMED) python3 scripts/floorplan_plan.py --netlist $({LEVEL}_NETLIST) --settings $({LEVEL}_SETTINGS) \
		--out $({LEVEL}_PLAN) > $({LEVEL}_FLOW)/logs/plan.log 2>&1

{level}_plan: $({LEVEL}_PLAN_FILES)

# layout stages, each from the database of the one before
{LEVEL}_COMMON = $(FLOW_COMMON) $({LEVEL}_SETTINGS)

$({LEVEL}_FLOW)/floorplan.sum: flow/floorplan.tcl flow/plan.tcl $({LEVEL}_PLAN)/floorplan.tsv $({LEVEL}_COMMON) $({LEVEL}_SYNTH)/synth.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/macros.sum: flow/macros.tcl flow/plan.tcl $({LEVEL}_PLAN)/macros.tsv $({LEVEL}_COMMON) $({LEVEL}_FLOW)/floorplan.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/pins.sum: flow/pins.tcl flow/plan.tcl $({LEVEL}_PLAN)/pins.tsv doc/pin_order_4lane.csv $({LEVEL}_COMMON) $({LEVEL}_FLOW)/macros.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/scan.sum: flow/scan_swap.tcl $({LEVEL}_COMMON) $({LEVEL}_FLOW)/pins.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/pdn.sum: $({LEVEL}_PDN) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/scan.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/global_place.sum: flow/global_place.tcl flow/port_cells.tcl flow/scan_stitch.tcl flow/channel_cells.tcl flow/reset_trees.tcl $({LEVEL}_COMMON) $({LEVEL}_FLOW)/pdn.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/repair.sum: flow/repair.tcl flow/port_cells.tcl flow/channel_cells.tcl flow/memory_ties.tcl $({LEVEL}_COMMON) $({LEVEL}_FLOW)/global_place.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/detail_place.sum: flow/detail_place.tcl flow/regions.tcl flow/plan.tcl $({LEVEL}_PLAN)/regions.tsv flow/channel_cells.tcl \
		flow/reset_repeaters.tcl flow/reset_trees.tcl flow/spare_cells.tcl $({LEVEL}_COMMON) $({LEVEL}_FLOW)/repair.sum FORCE
	$(content_stamp)

$({LEVEL}_FLOW)/floorplan.odb: $({LEVEL}_FLOW)/floorplan.sum | $({LEVEL}_NETLIST)
$({LEVEL}_FLOW)/macros.odb: $({LEVEL}_FLOW)/macros.sum | $({LEVEL}_FLOW)/floorplan.odb
$({LEVEL}_FLOW)/pins.odb: $({LEVEL}_FLOW)/pins.sum | $({LEVEL}_FLOW)/macros.odb
$({LEVEL}_FLOW)/scan.odb: $({LEVEL}_FLOW)/scan.sum | $({LEVEL}_FLOW)/pins.odb
$({LEVEL}_FLOW)/pdn.odb: $({LEVEL}_FLOW)/pdn.sum | $({LEVEL}_FLOW)/scan.odb
$({LEVEL}_FLOW)/global_place.odb: $({LEVEL}_FLOW)/global_place.sum | $({LEVEL}_FLOW)/pdn.odb
$({LEVEL}_FLOW)/repair.odb: $({LEVEL}_FLOW)/repair.sum | $({LEVEL}_FLOW)/global_place.odb
$({LEVEL}_FLOW)/detail_place.odb: $({LEVEL}_FLOW)/detail_place.sum | $({LEVEL}_FLOW)/repair.odb

{LEVEL}_SCRIPT_scan = flow/scan_swap.tcl
{LEVEL}_SCRIPT_pdn = $({LEVEL}_PDN)
{LEVEL}_SCRIPT_final = flow/finish.tcl
$({LEVEL}_FLOW)/%.odb:
	@mkdir -p $({LEVEL}_FLOW)/logs $({LEVEL}_FLOW)/reports
	rm -f $@
	$({LEVEL}_ENV) $(LAYOUT) $(or $({LEVEL}_SCRIPT_$*),flow/$*.tcl) > $({LEVEL}_FLOW)/logs/$*.log 2>&1

{level}_place: $({LEVEL}_FLOW)/detail_place.odb

{level}_check_floorplan: {level}_place
	python3 scripts/check_floorplan.py $({LEVEL}_FLOW)/placed.def --settings $({LEVEL}_SETTINGS)

# spare cells that a metal-only change can free one input at a time
{level}_check_spares: {level}_place
	python3 scripts/check_spares.py $({LEVEL}_FLOW)/placed.def

# clock tree, routing and the final database
$({LEVEL}_FLOW)/cts.sum: flow/cts.tcl flow/port_cells.tcl flow/channel_cells.tcl $(TREE_COMMON) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/detail_place.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/global_route.sum: flow/global_route.tcl $(TREE_COMMON) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/cts.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/detail_route.sum: flow/detail_route.tcl tools/route_finish.tcl $(TREE_COMMON) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/global_route.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/eco.sum: flow/eco.tcl tools/routed_repair.tcl tools/route_finish.tcl $(TREE_COMMON) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/detail_route.sum FORCE
	$(content_stamp)
$({LEVEL}_FLOW)/final.sum: flow/finish.tcl tools/route_check.tcl $(TREE_COMMON) $({LEVEL}_COMMON) $({LEVEL}_FLOW)/eco.sum FORCE
	$(content_stamp)

$({LEVEL}_FLOW)/cts.odb: $({LEVEL}_FLOW)/cts.sum | $({LEVEL}_FLOW)/detail_place.odb
$({LEVEL}_FLOW)/global_route.odb: $({LEVEL}_FLOW)/global_route.sum | $({LEVEL}_FLOW)/cts.odb
	@mkdir -p $({LEVEL}_FLOW)/logs $({LEVEL}_FLOW)/reports
	rm -f $@ $({LEVEL}_FLOW)/reports/congestion.rpt
	$({LEVEL}_ENV) $(LAYOUT) flow/global_route.tcl > $({LEVEL}_FLOW)/logs/global_route.log 2>&1
$({LEVEL}_FLOW)/detail_route.odb: $({LEVEL}_FLOW)/detail_route.sum | $({LEVEL}_FLOW)/global_route.odb
$({LEVEL}_FLOW)/eco.odb: $({LEVEL}_FLOW)/eco.sum | $({LEVEL}_FLOW)/detail_route.odb
$({LEVEL}_FLOW)/final.odb: $({LEVEL}_FLOW)/final.sum | $({LEVEL}_FLOW)/eco.odb

{level}_route: $({LEVEL}_FLOW)/detail_route.odb

{level}_finish: $({LEVEL}_FLOW)/final.odb

$({LEVEL}_FLOW)/final.v $({LEVEL}_FLOW)/final.def $({LEVEL}_FLOW)/final_slow.spef $({LEVEL}_FLOW)/final_fast.spef: $({LEVEL}_FLOW)/final.odb ;

$({LEVEL}_FLOW)/gds.sum: flow/merge_gds.py $({LEVEL}_FLOW)/final.sum FORCE
	$(content_stamp)

$({LEVEL}_FLOW)/final.gds: $({LEVEL}_FLOW)/gds.sum | $({LEVEL}_FLOW)/final.odb
	rm -f $@
	$(GDS_MERGE) flow/merge_gds.py $({LEVEL}_FLOW)/final.def $@ > $({LEVEL}_FLOW)/logs/gds.log 2>&1

{level}_gds: $({LEVEL}_FLOW)/final.gds

# sign-off groups that need only the sources
{level}_function: $({LEVEL}_DIR)/design.json
	signoff run $({LEVEL}_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/{level}_function

# supply drop at the typical corner, and the feed points that sign-off reads
$({LEVEL}_FLOW)/ir_drop.sum: flow/ir_drop.tcl $({LEVEL}_COMMON) $({LEVEL}_FLOW)/final.sum FORCE
	$(content_stamp)

$({LEVEL}_FLOW)/reports/ir_drop.rpt: $({LEVEL}_FLOW)/ir_drop.sum | $({LEVEL}_FLOW)/final.odb
	rm -f $@
	$({LEVEL}_ENV) $(LAYOUT) flow/ir_drop.tcl > $({LEVEL}_FLOW)/logs/ir_drop.log 2>&1

.PHONY: {level}_ir_drop {level}_power_sources {level}_power_sources_current
{level}_ir_drop: $({LEVEL}_FLOW)/reports/ir_drop.rpt

{level}_power_sources: $({LEVEL}_FLOW)/reports/ir_drop.rpt
	{ echo '$({LEVEL}_POWER_HEADER)'; cat $({LEVEL}_FLOW)/reports/power_sources.toml; } > $({LEVEL}_POWER_SOURCES)

{level}_power_sources_current: $({LEVEL}_FLOW)/reports/ir_drop.rpt
	{ echo '$({LEVEL}_POWER_HEADER)'; cat $({LEVEL}_FLOW)/reports/power_sources.toml; } | cmp -s - $({LEVEL}_POWER_SOURCES) \
		|| { echo "$({LEVEL}_POWER_SOURCES) differs from the grid just built: run make {level}_power_sources"; exit 1; }

# worst slack of each lane stage, placed, after the tree and routed; a level whose lanes lack a
# stage lists the others
.PHONY: {level}_stage_balance {level}_stage_balance_tree {level}_stage_balance_routed
{level}_stage_balance: $({LEVEL}_FLOW)/detail_place.odb
	STAGE_DB=detail_place STAGE_PARASITICS=placement $({LEVEL}_ENV) $(LAYOUT) flow/stages.tcl > $({LEVEL}_FLOW)/logs/stages.log 2>&1
	python3 scripts/check_stage_balance.py $({LEVEL}_FLOW)/reports/detail_place_stages.rpt --pending signoff/pending --key $({LEVEL}_LEVEL)_stage_balance_placed$(if $({LEVEL}_STAGES), --stages $({LEVEL}_STAGES))

{level}_stage_balance_tree: $({LEVEL}_FLOW)/cts.odb
	STAGE_DB=cts STAGE_PARASITICS=placement $({LEVEL}_ENV) $(LAYOUT) flow/stages.tcl > $({LEVEL}_FLOW)/logs/stages_tree.log 2>&1
	python3 scripts/check_stage_balance.py $({LEVEL}_FLOW)/reports/cts_stages.rpt$(if $({LEVEL}_STAGES), --stages $({LEVEL}_STAGES))

{level}_stage_balance_routed: $({LEVEL}_FLOW)/final.odb
	STAGE_DB=final STAGE_PARASITICS=$({LEVEL}_FLOW)/final_slow.spef $({LEVEL}_ENV) $(LAYOUT) flow/stages.tcl > $({LEVEL}_FLOW)/logs/stages_final.log 2>&1
	python3 scripts/check_stage_balance.py $({LEVEL}_FLOW)/reports/final_stages.rpt --pending signoff/pending --key $({LEVEL}_LEVEL)_stage_balance_routed$(if $({LEVEL}_STAGES), --stages $({LEVEL}_STAGES))

# Longest string of buffers between a unit's reset repeater and a reset pin, routed, against the
# levels that a tree of fanout 8 needs for the repeater's pins, plus one, with every pin within
# the repeater spacing that the specification derives (Resets of the four-lane derivative). A level
# without a key of its own is looked up in the pending list by the check's default key.
.PHONY: {level}_reset_trees
{level}_reset_trees: $({LEVEL}_FLOW)/final.odb
	REPORT_DB=final $({LEVEL}_ENV) $(LAYOUT) flow/reset_report.tcl > $({LEVEL}_FLOW)/logs/reset_trees.log 2>&1
	python3 scripts/check_reset_trees.py $({LEVEL}_FLOW)/reports/reset_trees_final.rpt --spacing $({LEVEL}_RESET_SPACING) \
		--pending signoff/pending$(if $({LEVEL}_RESET_KEY), --key $({LEVEL}_RESET_KEY))

# pictures: placement by unit, the global route's use of each gcell, and the routed layout
.PHONY: {level}_pictures
# PICTURE_RUN names the run on the pictures that can show it
{LEVEL}_MEMORY_LEFS = $(foreach master,$(MEMORY_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef)
$({LEVEL}_FLOW)/reports/placed_units.png: $({LEVEL}_FLOW)/detail_place.odb scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $({LEVEL}_FLOW)/placed.def $@ --width 1400 \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(foreach master,$(MEMORY_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef --memory $(master)) \
		--mark 'spare cells=^spare_=000000' --mark 'lane 3=(u_cluster\.)?g_lane(_reset)?\\?\[3\\?\]=e377c2' \
		--legend --trace --cell-table $({LEVEL}_FLOW)/reports/placed_units.tsv > $({LEVEL}_FLOW)/logs/units_picture.log 2>&1
	tail -n 1 $({LEVEL}_FLOW)/logs/units_picture.log

$({LEVEL}_FLOW)/reports/gcell_usage.tsv: $({LEVEL}_FLOW)/global_route.odb flow/gcell_usage.tcl
	rm -f $@
	$({LEVEL}_ENV) $(LAYOUT) flow/gcell_usage.tcl > $({LEVEL}_FLOW)/logs/gcell_usage.log 2>&1

$({LEVEL}_FLOW)/reports/congestion.png: $({LEVEL}_FLOW)/reports/gcell_usage.tsv scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py $< $({LEVEL}_FLOW)/placed.def $@ --width 1400 \
		$(if $(PICTURE_RUN),--title "run $(PICTURE_RUN)") $({LEVEL}_MEMORY_LEFS) > $({LEVEL}_FLOW)/logs/congestion_picture.log 2>&1

$({LEVEL}_FLOW)/reports/routed.png: $({LEVEL}_FLOW)/final.odb flow/picture.tcl
	PICTURE_DEF=$({LEVEL}_FLOW)/final.def PICTURE_PNG=$@ FLOW_SETTINGS=$({LEVEL}_SETTINGS) $(PICTURE) flow/picture.tcl \
		> $({LEVEL}_FLOW)/logs/routed_picture.log 2>&1

{level}_pictures: $({LEVEL}_FLOW)/reports/placed_units.png $({LEVEL}_FLOW)/reports/congestion.png $({LEVEL}_FLOW)/reports/routed.png

# the project's own checks, run in the source copy on the routed level
.PHONY: {level}_own_checks {level}_signoff
{level}_own_checks: $({LEVEL}_FLOW)/final.odb $({LEVEL}_DIR)/design.json
	mkdir -p $({LEVEL}_SOURCE)/build
	ln -sfn $(abspath $({LEVEL}_FLOW)) $({LEVEL}_SOURCE)/build/flow
	cd $({LEVEL}_SOURCE) && OWN_CHECK_SETTINGS=$(abspath $({LEVEL}_SETTINGS)) OWN_CHECK_PENDING=$(abspath signoff/pending) \
		OWN_CHECK_KEY=$({LEVEL}_LEVEL)_outline_utilization scripts/run_own_checks.sh $(abspath $({LEVEL}_FLOW))

# the routed database against its targets, less the level's own rows of signoff/pending
.PHONY: {level}_check_flow
{level}_check_flow: $({LEVEL}_FLOW)/final.odb
	python3 scripts/check_flow.py $({LEVEL}_FLOW) --level $({LEVEL}_LEVEL)

# the routed netlist proved equal to the copy's RTL, run in the copy
.PHONY: {level}_equivalence
{level}_equivalence: $({LEVEL}_FLOW)/final.odb $({LEVEL}_NETLIST) $({LEVEL}_DIR)/design.json
	$(MAKE) -C $({LEVEL}_SOURCE) equivalence EQUIVALENCE_NETLIST=$(abspath $({LEVEL}_FLOW)/final.v) \
		SYNTH_DIR=$(abspath $({LEVEL}_SYNTH)) EQUIVALENCE_DIR=$(abspath $({LEVEL}_DIR)/equivalence)

# the whole sign-off run of the level, both modes
{level}_signoff: $({LEVEL}_FLOW)/final.gds {level}_power_sources_current
	signoff run $({LEVEL}_CONFIG) --out build/signoff/$({LEVEL}_LEVEL)

# constraints and placement legality of the placed level
.PHONY: {level}_early
{level}_early: $({LEVEL}_FLOW)/detail_place.odb
	signoff run $({LEVEL}_CONFIG) --early $({LEVEL}_FLOW)/placed.def --out build/signoff/{level}_early

# every port's cells within reach of its pin on the routed DEF
.PHONY: {level}_port_reach
{level}_port_reach: $({LEVEL}_FLOW)/final.odb
	python3 scripts/check_port_reach.py $({LEVEL}_FLOW)/final.def --settings $({LEVEL}_SETTINGS) \
		--csv $({LEVEL}_FLOW)/reports/port_reach.csv

# routed wires across each signature channel near its north end, against its vertical tracks
.PHONY: {level}_channel_demand
{level}_channel_demand: $({LEVEL}_FLOW)/final.odb
	python3 scripts/channel_demand.py $({LEVEL}_FLOW)/final.def --settings $({LEVEL}_SETTINGS)

# worst setup at the slow corner and hold at the fast one of the event bus stages, routed
.PHONY: {level}_event_timing
{level}_event_timing: $({LEVEL}_FLOW)/final.odb
	$({LEVEL}_ENV) $(LAYOUT) flow/event_timing.tcl > $({LEVEL}_FLOW)/logs/event_timing.log 2>&1
	cat $({LEVEL}_FLOW)/reports/event_timing.rpt

# One look of the repair's crosstalk estimate at each stage's database, and the reset tree nets
# that it names. {LEVEL}_CROSSTALK_ARGS may hold --clean STAGE, which fails a look at that stage
# that names any net.
.PHONY: {level}_reset_crosstalk
{LEVEL}_CROSSTALK_STAGES = detail_place cts global_route final
{level}_reset_crosstalk: $({LEVEL}_FLOW)/final.odb
	for stage in $({LEVEL}_CROSSTALK_STAGES); do \
		CROSSTALK_STAGE=$$stage $({LEVEL}_ENV) $(LAYOUT) tools/reset_crosstalk.tcl \
			> $({LEVEL}_FLOW)/logs/crosstalk_$$stage.log 2>&1 || exit 1; \
	done
	python3 tools/reset_crosstalk.py $({LEVEL}_CROSSTALK_STAGES:%=$({LEVEL}_FLOW)/logs/crosstalk_%.log) $({LEVEL}_CROSSTALK_ARGS)

# every net over the estimate's threshold at each stage, where a look names only the worst
.PHONY: {level}_reset_crosstalk_list
{level}_reset_crosstalk_list: $({LEVEL}_FLOW)/final.odb
	for stage in $({LEVEL}_CROSSTALK_STAGES); do \
		CROSSTALK_STAGE=$$stage $({LEVEL}_ENV) $(LAYOUT) tools/reset_crosstalk_list.tcl \
			> $({LEVEL}_FLOW)/logs/crosstalk_list_$$stage.log 2>&1 || exit 1; \
		grep -h '^crosstalk ' $({LEVEL}_FLOW)/logs/crosstalk_list_$$stage.log; \
		grep -q '^crosstalk list at' $({LEVEL}_FLOW)/logs/crosstalk_list_$$stage.log || exit 1; \
	done
