# Whole build and sign-off of both levels, release 1.2's and the ECO of release 1.3

.PHONY: signoff

# Options for both whole runs: --record to write the figures to runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=

# Build the partition before the top, which reads its abstract, timing views and GDS
# The project's own checks and the ECO keep going past a failure, so that one run gives every figure.
signoff:
	$(MAKE) --no-print-directory bank-gds bank-views
	$(MAKE) --no-print-directory bank-signoff
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory top-signoff
	status=0; $(MAKE) --no-print-directory -k scan-sim-bank scan-sim-top flat-timing measure xcheck || status=1; \
	  $(MAKE) --no-print-directory eco-release || status=1; exit $$status
