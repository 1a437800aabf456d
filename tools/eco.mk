# Functional ECO rules

# Folders and files
# Every output of the ECO lands under build/eco, so the base's own build is never touched.
ECO_DIR := build/eco
ECO_PATCH := eco/steer_hold.patch
ECO_SCRIPT := eco/steer_hold.tcl
ECO_STAGE := 8_steer_hold
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_LAYOUT_LOGS := $(ECO_LAYOUT_DIR)/logs
ECO_BASE_LAYOUT := $(LAYOUT_DIR)/$(FINAL_STAGE).odb
ECO_LAYOUT := $(ECO_LAYOUT_DIR)/$(ECO_STAGE).odb
ECO_NETLIST := $(ECO_LAYOUT_DIR)/$(ECO_STAGE).v
ECO_PARASITICS := $(ECO_LAYOUT_DIR)/$(ECO_STAGE).spef
ECO_FINAL_DEF := $(ECO_DIR)/final/$(TOP).def
ECO_FINAL_GDS := $(ECO_DIR)/final/$(TOP).gds
ECO_SIGNOFF_PARASITICS := build/signoff/$(TOP)_eco/parasitics

.PHONY: eco-build eco-source eco-synth eco-layout eco-final eco-views eco-views-check eco-equivalence eco-scan-shift \
	eco-four-state eco-utilisation-check eco-slvt-check eco-clock-report eco-power-data-sets

# Build the ECO from the base's routed layout
# The patched copy comes first, because the synthesis rule reads its files.
eco-build:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-final

# Copy the sources and apply the patch
eco-source:
	bash scripts/eco_source.sh $(ECO_SOURCE)

# Synthesise the patched RTL with gatesyn, as the base is
$(ECO_SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "synthesis of the patched $(TOP) into $(ECO_SYNTH_DIR)"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) "" $(ECO_RTL_FILES) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# Run the ECO script with laypnr on the base's routed database
$(ECO_LAYOUT_DIR)/eco.sha: FORCE
	$(call content_stamp,$@,$(ECO_SCRIPT) flow/eco_route.tcl flow/setup.tcl flow/corners.tcl constraints/func.sdc)

$(ECO_LAYOUT): $(ECO_BASE_LAYOUT) $(ECO_LAYOUT_DIR)/eco.sha
	@mkdir -p $(ECO_LAYOUT_LOGS)
	@echo "ECO $(ECO_STAGE) from $(ECO_BASE_LAYOUT)"
	@rm -f $@
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_INPUT=$(ECO_BASE_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) FLOW_HOME=$(FLOW_HOME) \
		/usr/bin/time -f "$(ECO_STAGE) %e s %M kB" -o $(ECO_LAYOUT_LOGS)/$(ECO_STAGE).time \
		$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(ECO_SCRIPT) \
		> $(ECO_LAYOUT_LOGS)/$(ECO_STAGE).log 2>&1 || { grep -v "STA-9719" $(ECO_LAYOUT_LOGS)/$(ECO_STAGE).log | tail -20; rm -f $@; exit 1; }
	@grep -E "^(took|spares|rule violations|after the ECO)|nets touched" $(ECO_LAYOUT_LOGS)/$(ECO_STAGE).log
	@cat $(ECO_LAYOUT_LOGS)/$(ECO_STAGE).time

$(ECO_NETLIST) $(ECO_PARASITICS): $(ECO_LAYOUT) ;

eco-layout: $(ECO_LAYOUT)

# Final layout of the ECO
$(ECO_FINAL_DEF): $(ECO_LAYOUT)
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(LAYOUT_DIR)/final.sha
	@mkdir -p $(ECO_LAYOUT_LOGS)
	@rm -f $@
	$(PYTHON) scripts/stream_gds.py --def $(ECO_FINAL_DEF) --lef $(CHECK_LEFS) --gds $(FINAL_CELL_GDS) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) --empty fakeram7_256x32 --output $@ \
		> $(ECO_LAYOUT_LOGS)/final_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_LOGS)/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_LAYOUT_LOGS)/final_gds.log

eco-final: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# Hand-off views of the ECO, in a folder of their own
ECO_VIEWS_SETTINGS = VIEWS_DIR=$(ECO_DIR)/views VIEWS_LAYOUT=$(ECO_LAYOUT) VIEWS_NETLIST=$(ECO_NETLIST) \
	VIEWS_GDS=$(ECO_FINAL_GDS) VIEWS_PARASITICS=$(ECO_PARASITICS)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_SETTINGS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_SETTINGS) VIEWS_CHECK_DIR=$(ECO_DIR)/view_check

# Prove the ECO's netlist equal to the patched RTL with eqcheck
eco-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_RTL_FILES="$(ECO_RTL_FILES)" EQUIVALENCE_SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQUIVALENCE_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) EQUIVALENCE_DIR=$(ECO_DIR)/equivalence EQUIVALENCE_NETLIST=$(ECO_NETLIST)

# Shift the base's chains through the ECO's netlist
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
		SCAN_DIR=$(ECO_DIR)/scan_shift

# Check reset values of the patched RTL in four states with Poppy
eco-four-state:
	FOUR_STATE_SIMULATOR=$(CURDIR)/tools/simulate_four_state.sh FOUR_STATE_DESIGN=$(ECO_DIR)/design.json \
		FOUR_STATE_DIR=$(ECO_DIR)/four_state bash tests/four_state/run.sh

# Measure the ECO's final layout
eco-utilisation-check: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/utilisation.py --lef $(CHECK_LEFS) --def $(ECO_FINAL_DEF) --min 50 --max 65

eco-slvt-check: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(ECO_FINAL_DEF) --max-share 25

eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(ECO_DIR)/clock_report \
		CLOCK_REPORT_LAYOUT=$(ECO_FINAL_DEF) CLOCK_REPORT_SPEF_DIR=$(ECO_SIGNOFF_PARASITICS)

# Measure the power of each workload of the ECO on its own bench and cases
ECO_POWER_DIR ?= $(ECO_DIR)/power
ECO_POWER_VIEWS_DIR ?= $(ECO_DIR)/views/activity

eco-power-data-sets:
	$(MAKE) --no-print-directory power-data-sets POWER_DIR=$(ECO_POWER_DIR) POWER_NETLIST=$(ECO_NETLIST) \
		POWER_SPEF=$(ECO_SIGNOFF_PARASITICS)/TT.spef POWER_VIEWS_DIR=$(ECO_POWER_VIEWS_DIR) \
		POWER_BENCH_DIR=$(ECO_SOURCE)/tb POWER_CASE_GENERATOR=$(ECO_SOURCE)/model/make_cases.py
