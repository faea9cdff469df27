# lockstep simulation of the compact RTL beside the four-lane RTL, and its broken copies
COMPACT_LOCKSTEP_DIR = build/compact_lockstep

.PHONY: compact_lockstep
compact_lockstep:
	LOCKSTEP_JOBS=$(THREADS) $(RUN_TIMED) tests/compact_lockstep/run.sh $(COMPACT_LOCKSTEP_DIR)
