# Release 1.3 spare usage, view comparison and hand-off

# These targets read the ECO folders as they stand and never build them, because the layout rules
# would otherwise rebuild the ECO from its earlier stages. Make them with eco-release first.
ECO_BANK_VIEWS ?= $(ECO_BANK_DIR)/views
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views
ECO_HANDOFF_DIR ?= build/handoff-1.3
ECO_HANDOFF_CHECK_LOGS ?= build/handoff-1.3-check
ECO_SIGNOFF_DIR ?= build/signoff
# The hand-off reads each level's sign-off report under its level name
ECO_HANDOFF_SIGNOFF := build/eco/handoff-signoff
# handoff.mk is read after this file, so its names are repeated for the prerequisites below
ECO_HANDOFF_FLOW := flow/handoff
ECO_CORNERS := ss tt ff
ECO_MODES := func shift
ECO_SPARE_REPORT := reports/spare_usage.rpt
ECO_VIEWS_REPORT := $(ECO_BANK_DIR)/reports/views_compare.rpt

.PHONY: eco-spare-usage eco-views-compare eco-handoff eco-handoff-check eco-handoff-inputs

# Spare usage of the ECO'd bank, and of release 1.2's as the baseline
eco-spare-usage:
	cd scripts && python3 spare_usage.py $(abspath $(ECO_BANK_DIR))/6_final.def --base $(abspath $(BANK_DIR))/6_final.def \
	  --out $(abspath $(ECO_BANK_DIR))/$(ECO_SPARE_REPORT)
	cd scripts && python3 spare_usage.py $(abspath $(BANK_DIR))/6_final.def --out $(abspath $(BANK_DIR))/$(ECO_SPARE_REPORT)

# Abstract and timing models of the ECO'd bank against release 1.2's
eco-views-compare:
	python3 scripts/compare_views.py --old $(BANK_VIEWS) --new $(ECO_BANK_VIEWS) --out $(ECO_VIEWS_REPORT)

# Stamp the ECO layouts and bank views that the hand-off reads
ECO_HANDOFF_INPUTS := $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,$(ECO_BANK_DIR)/$(file)) \
  $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,$(ECO_TOP_DIR)/$(file)) \
  $(ECO_BANK_VIEWS)/gmvc_bank.lef $(foreach corner,$(ECO_CORNERS),$(ECO_BANK_VIEWS)/gmvc_bank_$(corner).lib)

eco-handoff-inputs:
	@for file in $(ECO_HANDOFF_INPUTS); do test -f $$file || { echo "handoff: no $$file, make eco-release first"; exit 1; }; done

build/eco/handoff.sum: eco-handoff-inputs content-check
	$(call content_stamp,$(ECO_HANDOFF_INPUTS) $(BANK_SDC) $(BANK_SHIFT_SDC) $(TOP_BACKEND) $(TOP_SHIFT_SDC) \
	  $(BANK_BACKEND) $(ECO_HANDOFF_FLOW)/constraints.tcl $(ECO_HANDOFF_FLOW)/top_views.tcl,$(PNR_VERSION))

# Resolve the ECO'd bank's constraints of each mode
$(ECO_BANK_VIEWS)/gmvc_bank.%.sdc: build/eco/handoff.sum
	@echo "handoff: ECO'd gmvc_bank $* constraints"
	$(BANK_BACKEND_ENV) BANK_OUT=$(ECO_BANK_DIR) BANK_SDC=constraints/gmvc_bank.$*.sdc HANDOFF_LEVEL=gmvc_bank \
	  HANDOFF_SDC=$@ $(PNR) $(ECO_HANDOFF_FLOW)/constraints.tcl > $(ECO_BANK_VIEWS)/$*_constraints.log 2>&1 \
	  || (tail -20 $(ECO_BANK_VIEWS)/$*_constraints.log; false)
	@grep '^constraints:' $(ECO_BANK_VIEWS)/$*_constraints.log

$(ECO_BANK_VIEWS)/gmvc_bank_budgets.csv: $(foreach mode,$(ECO_MODES),$(ECO_BANK_VIEWS)/gmvc_bank.$(mode).sdc) \
  $(ECO_HANDOFF_FLOW)/budgets.py
	python3 $(ECO_HANDOFF_FLOW)/budgets.py $(foreach mode,$(ECO_MODES),--sdc $(mode)=$(ECO_BANK_VIEWS)/gmvc_bank.$(mode).sdc) \
	  --out $@

# List the spares of both levels with their used marks
$(ECO_BANK_VIEWS)/gmvc_bank_spares.csv: build/eco/handoff.sum $(ECO_HANDOFF_FLOW)/spares.py
	python3 $(ECO_HANDOFF_FLOW)/spares.py write --def $(ECO_BANK_DIR)/6_final.def --out $@

$(ECO_TOP_VIEWS)/gmvc_spares.csv: build/eco/handoff.sum $(ECO_HANDOFF_FLOW)/spares.py
	@mkdir -p $(@D)
	python3 $(ECO_HANDOFF_FLOW)/spares.py write --def $(ECO_TOP_DIR)/6_final.def --out $@

# Write the top's views from its copy in the ECO folder, with the ECO'd bank's abstract and models
ECO_TOP_ENV = $(TOP_ENV) TOP_RESULTS=$(ECO_TOP_DIR) BANK_LEF=$(ECO_BANK_VIEWS)/gmvc_bank.lef \
  BANK_LIBS="$(ECO_BANK_VIEWS)/gmvc_bank_ss.lib" PNR_HOOKS=$(PNR_HOOKS)

$(ECO_TOP_VIEWS)/gmvc.lef: build/eco/handoff.sum
	@echo "handoff: gmvc abstract, ECO'd bank"
	@mkdir -p $(@D)
	$(ECO_TOP_ENV) TOP_VIEW=abstract $(PNR) $(ECO_HANDOFF_FLOW)/top_views.tcl > $(ECO_TOP_VIEWS)/abstract.log 2>&1 \
	  || (tail -20 $(ECO_TOP_VIEWS)/abstract.log; false)
	@grep '^views:' $(ECO_TOP_VIEWS)/abstract.log

$(ECO_TOP_VIEWS)/gmvc_%.lib: build/eco/handoff.sum
	@echo "handoff: gmvc $* timing model, ECO'd bank"
	@mkdir -p $(@D)
	$(ECO_TOP_ENV) TOP_VIEW=$* $(PNR) $(ECO_HANDOFF_FLOW)/top_views.tcl > $(ECO_TOP_VIEWS)/$*.log 2>&1 \
	  || (tail -20 $(ECO_TOP_VIEWS)/$*.log; false)
	@grep '^views:' $(ECO_TOP_VIEWS)/$*.log

$(ECO_TOP_VIEWS)/gmvc.%.sdc: build/eco/handoff.sum
	@echo "handoff: gmvc $* constraints, ECO'd bank"
	@mkdir -p $(@D)
	$(ECO_TOP_ENV) TOP_SDC=constraints/gmvc.$*.sdc HANDOFF_LEVEL=gmvc HANDOFF_SDC=$@ \
	  $(PNR) $(ECO_HANDOFF_FLOW)/constraints.tcl > $(ECO_TOP_VIEWS)/$*_constraints.log 2>&1 \
	  || (tail -20 $(ECO_TOP_VIEWS)/$*_constraints.log; false)
	@grep '^constraints:' $(ECO_TOP_VIEWS)/$*_constraints.log

ECO_BANK_HANDOFF := $(foreach mode,$(ECO_MODES),$(ECO_BANK_VIEWS)/gmvc_bank.$(mode).sdc) \
  $(ECO_BANK_VIEWS)/gmvc_bank_budgets.csv $(ECO_BANK_VIEWS)/gmvc_bank_spares.csv
ECO_TOP_HANDOFF := $(ECO_TOP_VIEWS)/gmvc.lef $(foreach corner,$(ECO_CORNERS),$(ECO_TOP_VIEWS)/gmvc_$(corner).lib) \
  $(foreach mode,$(ECO_MODES),$(ECO_TOP_VIEWS)/gmvc.$(mode).sdc) $(ECO_TOP_VIEWS)/gmvc_spares.csv

# Point each level's name at its ECO configuration's sign-off folder
define eco_signoff_links
	@mkdir -p $(ECO_HANDOFF_SIGNOFF)
	ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/gmvc_bank_eco $(ECO_HANDOFF_SIGNOFF)/gmvc_bank
	ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/gmvc_eco $(ECO_HANDOFF_SIGNOFF)/gmvc
endef

# Copy every view into the release 1.3 hand-off folder and write its manifest
eco-handoff: $(ECO_BANK_HANDOFF) $(ECO_TOP_HANDOFF)
	$(eco_signoff_links)
	@test -n "$(HANDOFF_COMMIT)" || (echo "handoff: no commit found, give HANDOFF_COMMIT"; false)
	python3 $(ECO_HANDOFF_FLOW)/assemble.py --out $(ECO_HANDOFF_DIR) --bank-dir $(ECO_BANK_DIR) --top-dir $(ECO_TOP_DIR) \
	  --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" --signoff-dir $(ECO_HANDOFF_SIGNOFF)

eco-handoff-check:
	$(eco_signoff_links)
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_CHECK_LOGS=$(ECO_HANDOFF_CHECK_LOGS) \
	  HANDOFF_SIGNOFF_DIR=$(ECO_HANDOFF_SIGNOFF) BANK_FINAL_DEF=$(ECO_BANK_DIR)/6_final.def \
	  TOP_FINAL_DEF=$(ECO_TOP_DIR)/6_final.def
