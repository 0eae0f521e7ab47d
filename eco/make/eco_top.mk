# Metal-only ECO of the routed top

# The stage works on a copy of the start's final files in TOP_ECO_OUT/start, and never writes into
# TOP_ECO_START or the top's own folder. The partition's views and GDS come from TOP_ECO_BANK.
# The start must match its recorded checksums.
TOP_ECO_START ?= $(TOP_DIR)
TOP_ECO_START_SUMS ?= eco/base.sha256
TOP_ECO_OUT ?= build/eco_top
TOP_ECO_EDITS ?=
TOP_ECO_SPEF ?=
TOP_ECO_MIN_SLACK ?= 100
TOP_ECO_BANK ?= $(BANK_DIR)
TOP_ECO_FILES := 6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v
TOP_ECO_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_RESULTS=$(TOP_ECO_OUT) THREADS=$(THREADS) \
  BANK_LEF=$(TOP_ECO_BANK)/views/gmvc_bank.lef BANK_LIBS=$(TOP_ECO_BANK)/views/gmvc_bank_ss.lib \
  BANK_GDS=$(TOP_ECO_BANK)/6_final.gds PNR_HOOKS=$(PNR_HOOKS) \
  TOP_ECO_SPEF=$(TOP_ECO_SPEF) TOP_ECO_MIN_SLACK=$(TOP_ECO_MIN_SLACK)

# Copy the start into TOP_ECO_OUT/start
define top_eco_start
	@if [ "$(abspath $(TOP_ECO_OUT))" = "$(abspath $(TOP_ECO_START))" ] || [ "$(abspath $(TOP_ECO_OUT))" = "$(abspath $(TOP_DIR))" ]; then \
	  echo "eco: TOP_ECO_OUT must be a folder of its own, not $(TOP_ECO_OUT)"; exit 1; fi
	@for file in $(TOP_ECO_FILES); do test -f $(TOP_ECO_START)/$$file || { echo "eco: no $(TOP_ECO_START)/$$file"; exit 1; }; done
	@for file in views/gmvc_bank.lef views/gmvc_bank_ss.lib views/gmvc_bank_ff.lib 6_final.gds; do \
	  test -f $(TOP_ECO_BANK)/$$file || { echo "eco: no $(TOP_ECO_BANK)/$$file"; exit 1; }; done
	rm -rf $(TOP_ECO_OUT)
	mkdir -p $(TOP_ECO_OUT)/start
	$(call eco_start_check,$(TOP_ECO_START),$(TOP_ECO_OUT),$(TOP_ECO_START_SUMS))
	cp $(addprefix $(TOP_ECO_START)/,$(TOP_ECO_FILES)) $(TOP_ECO_OUT)/start/
endef

.PHONY: eco-top eco-top-spares

# Spare groups and the nets beside them with setup slack of TOP_ECO_MIN_SLACK ps or more
eco-top-spares:
	$(top_eco_start)
	@echo "eco: survey of the spares in $(TOP_ECO_START)"
	$(TOP_ECO_ENV) TOP_ECO_EDITS= $(PNR) $(TOP_FLOW)/eco.tcl > $(TOP_ECO_OUT)/eco_spares.log 2>&1 || (tail -20 $(TOP_ECO_OUT)/eco_spares.log; false)
	@grep '^eco:' $(TOP_ECO_OUT)/eco_spares.log

# Edits, routing, final files, GDS and timing of the edited nets
eco-top:
	@test -f "$(TOP_ECO_EDITS)" || { echo "eco: give the edit list as TOP_ECO_EDITS=FILE"; exit 1; }
	$(top_eco_start)
	cp $(TOP_ECO_EDITS) $(TOP_ECO_OUT)/edits.txt
	@echo "eco: $(TOP_ECO_EDITS) on $(TOP_ECO_START) into $(TOP_ECO_OUT)"
	$(TOP_ECO_ENV) TOP_ECO_EDITS=$(TOP_ECO_OUT)/edits.txt $(PNR) $(TOP_FLOW)/eco.tcl > $(TOP_ECO_OUT)/eco.log 2>&1 || (tail -20 $(TOP_ECO_OUT)/eco.log; false)
	@grep -E '^(eco|stream):' $(TOP_ECO_OUT)/eco.log
