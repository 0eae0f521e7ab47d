# Bank views against an earlier release

RELEASE_VIEWS_REPORT := $(BANK_DIR)/reports/views_compare_release.rpt

.PHONY: views-compare-release

# Abstract and timing models of the bank as they stand, against OLD_VIEWS
views-compare-release:
	@test -n "$(OLD_VIEWS)" || { echo "views: set OLD_VIEWS to the earlier release's views folder"; exit 1; }
	python3 scripts/compare_views.py --old $(OLD_VIEWS) --new $(BANK_VIEWS) --out $(RELEASE_VIEWS_REPORT)
