# RTL freeze on release 1.3

RTL_FREEZE_SUMS := signoff/rtl_1.3.sha256

.PHONY: rtl-freeze rtl-freeze-sums rtl-freeze-cases

rtl-freeze:
	python3 scripts/rtl_sums.py check --sums $(RTL_FREEZE_SUMS) --rtl rtl

# Rewrite the sums from release 1.3's commit and patch
rtl-freeze-sums:
	python3 scripts/rtl_sums.py write --out $(RTL_FREEZE_SUMS)

rtl-freeze-cases:
	python3 tests/cases/rtl_freeze_cases.py
