# Top-level layout from the clock tree to sign-off

PNR_HOOKS ?= tools/pnr_hooks.tcl
TOP_BACKEND := $(TOP_SETTINGS) $(TOP_FLOW)/backend.tcl $(PNR_HOOKS) $(TOP_SDC) \
  $(BANK_LEF) $(BANK_LIBS)
# Detailed routing may take 8 threads when the machine is idle.
TOP_ROUTE_THREADS ?= $(THREADS)
TOP_SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_CONFIG := signoff/$(TOP_LEVEL).toml
TOP_SIGNOFF_OUT := build/signoff/$(TOP_LEVEL)
TOP_POWER_CONFIG := signoff/$(TOP_LEVEL).sources.toml
BANK_GDS ?= $(BANK_DIR)/6_final.gds

# Run one back-end stage's script with its log, and show its summary lines
# $(1) stage, $(2) script
define top_backend_stage
	@mkdir -p $(TOP_LOGS)
	@echo "$(2): gmvc"
	@$(TOP_ENV) PNR_HOOKS=$(PNR_HOOKS) BANK_GDS=$(BANK_GDS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(PNR) -log $(TOP_LOGS)/$(1).log $(TOP_FLOW)/$(2).tcl < /dev/null > /dev/null \
	  || (tail -20 $(TOP_LOGS)/$(1).log; false)
	@grep -E '^($(2)|stream)' $(TOP_LOGS)/$(1).log
endef

.PHONY: top-cts top-route top-repair top-gds top-signoff top-power-sources

# Clock trees, repair and legalization
$(TOP_DIR)/cts.sum: $(TOP_DIR)/3_place.def content-check
	$(call content_stamp,$(TOP_DIR)/3_place.def $(TOP_BACKEND) $(TOP_FLOW)/cts.tcl flow/common/spares.tcl,$(PNR_VERSION))

$(TOP_DIR)/4_cts.def: $(TOP_DIR)/cts.sum
	$(call top_backend_stage,4_cts,cts)

top-cts: $(TOP_DIR)/4_cts.def

# Global and detailed routing, fill
$(TOP_DIR)/route.sum: $(TOP_DIR)/4_cts.def content-check
	$(call content_stamp,$(TOP_DIR)/4_cts.def $(TOP_BACKEND) $(TOP_FLOW)/route.tcl,$(PNR_VERSION))

$(TOP_DIR)/5_route.def: $(TOP_DIR)/route.sum
	$(call top_backend_stage,5_route,route)

top-route: $(TOP_DIR)/5_route.def

# Sizing and buffering on the extracted routes, where a check fails
$(TOP_DIR)/repair.sum: $(TOP_DIR)/5_route.def content-check
	$(call content_stamp,$(TOP_DIR)/5_route.def $(TOP_BACKEND) $(TOP_FLOW)/repair.tcl,$(PNR_VERSION))

$(TOP_DIR)/5_2_repair.def: $(TOP_DIR)/repair.sum
	$(call top_backend_stage,5_2_repair,repair)

top-repair: $(TOP_DIR)/5_2_repair.def

# Final database, netlist and parasitics, then the GDS with the partition's layout merged in
$(TOP_DIR)/final.sum: $(TOP_DIR)/5_2_repair.def content-check
	$(call content_stamp,$(TOP_DIR)/5_2_repair.def $(TOP_BACKEND) $(TOP_FLOW)/finish.tcl \
	  $(TOP_FLOW)/stream.tcl $(TOP_FLOW)/stream.py $(BANK_GDS),$(PNR_VERSION))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/final.sum
	$(call top_backend_stage,6_final,finish)

top-gds: $(TOP_DIR)/6_final.gds

# Copy the supply sources that the power grid wrote into the sign-off configuration
# The configuration must stay readable before any layout exists, so the generated file is not
# included but copied between the two marker lines.
top-power-sources: $(TOP_DIR)/2_pdn.def
	python3 -c 'import re, sys; config = open(sys.argv[1]).read(); sources = open(sys.argv[2]).read().split("\n", 1)[1].strip(); \
	  begin, end = "# Supply sources, copied by make top-power-sources\n", "# End of supply sources\n"; \
	  config = re.sub(re.escape(begin) + ".*?" + re.escape(end), lambda m: begin + sources + "\n" + end, config, flags=re.S); \
	  open(sys.argv[1], "w").write(config)' $(TOP_POWER_CONFIG) $(TOP_DIR)/power_sources.toml
	@grep -c '"M9"' $(TOP_POWER_CONFIG) | sed 's/^/power: source points in the configuration: /'

# Whole sign-off of the top
# Only one whole sign-off may run on the machine at a time. Runs with --only or --early are
# partial and may go on beside it.
top-signoff: $(TOP_DIR)/6_final.gds
	@if pgrep -af "[s]ignoff run" | grep -v -e "--only" -e "--early" > /dev/null; then \
	  echo "signoff: another whole run is going, wait for it"; false; fi
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
