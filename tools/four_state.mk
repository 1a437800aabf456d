# Four-state check rules

# Poppy runs the reset check from X and from random starts
four-state:
	FOUR_STATE_SIMULATOR=$(CURDIR)/tools/simulate_four_state.sh bash tests/four_state/run.sh
