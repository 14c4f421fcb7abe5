# FOUR-STATE SIMULATION
# Icarus runs of the top and the lane from an unknown start through reset. The self-test
# removes the reset of one output register at each level and must see the check fail.
.PHONY: four-state four-state-selftest
four-state:
	$(PYTHON) scripts/four_state/run.py

four-state-selftest:
	$(PYTHON) scripts/four_state/run.py --selftest
