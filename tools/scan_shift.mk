# Scan shift rules

SCAN_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan_shift
SCAN_BROKEN_CHAIN ?= 7
SCAN_SIMULATOR := tools/simulate_scan_shift.sh
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAM_MODEL := tb/fakeram7_256x32.v

.PHONY: scan-shift scan-shift-broken

# Generate, simulate and judge one run
# $(1) is the run's folder, $(2) the generator's extra options and $(3) the judge's.
define scan_shift_run
	@echo "scan shift of $(SCAN_NETLIST) with $(SCAN_CHAINS) in $(1)"
	$(PYTHON) scripts/scan_shift_bench.py generate --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(1) \
		--cell-models $(SCAN_CELL_MODELS) --sram-model $(SCAN_SRAM_MODEL) $(2)
	@/usr/bin/time -f "scan shift simulation %e s %M kB" -o $(1)/simulation.time \
		$(SCAN_SIMULATOR) $(1)/files.f 2>&1 | tee $(1)/simulation.log | grep --line-buffered "scan-shift\|SCAN SHIFT"; \
	status=$${PIPESTATUS[0]}; \
	cat $(1)/simulation.time; \
	$(PYTHON) scripts/scan_shift_bench.py judge --log $(1)/simulation.log --out $(1) --status $$status $(3)
endef

# Shift every chain of the netlist
scan-shift:
	$(call scan_shift_run,$(SCAN_DIR)/run)

# Show that a broken link and a wrong order both fail
scan-shift-broken:
	$(call scan_shift_run,$(SCAN_DIR)/broken_link,--broken link --broken-chain $(SCAN_BROKEN_CHAIN),--expect-failure $(SCAN_BROKEN_CHAIN))
	$(call scan_shift_run,$(SCAN_DIR)/broken_list,--broken list --broken-chain $(SCAN_BROKEN_CHAIN),--expect-failure $(SCAN_BROKEN_CHAIN))
