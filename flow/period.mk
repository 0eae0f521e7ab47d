# Core clock period

.PHONY: period-check period-write period-cases

# Hold every statement of clk's period to constraints/core_clock.tcl
period-check:
	python3 scripts/core_period.py check

# Write clk's period from constraints/core_clock.tcl into the design files
period-write:
	python3 scripts/core_period.py write

# Show the period check failing on each bad input
period-cases:
	python3 tests/cases/period_cases.py
