# equivalence of the flow's final netlist to the RTL, in functional mode
# include after flow/flow.mk, which sets DESIGN, RTL_FILES, SYNTH_DIR and NETLIST
EQUIVALENCE_DIR ?= build/eqcheck
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/final.v
EQCHECK_DIR = $(EQUIVALENCE_DIR)
EQCHECK_NETLIST = $(EQUIVALENCE_NETLIST)
EQCHECK_CPUS ?= 8-11
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 3600
EQCHECK_MEMORY ?= 24

EQCHECK_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQCHECK_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# slow corner, memories last as in synthesis
EQCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBERTY = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(EQCHECK_MACROS),$(EQCHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: eqcheck

# the checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down
eqcheck: $(EQCHECK_NETLIST) tools/eqcheck_job.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/inputs
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/inputs/$(DESIGN).v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/inputs/stages

	taskset -c $(EQCHECK_CPUS) gatesyn ref --top $(DESIGN) --threads $(EQCHECK_THREADS) \
		$(addprefix --lib ,$(EQCHECK_LIBERTY)) \
		--findings $(EQCHECK_DIR)/inputs/findings.txt \
		-o $(EQCHECK_DIR)/inputs/reference.v $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1

	sed -e 's|@TOP@|$(DESIGN)|g' \
		-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))|" \
		-e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(EQCHECK_CLOCKS))|' \
		-e 's|@THREADS@|$(EQCHECK_THREADS)|' \
		-e 's|@WALL@|$(EQCHECK_WALL)|' \
		-e 's|@MEMORY@|$(EQCHECK_MEMORY)|' \
		tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml

	cd "$$(realpath $(EQCHECK_DIR))" && \
		/usr/bin/time -v taskset -c $(EQCHECK_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1 || \
		{ status=$$?; tail -n 40 eqcheck.log; echo "eqcheck: exit $$status, see $(EQCHECK_DIR)/eqcheck.log"; exit 1; }
	@grep -v '^\s' $(EQCHECK_DIR)/eqcheck.log | tail -n 5
	python3 tools/eqcheck_report.py $(EQCHECK_DIR)/report.json

# the report check passes a whole proof only
.PHONY: eqcheck_report_test
eqcheck_report_test:
	tools/eqcheck_report_test.sh

# tool-neutral names for the top Makefile
.PHONY: equivalence equivalence_report_test
equivalence: eqcheck
equivalence_report_test: eqcheck_report_test
