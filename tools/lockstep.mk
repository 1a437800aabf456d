# Lockstep simulation rules

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_BROKEN_PATCH ?= tests/lockstep/frame_gate_without_token.patch
LOCKSTEP_SIMULATOR := $(CURDIR)/tools/simulate_lockstep.sh

.PHONY: lockstep lockstep-broken

# Compare the design with release 1.3 at every output over the bench's runs and random traffic
lockstep:
	LOCKSTEP_SIMULATOR=$(LOCKSTEP_SIMULATOR) LOCKSTEP_DIR=$(abspath $(LOCKSTEP_DIR)/run) LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) \
		bash tests/lockstep/run.sh

# Show that a wrong gate enable gives a mismatch
lockstep-broken:
	LOCKSTEP_SIMULATOR=$(LOCKSTEP_SIMULATOR) LOCKSTEP_DIR=$(abspath $(LOCKSTEP_DIR)/broken) LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) \
		LOCKSTEP_PATCH=$(LOCKSTEP_BROKEN_PATCH) LOCKSTEP_EXPECT=mismatch bash tests/lockstep/run.sh
