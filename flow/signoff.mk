# Whole build and sign-off of both levels, and the closing checks

.PHONY: signoff closing-checks

# Options for both whole runs: --record to write the figures to runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=

# Build the partition before the top, which reads its abstract, timing views and GDS
# The closing checks keep going past a failure, so that one run gives every figure.
signoff:
	$(MAKE) --no-print-directory bank-gds bank-views
	$(MAKE) --no-print-directory bank-signoff
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory closing-checks

closing-checks:
	$(MAKE) --no-print-directory -k scan-sim-bank scan-sim-top flat-timing measure xcheck \
	  rtl-freeze period-check $(OUTLINE_CHECKS) spare-free
