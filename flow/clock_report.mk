# Clock trees and clock gates of both levels

.PHONY: clock-report clock-report-bank clock-report-top

clock-report: clock-report-bank clock-report-top

clock-report-bank:
	@mkdir -p $(BANK_DIR)/reports
	@echo "layout: gmvc_bank clock report"
	@$(BANK_ENV) $(PNR) $(BANK_FLOW)/clock_report.tcl > $(BANK_DIR)/reports/clock_report.log 2>&1 \
	  || (tail -20 $(BANK_DIR)/reports/clock_report.log; false)
	@grep '^clocks:' $(BANK_DIR)/reports/clock_report.log

clock-report-top:
	@mkdir -p $(TOP_DIR)/reports
	@echo "layout: gmvc clock report"
	@$(TOP_ENV) PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(TOP_FLOW)/clock_report.tcl > $(TOP_DIR)/reports/clock_report.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/reports/clock_report.log; false)
	@grep '^clocks:' $(TOP_DIR)/reports/clock_report.log
