# Spares of both routed levels, every one free for metal-only changes after release

SPARE_FREE := python3 scripts/spare_usage.py --all-free

.PHONY: spare-free

# Check both final layouts, reporting each level before failing
spare-free:
	@rm -rf $(CHECKS_DIR)/spare_free
	@status=0; \
	$(SPARE_FREE) $(BANK_FINAL_DEF) --out $(CHECKS_DIR)/spare_free/gmvc_bank.txt || status=1; \
	$(SPARE_FREE) $(TOP_FINAL_DEF) --out $(CHECKS_DIR)/spare_free/gmvc.txt || status=1; \
	test $$status -eq 0
