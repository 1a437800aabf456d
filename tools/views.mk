# Hand-off view rules

# Place and route tool, one thread a session
VIEWS_TOOL := laypnr -threads 1 -no_splash -exit
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_LAYOUT ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
VIEWS_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Parasitics of the final stage
# The views take the layout's own extraction, which exists before sign-off runs, so that sign-off can hold the
# committed views to the ones just built. The platform has one set of extraction rules, so one file serves
# every corner.
VIEWS_PARASITICS ?= $(LAYOUT_DIR)/$(FINAL_STAGE).spef

# The ECO stage writes its parasitics with its database
$(LAYOUT_DIR)/7_eco.spef: $(LAYOUT_DIR)/7_eco.odb ;

# Views
VIEWS_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_FILES = $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds

# Run one session of flow/views.tcl
# $(1) names the session, $(2) holds its settings and $(3) its outputs, which a failed session removes.
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: session $(1)"
	$(2) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
		/usr/bin/time -f "$(1) %e s %M kB" -o $(VIEWS_LOGS)/$(1).time $(VIEWS_TOOL) flow/views.tcl \
		> $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; rm -f $(3); exit 1; }
	@cat $(VIEWS_LOGS)/$(1).time
endef

# Abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_LAYOUT) flow/views.tcl
	$(call views_session,lef,VIEWS_LEF_OUT=$@,$@)

# Timing model and parasitics of each corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_LAYOUT) $(VIEWS_PARASITICS) $(FUNC_SDC) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_PARASITICS) $(VIEWS_DIR)/$(TOP)_$*.spef
	$(call views_session,$*,VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) VIEWS_LIBERTY_OUT=$(VIEWS_DIR)/$(TOP)_$*.lib \
		VIEWS_SPEF_IN=$(VIEWS_DIR)/$(TOP)_$*.spef,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef)

# Constraints of each mode
# They are written at TT, with the port delays' reference pins chosen on that corner's parasitics.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_LAYOUT) $(FUNC_SDC) constraints/shift.sdc flow/views.tcl $(VIEWS_DIR)/$(TOP)_TT.spef
	$(call views_session,$*,VIEWS_CORNER=TT VIEWS_MODE=$* VIEWS_SDC=$(MODE_SDC_$*) VIEWS_SPEF_IN=$(VIEWS_DIR)/$(TOP)_TT.spef VIEWS_SDC_OUT=$@,$@)

# Routed netlist and GDS
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Check every view
.PHONY: views
views: $(VIEWS_FILES)
	@for view in $(VIEWS_FILES); do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	@grep -q "^module $(TOP)\b" $(VIEWS_DIR)/$(TOP).v || { echo "views: the netlist has no module $(TOP)"; exit 1; }
	@ls -l $(VIEWS_FILES)

# Time the Liberty views against the routed netlist
# Each corner runs one flat and one view session side by side.
VIEWS_CHECK_DIR ?= $(BUILD)/view_check
VIEWS_CHECK_TOLERANCE ?= 3.0

.PHONY: views-check
views-check: $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP).v scripts/view_timing.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_timing.py --tool "$(VIEWS_TOOL)" --script scripts/view_timing.tcl \
		--views $(VIEWS_DIR) --top $(TOP) --sdc $(FUNC_SDC) --corners SS FF \
		--tolerance $(VIEWS_CHECK_TOLERANCE) --out $(VIEWS_CHECK_DIR) --jobs 4
