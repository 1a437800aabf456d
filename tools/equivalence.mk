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
