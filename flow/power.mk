# Power by unit and by class from each level's sign-off run

POWER_LEVELS ?= $(BANK_LEVEL) $(TOP_LEVEL)
POWER_RUNS ?= build/signoff

.PHONY: power-table

power-table:
	@for level in $(POWER_LEVELS); do \
	  python3 scripts/power_table.py $$level $(POWER_RUNS)/$$level || exit 1; \
	done
