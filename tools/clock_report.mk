# Clock tree report rules

# Place and route tool, one thread a corner with the three corners side by side
CLOCK_REPORT_TOOL := laypnr -threads 1 -no_splash -exit
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT_LAYOUT ?= $(FINAL_DEF)
CLOCK_REPORT_SDC ?= $(FUNC_SDC)
CLOCK_SLEW_LIMIT ?= 60
CLOCK_PORT_WINDOW ?= 30

# Parasitics of each corner
# The default is sign-off's extraction of the final layout. Give CLOCK_REPORT_SPEF_DIR empty to time
# every corner on the flow's own extraction of the final stage instead.
CLOCK_REPORT_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
CLOCK_REPORT_SPEF = $(if $(CLOCK_REPORT_SPEF_DIR),$(foreach corner,SS TT FF,$(CLOCK_REPORT_SPEF_DIR)/$(corner).spef),$(LAYOUT_DIR)/$(FINAL_STAGE).spef)
CLOCK_REPORT_SPEF_OPTION = $(if $(CLOCK_REPORT_SPEF_DIR),--spef-dir $(CLOCK_REPORT_SPEF_DIR),--spef $(LAYOUT_DIR)/$(FINAL_STAGE).spef)

# Hold cells by the branch they capture in
# On the level's own final layout the report lists the spread branches with the hold cells that
# make hold-cells counts; on any other layout that column stays empty unless CLOCK_REPORT_HOLD names a table.
CLOCK_REPORT_HOLD ?= $(if $(filter $(FINAL_DEF),$(CLOCK_REPORT_LAYOUT)),$(HOLD_CELLS_DIR)/branches.csv)

# Measure the trees at SS, TT and FF
.PHONY: clock-report
clock-report: $(CLOCK_REPORT_LAYOUT) $(CLOCK_REPORT_SPEF) $(CLOCK_REPORT_HOLD)
	@mkdir -p $(CLOCK_REPORT_DIR)
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "clock_report %e s %M kB" \
		$(PYTHON) scripts/clock_report.py --tool "$(CLOCK_REPORT_TOOL)" --script scripts/clock_report.tcl \
		--layout $(CLOCK_REPORT_LAYOUT) $(CLOCK_REPORT_SPEF_OPTION) --sdc $(CLOCK_REPORT_SDC) \
		--out $(CLOCK_REPORT_DIR) --slew-limit $(CLOCK_SLEW_LIMIT) --port-window $(CLOCK_PORT_WINDOW) --jobs 3 \
		$(if $(CLOCK_REPORT_HOLD),--hold-branches $(CLOCK_REPORT_HOLD))

# Structure of the clk tree: free-running part, gated branches and gate distances
# It reads a DEF alone on one thread, so the layout of any build can be given without its parasitics.
CLOCK_STRUCTURE_LAYOUT ?= $(FINAL_DEF)
CLOCK_STRUCTURE_DIR ?= $(BUILD)/clock_structure

.PHONY: clock-structure
clock-structure: $(CLOCK_STRUCTURE_LAYOUT)
	@mkdir -p $(CLOCK_STRUCTURE_DIR)
	@rm -f $(CLOCK_STRUCTURE_DIR)/clock_structure.txt $(CLOCK_STRUCTURE_DIR)/clock_structure_*.csv
	CLOCK_STRUCTURE_LAYOUT=$(CLOCK_STRUCTURE_LAYOUT) CLOCK_STRUCTURE_DIR=$(CLOCK_STRUCTURE_DIR) FLOW_HOME=$(FLOW_HOME) \
		/usr/bin/time -f "clock_structure %e s %M kB" -o $(CLOCK_STRUCTURE_DIR)/clock_structure.time \
		$(CLOCK_REPORT_TOOL) scripts/clock_structure.tcl > $(CLOCK_STRUCTURE_DIR)/clock_structure.log 2>&1 \
		|| { tail -20 $(CLOCK_STRUCTURE_DIR)/clock_structure.log; exit 1; }
	@cat $(CLOCK_STRUCTURE_DIR)/clock_structure.txt
	@cat $(CLOCK_STRUCTURE_DIR)/clock_structure.time
