# RTL freeze on release 1.7

RTL_FREEZE_SUMS := signoff/rtl_1.7.sha256
RTL_FREEZE_COMMIT := b061d96

.PHONY: rtl-freeze rtl-freeze-sums rtl-freeze-cases

rtl-freeze:
	python3 scripts/rtl_sums.py check --sums $(RTL_FREEZE_SUMS) --rtl rtl

# Rewrite the sums from the commit that holds release 1.7's RTL
rtl-freeze-sums:
	python3 scripts/rtl_sums.py write --commit $(RTL_FREEZE_COMMIT) --out $(RTL_FREEZE_SUMS)

rtl-freeze-cases:
	python3 tests/cases/rtl_freeze_cases.py
