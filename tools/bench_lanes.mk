# Testbench rules at another lane count

BENCH_LANES ?= 12
BENCH_LANES_TESTS ?= occasion_order
BENCH_LANES_DIR ?= $(BUILD)/bench_lanes
BENCH_LANES_SIMULATOR := $(CURDIR)/tools/simulate_bench_lanes.sh

.PHONY: bench-lanes

# Poppy builds the testbench with its LANES parameter and runs each test
bench-lanes:
	BENCH_LANES_SIMULATOR=$(BENCH_LANES_SIMULATOR) BENCH_LANES_DESIGN=$(DESIGN_FILE) \
		BENCH_LANES_DIR=$(abspath $(BENCH_LANES_DIR)) bash scripts/bench_lanes.sh $(BENCH_LANES) $(BENCH_LANES_TESTS)
