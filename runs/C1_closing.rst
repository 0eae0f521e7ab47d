C1: closing run of both levels
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit f09cc4a with an empty build folder.  It built the bank
and the top from the RTL to GDS, ran both whole sign-offs, and then the
closing checks.  It took 69 min 15 s.  Both levels gave SIGNOFF PASS, every
closing check passed, and the run wrote both levels' rows of
``runs/signoff.csv``.  The clone had no locked limits beside it, so its lock
check was not applicable; the locked limits were compared by ``signoff lock``
in the main tree at the same commit and by every CI run.

::

    SIGNOFF PASS gmvc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    scan_shift: gmvc: 10 chains shifted, PASS
    flat_timing: boundary paths PASS
    measure: PASS
    xcheck: rtl PASS
    xcheck: netlist PASS

The console output of both sign-offs, the boundary-path table, the
measurements and the hand-off manifest are in ``excerpts/`` under names
starting with C1.

Sign-off figures
----------------

===============================  =====================  ======================  ===================
Figure                           gmvc_bank              gmvc                    Limit
===============================  =====================  ======================  ===================
setup slack, SS, func            +36.1 ps               +71.3 ps                >= 0
hold slack, FF / TT / SS, func   +4.8 / 13.2 / 24.1 ps  +11.8 / 21.9 / 34.3 ps  >= 0
clock slew, TT                   26.8 ps                26.1 ps                 60 ps
static drop, worst rail          0.28% (1.94 mV)        2.00% (14.0 mV)         0.5% / 2.5%
power                            31.7 mW                208.2 mW                \-
die area                         10,814 um2             73,867 um2              11,000 / 75,000 um2
synthesized cells                23,777                 32,343 (own)            48,000 / 45,000
placed cells, final utilization  26,575, 58.6%          46,520, 80.6%           \-
lines / branches covered         100% / 100%            100% / 99.7%            90% / 90%
mutants, all / control           90% / 95%              86.7% / 100%            85% / 70%
hit latency, each bank           7 cycles               7 cycles                at most 8
distinct-bank throughput         1000 / kcycle          1000 / kcycle           at least 1000
===============================  =====================  ======================  ===================

The top's utilization counts the partitions as placed area.  Its static
drop grew from 1.89% in the partial run after T1 to 2.00%, with the larger
die and the top's power at 208 mW; the bank's own 0.28% comes on top, 2.28%
in all against 3%.

Project checks
--------------

Flat timing over both levels, with each level's SPEF, gave a worst setup of
+27.1 ps at SS and a worst hold of +9.9 ps at FF, both inside the bank.  The
worst paths across the partition boundary in each placement:

=========  ==================  ==================  ==================  ==================
Instance   top to bank setup   top to bank hold    bank to top setup   bank to top hold
=========  ==================  ==================  ==================  ==================
u_bank0    +283.1 ps           +58.1 ps            +477.7 ps           +63.6 ps
u_bank1    +261.9 ps           +59.4 ps            +502.8 ps           +65.7 ps
u_bank2    +247.1 ps           +54.7 ps            +488.0 ps           +70.1 ps
u_bank3    +270.0 ps           +53.3 ps            +473.4 ps           +67.9 ps
=========  ==================  ==================  ==================  ==================

The scan shift simulation passed on all ten chains of the routed top (9,723
and 117 top flops, 4,122 and 112 in each bank).  The measurements gave an
SLVT share of 2.6% in the bank and 5.1% at the top, 52.99% utilization at
synthesis in the bank, 10.176 um channels and a 108.816 um spine.  At the
bank's 636 ``clk`` port registers the insertion delay at SS was 325.7 to
333.0 ps across the placements, with at most 7.5 ps of skew inside a
placement.  The four-state reset check passed on the RTL and on the routed
netlists.

Hand-off
--------

``make handoff`` in the same clone wrote 21 files with their manifest in
53 s, and ``make handoff-check`` read them all back (87 passed, 0 failed).
The timing models are marked as estimates, because the kit's SRAMs have
typical views only.

Not checked
-----------

The sign-off DRC ran on a sample of windows (152 of 759 at the top, 36 of
121 in the bank).  The deck's M4 rules alone were run over the whole top
after the landings (run D1).  The bank's hold at FF is +4.8 ps, on input
ports whose budget starts at a port register's clock with no delay; at the
top the same paths have at least +53.3 ps.
