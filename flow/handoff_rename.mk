# Renamed copy of a hand-off

# A second outline hands off the same design under cell names of its own, so that a chip library can hold both.
RENAMED_HANDOFF_DIR ?= build/handoff$(OUTLINE_SUFFIX)-renamed
RENAME_TOP ?= gmvc_tall
RENAME_PARTITION ?= gmvc_bank_tall
RENAME_MAP = gmvc=$(RENAME_TOP) gmvc_bank=$(RENAME_PARTITION)
RENAME_MAP_ARGS = $(foreach entry,$(RENAME_MAP),--map $(entry))
RENAME_EQUIV_DIR ?= build/rename-equiv
RENAME_CASES_DIR ?= build/rename-cases

# Every cell that the routed netlists may hold, at SS
RENAME_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RENAME_CELL_LIBS = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
RENAME_EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(RENAME_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(RENAME_CELL_LIBS)))) \
  $(RENAME_LIB_DIR)/fakeram_256x64.lib $(RENAME_LIB_DIR)/fakeram7_128x64.lib

.PHONY: handoff-rename rename-check rename-equiv rename-cases

# Write the renamed views and their manifest
handoff-rename:
	python3 $(HANDOFF_FLOW)/rename.py --from $(HANDOFF_DIR) --to $(RENAMED_HANDOFF_DIR) $(RENAME_MAP_ARGS)

# Hold every renamed view to its signed-off view
rename-check:
	python3 scripts/check_rename.py --signed $(HANDOFF_DIR) --renamed $(RENAMED_HANDOFF_DIR) $(RENAME_MAP_ARGS)

# Netlists of the proofs, the tops linked with their partitions
RENAME_CLOCKS := clk ring_clk
RENAME_GOLDEN_PARTITION = $(HANDOFF_DIR)/gmvc_bank/gmvc_bank.v
RENAME_GOLDEN_TOP = $(HANDOFF_DIR)/gmvc/gmvc.v $(HANDOFF_DIR)/gmvc/gmvc_bank.v
RENAMED_PARTITION_NETLIST = $(RENAMED_HANDOFF_DIR)/$(RENAME_PARTITION)/$(RENAME_PARTITION).v
RENAMED_TOP_NETLISTS = $(RENAMED_HANDOFF_DIR)/$(RENAME_TOP)/$(RENAME_TOP).v \
  $(RENAMED_HANDOFF_DIR)/$(RENAME_TOP)/$(RENAME_PARTITION).v
RENAME_BAD_NETLIST = $(RENAME_CASES_DIR)/equiv/$(RENAME_PARTITION).v

# Prove the renamed partition equal to the signed-off one, then the renamed top with its partition
# The checker pairs hardened blocks by cell name, so the top cannot be proved with its renamed partition as a box.
rename-equiv:
	$(call equiv_netlists_cmd,$(RENAME_GOLDEN_PARTITION),gmvc_bank,$(RENAMED_PARTITION_NETLIST),$(RENAME_PARTITION),$(RENAME_EQUIV_LIBS),$(RENAME_CLOCKS),$(RENAME_EQUIV_DIR)/$(RENAME_PARTITION),0)
	$(call equiv_netlists_cmd,$(RENAME_GOLDEN_TOP),gmvc,$(RENAMED_TOP_NETLISTS),$(RENAME_TOP),$(RENAME_EQUIV_LIBS),$(RENAME_CLOCKS),$(RENAME_EQUIV_DIR)/$(RENAME_TOP),0)

# Show the check failing on bad copies, and the proof failing on a partition netlist with one gate changed
rename-cases:
	python3 tests/cases/rename_cases.py $(HANDOFF_DIR) $(RENAME_MAP_ARGS) --out $(RENAME_CASES_DIR) \
	  --bad-netlist $(RENAME_BAD_NETLIST) --jobs $(THREADS)
	$(call equiv_netlists_cmd,$(RENAME_GOLDEN_PARTITION),gmvc_bank,$(RENAME_BAD_NETLIST),$(RENAME_PARTITION),$(RENAME_EQUIV_LIBS),$(RENAME_CLOCKS),$(RENAME_CASES_DIR)/equiv/proof,1)
