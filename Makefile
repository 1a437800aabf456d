# Sculptor-BSE build

SHELL := /bin/bash
.DEFAULT_GOAL := place
TOP := sculptor_bse
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON := python3

# Level
# sculptor_bse is the 1.0 GHz level and sculptor_bse_1200 the 1.2 GHz speed grade. Both build from one RTL, and
# each has its own design file, functional constraints, sign-off configuration and build folder.
LEVEL ?= sculptor_bse
ifeq ($(LEVEL),sculptor_bse)
DESIGN_FILE := design.json
BUILD := build
FUNC_SDC := constraints/func.sdc
VIEWS_COMMITTED := views
SUFFIX :=
else ifeq ($(LEVEL),sculptor_bse_1200)
DESIGN_FILE := design_1200.json
BUILD := build/1200
FUNC_SDC := constraints/func_1200.sdc
VIEWS_COMMITTED := views/1200
SUFFIX := _1200
else
$(error LEVEL must be sculptor_bse or sculptor_bse_1200, not '$(LEVEL)')
endif
CONFIG := signoff/$(LEVEL).toml
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := constraints/shift.sdc
SIGNOFF_DIR := build/signoff/$(LEVEL)

# Sources and the level's defines
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
CLOCK_TARGET_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['target_ns'])")
DEFINES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)')).get('defines') or []))")

# Build folders
SYNTH_DIR := $(BUILD)/synth
LANES_DIR := $(BUILD)/lanes
PLACE_DIR := $(BUILD)/place
EQUIVALENCE_DIR := $(BUILD)/equivalence
CI_DIR := build/ci
HOLD_CELLS_DIR ?= $(BUILD)/hold_cells

# Results of each stage
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DEF := $(PLACE_DIR)/$(TOP)_floorplan.def
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds

# Views for the project's own checks
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Rewrite a stamp only when the content of its inputs changes
# A stage depends on its stamp, so it runs again after a real change and never after a mere touch. The
# work file is named by process, so that two builds side by side never share it.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; { echo $(2); cat $(2); } | sha256sum > $$new; \
		if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "inputs of $(dir $(1)) changed"; fi
endef

# Keep stamps and trial netlists that pattern rules make
.SECONDARY:

.PHONY: FORCE synth floorplan place equivalence bench function early lanes slvt-check utilisation-check model-tests model-cases bridge-resets bridge-resets-broken readme-picture four-state final-utilisation-check final-slvt-check spare-map clock-map spare-clock-power ci signoff clean

include tools/synth.mk
include tools/equivalence.mk
include tools/four_state.mk
include tools/bench_lanes.mk
include tools/lockstep.mk
include tools/transactions.mk
include tools/scan_shift.mk
-include tools/layout.mk
include tools/views.mk
include tools/clock_report.mk
include tools/power.mk

# Stages
synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF)

floorplan: $(FLOORPLAN_DEF)

equivalence: $(EQUIVALENCE_DIR)/passed

# Trial lane counts
LANE_COUNTS := 6 7 8 10 11
lanes: $(foreach lanes,$(LANE_COUNTS),$(LANES_DIR)/$(lanes)/$(TOP).v)
	$(PYTHON) scripts/lanes_trials.py --top $(TOP) --lef $(CHECK_LEFS) --trials $(LANES_DIR) --lanes $(LANE_COUNTS) \
		--output runs/lanes_trials.csv

# Testbench and design checks of sign-off
# SIGNOFF_JOBS is the cores a sign-off run may take; CI runs the two levels side by side on 7 each.
SIGNOFF_JOBS ?= 8
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench -j $(SIGNOFF_JOBS)

# The same with coverage and mutants, as CI runs them
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function -j $(SIGNOFF_JOBS)

# Reference model
model-tests:
	$(PYTHON) -m unittest discover -s model -p "test_*.py" -v

model-cases:
	$(PYTHON) model/make_cases.py --check

# Reset inputs of the APB bridge, which may reach nothing but a pclk flop
# The broken run takes release 1.6's bridge from the git history, whose resets reach the outputs
# through gates.
BRIDGE_BROKEN_COMMIT := 7ae0eeb
bridge-resets:
	$(PYTHON) scripts/bridge_resets.py --bridge rtl/apb_bridge.v

bridge-resets-broken:
	@mkdir -p $(BUILD)/bridge_resets
	git show $(BRIDGE_BROKEN_COMMIT):rtl/apb_bridge.v > $(BUILD)/bridge_resets/apb_bridge.v
	$(PYTHON) scripts/bridge_resets.py --bridge $(BUILD)/bridge_resets/apb_bridge.v --expect fail

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early -j $(SIGNOFF_JOBS)

# SLVT share of the placed design
slvt-check: $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(PLACED_DEF) --max-share 25

# Utilisation of the placed design
# The floorplan starts at 54%. Placement may add buffers, but past 60% the clock tree and repair would
# have too little room.
utilisation-check: $(PLACED_DEF)
	$(PYTHON) scripts/utilisation.py --lef $(CHECK_LEFS) --def $(PLACED_DEF) --min 50 --max 60

# Small picture of the final layout for the README
README_PICTURE := doc/images/layout$(SUFFIX).png
readme-picture: $(FINAL_DEF)
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(BUILD)/pictures/layout.png PICTURE_WIDTH=1600 FLOW_HOME=$(FLOW_HOME) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/placement_picture.tcl \
		> $(BUILD)/pictures/layout.log 2>&1 || { tail -20 $(BUILD)/pictures/layout.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py $(BUILD)/pictures/layout.png $(README_PICTURE) --width 720

# Map of the spare cells on the final layout, with each cluster's place, cells and spread
SPARE_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_*.lib*))
SPARE_COUNT ?= 783
spare-map: $(FINAL_DEF)
	$(PYTHON) scripts/spare_map.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --liberty $(SPARE_LIBERTY) \
		--picture doc/images/spares$(SUFFIX).png --csv runs/spares$(SUFFIX).csv --expect $(SPARE_COUNT)

# Map of the clk trunk, its taps and the first clock gates, with a table of the taps
# Give CLOCK_MAP_OPTIONS=--branches to shade the registers below each gate.
CLOCK_MAP_DEF ?= $(FINAL_DEF)
clock-map: $(CLOCK_MAP_DEF)
	$(PYTHON) scripts/clock_map.py --def $(CLOCK_MAP_DEF) --lef $(CHECK_LEFS) \
		--picture doc/images/clock_tree$(SUFFIX).png --csv runs/clock_taps$(SUFFIX).csv $(CLOCK_MAP_OPTIONS)

# Clock power of the spare branch in a cycle in which a later ECO opens it
SPARE_SPEF ?= $(SIGNOFF_DIR)/parasitics/TT.spef
spare-clock-power: $(FINAL_DEF)
	SPARE_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v SPARE_SPEF=$(SPARE_SPEF) SPARE_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit scripts/spare_clock_power.tcl

# Hold cells of the final layout by stage and by the kind of pin that each delays
# The data-path cells are parted by the clock branches of their launch and capture registers, and those
# between branches are counted by the branch that captures, for the clock report's list of spread branches.
$(HOLD_CELLS_DIR)/branches.csv: $(FINAL_DEF)
	@mkdir -p $(HOLD_CELLS_DIR)
	@rm -f $@
	$(PYTHON) scripts/hold_cells.py --def $(FINAL_DEF) --tree-def $(LAYOUT_DIR)/5_cts.def \
		--tree-log $(LAYOUT_LOGS)/5_cts.log --lef $(CHECK_LEFS) --branches $@.new > $(HOLD_CELLS_DIR)/hold_cells.txt
	@mv $@.new $@

.PHONY: hold-cells
hold-cells: $(HOLD_CELLS_DIR)/branches.csv
	@cat $(HOLD_CELLS_DIR)/hold_cells.txt

# Setup paths at the slow corner by class
# The defaults time the level's final layout on sign-off's extraction under its own constraints. Give another
# layout, extraction and constraints to time, for example, an earlier release at this level's period.
PATHS_LAYOUT ?= $(FINAL_DEF)
PATHS_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
PATHS_SDC ?= $(FUNC_SDC)
PATHS_DIR ?= $(BUILD)/paths
PATHS_MARGIN ?= 20
.PHONY: path-classes
path-classes: $(PATHS_LAYOUT) $(PATHS_SPEF)
	@mkdir -p $(PATHS_DIR)
	PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=$(PATHS_SDC) PATHS_MARGIN=$(PATHS_MARGIN) \
		PATHS_OUTPUT=$(PATHS_DIR)/endpoints.tsv PATHS_REPORT_COUNT=3000 FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit scripts/paths_at_period.tcl > $(PATHS_DIR)/paths.log 2>&1 \
		|| { tail -20 $(PATHS_DIR)/paths.log; exit 1; }
	@tail -1 $(PATHS_DIR)/paths.log
	$(PYTHON) scripts/path_classes.py --endpoints $(PATHS_DIR)/endpoints.tsv --report $(PATHS_DIR)/endpoints.rpt \
		--margin $(PATHS_MARGIN) --csv $(PATHS_DIR)/path_classes.csv

# Continuous integration
ci:
	@bash scripts/ci_steps.sh

# Utilisation and SLVT share of the final layout
# Past 65% the rows would leave an ECO too little room.
final-utilisation-check: $(FINAL_DEF)
	$(PYTHON) scripts/utilisation.py --lef $(CHECK_LEFS) --def $(FINAL_DEF) --min 50 --max 65

final-slvt-check: $(FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(FINAL_DEF) --max-share 25

# Full sign-off from a clean build
# The layout is rebuilt to GDS, the sign-off command judges it, and the project's own checks follow.
# SIGNOFF_OPTIONS passes options such as --record to the command.
signoff:
	@bash scripts/signoff_steps.sh

clean:
	rm -rf $(SYNTH_DIR) $(LANES_DIR) $(BUILD)/layout $(PLACE_DIR) $(BUILD)/final $(EQUIVALENCE_DIR) $(CI_DIR) \
		$(BUILD)/signoff_bench $(BUILD)/signoff_function $(BUILD)/signoff_early
