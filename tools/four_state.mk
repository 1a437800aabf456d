# Four-state check rules

# Poppy runs the reset check from X and from random starts
four-state:
	FOUR_STATE_SIMULATOR=$(CURDIR)/tools/simulate_four_state.sh FOUR_STATE_DESIGN=$(DESIGN_FILE) \
		FOUR_STATE_DIR=$(abspath $(BUILD)/four_state) bash tests/four_state/run.sh
