# Transaction comparison rules

TRANSACTIONS_DIR ?= $(BUILD)/transactions
TRANSACTIONS_JOBS ?= 4
TRANSACTIONS_BROKEN_PATCH ?= tests/transactions/list_compare_before_insert.patch
TRANSACTIONS_SIMULATOR := $(CURDIR)/tools/simulate_lockstep.sh

.PHONY: transactions transactions-broken

# Compare the level's design with release 1.4 as transactions over the bench's runs, directed cases and traffic
transactions:
	TRANSACTIONS_SIMULATOR=$(TRANSACTIONS_SIMULATOR) TRANSACTIONS_DIR=$(abspath $(TRANSACTIONS_DIR)/run) \
		TRANSACTIONS_DESIGN=$(DESIGN_FILE) TRANSACTIONS_JOBS=$(TRANSACTIONS_JOBS) bash tests/transactions/run.sh

# Show that a list compare without the entry being inserted gives a mismatch
transactions-broken:
	TRANSACTIONS_SIMULATOR=$(TRANSACTIONS_SIMULATOR) TRANSACTIONS_DIR=$(abspath $(TRANSACTIONS_DIR)/broken) \
		TRANSACTIONS_DESIGN=$(DESIGN_FILE) TRANSACTIONS_JOBS=$(TRANSACTIONS_JOBS) \
		TRANSACTIONS_PATCH=$(TRANSACTIONS_BROKEN_PATCH) TRANSACTIONS_EXPECT=mismatch bash tests/transactions/run.sh
