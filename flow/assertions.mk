# Bank assertions on bad inputs

ASSERT_DIR := build/assertions
ASSERT_FILES := rtl/gmvc_sram_256x64.sv tb/macros/fakeram_256x64.v rtl/gmvc_bank_lookup.sv \
  rtl/gmvc_bank_result.sv tb/gmvc_bank_assert_tb.sv

# Each bad-input case and the message of the one assertion that must stop it
ASSERT_CASES := stall_wake both_ways completion_compare
ASSERT_MESSAGE_stall_wake := gmvc_bank_lookup: queue flag stale outside a stall wait
ASSERT_MESSAGE_both_ways := gmvc_bank_lookup: key valid in both ways
ASSERT_MESSAGE_completion_compare := gmvc_bank_result: completion meets a compare
ASSERT_MESSAGES := $(foreach case,$(ASSERT_CASES),-e '$(ASSERT_MESSAGE_$(case))')

.PHONY: assertions

# Run one case, named by $(1), into its log
define assert_run
	@echo "assertions: $(1)"
	@$(SIM_RUN) $(ASSERT_FILES) +case=$(1) > $(ASSERT_DIR)/$(1).log 2>&1; echo $$? > $(ASSERT_DIR)/$(1).status
endef

# Expect the bad-input case $(1) to fail on its own assertion and on no other
define assert_expect_failure
	$(call assert_run,$(1))
	@status=$$(cat $(ASSERT_DIR)/$(1).status); \
	  if [ $$status -eq 0 ] || ! grep -q 'ASSERT BENCH END $(1)' $(ASSERT_DIR)/$(1).log; then \
	    echo "assertions: FAIL, $(1) ended with exit $$status, log in $(ASSERT_DIR)/$(1).log"; exit 1; fi; \
	  if ! grep -F '$(ASSERT_MESSAGE_$(1))' $(ASSERT_DIR)/$(1).log; then \
	    echo "assertions: FAIL, $(1) did not stop on '$(ASSERT_MESSAGE_$(1))'"; exit 1; fi; \
	  if [ $$(grep -c -F $(ASSERT_MESSAGES) $(ASSERT_DIR)/$(1).log) -ne 1 ]; then \
	    echo "assertions: FAIL, $(1) stopped on more than its own assertion"; exit 1; fi
	@echo "assertions: $(1) failed as expected"
endef

# The clean case drives the same inputs legally, and bad ones before and during a reset
assertions:
	@rm -rf $(ASSERT_DIR)
	@mkdir -p $(ASSERT_DIR)
	$(call assert_run,clean)
	@status=$$(cat $(ASSERT_DIR)/clean.status); \
	  if [ $$status -ne 0 ] || ! grep -q 'ASSERT BENCH END clean' $(ASSERT_DIR)/clean.log \
	    || grep -F $(ASSERT_MESSAGES) $(ASSERT_DIR)/clean.log; then \
	    echo "assertions: FAIL, the clean case ended with exit $$status, log in $(ASSERT_DIR)/clean.log"; exit 1; fi
	@echo "assertions: clean passed"
	$(call assert_expect_failure,stall_wake)
	$(call assert_expect_failure,both_ways)
	$(call assert_expect_failure,completion_compare)
	@echo "assertions: PASS, each bad input stopped on its own assertion"
