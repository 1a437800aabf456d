# Power figure rules

# Inputs and build folder
# The period is the level's own and goes to the simulation on the command line, so that it never reaches
# a make of the other level through the environment.
# The defaults are the final layout's netlist and sign-off's extraction of it at TT.
POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
POWER_SPEF ?= $(SIGNOFF_DIR)/parasitics/TT.spef
POWER_SDC ?= $(FUNC_SDC)
POWER_PERIOD_NS := $(CLOCK_TARGET_NS)
POWER_THREADS ?= 4
POWER_OPTIONS ?=
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Bench and case generator
# A patched copy of the sources measures with its own bench and generator, named here by their paths. The
# simulation script takes the bench folder from the environment.
export POWER_BENCH_DIR ?= tb
POWER_CASE_GENERATOR ?= model/make_cases.py

# Seeds
# One run takes POWER_SEED for the start values and the bench. POWER_SEEDS measures each of its seeds in
# a folder of its own under POWER_DIR, POWER_JOBS of them side by side.
POWER_SEED ?= 1
POWER_SEEDS ?=
POWER_JOBS ?= 1

# Activity handed over with the views
# The SAIF of the load, idle and prach16 windows of POWER_SEED, with the figures that name each window and seed.
POWER_VIEWS_DIR ?= $(BUILD)/views/activity
POWER_SEED_DIR = $(if $(strip $(POWER_SEEDS)),$(POWER_DIR)/seed_$(POWER_SEED),$(POWER_DIR))

# Data sets
# Each data seed of the case generator gives the four power cases their own REs, scene, codebook, enables
# and timing, in $(POWER_DIR)/data_N/cases. Each data set is measured in $(POWER_DIR)/data_N with POWER_SEED,
# POWER_JOBS of them side by side, and power_data_sets.csv sums them up.
POWER_DATA_SEEDS ?= 1 2 3
POWER_DATA_CASES := workload idle prach16 prach16_strided

.PHONY: power-figures power-data-sets

# Simulate the four workloads with Poppy and measure them
power-figures:
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/power_ratios.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
		--sdc $(POWER_SDC) --clock-period $(POWER_PERIOD_NS) --power-dir $(POWER_DIR) --simulator tools/simulate_power.sh \
		--threads $(POWER_THREADS) --snapshot --breakdown --seed $(POWER_SEED) \
		$(if $(strip $(POWER_SEEDS)),--seeds $(POWER_SEEDS) --jobs $(POWER_JOBS)) $(POWER_OPTIONS)
	@mkdir -p $(POWER_VIEWS_DIR)
	cp $(foreach workload,load idle prach16,$(POWER_SEED_DIR)/$(workload).saif) $(POWER_SEED_DIR)/power_figures.csv \
		$(POWER_VIEWS_DIR)/

# Generate the data sets, then simulate them with Poppy and measure them
power-data-sets:
	for seed in $(POWER_DATA_SEEDS); do \
		rm -rf $(POWER_DIR)/data_$$seed/cases && \
		$(PYTHON) $(POWER_CASE_GENERATOR) --data-seed $$seed --cases $(POWER_DATA_CASES) \
			--output $(POWER_DIR)/data_$$seed/cases || exit 1; \
	done
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/power_ratios.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
		--sdc $(POWER_SDC) --clock-period $(POWER_PERIOD_NS) --power-dir $(POWER_DIR) --simulator tools/simulate_power.sh \
		--threads $(POWER_THREADS) --snapshot --breakdown --seed $(POWER_SEED) \
		--data-seeds $(POWER_DATA_SEEDS) --jobs $(POWER_JOBS) $(POWER_OPTIONS)
	@mkdir -p $(POWER_VIEWS_DIR)
	cp $(foreach workload,load idle prach16,$(POWER_DIR)/data_$(firstword $(POWER_DATA_SEEDS))/$(workload).saif) \
		$(POWER_DIR)/data_$(firstword $(POWER_DATA_SEEDS))/power_figures.csv $(POWER_DIR)/power_data_sets.csv $(POWER_VIEWS_DIR)/
