# Power-up start states of the top

POWER_UP_DIR := build/power_up
POWER_UP_STARTS ?= 40
POWER_UP_SIM := --sim "$(SIM_RUN)" --random-start "$(call sim_random_start,{seed},gmvc)"

.PHONY: power-up power-up-cases

# Offer a load before the first edge from each start state and read it back
power-up:
	python3 scripts/power_up_starts.py $(POWER_UP_SIM) --starts $(POWER_UP_STARTS) --jobs $(THREADS) \
	  --out $(POWER_UP_DIR)

power-up-cases:
	python3 tests/cases/power_up_cases.py $(POWER_UP_SIM) --jobs $(THREADS)
