C3: closing run of release 1.1
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit 076f508 beside the locked limits, with an empty build
folder.  It built both levels from the RTL to GDS, ran both whole sign-offs
with the lock compared, and then the closing checks.  It took 73 min.  Both
levels gave SIGNOFF PASS, both power goals passed, and the run wrote both
levels' rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan_shift: gmvc_bank: 2 chains shifted, PASS
    scan_shift: FAIL, no netlist or model of ICGx4_ASAP7_75t_R
    flat_timing: boundary paths PASS
    measure: PASS
    xcheck: rtl PASS
    xcheck: netlist PASS

The top's scan shift stopped before shifting, because the project's scan
check had a model of ICGx1 alone and the top's SRAM gates had become ICGx4
(run C2).  The check now models a gate of any drive with ICGx1's function.
Run again on C3's layouts (``make scan-sim-top``), all ten chains shifted with
no mismatch, and every closing check passed again on the release candidate's
commit (run R3).  The console
output is in ``excerpts/`` under names starting with C3.

Sign-off figures
----------------

===============================  =====================  ======================  ===================
Figure                           gmvc_bank              gmvc                    Limit
===============================  =====================  ======================  ===================
setup slack, SS, func            +36.8 ps               +84.9 ps                >= 0
hold slack, FF / TT / SS, func   +6.2 / 15.1 / 24.4 ps  +11.4 / 18.0 / 27.2 ps  >= 0
clock slew, TT                   24.0 ps                26.6 ps                 60 ps
static drop, worst rail          0.18% (1.29 mV)        1.37% (9.56 mV)         0.5% / 2.5%
power                            24.37 mW               159.56 mW               26.0 / 170 mW
die area                         10,156 um2             70,454 um2              11,000 / 75,000 um2
synthesized cells                19,854                 31,066 (own)            48,000 / 45,000
placed cells, final utilization  22,933, 59.6%          48,707, 80.9%           \-
lines / branches covered         100% / 100%            100% / 99.7%            90% / 90%
mutants, all / control           100% / 95%             93.3% / 100%            85% / 70%
hit latency, each bank           7 cycles               7 cycles                at most 8
distinct-bank throughput         1000 / kcycle          1000 / kcycle           at least 1000
===============================  =====================  ======================  ===================

The top's power counts each bank copy at the bank's 24.37 mW.  Release 1.0
drew 31.69 and 208.24 mW (run C1).  The surviving mutants are those of
release 1.0: the bank's result-port enable (93 in the bank, 12 at the top)
and the ring node's snapshot copy (7 at the top).

Power
-----

By class, in mW, from the sign-off power check (internal and switching power
in the first three rows, each class's leakage included):

==============  ===================  ===================  =====================  =====================
Class           gmvc_bank, C1        gmvc_bank, C3        gmvc own, C1           gmvc own, C3
==============  ===================  ===================  =====================  =====================
clock tree      2.25                 2.00                 4.66                   4.64
flops           5.60                 3.01                 8.36                   6.76
combinational   3.28                 2.93                 6.13                   6.09
SRAMs           20.56                16.43                62.32                  44.58
leakage         0.40                 0.40                 1.34                   1.33
total           31.69                24.37                81.46                  62.07
==============  ===================  ===================  =====================  =====================

The leakage row repeats what the other rows include.  The tables by unit are
in ``excerpts/C3_power_table_gmvc_bank.txt`` and
``excerpts/C3_power_table_gmvc.txt``; run E1 gives release 1.0's.

Clock gates and trees
---------------------

The bank has 220 clock gates: 217 inserted by synthesis and the 3 SRAM gates.
3,127 of its 4,234 flops sit behind one.  The top has 224: 140 inserted by
synthesis, 74 of the RTL's register gates and 10 SRAM gates, with 8,282 of
its 9,877 flops behind one.  A gate stands on average 1.8 um (bank) and
3.5 um (top) from the centroid of its flops, against 74 and 118 um from the
clock port, and each SRAM gate 2 to 3 um from its macro's clock pin in the
bank.

From ``make clock-report`` on C3's layouts (latency at the registers, skew
over registers):

==========  ==========  =======  ======================  ======================
Level       Clock       Depth    Latency SS, skew        Latency FF, skew
==========  ==========  =======  ======================  ======================
gmvc_bank   clk         7        207.7-224.4, 16.7 ps    117.2-128.2, 11.0 ps
gmvc_bank   ring_clk    4        132.0-135.6, 3.6 ps     73.7-79.3, 5.7 ps
gmvc        clk         9-11     321.6-349.1, 27.5 ps    185.3-205.9, 20.6 ps
gmvc        ring_clk    9-10     276.9-283.9, 7.0 ps     162.9-169.5, 6.6 ps
==========  ==========  =======  ======================  ======================

The top's SRAMs are clocked 62 to 76 ps after its registers' mean at SS,
through the copy of a leaf buffer and the ICGx4 that hang them on the tree.
The worst clock-gating check is +104.8 ps setup at SS (the bank's record
gates, enabled by ``fl_valid`` from the pin) and +56.7 ps hold at FF.  Into
the SRAMs the worst setup is +173.7 ps (top, SS) and the worst hold +6.5 ps
(bank, way 1, FF); the SRAM gates' enables have at least +155.5 ps setup and
+80.8 ps hold.

Project checks
--------------

Flat timing over both levels, with each level's SPEF, gave a worst setup of
+27.8 ps at SS and a worst hold of +6.5 ps at FF, both inside the bank.  The
worst paths across the partition boundary in each placement:

=========  ==================  ==================  ==================  ==================
Instance   top to bank setup   top to bank hold    bank to top setup   bank to top hold
=========  ==================  ==================  ==================  ==================
u_bank0    +257.3 ps           +55.9 ps            +518.8 ps           +39.3 ps
u_bank1    +285.3 ps           +54.4 ps            +516.8 ps           +48.1 ps
u_bank2    +242.5 ps           +57.5 ps            +473.2 ps           +42.4 ps
u_bank3    +239.5 ps           +57.2 ps            +506.0 ps           +45.3 ps
=========  ==================  ==================  ==================  ==================

The measurements passed: SLVT 2.7% (bank) and 3.8% (top) of the placed
cells, 52.99% at synthesis in the bank, channels of 10.176 um, and the straps
in all four placements.  The four-state reset check passed on the RTL and on
both routed netlists.

Not run here
------------

The DRC deck ran on the sampled windows of each level (36 of 121 in the bank,
148 of 736 at the top).  Run D2 ran it on four more samples, and one of the
top's found four M4.S.2 markers in each bank copy, so C3's layouts were not
released.  The hand-off views were written after the release run R3.
