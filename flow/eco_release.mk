# Release 1.3 by metal alone on release 1.2's base layers

# rtl/, tb/, the constraints and the flow stay at release 1.2, so that the other stages rebuild 1.2's
# databases exactly. The RTL and bench changes are applied to a copy in the build folder.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SYNTH_DIR := build/eco/synth
ECO_BANK_NETLIST := $(ECO_SYNTH_DIR)/gmvc_bank.synth.v
ECO_BANK_RTL := $(call design_files,designs/gmvc_bank_eco.json)
ECO_BASE_SUMS := eco/base.sha256
ECO_RELEASE_EDITS := eco/parity_saturate.edits
ECO_BANK_DIR := build/gmvc_bank_eco
ECO_TOP_DIR := build/gmvc_eco

.PHONY: eco-src eco-synth eco-base-check eco-base-sums

# Patched copy of rtl/ and tb/
$(ECO_SRC)/patched.sum: content-check
	$(call content_stamp,$(wildcard rtl/*.sv) $(shell find tb -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(abspath $(ECO_PATCHES)); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched bank, the netlist that the ECO'd layout is compared with
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_SRC)/patched content-check
	$(call content_stamp,$(ECO_BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION))

$(ECO_BANK_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	@echo "synth: gmvc_bank, patched RTL"
	@rm -f $@
	$(call synth_cmd,gmvc_bank,$(ECO_SYNTH_DIR),$(BANK_SDC),$(ECO_BANK_RTL),,,0) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	@grep '^synth:' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_BANK_NETLIST)

# Release 1.2's final layouts of both levels, as rebuilt here, against their recorded checksums
ECO_BASE_FILES := $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds

eco-base-check:
	python3 scripts/layout_sums.py check $(ECO_BASE_SUMS)

# Write the checksums of the base layouts just built, once, to be committed
eco-base-sums:
	python3 scripts/layout_sums.py write $(ECO_BASE_SUMS) $(ECO_BASE_FILES)
	cat $(ECO_BASE_SUMS)

.PHONY: eco-release eco-release-bank eco-release-views eco-release-top eco-release-signoff eco-release-checks

# The bank's ECO on the checked base
# The stage removes its output folder first, so its stamp lives beside it.
ECO_RELEASE_INPUTS := $(ECO_BASE_SUMS) $(ECO_BASE_FILES) $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.spef \
  $(BANK_DIR)/6_final.v $(ECO_RELEASE_EDITS) $(BANK_BACKEND) $(BANK_FLOW)/eco.tcl flow/common/eco_edits.tcl $(BANK_FLOW)/stream.py flow/eco.mk

build/eco/bank.sum: content-check
	$(call content_stamp,$(ECO_RELEASE_INPUTS),$(PNR_VERSION))

$(ECO_BANK_DIR)/6_final.gds: build/eco/bank.sum
	python3 scripts/layout_sums.py check $(ECO_BASE_SUMS)
	$(MAKE) --no-print-directory eco-bank ECO_START=$(BANK_DIR) ECO_EDITS=$(ECO_RELEASE_EDITS) ECO_OUT=$(ECO_BANK_DIR)

eco-release-bank: $(ECO_BANK_DIR)/6_final.gds

# Abstract and timing models of the ECO'd bank, each corner in a session of its own
ECO_BANK_VIEWS := $(ECO_BANK_DIR)/views
ECO_VIEWS_ENV = BANK_NETLIST=$(ECO_BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_OUT=$(ECO_BANK_DIR) PNR_HOOKS=$(PNR_HOOKS)

build/eco/views.sum: $(ECO_BANK_DIR)/6_final.gds content-check
	$(call content_stamp,$(ECO_BANK_DIR)/6_final.def $(ECO_BANK_DIR)/6_final.spef $(BANK_SDC) $(BANK_BACKEND) $(BANK_FLOW)/views.tcl,$(PNR_VERSION))

$(ECO_BANK_VIEWS)/gmvc_bank.lef: build/eco/views.sum
	@echo "layout: ECO'd gmvc_bank abstract"
	@mkdir -p $(ECO_BANK_VIEWS)
	$(ECO_VIEWS_ENV) BANK_VIEW=abstract $(PNR) $(BANK_FLOW)/views.tcl > $(ECO_BANK_VIEWS)/abstract.log 2>&1 || (tail -20 $(ECO_BANK_VIEWS)/abstract.log; false)
	@grep '^views:' $(ECO_BANK_VIEWS)/abstract.log

$(ECO_BANK_VIEWS)/gmvc_bank_%.lib: build/eco/views.sum
	@echo "layout: ECO'd gmvc_bank $* timing model"
	@mkdir -p $(ECO_BANK_VIEWS)
	$(ECO_VIEWS_ENV) BANK_VIEW=$* $(PNR) $(BANK_FLOW)/views.tcl > $(ECO_BANK_VIEWS)/$*.log 2>&1 || (tail -20 $(ECO_BANK_VIEWS)/$*.log; false)
	@grep '^views:' $(ECO_BANK_VIEWS)/$*.log

eco-release-views: $(ECO_BANK_VIEWS)/gmvc_bank.lef $(foreach corner,ss tt ff,$(ECO_BANK_VIEWS)/gmvc_bank_$(corner).lib)

# The top's final files, unchanged, with the ECO'd bank's GDS merged in
build/eco/top.sum: $(ECO_BANK_DIR)/6_final.gds content-check
	$(call content_stamp,$(ECO_BANK_DIR)/6_final.gds $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
	  $(TOP_DIR)/6_final.spef $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/merge.tcl $(TOP_FLOW)/stream.tcl $(TOP_FLOW)/stream.py,$(PNR_VERSION))

$(ECO_TOP_DIR)/6_final.gds: build/eco/top.sum
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(TOP_ENV) TOP_RESULTS=$(ECO_TOP_DIR) TOP_BASE=$(TOP_DIR) BANK_GDS=$(ECO_BANK_DIR)/6_final.gds \
	  $(PNR) -log $(ECO_TOP_DIR)/logs/merge.log $(TOP_FLOW)/merge.tcl < /dev/null > /dev/null \
	  || (tail -20 $(ECO_TOP_DIR)/logs/merge.log; false)
	@grep -E '^(merge|stream)' $(ECO_TOP_DIR)/logs/merge.log
	sed -n 's|  $(TOP_DIR)/6_final.def$$|  $(ECO_TOP_DIR)/6_final.def|p' $(ECO_BASE_SUMS) > build/eco/top_def.sha256
	python3 scripts/layout_sums.py check build/eco/top_def.sha256

eco-release-top: $(ECO_TOP_DIR)/6_final.gds

# Whole sign-off of both ECO configurations, the bank's first, since the top's levels check reads it
eco-release-signoff: eco-src eco-synth eco-release-views eco-release-top
	@if pgrep -af "[s]ignoff run" | grep -v -e "--only" -e "--early" > /dev/null; then \
	  echo "signoff: another whole run is going, wait for it"; false; fi
	status=0; $(SIGNOFF_RUN) signoff/gmvc_bank_eco.toml --out build/signoff/gmvc_bank_eco $(SIGNOFF_FLAGS) || status=1; \
	  $(SIGNOFF) run signoff/gmvc_eco.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/gmvc_eco $(SIGNOFF_FLAGS) || status=1; \
	  exit $$status

# The project's own checks on the ECO'd bank inside the unchanged top, in folders of their own
# Chains, floorplan logs and the top's files are the base build's, since no cell moved.
ECO_CHECKS_DIR := build/scripts_eco
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS_DIR) \
  BANK_SCAN_NETLIST=$(ECO_BANK_DIR)/6_final.v BANK_FINAL_NETLIST=$(ECO_BANK_DIR)/6_final.v \
  BANK_FINAL_DEF=$(ECO_BANK_DIR)/6_final.def BANK_ABSTRACT=$(ECO_BANK_VIEWS)/gmvc_bank.lef \
  BANK_SPEF_SS=$(ECO_BANK_DIR)/6_final.spef BANK_SPEF_FF=$(ECO_BANK_DIR)/6_final.spef \
  BANK_CHAINS=$(BANK_DIR)/scan_chains.txt BANK_FLOORPLAN_LOG=$(BANK_DIR)/2_floorplan.log \
  TOP_SCAN_NETLIST=$(ECO_TOP_DIR)/6_final.v TOP_FINAL_NETLIST=$(ECO_TOP_DIR)/6_final.v \
  TOP_FINAL_DEF=$(ECO_TOP_DIR)/6_final.def TOP_SPEF_SS=$(ECO_TOP_DIR)/6_final.spef \
  TOP_SPEF_FF=$(ECO_TOP_DIR)/6_final.spef

$(ECO_CHECKS_DIR)/xcheck_rtl.pass: $(ECO_SRC)/patched
	@rm -f $@
	@mkdir -p $(@D)
	THREADS=$(THREADS) XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_OUT=build/xcheck_eco tools/xcheck.sh rtl
	@touch $@

$(ECO_CHECKS_DIR)/xcheck_netlist.pass: $(ECO_BANK_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	@rm -f $@
	@mkdir -p $(@D)
	THREADS=$(THREADS) XCHECK_OUT=build/xcheck_eco tools/xcheck.sh netlist $(ECO_TOP_DIR)/6_final.v $(ECO_BANK_DIR)/6_final.v
	@touch $@

eco-release-checks: eco-release-views eco-release-top
	status=0; $(MAKE) --no-print-directory -k scan-sim-bank scan-sim-top flat-timing measure $(ECO_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory -k $(ECO_CHECKS_DIR)/xcheck_rtl.pass $(ECO_CHECKS_DIR)/xcheck_netlist.pass \
	    eco-spare-usage eco-views-compare || status=1; \
	  exit $$status

# The ECO and its sign-off after release 1.2's, as make signoff runs them
eco-release:
	$(MAKE) --no-print-directory eco-src eco-synth
	$(MAKE) --no-print-directory eco-release-bank eco-release-views eco-release-top
	status=0; $(MAKE) --no-print-directory eco-release-signoff || status=1; \
	  $(MAKE) --no-print-directory eco-release-checks || status=1; exit $$status

# DRC on every window that holds a wire the ECO laid, from sign-off's own sample and seeded runs
ECO_DRC_SEEDS ?= 22 26
ECO_DRC_JOBS ?= 3

.PHONY: eco-drc-windows

eco-drc-windows:
	for seed in $(ECO_DRC_SEEDS); do \
	  test -f build/drc/gmvc_bank_eco-s$$seed/report.json || \
	  $(SIGNOFF) run signoff/gmvc_bank_eco.toml --only drc --seed $$seed -j $(ECO_DRC_JOBS) --out build/drc/gmvc_bank_eco-s$$seed || exit 1; \
	done
	python3 scripts/eco_windows.py --start $(BANK_DIR)/6_final.def --final $(ECO_BANK_DIR)/6_final.def \
	  build/signoff/gmvc_bank_eco $(foreach seed,$(ECO_DRC_SEEDS),build/drc/gmvc_bank_eco-s$(seed))

# Picture of release 1.3's change: the nets that the ECO laid again and the cells whose pins it moved
ECO_PICTURE := runs/gmvc_bank_eco.png
ECO_PICTURE_NETS ?= _00573_ _00586_ _06401_ eco_parity_event eco_parity_event_gate_n spare_g004_tie_lo
ECO_PICTURE_CELLS ?= spare_g004_inv_0 spare_g004_oai22 _22101_
ECO_PICTURE_AREA ?= 78 5 106 32

.PHONY: eco-picture

eco-picture:
	@test -f $(ECO_BANK_DIR)/6_final.def || { echo "picture: no $(ECO_BANK_DIR)/6_final.def, make eco-release-bank first"; exit 1; }
	@echo "picture: ECO'd gmvc_bank"
	BANK_NETLIST=$(ECO_BANK_NETLIST) BANK_SDC=$(BANK_SDC) BANK_OUT=$(ECO_BANK_DIR) PNR_HOOKS=$(PNR_HOOKS) \
	  ECO_PICTURE_NETS="$(ECO_PICTURE_NETS)" ECO_PICTURE_CELLS="$(ECO_PICTURE_CELLS)" ECO_PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  ECO_PICTURE_FILE=$(abspath $(ECO_BANK_DIR))/eco_picture.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(BANK_FLOW)/eco_picture.tcl > $(ECO_BANK_DIR)/eco_picture.log 2>&1 \
	  || (tail -20 $(ECO_BANK_DIR)/eco_picture.log; false)
	@grep '^picture:' $(ECO_BANK_DIR)/eco_picture.log
	cp $(ECO_BANK_DIR)/eco_picture.png $(ECO_PICTURE)
