# Tool commands

THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk

# synth_cmd: top, out folder, SDC, RTL files, hardened modules, their Liberty, async flops (0 or 1)
synth_cmd = $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS) top=$(1) out=$(2) sdc=$(3) "files=$(4)" \
  "blackbox=$(5)" "block_lib=$(6)" async_flops=$(7)

# Place and route
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -exit -threads $(THREADS)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
# Layout commands that use options of this tool alone
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
SIM_RUN := $(SIM) sim

# sim_random_start: seed, module
# Start every instance of the module from a state drawn at random. Its assertions are left out,
# because they judge the first edge of clk, before a reset has acted.
sim_random_start = --two-state=random:$(1) --two-state-module $(2) --two-state-no-assert

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_INPUTS := $(EQUIV_TEMPLATE) tools/tools.mk

# equiv_cmd: top, synthesis folder, RTL files, clocks
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with its inputs copied below it.
define equiv_cmd
	@echo "equiv: $(1) against its RTL"
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	cp $(2)/$(1).synth.v $(2)/equiv/in/net.v
	cp -r $(2)/stages $(2)/equiv/in/stages
	$(SYNTH) ref --threads $(THREADS) --top $(1) $(foreach lib,$(shell cat $(2)/synth_libs.txt),--lib $(lib)) \
	  -o $(2)/equiv/in/ref.v --findings $(2)/equiv/in/ref.findings $(3) > $(2)/equiv/ref.log 2>&1
	sed -e "s|@TOP@|$(1)|g" -e "s|@THREADS@|$(THREADS)|g" \
	  -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|" -e "s|,\]|]|" \
	  -e "s|@LIBS@|$(foreach lib,$(shell cat $(2)/synth_libs.txt),'$(lib)',)|" -e "s|,\]|]|" \
	  $(EQUIV_TEMPLATE) > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; echo "equiv: $(1) exit $$status"; exit $$status
endef

# equiv_layout_cmd: top, level folder, netlist, RTL files, clocks, work folder
# Scan is stitched in the layout, so scan_en is held at 0 and scan_out, which the RTL ties low, is compared on neither side.
# Timing repair may use SLVT cells, so their Liberty is read too.
define equiv_layout_cmd
	@echo "equiv: $(3) against the RTL of $(1)"
	rm -rf $(6)
	mkdir -p $(6)/in
	python3 scripts/drop_port.py $(3) $(1) scan_out $(6)/in/net.v
	cp -r $(2)/stages $(6)/in/stages
	$(SYNTH) ref --threads $(THREADS) --top $(1) $(foreach lib,$(shell cat $(2)/synth_libs.txt),--lib $(lib)) \
	  --remove-port scan_out -o $(6)/in/ref.v --findings $(6)/in/ref.findings $(4) > $(6)/ref.log 2>&1
	sed -e "s|@TOP@|$(1)|g" -e "s|@THREADS@|$(THREADS)|g" \
	  -e "s|@CLOCKS@|$(foreach clock,$(5),'$(clock)',)|" -e "s|,\]|]|" \
	  -e "s|@LIBS@|$(foreach lib,$(shell cat $(2)/synth_libs.txt) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*),'$(lib)',)|" -e "s|,\]|]|" \
	  -e "s|^control_rule: off|control_rule: off\nconstants: {scan_en: 0}|" \
	  $(EQUIV_TEMPLATE) > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -1 eqcheck.out | cut -c1-160; echo "equiv: $(1) exit $$status"; exit $$status
endef

# equiv_netlists_cmd: golden netlists, golden top, renamed netlists, renamed top, Liberty files, clocks, work folder,
# expected exit
# Registers are paired one to one, because a renamed copy must keep every register under its own name.
define equiv_netlists_cmd
	@echo "equiv: $(4) against $(2)"
	rm -rf $(7)
	mkdir -p $(7)/in
	cat $(1) > $(7)/in/golden.v
	cat $(3) > $(7)/in/renamed.v
	cd $$(realpath $(7)) && $(EQUIV) in/golden.v in/renamed.v --top $(2) --top2 $(4) --paired \
	  $(foreach lib,$(5),--lib $(abspath $(lib))) $(foreach clock,$(6),--clock $(clock)) --threads $(THREADS) \
	  --wall 1800 --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
	  status=$$?; sed -n '3,7p' eqcheck.out | cut -c1-200; echo "equiv: $(4) exit $$status, expected $(8)"; \
	  test $$status -eq $(8)
endef

# Executables of the four tools, for the checks before a run
.PHONY: tool-commands
tool-commands:
	@echo $(SYNTH) $(PNR_TOOL) $(SIM) $(EQUIV)
