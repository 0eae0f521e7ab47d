# Inputs of the ECO configurations, the start check, and the rehearsal of both ECO stages

# The ECO configurations read their RTL and bench from a patched copy in the build folder. With no
# patch given, the copy equals rtl/ and tb/, and the ECO synthesis is the base level's.
ECO_SRC := build/eco/src
ECO_PATCHES ?=
ECO_SYNTH_DIR := build/eco/synth
ECO_BANK_RTL := $(call design_files,designs/gmvc_bank_eco.json)
ECO_BASE_SUMS := eco/base.sha256

.PHONY: eco-src eco-synth eco-base-check eco-base-sums

# Patched copy of rtl/ and tb/
$(ECO_SRC)/patched.sum: content-check
	$(call content_stamp,$(wildcard rtl/*.sv) $(shell find tb -type f | sort) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	@echo "eco: $(words $(ECO_PATCHES)) patches on the copy of rtl/ and tb/"
	cd $(ECO_SRC) && for patch in $(abspath $(ECO_PATCHES)); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched bank, which a functional change's layout is compared with
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_SRC)/patched content-check
	$(call content_stamp,$(ECO_BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/gmvc_bank.synth.v: $(ECO_SYNTH_DIR)/synth.sum
	@echo "synth: gmvc_bank, patched RTL"
	@rm -f $@
	$(call synth_cmd,gmvc_bank,$(ECO_SYNTH_DIR),$(BANK_SDC),$(ECO_BANK_RTL),,,0) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	@grep '^synth:' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/gmvc_bank.synth.v

# The released final layouts of both levels, as built here, against their recorded checksums
ECO_BASE_FILES := $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds

eco-base-check:
	python3 scripts/layout_sums.py check $(ECO_BASE_SUMS)

# Write the checksums of the layouts just built, once for each release, to be committed
eco-base-sums:
	python3 scripts/layout_sums.py write $(ECO_BASE_SUMS) $(ECO_BASE_FILES)
	cat $(ECO_BASE_SUMS)

# Check a start folder's final layout against the recorded checksums of that folder's files
# $(1) the start folder, $(2) the ECO's output folder, $(3) the checksum list
define eco_start_check
	@grep -F "  $(1)/" $(3) > $(2)/start.sha256 || { echo "eco: $(3) lists no file of $(1)"; exit 1; }
	python3 scripts/layout_sums.py check $(2)/start.sha256
endef

# Rehearsal of both ECO stages on copies of the released layouts, each judged by its configuration
# Function-preserving edits from several spare groups of each level. The bank's rehearsal goes into
# the ECO configuration's own folder, and the top's takes the released bank's views and GDS.
ECO_REHEARSAL_BANK := build/gmvc_bank_eco
ECO_REHEARSAL_TOP := build/eco_top
ECO_REHEARSAL_CHECKS ?= frozen equiv rtl timing drc

.PHONY: eco-rehearsal eco-rehearsal-signoff

eco-rehearsal:
	$(MAKE) --no-print-directory eco-bank ECO_EDITS=eco/rehearsal.edits ECO_OUT=$(ECO_REHEARSAL_BANK)
	$(MAKE) --no-print-directory eco-top TOP_ECO_EDITS=eco/top_rehearsal.edits TOP_ECO_OUT=$(ECO_REHEARSAL_TOP)

eco-rehearsal-signoff: eco-src
	status=0; for check in $(ECO_REHEARSAL_CHECKS); do \
	  $(SIGNOFF_RUN) signoff/gmvc_bank_eco.toml --only $$check --out build/signoff-rehearsal/gmvc_bank_eco-$$check || status=1; \
	  $(SIGNOFF_RUN) signoff/gmvc_eco.toml --only $$check --out build/signoff-rehearsal/gmvc_eco-$$check || status=1; \
	done; exit $$status
