# Sculptor-BSE build

SHELL := /bin/bash
.DEFAULT_GOAL := place
TOP := sculptor_bse
CONFIG := signoff/$(TOP).toml
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON := python3

# Sources
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Build folders
SYNTH_DIR := build/synth
LANES_DIR := build/lanes
PLACE_DIR := build/place
EQUIVALENCE_DIR := build/equivalence
CI_DIR := build/ci

# Results of each stage
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DEF := $(PLACE_DIR)/$(TOP)_floorplan.def
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v
FINAL_DEF := build/final/$(TOP).def
FINAL_GDS := build/final/$(TOP).gds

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

.PHONY: FORCE synth floorplan place equivalence bench function early lanes slvt-check utilisation-check model-tests model-cases readme-picture four-state final-utilisation-check final-slvt-check spare-map clock-map spare-clock-power ci signoff clean

include tools/synth.mk
include tools/equivalence.mk
include tools/four_state.mk
include tools/lockstep.mk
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
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench -j 8

# The same with coverage and mutants, as CI runs them
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function -j 8

# Reference model
model-tests:
	$(PYTHON) -m unittest discover -s model -p "test_*.py" -v

model-cases:
	$(PYTHON) model/make_cases.py --check

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff_early -j 8

# SLVT share of the placed design
slvt-check: $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py --lef $(CHECK_LEFS) --def $(PLACED_DEF) --max-share 25

# Utilisation of the placed design
# The floorplan starts at 54%. Placement may add buffers, but past 60% the clock tree and repair would
# have too little room.
utilisation-check: $(PLACED_DEF)
	$(PYTHON) scripts/utilisation.py --lef $(CHECK_LEFS) --def $(PLACED_DEF) --min 50 --max 60

# Small picture of the final layout for the README
readme-picture: $(FINAL_DEF)
	@mkdir -p build/pictures
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=build/pictures/layout.png PICTURE_WIDTH=1600 FLOW_HOME=$(FLOW_HOME) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/placement_picture.tcl \
		> build/pictures/layout.log 2>&1 || { tail -20 build/pictures/layout.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py build/pictures/layout.png doc/images/layout.png --width 720

# Map of the spare cells on the final layout, with each cluster's place, cells and spread
SPARE_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_*.lib*))
SPARE_COUNT ?= 783
spare-map: $(FINAL_DEF)
	$(PYTHON) scripts/spare_map.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --liberty $(SPARE_LIBERTY) \
		--picture doc/images/spares.png --csv runs/spares.csv --expect $(SPARE_COUNT)

# Map of the clk trunk, its taps and the first clock gates, with a table of the taps
# Give CLOCK_MAP_OPTIONS=--branches to shade the registers below each gate.
CLOCK_MAP_DEF ?= $(FINAL_DEF)
clock-map: $(CLOCK_MAP_DEF)
	$(PYTHON) scripts/clock_map.py --def $(CLOCK_MAP_DEF) --lef $(CHECK_LEFS) \
		--picture doc/images/clock_tree.png --csv runs/clock_taps.csv $(CLOCK_MAP_OPTIONS)

# Clock power of the spare branch in a cycle in which a later ECO opens it
SPARE_SPEF ?= build/signoff/$(TOP)/parasitics/TT.spef
spare-clock-power: $(FINAL_DEF)
	SPARE_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v SPARE_SPEF=$(SPARE_SPEF) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit scripts/spare_clock_power.tcl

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
	rm -rf $(SYNTH_DIR) $(LANES_DIR) build/layout $(PLACE_DIR) build/final $(EQUIVALENCE_DIR) $(CI_DIR) \
		build/signoff_bench build/signoff_function build/signoff_early
