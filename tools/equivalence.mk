# Equivalence rules

EQUIVALENCE := eqcheck
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
EQUIVALENCE_RTL_FILES ?= $(RTL_FILES)
EQUIVALENCE_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIVALENCE_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
comma := ,
LIBERTY_LIST := $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQCHECK_INPUTS := $(DESIGN_FILE) $(EQUIVALENCE_RTL_FILES) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SYNTH_NETLIST) tools/eqcheck.yaml tools/equivalence.mk tools/remove_ports.py

# Stamp the inputs by content
$(EQUIVALENCE_DIR)/inputs.sha: $(EQUIVALENCE_NETLIST) FORCE
	$(call content_stamp,$@,$(EQCHECK_INPUTS))

# Prove the netlist equal to the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder of
# the equivalence folder with each input one folder below. Scan outputs are taken off both sides, and scan_en is held
# at 0, because the chains exist only in the netlist.
$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha
	@rm -rf $(EQUIVALENCE_DIR)/passed $(EQUIVALENCE_DIR)/ref $(EQUIVALENCE_DIR)/net $(EQUIVALENCE_DIR)/st $(EQUIVALENCE_DIR)/out
	@mkdir -p $(EQUIVALENCE_DIR)/ref $(EQUIVALENCE_DIR)/net $(EQUIVALENCE_DIR)/out
	@echo "reference of $(TOP) from the RTL"
	$(SYNTHESIS) ref --top $(TOP) $(addprefix -D ,$(DEFINES)) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/ref/findings.txt -o $(EQUIVALENCE_DIR)/ref/ref.v $(EQUIVALENCE_RTL_FILES) > $(EQUIVALENCE_DIR)/out/ref.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/out/ref.log; exit 1; }
	@echo "netlist $(EQUIVALENCE_NETLIST) without its scan outputs"
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/net/net.v
	cp -r $(EQUIVALENCE_SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/st
	sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence of $(EQUIVALENCE_NETLIST) and the RTL"
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > out/console.log 2>&1; \
		status=$$?; tail -3 out/console.log; exit $$status
	@touch $@

# Prove the final netlist equal to the RTL in two steps
# eqcheck proves the layout's placed netlist equal to the RTL as above, then the final netlist equal to the
# placed one register by register, where the clones that the clock tree stage makes of a clock gate
# (flow/gate_clones.tcl) may stand for their gate. Against the RTL alone, with registers free, eqcheck left
# the 1.2 GHz level's final netlist undecided, since the clones have no partner there.
EQUIVALENCE_STEP_DIR := $(BUILD)/equivalence_step
EQUIVALENCE_STEP_FROM ?= $(BUILD)/layout/4_place.v
EQUIVALENCE_STEP_TO ?= $(BUILD)/layout/7_eco.v
EQCHECK_STEP_INPUTS := $(EQUIVALENCE_STEP_FROM) $(EQUIVALENCE_STEP_TO) tools/eqcheck_step.yaml tools/equivalence.mk tools/remove_ports.py

$(EQUIVALENCE_STEP_DIR)/inputs.sha: $(EQUIVALENCE_STEP_FROM) $(EQUIVALENCE_STEP_TO) FORCE
	$(call content_stamp,$@,$(EQCHECK_STEP_INPUTS))

$(EQUIVALENCE_STEP_DIR)/passed: $(EQUIVALENCE_STEP_DIR)/inputs.sha
	@rm -rf $(EQUIVALENCE_STEP_DIR)/passed $(EQUIVALENCE_STEP_DIR)/gold $(EQUIVALENCE_STEP_DIR)/net $(EQUIVALENCE_STEP_DIR)/out
	@mkdir -p $(EQUIVALENCE_STEP_DIR)/gold $(EQUIVALENCE_STEP_DIR)/net $(EQUIVALENCE_STEP_DIR)/out
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(EQUIVALENCE_STEP_FROM) $(EQUIVALENCE_STEP_DIR)/gold/gold.v
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(EQUIVALENCE_STEP_TO) $(EQUIVALENCE_STEP_DIR)/net/net.v
	sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck_step.yaml > $(EQUIVALENCE_STEP_DIR)/job.yaml
	@echo "equivalence of $(EQUIVALENCE_STEP_TO) and $(EQUIVALENCE_STEP_FROM), register by register"
	cd $$(readlink -f $(EQUIVALENCE_STEP_DIR)) && $(EQUIVALENCE) --config job.yaml > out/console.log 2>&1; \
		status=$$?; tail -3 out/console.log; exit $$status
	@touch $@

.PHONY: equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(EQUIVALENCE_STEP_FROM)
	$(MAKE) --no-print-directory $(EQUIVALENCE_STEP_DIR)/passed
