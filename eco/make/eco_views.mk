# Views, spare usage and view comparison of an ECO'd bank

# The bank configuration's ECO folder, as eco-rehearsal or eco-bank with ECO_OUT fill it
ECO_BANK_DIR ?= build/gmvc_bank_eco
ECO_BANK_VIEWS := $(ECO_BANK_DIR)/views
ECO_SPARE_REPORT := reports/spare_usage.rpt
ECO_VIEWS_REPORT := $(ECO_BANK_DIR)/reports/views_compare.rpt
ECO_VIEWS_ENV = BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_OUT=$(ECO_BANK_DIR) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco-views eco-spare-usage eco-views-compare

# Abstract and timing models of the ECO'd bank, each corner in a session of its own
# These read the ECO folder as it stands and never build it, because the layout rules would
# otherwise redo the ECO from its earlier stages.
eco-views:
	@test -f $(ECO_BANK_DIR)/6_final.odb || { echo "eco: no $(ECO_BANK_DIR)/6_final.odb, make eco-bank first"; exit 1; }
	@mkdir -p $(ECO_BANK_VIEWS)
	@for view in abstract ss tt ff; do \
	  echo "layout: ECO'd gmvc_bank $$view view"; \
	  $(ECO_VIEWS_ENV) BANK_VIEW=$$view $(PNR) $(BANK_FLOW)/views.tcl > $(ECO_BANK_VIEWS)/$$view.log 2>&1 \
	    || { tail -20 $(ECO_BANK_VIEWS)/$$view.log; exit 1; }; \
	  grep '^views:' $(ECO_BANK_VIEWS)/$$view.log; \
	done

# Spare usage of the ECO'd bank, and of the base as the baseline
eco-spare-usage:
	cd scripts && python3 spare_usage.py $(abspath $(ECO_BANK_DIR))/6_final.def --base $(abspath $(BANK_DIR))/6_final.def \
	  --out $(abspath $(ECO_BANK_DIR))/$(ECO_SPARE_REPORT)
	cd scripts && python3 spare_usage.py $(abspath $(BANK_DIR))/6_final.def --out $(abspath $(BANK_DIR))/$(ECO_SPARE_REPORT)

# Abstract and timing models of the ECO'd bank against the base's
eco-views-compare:
	python3 scripts/compare_views.py --old $(BANK_VIEWS) --new $(ECO_BANK_VIEWS) --out $(ECO_VIEWS_REPORT)
