# Metal-only ECO of the routed bank partition

# The stage works on a copy of the start's final files in ECO_OUT/start, and never writes into
# ECO_START or the bank's own folder. The start must match its recorded checksums.
ECO_START ?= $(BANK_DIR)
ECO_START_SUMS ?= eco/base.sha256
ECO_OUT ?= build/gmvc_bank_eco
ECO_EDITS ?=
ECO_SPEF ?=
ECO_MIN_SLACK ?= 100
ECO_FILES := 6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v
ECO_ENV = BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_OUT=$(ECO_OUT) PNR_HOOKS=$(PNR_HOOKS) \
  ECO_SPEF=$(ECO_SPEF) ECO_MIN_SLACK=$(ECO_MIN_SLACK)

# Copy the start into ECO_OUT/start
define eco_start
	@if [ "$(abspath $(ECO_OUT))" = "$(abspath $(ECO_START))" ] || [ "$(abspath $(ECO_OUT))" = "$(abspath $(BANK_DIR))" ]; then \
	  echo "eco: ECO_OUT must be a folder of its own, not $(ECO_OUT)"; exit 1; fi
	@for file in $(ECO_FILES); do test -f $(ECO_START)/$$file || { echo "eco: no $(ECO_START)/$$file"; exit 1; }; done
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/start
	$(call eco_start_check,$(ECO_START),$(ECO_OUT),$(ECO_START_SUMS))
	cp $(addprefix $(ECO_START)/,$(ECO_FILES)) $(ECO_OUT)/start/
endef

.PHONY: eco-bank eco-bank-spares

# Spare groups and the nets beside them with setup slack of ECO_MIN_SLACK ps or more
eco-bank-spares:
	$(eco_start)
	@echo "eco: survey of the spares in $(ECO_START)"
	$(ECO_ENV) ECO_EDITS= $(PNR) $(BANK_FLOW)/eco.tcl > $(ECO_OUT)/eco_spares.log 2>&1 || (tail -20 $(ECO_OUT)/eco_spares.log; false)
	@grep '^eco:' $(ECO_OUT)/eco_spares.log

# Edits, routing, final files, GDS and timing of the edited nets
eco-bank:
	@test -f "$(ECO_EDITS)" || { echo "eco: give the edit list as ECO_EDITS=FILE"; exit 1; }
	$(eco_start)
	cp $(ECO_EDITS) $(ECO_OUT)/edits.txt
	@echo "eco: $(ECO_EDITS) on $(ECO_START) into $(ECO_OUT)"
	$(ECO_ENV) ECO_EDITS=$(ECO_OUT)/edits.txt $(PNR) $(BANK_FLOW)/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || (tail -20 $(ECO_OUT)/eco.log; false)
	@grep -E '^(eco|stream):' $(ECO_OUT)/eco.log
