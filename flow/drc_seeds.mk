# DRC on more sampled windows

DRC_SEEDS ?= 11 12 13 14
DRC_JOBS ?= 3
BANK_DIE = $(shell sed -n 's/^finish: die \([0-9.]*\) x \([0-9.]*\) um.*/\1,\2/p' $(BANK_DIR)/6_final.log)
TOP_DIE = $(shell sed -n 's/^finish: die \([0-9.]*\) x \([0-9.]*\) um.*/\1,\2/p' $(TOP_DIR)/logs/6_final.log)

.PHONY: drc-seeds drc-seeds-bank drc-seeds-top

# Run the DRC group once for each seed, each into its own folder, then list the windows drawn
drc-seeds-bank:
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/$(BANK_LEVEL).toml --only drc --seed $$seed -j $(DRC_JOBS) --out build/drc/$(BANK_LEVEL)-s$$seed || exit 1; \
	done
	python3 scripts/drc_windows.py $(BANK_DIE) build/signoff/$(BANK_LEVEL) $(foreach seed,$(DRC_SEEDS),build/drc/$(BANK_LEVEL)-s$(seed))

drc-seeds-top:
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only drc --seed $$seed -j $(DRC_JOBS) --out build/drc/$(TOP_LEVEL)-s$$seed || exit 1; \
	done
	python3 scripts/drc_windows.py $(TOP_DIE) build/signoff/$(TOP_LEVEL) $(foreach seed,$(DRC_SEEDS),build/drc/$(TOP_LEVEL)-s$(seed))

drc-seeds: drc-seeds-bank drc-seeds-top
