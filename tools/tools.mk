# tool command lines, pinned to one set of cores
THREADS ?= 8
CPUS ?= 0-7
RUN_TIMED = /usr/bin/time -v taskset -c $(CPUS)

SYNTHESIS = $(RUN_TIMED) gatesyn tools/synth.tcl
LAYOUT = $(RUN_TIMED) laypnr -threads $(THREADS) -exit
