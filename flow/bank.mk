# Bank partition layout through placement

BANK_FLOW := flow/bank
BANK_SETTINGS := $(BANK_FLOW)/settings.tcl $(wildcard $(BANK_FLOW)/outline_$(OUTLINE).tcl)
BANK_ENV = BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_OUT=$(BANK_DIR) PNR_HOOKS=$(PNR_HOOKS) OUTLINE=$(OUTLINE)
BANK_PICTURE := runs/$(BANK_LEVEL)_place.png

.PHONY: bank-floorplan bank-pdn bank-place bank-picture bank-check

# Floorplan
$(BANK_DIR)/floorplan.sum: $(BANK_NETLIST) content-check
	$(call content_stamp,$(BANK_NETLIST) $(BANK_SDC) $(BANK_SETTINGS) $(BANK_FLOW)/floorplan.tcl flow/common/spares.tcl,$(PNR_VERSION))

$(BANK_DIR)/2_floorplan.def: $(BANK_DIR)/floorplan.sum
	@echo "layout: gmvc_bank floorplan"
	$(BANK_ENV) $(PNR) $(BANK_FLOW)/floorplan.tcl > $(BANK_DIR)/2_floorplan.log 2>&1 || (tail -20 $(BANK_DIR)/2_floorplan.log; false)
	@grep '^floorplan:' $(BANK_DIR)/2_floorplan.log

bank-floorplan: $(BANK_DIR)/2_floorplan.def

# Power grid
$(BANK_DIR)/pdn.sum: $(BANK_DIR)/2_floorplan.def content-check
	$(call content_stamp,$(BANK_DIR)/2_floorplan.def $(BANK_SETTINGS) $(BANK_FLOW)/pdn.tcl flow/common/sram_landings.tcl,$(PNR_VERSION))

$(BANK_DIR)/2_pdn.def: $(BANK_DIR)/pdn.sum
	@echo "layout: gmvc_bank power grid"
	$(BANK_ENV) $(PNR) $(BANK_FLOW)/pdn.tcl > $(BANK_DIR)/2_pdn.log 2>&1 || (tail -20 $(BANK_DIR)/2_pdn.log; false)
	@grep '^pdn:' $(BANK_DIR)/2_pdn.log

bank-pdn: $(BANK_DIR)/2_pdn.def

# Taps, scan, placement and setup repair
$(BANK_DIR)/place.sum: $(BANK_DIR)/2_pdn.def content-check
	$(call content_stamp,$(BANK_DIR)/2_pdn.def $(BANK_SDC) $(BANK_SETTINGS) $(BANK_FLOW)/place.tcl flow/common/clock_gates.tcl flow/common/spares.tcl flow/common/scan_chains.tcl $(PNR_HOOKS),$(PNR_VERSION))

$(BANK_DIR)/3_place.def: $(BANK_DIR)/place.sum
	@echo "layout: gmvc_bank placement"
	$(BANK_ENV) $(PNR) $(BANK_FLOW)/place.tcl > $(BANK_DIR)/3_place.log 2>&1 || (tail -20 $(BANK_DIR)/3_place.log; false)
	@grep '^place:' $(BANK_DIR)/3_place.log

bank-place: $(BANK_DIR)/3_place.def

# Picture of the placed partition
$(BANK_DIR)/picture.sum: $(BANK_DIR)/3_place.def content-check
	$(call content_stamp,$(BANK_DIR)/3_place.def $(BANK_SETTINGS) $(BANK_FLOW)/picture.tcl,)

$(BANK_DIR)/gmvc_bank_place.png: $(BANK_DIR)/picture.sum
	@echo "layout: gmvc_bank picture"
	$(BANK_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(BANK_FLOW)/picture.tcl > $(BANK_DIR)/picture.log 2>&1 || (tail -20 $(BANK_DIR)/picture.log; false)
	cp $@ $(BANK_PICTURE)

bank-picture: $(BANK_DIR)/gmvc_bank_place.png

# Floorplan and scan targets
$(BANK_DIR)/check.sum: $(BANK_DIR)/3_place.def content-check
	$(call content_stamp,$(BANK_DIR)/3_place.def $(BANK_NETLIST) $(BANK_SETTINGS) scripts/check_floorplan.py,)

$(BANK_DIR)/check.log: $(BANK_DIR)/check.sum
	@rm -f $@
	BANK_NETLIST=$(BANK_NETLIST) python3 scripts/check_floorplan.py $(BANK_DIR)/3_place.def > $@.new 2>&1; \
	  status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

bank-check: $(BANK_DIR)/check.log
