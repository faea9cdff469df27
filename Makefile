# garble_resolver: make builds every result from the committed files
.DEFAULT_GOAL := all

# kit and platform locations of the build machine, unless the environment gives them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk

SIGNOFF_CONFIG = signoff/garble_resolver.toml
MODEL_PYTHON = python3

.PHONY: all ci test model-test cases bench units function early signoff check_flow check_flow_test

all: model-test bench place check_floorplan

# reference model and its generated cases
model-test:
	cd model && $(MODEL_PYTHON) -m pytest -q

cases:
	cd model && $(MODEL_PYTHON) gen_cases.py

# testbench in both simulators, and the unit testbenches
bench:
	tb/run_bench.sh

units:
	tests/unit/run_cluster_engine.sh
	tests/unit/run_rest_units.sh

# sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and placement legality of the placed design
early: detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# worst slack of each lane stage at placement, within the specification's band
.PHONY: stage_balance
stage_balance: detail_place
	STAGE_DB=detail_place STAGE_PARASITICS=placement $(LAYOUT) flow/stages.tcl > $(FLOW_DIR)/logs/stages.log 2>&1
	python3 scripts/check_stage_balance.py $(FLOW_DIR)/reports/detail_place_stages.rpt

# the routed database against its targets, less the misses that signoff/pending lists
check_flow: finish
	python3 scripts/check_flow.py $(FLOW_DIR)

check_flow_test:
	tests/check_flow/run.sh

# everything that continuous integration holds a landing to
ci: model-test function place check_floorplan check_floorplan_test stage_balance early check_flow_test check_flow equivalence
test: ci
