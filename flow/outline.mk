# Die boxes and pins of both levels against release 1.3's

OUTLINE_LIST := flow/outline_1.3.txt
OUTLINE_CHECK := python3 scripts/outline_list.py check $(OUTLINE_LIST)

.PHONY: outline-check outline-check-bank-placed

# Check both final layouts, reporting each level before failing
outline-check:
	@status=0; \
	$(OUTLINE_CHECK) gmvc_bank $(BANK_FINAL_DEF) || status=1; \
	$(OUTLINE_CHECK) gmvc $(TOP_FINAL_DEF) || status=1; \
	test $$status -eq 0

# Check the placed bank, which holds the final pins already
outline-check-bank-placed:
	$(OUTLINE_CHECK) gmvc_bank $(BANK_DIR)/3_place.def
