# Guardant-MVC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

# Netlists, synthesized once for every outline
BANK_SYNTH_DIR := build/gmvc_bank
TOP_SYNTH_DIR := build/gmvc
BANK_NETLIST := $(BANK_SYNTH_DIR)/gmvc_bank.synth.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/gmvc.synth.v
BANK_SYNTH_SDC := constraints/gmvc_bank.func.sdc
BANK_SHIFT_SDC := constraints/gmvc_bank.shift.sdc
TOP_SDC := constraints/gmvc.func.sdc
TOP_SHIFT_SDC := constraints/gmvc.shift.sdc

# Outline: base (release 1.4's) or tall
# Each outline names its levels, layout folders and partition constraints.
OUTLINE ?= base
ifeq ($(wildcard flow/outlines/$(OUTLINE).mk),)
$(error no outline $(OUTLINE), see flow/outlines)
endif
include flow/outlines/$(OUTLINE).mk
BANK_LEVEL := gmvc_bank$(OUTLINE_SUFFIX)
TOP_LEVEL := gmvc$(OUTLINE_SUFFIX)
BANK_DIR := build/$(BANK_LEVEL)
TOP_DIR := build/$(TOP_LEVEL)

# Take the RTL lists from the sign-off design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BANK_RTL := $(call design_files,designs/gmvc_bank.json)
TOP_RTL := $(call design_files,designs/gmvc.json)

SIGNOFF := signoff
SIGNOFF_RUN := $(SIGNOFF) run -j $(THREADS)

# Rewrite a stamp only when the content of its inputs changes, so that stages follow content and not dates
# Every SDC sources the core period, so each stamp counts it in.
CORE_PERIOD_SOURCE := constraints/core_clock.tcl

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(CORE_PERIOD_SOURCE); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

include $(wildcard flow/*.mk)

.PHONY: help synth-bank synth-top equiv-bank model bench early count-slvt content-check

content-check:

help:
	@echo "synth-bank   synthesize the bank partition into $(BANK_NETLIST)"
	@echo "synth-top    synthesize the top, banks hardened, into $(TOP_NETLIST)"
	@echo "equiv-bank   prove the bank netlist equal to its RTL"
	@echo "model        model-check the bank's miss protocol"
	@echo "bench        run the testbench and coverage on the RTL of both levels"
	@echo "early        check both levels' constraints on their netlists"
	@echo "count-slvt   hold each netlist to 25% SLVT cells"
	@echo "             Layout targets take OUTLINE=base (release 1.4's die, the default) or OUTLINE=tall."
	@echo "signoff      build both levels to GDS and run both whole sign-offs and the closing checks"
	@echo "closing-checks  scan shift, flat timing, measurements, reset, RTL, period, outline and spare checks"
	@echo "handoff      write the hand-off views and their manifest into build/handoff"
	@echo "handoff-check  read every hand-off view back"
	@echo "spare-cases  show the spare-cell list check failing on each bad input"
	@echo "rtl-freeze   hold rtl/ to the frozen release's RTL"
	@echo "period-check hold every statement of the core clock period to constraints/core_clock.tcl"
	@echo "outline-check  hold both levels' dies and pins to release 1.3's"
	@echo "slot-check   hold the tall top's die, pins, copies and channels to its slot (OUTLINE=tall)"
	@echo "slot-cases   show the slot check failing on each bad copy of its fixture"
	@echo "top-port-groups  time the top's port path groups on its placement"
	@echo "handoff-rename  copy the tall hand-off with the cells renamed gmvc_tall and gmvc_bank_tall"
	@echo "rename-check, rename-equiv, rename-cases  hold the renamed views to the signed-off ones"
	@echo "views-compare-release  the bank's abstract and timing models against OLD_VIEWS, an earlier release's"
	@echo "assertions   show each bank assertion failing on its bad input"
	@echo "xcheck       four-state reset check on the RTL and the routed netlists"
	@echo "mshr-sweep   synthesize the bank at each MSHR_COUNT and tabulate its size"
	@echo "ci           the continuous-integration steps"

# Bank synthesis
BANK_SYNTH_INPUTS := $(BANK_RTL) $(BANK_SYNTH_SDC) $(SYNTH_INPUTS)

$(BANK_SYNTH_DIR)/synth.sum: content-check
	$(call content_stamp,$(BANK_SYNTH_INPUTS),$(SYNTH_VERSION))

$(BANK_NETLIST): $(BANK_SYNTH_DIR)/synth.sum
	@echo "synth: gmvc_bank"
	@rm -f $@
	$(call synth_cmd,gmvc_bank,$(BANK_SYNTH_DIR),$(BANK_SYNTH_SDC),$(BANK_RTL),,,0) > $(BANK_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(BANK_SYNTH_DIR)/synth.log; false)
	@grep '^synth:' $(BANK_SYNTH_DIR)/synth.log

synth-bank: $(BANK_NETLIST)

# Top synthesis, with the banks as hardened blocks
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SYNTH_INPUTS)

$(TOP_SYNTH_DIR)/synth.sum: content-check
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/synth.sum
	@echo "synth: gmvc"
	@rm -f $@
	$(call synth_cmd,gmvc,$(TOP_SYNTH_DIR),$(TOP_SDC),$(TOP_RTL),gmvc_bank,,1) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH_DIR)/synth.log; false)
	@grep '^synth:' $(TOP_SYNTH_DIR)/synth.log

synth-top: $(TOP_NETLIST)

# Bank equivalence
$(BANK_SYNTH_DIR)/equiv.sum: $(BANK_NETLIST) content-check
	$(call content_stamp,$(BANK_NETLIST) $(BANK_RTL) $(EQUIV_INPUTS),$(EQUIV_VERSION))

$(BANK_SYNTH_DIR)/equiv.pass: $(BANK_SYNTH_DIR)/equiv.sum
	@rm -f $@
	$(call equiv_cmd,gmvc_bank,$(BANK_SYNTH_DIR),$(BANK_RTL),clk ring_clk)
	@touch $@

equiv-bank: $(BANK_SYNTH_DIR)/equiv.pass

# Protocol models
model:
	MODEL_THREADS=$(THREADS) model/run.sh

# Testbench and coverage on the RTL, both levels
BENCH_CHECKS ?= lock,design,bench,coverage

bench:
	$(SIGNOFF_RUN) signoff/gmvc_bank.toml --only $(BENCH_CHECKS) --out build/signoff-bench-bank
	$(SIGNOFF_RUN) signoff/gmvc.toml --only $(BENCH_CHECKS) --out build/signoff-bench-top

# Constraints on the synthesized netlists
early: $(BANK_NETLIST) $(TOP_NETLIST)
	$(SIGNOFF_RUN) signoff/$(BANK_LEVEL).toml --early $(BANK_NETLIST) --out build/signoff-early-bank$(OUTLINE_SUFFIX)
	$(SIGNOFF_RUN) signoff/$(TOP_LEVEL).toml --early $(TOP_NETLIST) --out build/signoff-early-top$(OUTLINE_SUFFIX)

# SLVT share of each level
SLVT_NETLISTS ?= $(BANK_NETLIST) $(TOP_NETLIST)

count-slvt: $(SLVT_NETLISTS)
	@for netlist in $(SLVT_NETLISTS); do python3 scripts/count_slvt.py $$netlist || exit 1; done
