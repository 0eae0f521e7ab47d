# Release 1.3 by metal alone on release 1.2's base layers

# rtl/, tb/, the constraints and the flow stay at release 1.2, so that the other stages rebuild 1.2's
# databases exactly. The RTL and bench changes are applied to a copy in the build folder.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SYNTH_DIR := build/eco/synth
ECO_BANK_NETLIST := $(ECO_SYNTH_DIR)/gmvc_bank.synth.v
ECO_BANK_RTL := $(call design_files,designs/gmvc_bank_eco.json)
ECO_BASE_SUMS := eco/base.sha256
ECO_RELEASE_EDITS := eco/parity_saturate.edits
ECO_BANK_DIR := build/gmvc_bank_eco
ECO_TOP_DIR := build/gmvc_eco

.PHONY: eco-src eco-synth eco-base-check eco-base-sums

# Patched copy of rtl/ and tb/
$(ECO_SRC)/patched.sum: content-check
	$(call content_stamp,$(wildcard rtl/*.sv) $(shell find tb -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(abspath $(ECO_PATCHES)); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched bank, the netlist that the ECO'd layout is compared with
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_SRC)/patched content-check
	$(call content_stamp,$(ECO_BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION))

$(ECO_BANK_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	@echo "synth: gmvc_bank, patched RTL"
	@rm -f $@
	$(call synth_cmd,gmvc_bank,$(ECO_SYNTH_DIR),$(BANK_SDC),$(ECO_BANK_RTL),,,0) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	@grep '^synth:' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_BANK_NETLIST)

# Release 1.2's final layouts of both levels, as rebuilt here, against their recorded checksums
ECO_BASE_FILES := $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds

eco-base-check:
	python3 scripts/layout_sums.py check $(ECO_BASE_SUMS)

# Write the checksums of the base layouts just built, once, to be committed
eco-base-sums:
	python3 scripts/layout_sums.py write $(ECO_BASE_SUMS) $(ECO_BASE_FILES)
	cat $(ECO_BASE_SUMS)
