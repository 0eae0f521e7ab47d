# Continuous integration

.PHONY: ci equiv-bank-place gate-bank

# Prove the placed bank, scan and repair included, equal to its RTL
$(BANK_DIR)/equiv_place.sum: $(BANK_DIR)/3_place.def content-check
	$(call content_stamp,$(BANK_DIR)/3_place.v $(BANK_RTL) $(EQUIV_INPUTS) scripts/drop_port.py,$(EQUIV_VERSION))

$(BANK_DIR)/equiv_place.pass: $(BANK_DIR)/equiv_place.sum
	@rm -f $@
	$(call equiv_layout_cmd,gmvc_bank,$(BANK_DIR),$(BANK_DIR)/3_place.v,$(BANK_RTL),clk ring_clk,$(BANK_DIR)/equiv_place)
	@touch $@

equiv-bank-place: $(BANK_DIR)/equiv_place.pass

# Hold the placed bank to its constraints, macros and supplies in both modes
gate-bank: $(BANK_DIR)/3_place.def
	@for mode in func shift; do \
	  echo "gate: gmvc_bank $$mode"; \
	  $(BANK_ENV) GATE_SETTINGS=flow/bank/settings.tcl GATE_DB=$(BANK_DIR)/3_place.odb GATE_SDC=$$(test $$mode = func && echo $(BANK_SDC) || echo $(BANK_SHIFT_SDC)) \
	    $(PNR) flow/gate_checks.tcl > $(BANK_DIR)/gate_$$mode.log 2>&1; status=$$?; \
	  grep '^gate:' $(BANK_DIR)/gate_$$mode.log; test $$status -eq 0 || exit 1; \
	done

# Cores that the steps share, all of the machine's unless given
CI_THREADS ?= $(shell nproc)

ci:
	CI_THREADS=$(CI_THREADS) bash scripts/ci.sh
