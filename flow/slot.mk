# Slot of the tall outline

SLOT_DEF ?= $(TOP_FINAL_DEF)
SLOT_LEF ?= $(BANK_ABSTRACT)

.PHONY: slot-check slot-cases

# Hold the tall top's die, pins and partition copies to the slot
slot-check:
	python3 scripts/check_slot.py --def $(SLOT_DEF) --lef $(SLOT_LEF)

# Show the slot check failing on each bad copy of the fixture
slot-cases:
	python3 tests/cases/slot_cases.py
