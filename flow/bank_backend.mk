# Bank partition layout from the clock tree to the hand-off views

PNR_HOOKS ?= tools/pnr_hooks.tcl
BANK_BACKEND := $(BANK_SETTINGS) $(BANK_FLOW)/backend.tcl $(PNR_HOOKS)
BANK_BACKEND_ENV = $(BANK_ENV) PNR_HOOKS=$(PNR_HOOKS)
BANK_VIEWS := $(BANK_DIR)/views
# Detailed routing may take 8 threads when the machine is idle.
BANK_ROUTE_THREADS ?= $(THREADS)

.PHONY: bank-cts bank-route bank-repair bank-gds bank-views bank-signoff

# Clock trees, repair and legalization
$(BANK_DIR)/cts.sum: $(BANK_DIR)/3_place.def content-check
	$(call content_stamp,$(BANK_DIR)/3_place.def $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/cts.tcl,$(PNR_VERSION))

$(BANK_DIR)/4_cts.def: $(BANK_DIR)/cts.sum
	@echo "layout: gmvc_bank clock tree"
	$(BANK_BACKEND_ENV) $(PNR) $(BANK_FLOW)/cts.tcl > $(BANK_DIR)/4_cts.log 2>&1 || (tail -20 $(BANK_DIR)/4_cts.log; false)
	@grep '^cts:' $(BANK_DIR)/4_cts.log

bank-cts: $(BANK_DIR)/4_cts.def

# Global and detailed routing, fill
$(BANK_DIR)/route.sum: $(BANK_DIR)/4_cts.def content-check
	$(call content_stamp,$(BANK_DIR)/4_cts.def $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/route.tcl,$(PNR_VERSION))

$(BANK_DIR)/5_route.def: $(BANK_DIR)/route.sum
	@echo "layout: gmvc_bank routing"
	$(BANK_BACKEND_ENV) ROUTE_THREADS=$(BANK_ROUTE_THREADS) $(PNR) $(BANK_FLOW)/route.tcl > $(BANK_DIR)/5_route.log 2>&1 || (tail -20 $(BANK_DIR)/5_route.log; false)
	@grep '^route' $(BANK_DIR)/5_route.log

bank-route: $(BANK_DIR)/5_route.def

# Sizing and buffering on the extracted routes, where a check fails
$(BANK_DIR)/repair.sum: $(BANK_DIR)/5_route.def content-check
	$(call content_stamp,$(BANK_DIR)/5_route.def $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/repair.tcl,$(PNR_VERSION))

$(BANK_DIR)/5_2_repair.def: $(BANK_DIR)/repair.sum
	@echo "layout: gmvc_bank repair after routing"
	$(BANK_BACKEND_ENV) ROUTE_THREADS=$(BANK_ROUTE_THREADS) $(PNR) $(BANK_FLOW)/repair.tcl > $(BANK_DIR)/5_2_repair.log 2>&1 || (tail -20 $(BANK_DIR)/5_2_repair.log; false)
	@grep '^repair' $(BANK_DIR)/5_2_repair.log

bank-repair: $(BANK_DIR)/5_2_repair.def

# Final database, netlist, GDS and parasitics
$(BANK_DIR)/final.sum: $(BANK_DIR)/5_2_repair.def content-check
	$(call content_stamp,$(BANK_DIR)/5_2_repair.def $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/finish.tcl $(BANK_FLOW)/stream.py,$(PNR_VERSION))

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/final.sum
	@echo "layout: gmvc_bank final database and GDS"
	$(BANK_BACKEND_ENV) $(PNR) $(BANK_FLOW)/finish.tcl > $(BANK_DIR)/6_final.log 2>&1 || (tail -20 $(BANK_DIR)/6_final.log; false)
	@grep -E '^(finish|final|stream):' $(BANK_DIR)/6_final.log

bank-gds: $(BANK_DIR)/6_final.gds

# Abstract and timing models, each corner in a session of its own
$(BANK_DIR)/views.sum: $(BANK_DIR)/6_final.gds content-check
	$(call content_stamp,$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.spef $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/views.tcl,$(PNR_VERSION))

$(BANK_VIEWS)/gmvc_bank.lef: $(BANK_DIR)/views.sum
	@echo "layout: gmvc_bank abstract"
	@mkdir -p $(BANK_VIEWS)
	$(BANK_BACKEND_ENV) BANK_VIEW=abstract $(PNR) $(BANK_FLOW)/views.tcl > $(BANK_VIEWS)/abstract.log 2>&1 || (tail -20 $(BANK_VIEWS)/abstract.log; false)
	@grep '^views:' $(BANK_VIEWS)/abstract.log

$(BANK_VIEWS)/gmvc_bank_%.lib: $(BANK_DIR)/views.sum
	@echo "layout: gmvc_bank $* timing model"
	@mkdir -p $(BANK_VIEWS)
	$(BANK_BACKEND_ENV) BANK_VIEW=$* $(PNR) $(BANK_FLOW)/views.tcl > $(BANK_VIEWS)/$*.log 2>&1 || (tail -20 $(BANK_VIEWS)/$*.log; false)
	@grep '^views:' $(BANK_VIEWS)/$*.log

bank-views: $(BANK_VIEWS)/gmvc_bank.lef $(foreach corner,ss tt ff,$(BANK_VIEWS)/gmvc_bank_$(corner).lib)

# Whole sign-off of the partition
bank-signoff: $(BANK_DIR)/6_final.gds
	$(SIGNOFF_RUN) signoff/$(BANK_LEVEL).toml --out build/signoff/$(BANK_LEVEL) $(SIGNOFF_FLAGS)
