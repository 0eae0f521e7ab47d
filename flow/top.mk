# Top-level layout through placement

TOP_NETLIST ?= $(TOP_DIR)/gmvc.synth.v
TOP_SDC ?= constraints/gmvc.func.sdc
BANK_LEF ?= $(BANK_DIR)/views/gmvc_bank.lef
BANK_LIBS ?= $(wildcard $(BANK_DIR)/views/gmvc_bank_ss.lib)
OPENROAD ?= openroad

TOP_FLOW := flow/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_PICTURE := runs/$(TOP_LEVEL)_place.png
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl $(wildcard $(TOP_FLOW)/outline_$(OUTLINE).tcl)
TOP_SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
TOP_ENV = FLOORPLAN_COPY_SHIFT="$(FLOORPLAN_COPY_SHIFT)" TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) BANK_LEF=$(BANK_LEF) \
  BANK_LIBS="$(BANK_LIBS)" TOP_RESULTS=$(TOP_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) OUTLINE=$(OUTLINE)

# Run one stage's script with its log, and show its summary lines
# $(1) stage, $(2) script
define top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "$(2): gmvc"
	@$(TOP_ENV) $(PNR) -log $(TOP_LOGS)/$(1).log $(TOP_FLOW)/$(2).tcl < /dev/null > /dev/null \
	  || (tail -20 $(TOP_LOGS)/$(1).log; false)
	@grep '^$(2):' $(TOP_LOGS)/$(1).log
endef

.PHONY: top-floorplan top-pdn top-place top-picture top-check

# Floorplan
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/floorplan.tcl $(TOP_NETLIST) flow/outline_1.3.txt \
  $(BANK_LEF) $(BANK_LIBS)

$(TOP_DIR)/floorplan.sum: $(TOP_NETLIST) content-check
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(PNR_VERSION))

$(TOP_DIR)/2_floorplan.def: $(TOP_DIR)/floorplan.sum
	$(call top_stage,2_floorplan,floorplan)

top-floorplan: $(TOP_DIR)/2_floorplan.def

# Power grid
TOP_PDN_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/pdn.tcl flow/common/sram_landings.tcl $(TOP_DIR)/2_floorplan.def

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/2_floorplan.def content-check
	$(call content_stamp,$(TOP_PDN_INPUTS),$(PNR_VERSION))

$(TOP_DIR)/2_pdn.def: $(TOP_DIR)/pdn.sum
	$(call top_stage,2_pdn,pdn)

top-pdn: $(TOP_DIR)/2_pdn.def

# Placement
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/place.tcl flow/common/clock_gates.tcl flow/common/spares.tcl flow/common/scan_chains.tcl $(TOP_DIR)/2_pdn.def \
  $(TOP_SDC) $(BANK_LIBS) $(PNR_HOOKS)

$(TOP_DIR)/place.sum: $(TOP_DIR)/2_pdn.def content-check
	$(call content_stamp,$(TOP_PLACE_INPUTS),$(PNR_VERSION))

$(TOP_DIR)/3_place.def: $(TOP_DIR)/place.sum
	$(call top_stage,3_place,place)

top-place: $(TOP_DIR)/3_place.def

# Picture of the placed top
$(TOP_DIR)/picture.sum: $(TOP_DIR)/3_place.def content-check
	$(call content_stamp,$(TOP_FLOW)/picture.tcl $(TOP_DIR)/3_place.def,)

$(TOP_PICTURE): $(TOP_DIR)/picture.sum
	@echo "picture: gmvc"
	@$(TOP_ENV) PICTURE_FILE=$(TOP_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture.log; false)
	cp $(TOP_DIR)/3_place.png $@

top-picture: $(TOP_PICTURE)

# Floorplan targets of the placed top
top-check: $(TOP_DIR)/3_place.def
	python3 scripts/check_floorplan_top.py --def $< --settings $(TOP_FLOW)/settings.tcl \
	  --lef $(BANK_LEF) $(TOP_SRAM_LEFS)

# Picture of the routed top
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def $(TOP_FLOW)/picture.tcl
	@echo "picture: gmvc routed"
	@$(TOP_ENV) PICTURE_STAGE=6_final PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture_final.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture_final.log; false)

top-picture-final: $(TOP_DIR)/6_final.png
	cp $< runs/$(TOP_LEVEL)_final.png

# Port path groups of the placed top, with ideal clocks
top-port-groups: $(TOP_DIR)/3_place.def
	@$(TOP_ENV) $(PNR) $(TOP_FLOW)/port_groups.tcl > $(TOP_LOGS)/port_groups.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/port_groups.log; false)
	@grep '^port_groups:' $(TOP_LOGS)/port_groups.log
