# tool command lines, pinned to one set of cores
THREADS ?= 8
CPUS ?= 0-7
RUN_TIMED = /usr/bin/time -v taskset -c $(CPUS)

SYNTHESIS = $(RUN_TIMED) gatesyn tools/synth.tcl
LAYOUT = $(RUN_TIMED) laypnr -threads $(THREADS) -exit

# open tools: the GDS merge in KLayout's Python and pictures in OpenROAD's viewer
GDS_MERGE = $(RUN_TIMED) $(PYTHON_EXE)
PICTURE = QT_QPA_PLATFORM=offscreen $(RUN_TIMED) openroad -no_init -exit

# hook of the detailed-route stage: the router's own pass over the markers it left
export ROUTE_FINISH_HOOK = tools/route_finish.tcl

# hook of the finish stage: the router's own wiring check
export ROUTE_CHECK_HOOK = tools/route_check.tcl

# hook of the ECO stage: the router's own repair of the routed design on extracted wires
export ROUTED_REPAIR_HOOK = tools/routed_repair.tcl

# repair policy of every layout stage: the router's own settings of its timing repair
export REPAIR_POLICY_HOOK = tools/repair_policy.tcl

# routing procedures of the function ECO: the router's routed repair, marker mending and rerouting
export ECO_ROUTE_HOOK = tools/eco_route.tcl
