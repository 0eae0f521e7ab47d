# Bank size against the number of miss registers

SWEEP_DIR := build/mshr_sweep
SWEEP_COUNTS := 8 10 12 14 16

.PHONY: mshr-sweep

# Synthesize the bank alone at one MSHR_COUNT, from a copy of the RTL with that default
$(SWEEP_DIR)/m%/synth.done: $(BANK_RTL) $(BANK_SYNTH_SDC) $(SYNTH_INPUTS)
	@echo "sweep: gmvc_bank at MSHR_COUNT $*"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/out
	@cp $(BANK_RTL) $(@D)/rtl/
	@sed -i 's/parameter int MSHR_COUNT = [0-9]*/parameter int MSHR_COUNT = $*/' $(@D)/rtl/gmvc_bank.sv $(@D)/rtl/gmvc_bank_mshr.sv
	@grep -q 'MSHR_COUNT = $*$$' $(@D)/rtl/gmvc_bank.sv || { echo "sweep: parameter not found"; false; }
	$(call synth_cmd,gmvc_bank,$(@D)/out,$(BANK_SYNTH_SDC),$(addprefix $(@D)/rtl/,$(notdir $(BANK_RTL))),,,0) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@touch $@

# Tabulate cells, area, flops and slack at each count
mshr-sweep: $(foreach count,$(SWEEP_COUNTS),$(SWEEP_DIR)/m$(count)/synth.done)
	@python3 scripts/mshr_sweep.py --target 24000 $(foreach count,$(SWEEP_COUNTS),$(count)=$(SWEEP_DIR)/m$(count)) | tee $(SWEEP_DIR)/table.txt
