# Synthesis rules

# Slow corner libraries, in the order that tools/synth.tcl reads them
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram7_256x32.lib

SYNTHESIS := gatesyn
SYNTH_INPUTS := $(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)

# Stamp the inputs by content
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))

# Netlist at the design's own lane count
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(DEFINES)" FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) tools/synth.tcl $(TOP) $(SYNTH_DIR) "" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log

# Trial netlists at other lane counts
$(LANES_DIR)/%/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))

$(LANES_DIR)/%/$(TOP).v: $(LANES_DIR)/%/inputs.sha
	@echo "trial synthesis of $(TOP) with LANES = $*"
	@rm -rf $(@D)/stages
	SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(DEFINES)" FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) tools/synth.tcl $(TOP) $(@D) $* $(RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(@D)/synth.log
