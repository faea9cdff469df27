HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast
SCALED_CORNERS = slow fast
export HANDOFF_DIR

# A derivative names its own settings (FLOW_SETTINGS, which the scripts read too), constraints and
# committed pin order.
HANDOFF_SETTINGS = $(or $(FLOW_SETTINGS),flow/settings.tcl)
HANDOFF_SDC_DIR = constraints
PIN_ORDER_DOC = doc/pin_order.csv
PIN_ORDER_TARGET = pin_order
export HANDOFF_SDC_DIR

# Wires of the slow and fast corners are the typical extraction with its capacitance scaled, max
# RC at the slow corner and min at the fast one, as sign-off times them.
CAPACITANCE_SCALE_slow = 1.12
CAPACITANCE_SCALE_fast = 0.88

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib) \
	$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_supplies.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
	$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(HANDOFF_DIR)/pin_order.csv

.PHONY: handoff handoff_current pin_order pin_order_test

handoff: $(HANDOFF_VIEWS)

# stream as sign-off reads it
$(HANDOFF_DIR)/gds.sum: $(FLOW_DIR)/gds.sum FORCE
	$(content_stamp)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/gds.sum | $(FLOW_DIR)/final.gds
	rm -f $@
	cp $(FLOW_DIR)/final.gds $@

# constraints for integration, and for the timing views
$(HANDOFF_DIR)/constraints.sum: flow/handoff.tcl $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc FORCE
	$(content_stamp)

HANDOFF_CONSTRAINTS = $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc \
	$(HANDOFF_DIR)/func_model.sdc $(HANDOFF_DIR)/shift_model.sdc

$(HANDOFF_CONSTRAINTS) &: $(HANDOFF_DIR)/constraints.sum
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_CONSTRAINTS)
	HANDOFF_VIEW=constraints $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/logs/constraints.log 2>&1

# abstract, netlists and typical wires from the routed database
$(HANDOFF_DIR)/layout.sum: flow/handoff.tcl $(HANDOFF_SETTINGS) $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

HANDOFF_LAYOUT_VIEWS = $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
	$(HANDOFF_DIR)/$(DESIGN)_supplies.v $(HANDOFF_DIR)/$(DESIGN)_typical.spef

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DIR)/layout.sum | $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_LAYOUT_VIEWS)
	HANDOFF_VIEW=layout $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1

# wires of the slow and fast corners
$(SCALED_CORNERS:%=$(HANDOFF_DIR)/wires_%.sum): $(HANDOFF_DIR)/wires_%.sum: flow/handoff.mk $(HANDOFF_DIR)/layout.sum FORCE
	$(content_stamp)

$(SCALED_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef): $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/wires_%.sum | $(HANDOFF_DIR)/$(DESIGN)_typical.spef
	rm -f $@
	awk -v scale=$(CAPACITANCE_SCALE_$*) ' \
		NR == 1 {print; print "// $* corner: the typical wires with capacitance x" scale; next} \
		/^\*/ {section = $$1} \
		/^\*D_NET/ {$$3 *= scale} \
		section == "*CAP" && /^[0-9]/ {$$NF *= scale} \
		{print}' $(HANDOFF_DIR)/$(DESIGN)_typical.spef > $@.new
	mv $@.new $@

# timing views, one corner and mode a session
TIMING_INPUTS = flow/handoff_liberty.tcl flow/early_input_nets.awk flow/clock_lead.tcl $(HANDOFF_SETTINGS) \
	flow/handoff.mk $(HANDOFF_DIR)/constraints.sum $(HANDOFF_DIR)/layout.sum

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/timing_%.sum): $(HANDOFF_DIR)/timing_%.sum: $(TIMING_INPUTS) FORCE
	$(content_stamp)

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/timing_%.sum | $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/func_model.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@
	HANDOFF_MODE=func HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/liberty_$*.log 2>&1

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/timing_shift_%.sum): $(HANDOFF_DIR)/timing_shift_%.sum: $(TIMING_INPUTS) FORCE
	$(content_stamp)

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib): $(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_DIR)/timing_shift_%.sum | $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/shift_model.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@
	HANDOFF_MODE=shift HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/liberty_shift_$*.log 2>&1

# pin order, with the event bus held to one height a bit
$(HANDOFF_DIR)/pin_order.sum: scripts/pin_order.py $(FLOW_DIR)/final.sum FORCE
	$(content_stamp)

$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_DIR)/pin_order.sum | $(FLOW_DIR)/final.def
	rm -f $@
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def -o $@

# the pin order refuses an event bit at two heights
pin_order_test:
	sh tests/pin_order/run.sh

# The committed pin order is the one that the chip team reads, so a moved pin must be copied in
# and committed.
pin_order: $(HANDOFF_DIR)/pin_order.csv
	cp $< $(PIN_ORDER_DOC)

handoff_current: $(HANDOFF_DIR)/pin_order.csv
	cmp -s $< $(PIN_ORDER_DOC) \
		|| { echo "$(PIN_ORDER_DOC) differs from the pin order just built: run make $(PIN_ORDER_TARGET)"; exit 1; }

# wire and first cells behind every input port, and wire and last cell ahead of every output, on
# the routed database and its typical wires
.PHONY: input_wires
input_wires: $(HANDOFF_DIR)/$(DESIGN)_typical.spef
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/input_wires.csv $(HANDOFF_DIR)/output_wires.csv
	$(LAYOUT) flow/input_wires.tcl > $(HANDOFF_DIR)/logs/input_wires.log 2>&1
	@sed -n '/^port /,$$p' $(HANDOFF_DIR)/logs/input_wires.log

# The views read back as the chip team reads them: the abstract against the pin order, and at each
# corner and in each mode a top with the block's LEF and Liberty against flat timing of the routed
# block, which fails where an input port reads more setup or hold slack at the top. The check
# writes to build/handoff even where HANDOFF_DIR names views built elsewhere. It reads the views in
# HANDOFF_DIR and the database in FLOW_DIR, and builds the views first unless HANDOFF_CHECK_BUILD
# is set empty, which takes views and a database made elsewhere as they stand.
HANDOFF_CHECK_DIR = build/handoff/check
HANDOFF_CHECK_LOGS = build/handoff/logs
HANDOFF_CHECK_BUILD = handoff
export HANDOFF_CHECK_DIR

.PHONY: handoff_check

$(HANDOFF_CHECK_DIR)/abstract.rpt: flow/handoff_check.tcl FORCE | $(HANDOFF_CHECK_BUILD)
	@mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LOGS)
	rm -f $@
	HANDOFF_CHECK=abstract $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_CHECK_LOGS)/check_abstract.log 2>&1

$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/flat_%.rpt): $(HANDOFF_CHECK_DIR)/flat_%.rpt: flow/handoff_check.tcl FORCE | $(HANDOFF_CHECK_BUILD)
	@mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LOGS)
	rm -f $@
	HANDOFF_CHECK=flat HANDOFF_MODE=func HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_CHECK_LOGS)/check_flat_$*.log 2>&1

$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/compare_%.rpt): $(HANDOFF_CHECK_DIR)/compare_%.rpt: $(HANDOFF_CHECK_DIR)/flat_%.rpt
	rm -f $@
	HANDOFF_CHECK=top HANDOFF_MODE=func HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_CHECK_LOGS)/check_top_$*.log 2>&1

$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/flat_shift_%.rpt): $(HANDOFF_CHECK_DIR)/flat_shift_%.rpt: flow/handoff_check.tcl FORCE | $(HANDOFF_CHECK_BUILD)
	@mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LOGS)
	rm -f $@
	HANDOFF_CHECK=flat HANDOFF_MODE=shift HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_CHECK_LOGS)/check_flat_shift_$*.log 2>&1

$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/compare_shift_%.rpt): $(HANDOFF_CHECK_DIR)/compare_shift_%.rpt: $(HANDOFF_CHECK_DIR)/flat_shift_%.rpt
	rm -f $@
	HANDOFF_CHECK=top HANDOFF_MODE=shift HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_CHECK_LOGS)/check_top_shift_$*.log 2>&1

HANDOFF_CHECK_TAGS = $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)

handoff_check: $(HANDOFF_CHECK_DIR)/abstract.rpt $(HANDOFF_CHECK_TAGS:%=$(HANDOFF_CHECK_DIR)/compare_%.rpt)
	cat $^ > $(HANDOFF_CHECK_DIR)/summary.rpt
	@for tag in slow typical fast shift_slow shift_typical shift_fast; do \
		test -s $(HANDOFF_CHECK_DIR)/compare_$$tag.rpt || { echo "handoff check: no $$tag report"; exit 1; }; \
	done
	@cat $(HANDOFF_CHECK_DIR)/summary.rpt

# buffers at the far inputs tried on a copy of a routed block (runs/input_wires.rst)
.PHONY: input_buffers_trial
input_buffers_trial:
	LAYOUT="$(LAYOUT)" tests/input_buffers/run.sh $(TRIAL_FLOW) $(TRIAL_HANDOFF) $(TRIAL_WORK)
