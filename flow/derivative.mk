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

.PHONY: lane4_source lane4_model_test lane4_bench lane4_units lane4_latency_rtl lane4_synth lane4_plan lane4_place lane4_check_floorplan \
	lane4_route lane4_finish lane4_gds lane4_function

# source copy, with the model's cases generated again at four lanes
$(LANE4_DIR)/source.sum: $(ECO_TREE_FILES) $(LANE4_CHANGES) scripts/eco_design.py flow/derivative.mk FORCE
	$(content_stamp)

$(LANE4_DIR)/design.json: $(LANE4_DIR)/source.sum
	rm -rf $(LANE4_SOURCE)
	mkdir -p $(LANE4_SOURCE)
	git ls-files | grep -v -e '^doc/' -e '^runs/' -e '^eco/' -e '^derivative/' | tar -c -T - | tar -x -C $(LANE4_SOURCE)
	for change in $(LANE4_CHANGES); do patch -d $(LANE4_SOURCE) -p1 --no-backup-if-mismatch < $$change || exit 1; done
	cd $(LANE4_SOURCE)/model && python3 gen_cases.py > ../../cases.log 2>&1
	python3 scripts/eco_design.py $(LANE4_SOURCE)/design.json $(LANE4_SOURCE) $@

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
$(LANE4_FLOW)/global_place.sum: flow/global_place.tcl flow/scan_stitch.tcl flow/channel_cells.tcl $(LANE4_COMMON) $(LANE4_FLOW)/pdn.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/repair.sum: flow/repair.tcl flow/channel_cells.tcl flow/memory_ties.tcl $(LANE4_COMMON) $(LANE4_FLOW)/global_place.sum FORCE
	$(content_stamp)
$(LANE4_FLOW)/detail_place.sum: flow/detail_place.tcl flow/regions.tcl flow/plan.tcl $(LANE4_PLAN)/regions.tsv flow/channel_cells.tcl \
		$(LANE4_COMMON) $(LANE4_FLOW)/repair.sum FORCE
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
