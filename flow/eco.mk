# Release 1.1: the amplitude flag as a functional ECO on the routed release 1.0.
# rtl/, tb/, tests/ and model/ hold release 1.0 as frozen; the change is eco/amp_mismatch.patch,
# applied to a copy of the tree in build/eco/src, whose RTL is the reference of the ECO.
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH = $(ECO_DIR)/synth
ECO_CHANGE = eco/amp_mismatch.patch
ECO_TREE_FILES := $(shell git ls-files 2>/dev/null | grep -v -e '^doc/' -e '^runs/' -e '^eco/' -e '^README')
ECO_MACRO_LEFS = $(MEMORY_MASTERS:%=--macro-lef $(PLATFORM_LEF)/%.lef)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FLOW_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_FUNCTION_PATCH=$(ECO_DIR)/patch.txt ECO_SPARE_PATCH=$(ECO_DIR)/spares.txt

.PHONY: eco_mutants eco_units eco_source eco_model_test eco_synth release_check eco eco_finish eco_gds eco_pictures \
	eco_check_flow eco_own_checks eco_equivalence eco_handoff eco_handoff_check eco_handoff_current

# the tree as committed, with the change applied and its cases generated again
$(ECO_DIR)/source.sum: $(ECO_TREE_FILES) $(ECO_CHANGE) scripts/eco_design.py flow/eco.mk FORCE
	$(content_stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files | grep -v -e '^doc/' -e '^runs/' -e '^eco/' | tar -c -T - | tar -x -C $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_CHANGE)
	cd $(ECO_SOURCE)/model && python3 gen_cases.py > ../../cases.log 2>&1
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

eco_source: $(ECO_DIR)/design.json

eco_model_test: $(ECO_DIR)/design.json
	cd $(ECO_SOURCE)/model && $(MODEL_PYTHON) -m pytest -q

# synthesis of the changed RTL: the reference of the patch and of equivalence
$(ECO_SYNTH)/synth.sum: design.json $(RTL_FILES) $(ECO_CHANGE) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(content_stamp)

$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SYNTH)/synth.sum | $(ECO_DIR)/design.json
	rm -f $@
	cd $(ECO_SOURCE) && $(SYNTHESIS) $(abspath $(ECO_SYNTH)) constraints/func.sdc $(DESIGN) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		> $(abspath $(ECO_SYNTH))/synth.log 2>&1

eco_synth: $(ECO_SYNTH)/$(DESIGN).v

# The frozen layout rebuilt from the tree must be release 1.0's, byte for byte.
$(ECO_DIR)/release.sum: eco/release_1_0.sha256 $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

$(ECO_DIR)/release.ok: $(ECO_DIR)/release.sum | $(FLOW_DIR)/final.def
	rm -f $@
	cd $(FLOW_DIR) && sha256sum --check $(abspath eco/release_1_0.sha256)
	touch $@

release_check: $(ECO_DIR)/release.ok

# patch and spare cells, from the rebuilt release and the new netlist
$(ECO_DIR)/patch.sum: scripts/eco_patch.py scripts/eco_netlist.py $(ECO_SYNTH)/synth.sum $(ECO_DIR)/release.sum FORCE
	$(content_stamp)

$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.sum | $(ECO_DIR)/release.ok $(ECO_SYNTH)/$(DESIGN).v
	rm -f $@
	python3 scripts/eco_patch.py --released $(FLOW_DIR)/final.v --released-def $(FLOW_DIR)/final.def \
		--new $(ECO_SYNTH)/$(DESIGN).v --liberty $(ECO_LIBERTY) $(ECO_MACRO_LEFS) \
		--patch $@ --report $(ECO_DIR)/patch.rpt

$(ECO_DIR)/spares.sum: scripts/eco_spares.py scripts/eco_netlist.py $(ECO_DIR)/release.sum FORCE
	$(content_stamp)

$(ECO_DIR)/spares.txt: $(ECO_DIR)/spares.sum | $(ECO_DIR)/release.ok
	rm -f $@
	python3 scripts/eco_spares.py --def $(FLOW_DIR)/final.def --liberty $(ECO_LIBERTY) \
		--patch $@ --report $(ECO_DIR)/spares.rpt

# the ECO stage on the routed release, then the finish stage as the flow runs it
$(ECO_FLOW)/eco.sum: flow/eco_function.tcl flow/eco_patch.tcl flow/eco_settings.tcl flow/input_buffers.tcl tools/eco_route.tcl \
		$(FLOW_COMMON) $(TREE_COMMON) $(ECO_DIR)/patch.sum $(ECO_DIR)/spares.sum FORCE
	$(content_stamp)

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sum | $(ECO_DIR)/patch.txt $(ECO_DIR)/spares.txt
	@mkdir -p $(ECO_FLOW)/logs
	rm -f $@
	cp $(FLOW_DIR)/final.odb $(ECO_FLOW)/start.odb
	cp $(FLOW_DIR)/placed.def $(ECO_FLOW)/placed.def
	$(ECO_FLOW_ENV) $(LAYOUT) flow/eco_function.tcl > $(ECO_FLOW)/logs/eco.log 2>&1

eco: $(ECO_FLOW)/eco.odb

$(ECO_FLOW)/final.sum: flow/finish.tcl tools/route_check.tcl $(FLOW_COMMON) $(TREE_COMMON) $(ECO_FLOW)/eco.sum FORCE
	$(content_stamp)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.sum | $(ECO_FLOW)/eco.odb
	rm -f $@
	$(ECO_FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(ECO_FLOW)/logs/final.log 2>&1

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def $(ECO_FLOW)/final_slow.spef $(ECO_FLOW)/final_fast.spef: $(ECO_FLOW)/final.odb ;

eco_finish: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/gds.sum: flow/merge_gds.py $(ECO_FLOW)/final.sum FORCE
	$(content_stamp)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.sum | $(ECO_FLOW)/final.odb
	rm -f $@
	$(GDS_MERGE) flow/merge_gds.py $(ECO_FLOW)/final.def $@ > $(ECO_FLOW)/logs/gds.log 2>&1

eco_gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/routed_picture.sum: flow/picture.tcl flow/settings.tcl $(ECO_FLOW)/final.sum FORCE
	$(content_stamp)

$(ECO_FLOW)/reports/routed.png: $(ECO_FLOW)/routed_picture.sum | $(ECO_FLOW)/final.odb
	PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(ECO_FLOW)/logs/routed_picture.log 2>&1

eco_pictures: $(ECO_FLOW)/reports/routed.png

# checks of the released design on the ECO's layout, run in the changed tree
eco_check_flow: $(ECO_FLOW)/final.odb
	python3 scripts/check_flow.py $(ECO_FLOW)

# The self-tests of the own checks read the routed build of the tree they run in.
eco_own_checks: $(ECO_FLOW)/final.odb $(ECO_DIR)/design.json
	mkdir -p $(ECO_SOURCE)/build
	ln -sfn $(abspath $(ECO_FLOW)) $(ECO_SOURCE)/build/flow
	cd $(ECO_SOURCE) && scripts/run_own_checks.sh $(abspath $(ECO_FLOW))

eco_equivalence: $(ECO_FLOW)/final.odb $(ECO_SYNTH)/$(DESIGN).v
	$(MAKE) -C $(ECO_SOURCE) equivalence EQUIVALENCE_NETLIST=$(abspath $(ECO_FLOW)/final.v) \
		SYNTH_DIR=$(abspath $(ECO_SYNTH)) EQUIVALENCE_DIR=$(abspath $(ECO_DIR)/equivalence)

# hand-off views of the ECO's layout; its database and stream are made above, not by the flow's rules
ECO_HANDOFF = $(MAKE) FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff/check \
	HANDOFF_CHECK_LOGS=$(ECO_DIR)/handoff/logs \
	-o $(ECO_FLOW)/final.sum -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/gds.sum -o $(ECO_FLOW)/final.gds

eco_handoff: $(ECO_FLOW)/final.gds
	$(ECO_HANDOFF) handoff

eco_handoff_check: eco_handoff
	$(ECO_HANDOFF) handoff_check

eco_handoff_current: $(ECO_FLOW)/final.odb
	$(ECO_HANDOFF) handoff_current

# mutants of the new logic against the changed benches, and the decoder's unit benches
eco_mutants: $(ECO_DIR)/design.json
	cd $(ECO_SOURCE) && tests/eco_mutants/run.sh . $(abspath $(ECO_DIR)/mutants)

eco_units: $(ECO_DIR)/design.json
	cd $(ECO_SOURCE) && UNITS="bracket_decoder bracket_decoder_sweep" tests/unit/run_rest_units.sh $(abspath $(ECO_DIR)/units)

# placement of the ECO: its new cells and the spare cells over the units of release 1.0
$(ECO_FLOW)/units_picture.sum: scripts/placement_picture.py $(ECO_FLOW)/final.sum FORCE
	$(content_stamp)

$(ECO_FLOW)/reports/placed_units.png: $(ECO_FLOW)/units_picture.sum | $(ECO_FLOW)/final.odb
	$(PYTHON_EXE) scripts/placement_picture.py $(ECO_FLOW)/final.def $@ --width 1400 \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(MEMORY_MASTERS:%=--lef $(PLATFORM_LEF)/%.lef) \
		$(MEMORY_MASTERS:%=--memory %) \
		--mark 'spare cells=spare_=000000' \
		--mark 'ECO cells=(eco_cell|input_buffer_|u_bracket\.(pulse_amplitude|build_mismatch|slot_mismatch))=ff00ff' \
		> $(ECO_FLOW)/logs/units_picture.log 2>&1

eco_pictures: $(ECO_FLOW)/reports/placed_units.png
