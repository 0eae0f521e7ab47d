# Scan simulation, flat timing, measurements, the four-state reset check and the floorplan faults

CHECKS_DIR := build/scripts$(OUTLINE_SUFFIX)
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_TIMER ?= $(PNR)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_TIME_LIMIT := 1800

# Netlists: the final one of each level once routed, else the placed one
BANK_SCAN_NETLIST ?= $(firstword $(wildcard $(BANK_DIR)/6_final.v) $(BANK_DIR)/3_place.v)
TOP_SCAN_NETLIST ?= $(TOP_DIR)/6_final.v
BANK_CHAINS ?= $(BANK_DIR)/scan_chains.txt
TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.rpt
BANK_FINAL_NETLIST ?= $(BANK_DIR)/6_final.v
TOP_FINAL_NETLIST ?= $(TOP_DIR)/6_final.v
BANK_FINAL_DEF ?= $(BANK_DIR)/6_final.def
TOP_FINAL_DEF ?= $(TOP_DIR)/6_final.def
BANK_ABSTRACT ?= $(BANK_DIR)/views/gmvc_bank.lef
BANK_FLOORPLAN_LOG ?= $(BANK_DIR)/2_floorplan.log
TOP_FLOORPLAN_LOG ?= $(TOP_DIR)/logs/2_floorplan.log

# Extracted parasitics, max RC for SS and min RC for FF
# The kit has one set of extraction rules, so the routed level's one SPEF serves both corners.
TOP_SPEF_SS ?= $(TOP_DIR)/6_final.spef
TOP_SPEF_FF ?= $(TOP_DIR)/6_final.spef
BANK_SPEF_SS ?= $(BANK_DIR)/6_final.spef
BANK_SPEF_FF ?= $(BANK_DIR)/6_final.spef

SCAN_SIM_FILES := scripts/scan_shift.py tb/scan_shift_tb.sv tb/cells/asap7_seq.v $(wildcard tb/macros/*.v)
VERILATOR_VERSION := $(shell verilator --version 2>/dev/null)

.PHONY: scan-sim-bank scan-sim-top flat-timing flat-timing-placed flat-timing-cases measure xcheck xcheck-rtl \
  xcheck-netlist

# Scan shift through the bank's chains
SCAN_BANK_INPUTS := $(BANK_SCAN_NETLIST) $(BANK_CHAINS) $(SCAN_SIM_FILES)

$(CHECKS_DIR)/scan_bank.sum: content-check
	$(call content_stamp,$(SCAN_BANK_INPUTS),$(VERILATOR_VERSION))

$(CHECKS_DIR)/scan_bank.pass: $(CHECKS_DIR)/scan_bank.sum
	@rm -f $@
	python3 scripts/scan_shift.py --top gmvc_bank --netlist $(BANK_SCAN_NETLIST) --chains $(BANK_CHAINS) \
	  --threads $(THREADS) --out $(CHECKS_DIR)/scan_shift/gmvc_bank
	@touch $@

scan-sim-bank: $(CHECKS_DIR)/scan_bank.pass

# Scan shift through the top's chains, with the bank's netlist linked into each instance
SCAN_TOP_INPUTS := $(TOP_SCAN_NETLIST) $(TOP_CHAINS) $(BANK_SCAN_NETLIST) $(BANK_CHAINS) $(SCAN_SIM_FILES)

$(CHECKS_DIR)/scan_top.sum: content-check
	$(call content_stamp,$(SCAN_TOP_INPUTS),$(VERILATOR_VERSION))

$(CHECKS_DIR)/scan_top.pass: $(CHECKS_DIR)/scan_top.sum
	@rm -f $@
	python3 scripts/scan_shift.py --top gmvc --netlist $(TOP_SCAN_NETLIST) --netlist $(BANK_SCAN_NETLIST) \
	  --chains $(TOP_CHAINS) --chains gmvc_bank=$(BANK_CHAINS) --threads $(THREADS) --out $(CHECKS_DIR)/scan_shift/gmvc
	@touch $@

scan-sim-top: $(CHECKS_DIR)/scan_top.pass

# Flat timing of both levels, one session for each corner and mode, then the table of boundary paths
FLAT_INPUTS := scripts/flat_timing.tcl $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(foreach corner,$(FLAT_CORNERS),$(TOP_SPEF_$(corner)) $(BANK_SPEF_$(corner)))

$(CHECKS_DIR)/flat_timing.sum: content-check
	$(call content_stamp,$(FLAT_INPUTS),$(PNR_VERSION))

$(CHECKS_DIR)/flat_timing.pass: $(CHECKS_DIR)/flat_timing.sum
	@rm -f $@
	@mkdir -p $(FLAT_DIR)
	@status=0; for session in $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(corner):$(mode):$(TOP_SPEF_$(corner)):$(BANK_SPEF_$(corner)))); do \
	  IFS=: read corner mode top_spef bank_spef <<< "$$session"; \
	  echo "flat timing: $$corner $$mode"; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR) FLAT_INSTANCES="$(BANK_INSTANCES)" \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_BLOCK_NETLIST=$(BANK_FINAL_NETLIST) \
	    FLAT_TOP_SPEF=$$top_spef FLAT_BLOCK_SPEF=$$bank_spef \
	    timeout $(FLAT_TIME_LIMIT) $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1; \
	  code=$$?; \
	  grep '^flat_timing:' $(FLAT_DIR)/$${corner}_$$mode.log | grep -v -e ' boundary ' -e ' ports '; \
	  if [ $$code -eq 124 ]; then echo "flat timing: FAIL, $$corner $$mode did not finish within $(FLAT_TIME_LIMIT) s"; fi; \
	  if [ $$code -ne 0 ]; then echo "flat timing: $$corner $$mode exit $$code"; status=1; fi; \
	done; \
	FLAT_STEP=table FLAT_OUT=$(FLAT_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_INSTANCES="$(BANK_INSTANCES)" \
	  tclsh scripts/flat_timing.tcl || status=1; \
	test $$status -eq 0
	@touch $@

flat-timing: $(CHECKS_DIR)/flat_timing.pass

# Flat timing of both placed levels with ideal clocks, for a trial before the clock tree
# Each level's parasitics are estimated once from its placed DEF, and every session reads them.
FLAT_PLACED_DIR := $(CHECKS_DIR)/flat_timing_placed
BANK_PLACED_NETLIST ?= $(BANK_DIR)/3_place.v
TOP_PLACED_NETLIST ?= $(TOP_DIR)/3_place.v
BANK_PLACED_DEF ?= $(BANK_DIR)/3_place.def
TOP_PLACED_DEF ?= $(TOP_DIR)/3_place.def
FLAT_PLACED_INPUTS = scripts/flat_timing.tcl $(TOP_PLACED_NETLIST) $(BANK_PLACED_NETLIST) $(TOP_PLACED_DEF) \
  $(BANK_PLACED_DEF) $(BANK_LEF) $(TOP_SDC) $(TOP_SHIFT_SDC) $(BANK_SDC)

$(CHECKS_DIR)/flat_timing_placed.sum: content-check
	$(call content_stamp,$(FLAT_PLACED_INPUTS),$(PNR_VERSION))

$(CHECKS_DIR)/flat_timing_placed.pass: $(CHECKS_DIR)/flat_timing_placed.sum
	@rm -f $@
	@mkdir -p $(FLAT_PLACED_DIR)
	@status=0; for level in top block; do \
	  echo "flat timing: estimating $$level"; \
	  FLAT_STEP=estimate FLAT_LEVEL=$$level FLAT_OUT=$(FLAT_PLACED_DIR) FLAT_TOP_DEF=$(TOP_PLACED_DEF) \
	    FLAT_BLOCK_DEF=$(BANK_PLACED_DEF) FLAT_BLOCK_LEF=$(BANK_LEF) \
	    timeout $(FLAT_TIME_LIMIT) $(PNR) scripts/flat_timing.tcl > $(FLAT_PLACED_DIR)/estimate_$$level.log 2>&1; \
	  code=$$?; \
	  grep '^flat_timing:' $(FLAT_PLACED_DIR)/estimate_$$level.log; \
	  if [ $$code -eq 124 ]; then echo "flat timing: FAIL, estimating $$level did not finish within $(FLAT_TIME_LIMIT) s"; fi; \
	  if [ $$code -ne 0 ]; then echo "flat timing: estimating $$level exit $$code"; status=1; fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	for session in $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner):$(mode))); do \
	  IFS=: read corner mode <<< "$$session"; \
	  echo "flat timing: $$corner $$mode, ideal clocks"; \
	  FLAT_CLOCKS=ideal FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_PLACED_DIR) FLAT_INSTANCES="$(BANK_INSTANCES)" \
	    FLAT_TOP_NETLIST=$(TOP_PLACED_NETLIST) FLAT_BLOCK_NETLIST=$(BANK_PLACED_NETLIST) \
	    timeout $(FLAT_TIME_LIMIT) $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_PLACED_DIR)/$${corner}_$$mode.log 2>&1; \
	  code=$$?; \
	  grep '^flat_timing:' $(FLAT_PLACED_DIR)/$${corner}_$$mode.log | grep -v -e ' boundary '; \
	  if [ $$code -eq 124 ]; then echo "flat timing: FAIL, $$corner $$mode did not finish within $(FLAT_TIME_LIMIT) s"; fi; \
	  if [ $$code -ne 0 ]; then echo "flat timing: $$corner $$mode exit $$code"; status=1; fi; \
	done; \
	FLAT_STEP=table FLAT_CLOCKS=ideal FLAT_OUT=$(FLAT_PLACED_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_INSTANCES="$(BANK_INSTANCES)" \
	  tclsh scripts/flat_timing.tcl || status=1; \
	test $$status -eq 0
	@touch $@

flat-timing-placed: $(CHECKS_DIR)/flat_timing_placed.pass

# Flat timing script on bad inputs
flat-timing-cases:
	python3 tests/cases/flat_timing_cases.py

# SLVT share, utilization, channels and clock latency of both levels
# The latency comes from the flat timing summaries, so run flat-timing first.
MEASURE_INPUTS := scripts/measure.py scripts/count_slvt.py $(BANK_CHAINS) $(TOP_CHAINS) flow/bank/settings.tcl flow/top/settings.tcl $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
  $(BANK_FINAL_DEF) $(TOP_FINAL_DEF) $(BANK_ABSTRACT) $(BANK_FLOORPLAN_LOG) $(TOP_FLOORPLAN_LOG) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)_func_summary.txt)

$(CHECKS_DIR)/measure.sum: content-check
	$(call content_stamp,$(MEASURE_INPUTS),)

$(CHECKS_DIR)/measure.txt: $(CHECKS_DIR)/measure.sum
	@rm -f $@
	python3 scripts/measure.py --bank-netlist $(BANK_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  --bank-def $(BANK_FINAL_DEF) --top-def $(TOP_FINAL_DEF) --bank-lef $(BANK_ABSTRACT) --flat $(FLAT_DIR) \
	  --bank-floorplan-log $(BANK_FLOORPLAN_LOG) --top-floorplan-log $(TOP_FLOORPLAN_LOG) \
	  --bank-chains $(BANK_CHAINS) --top-chains $(TOP_CHAINS) $(MEASURE_OUTLINE_ARGS) \
	  > $@.new 2>&1; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

measure: $(CHECKS_DIR)/measure.txt

# Four-state reset check on the RTL and on the routed netlists of both levels
XCHECK_INPUTS := tools/xcheck.sh tb/gmvc_xcheck_tb.sv $(wildcard tb/macros/*.v)

$(CHECKS_DIR)/xcheck_rtl.sum: content-check
	$(call content_stamp,$(XCHECK_INPUTS) $(wildcard rtl/*.sv),$(SIM_VERSION))

$(CHECKS_DIR)/xcheck_rtl.pass: $(CHECKS_DIR)/xcheck_rtl.sum
	@rm -f $@
	THREADS=$(THREADS) tools/xcheck.sh rtl
	@touch $@

xcheck-rtl: $(CHECKS_DIR)/xcheck_rtl.pass

$(CHECKS_DIR)/xcheck_netlist.sum: content-check
	$(call content_stamp,$(XCHECK_INPUTS) $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST),$(SIM_VERSION))

$(CHECKS_DIR)/xcheck_netlist.pass: $(CHECKS_DIR)/xcheck_netlist.sum
	@rm -f $@
	THREADS=$(THREADS) tools/xcheck.sh netlist $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST)
	@touch $@

xcheck-netlist: $(CHECKS_DIR)/xcheck_netlist.pass

xcheck: xcheck-rtl xcheck-netlist

# Floorplan checks of both levels on bad copies of the placed layouts
FAULTS_DIR := build/floorplan_faults$(OUTLINE_SUFFIX)

.PHONY: floorplan-faults

floorplan-faults: $(BANK_DIR)/3_place.def $(TOP_DIR)/3_place.def
	@rm -rf $(FAULTS_DIR)
	python3 tests/cases/floorplan_faults.py bank --def $(BANK_DIR)/3_place.def --settings $(BANK_FLOW)/settings.tcl \
	  --netlist $(BANK_NETLIST) --out $(FAULTS_DIR)/bank
	python3 tests/cases/floorplan_faults.py top --def $(TOP_DIR)/3_place.def --settings $(TOP_FLOW)/settings.tcl \
	  --lef $(BANK_LEF) $(TOP_SRAM_LEFS) --out $(FAULTS_DIR)/top
