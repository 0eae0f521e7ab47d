# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= build/handoff$(OUTLINE_SUFFIX)
HANDOFF_FLOW := flow/handoff
HANDOFF_CHECK_LOGS ?= build/handoff-check$(OUTLINE_SUFFIX)
TOP_VIEWS := $(TOP_DIR)/views
HANDOFF_CORNERS := ss tt ff
BANK_MODE_SDC_func := $(BANK_SDC)
BANK_MODE_SDC_shift := $(BANK_SHIFT_SDC)
HANDOFF_MODES := func shift
# The manifest records the run and the commit of the tree. Give HANDOFF_RUN a run name to record.
HANDOFF_RUN ?= make $(MAKECMDGOALS)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12 2>/dev/null)
# The Liberty views take their power from each level's passing sign-off report in this folder
HANDOFF_SIGNOFF_DIR ?= build/signoff
# --accept-open lets the check take a sign-off report whose failures are all pending
HANDOFF_CHECK_FLAGS ?=

BANK_HANDOFF := $(BANK_VIEWS)/gmvc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BANK_VIEWS)/gmvc_bank_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(BANK_VIEWS)/gmvc_bank.$(mode).sdc) $(BANK_VIEWS)/gmvc_bank_budgets.csv \
  $(BANK_VIEWS)/gmvc_bank_spares.csv
TOP_HANDOFF := $(TOP_VIEWS)/gmvc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/gmvc_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEWS)/gmvc.$(mode).sdc) $(TOP_VIEWS)/gmvc_spares.csv
# The spare cells' sizes for the hand-off check
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_CASES_DIR := build/spare-cases

.PHONY: handoff handoff-check spare-cases

# Resolve the partition's constraints of each mode on its final layout
$(BANK_VIEWS)/constraints.sum: $(BANK_DIR)/6_final.gds content-check
	$(call content_stamp,$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.spef $(BANK_SDC) $(BANK_SHIFT_SDC) \
	  $(BANK_BACKEND) $(HANDOFF_FLOW)/constraints.tcl,$(PNR_VERSION))

$(BANK_VIEWS)/gmvc_bank.%.sdc: $(BANK_VIEWS)/constraints.sum
	@echo "handoff: gmvc_bank $* constraints"
	$(BANK_BACKEND_ENV) BANK_SDC=$(BANK_MODE_SDC_$*) HANDOFF_LEVEL=gmvc_bank HANDOFF_SDC=$@ \
	  $(PNR) $(HANDOFF_FLOW)/constraints.tcl > $(BANK_VIEWS)/$*_constraints.log 2>&1 \
	  || (tail -20 $(BANK_VIEWS)/$*_constraints.log; false)
	@grep '^constraints:' $(BANK_VIEWS)/$*_constraints.log

# Tabulate the partition's port budgets
$(BANK_VIEWS)/gmvc_bank_budgets.csv: $(foreach mode,$(HANDOFF_MODES),$(BANK_VIEWS)/gmvc_bank.$(mode).sdc) \
  $(HANDOFF_FLOW)/budgets.py
	python3 $(HANDOFF_FLOW)/budgets.py $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(BANK_VIEWS)/gmvc_bank.$(mode).sdc) \
	  --out $@

# List each level's spare cells from its final DEF
$(BANK_VIEWS)/gmvc_bank_spares.csv: $(BANK_FINAL_DEF) $(HANDOFF_FLOW)/spares.py
	python3 $(HANDOFF_FLOW)/spares.py write --def $(BANK_FINAL_DEF) --out $@

$(TOP_VIEWS)/gmvc_spares.csv: $(TOP_FINAL_DEF) $(HANDOFF_FLOW)/spares.py
	python3 $(HANDOFF_FLOW)/spares.py write --def $(TOP_FINAL_DEF) --out $@

# Write the top's abstract, timing models and constraints, each corner in a session of its own
$(TOP_VIEWS)/views.sum: $(TOP_DIR)/6_final.gds content-check
	$(call content_stamp,$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(TOP_BACKEND) $(TOP_SHIFT_SDC) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(BANK_VIEWS)/gmvc_bank_$(corner).lib) \
	  $(HANDOFF_FLOW)/top_views.tcl $(HANDOFF_FLOW)/constraints.tcl,$(PNR_VERSION))

$(TOP_VIEWS)/gmvc.lef: $(TOP_VIEWS)/views.sum
	@echo "handoff: gmvc abstract"
	$(TOP_ENV) PNR_HOOKS=$(PNR_HOOKS) TOP_VIEW=abstract $(PNR) $(HANDOFF_FLOW)/top_views.tcl \
	  > $(TOP_VIEWS)/abstract.log 2>&1 || (tail -20 $(TOP_VIEWS)/abstract.log; false)
	@grep '^views:' $(TOP_VIEWS)/abstract.log

$(TOP_VIEWS)/gmvc_%.lib: $(TOP_VIEWS)/views.sum
	@echo "handoff: gmvc $* timing model"
	$(TOP_ENV) PNR_HOOKS=$(PNR_HOOKS) TOP_VIEW=$* $(PNR) $(HANDOFF_FLOW)/top_views.tcl \
	  > $(TOP_VIEWS)/$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/$*.log; false)
	@grep '^views:' $(TOP_VIEWS)/$*.log

$(TOP_VIEWS)/gmvc.%.sdc: $(TOP_VIEWS)/views.sum
	@echo "handoff: gmvc $* constraints"
	$(TOP_ENV) TOP_SDC=constraints/gmvc.$*.sdc PNR_HOOKS=$(PNR_HOOKS) HANDOFF_LEVEL=gmvc HANDOFF_SDC=$@ \
	  $(PNR) $(HANDOFF_FLOW)/constraints.tcl > $(TOP_VIEWS)/$*_constraints.log 2>&1 \
	  || (tail -20 $(TOP_VIEWS)/$*_constraints.log; false)
	@grep '^constraints:' $(TOP_VIEWS)/$*_constraints.log

# Copy every view into the hand-off folder and write its manifest
handoff: $(BANK_HANDOFF) $(TOP_HANDOFF)
	@test -n "$(HANDOFF_COMMIT)" || (echo "handoff: no commit found, give HANDOFF_COMMIT"; false)
	python3 $(HANDOFF_FLOW)/assemble.py --out $(HANDOFF_DIR) --bank-dir $(BANK_DIR) --top-dir $(TOP_DIR) \
	  --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" --signoff-dir $(HANDOFF_SIGNOFF_DIR) --outline $(OUTLINE)

# Read every view of the manifest back, and hold the spare-cell lists to the final DEFs
handoff-check:
	python3 scripts/check_handoff.py --manifest $(HANDOFF_DIR)/MANIFEST.csv --layout-tool "$(PNR)" \
	  --logs $(HANDOFF_CHECK_LOGS) --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
	  --def gmvc_bank=$(BANK_FINAL_DEF) --def gmvc=$(TOP_FINAL_DEF) $(foreach lef,$(SPARE_LEFS),--cell-lef $(lef)) \
	  --outline $(OUTLINE) $(HANDOFF_CHECK_FLAGS)

# Show the spare-cell list check failing on each bad input of the fixture
spare-cases:
	python3 scripts/spare_cases.py --out $(SPARE_CASES_DIR)
