C12: closing run of the tall outline
=====================================

Run C12 was ``make signoff OUTLINE=tall THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 785be10, beside the locked
limits, with an empty build folder.  It built the shared netlists and both
tall levels from the RTL, ran both whole sign-offs and then the closing
checks, in 40 minutes::

    SIGNOFF PASS gmvc_bank_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc_tall: 30 passed; not applicable: frozen, antenna, rebuilt, record

Nothing was pending.  The recorded figures are in ``runs/signoff.csv``, and the
group lines and closing checks in ``runs/excerpts/C12_signoff_tall.txt`` and
``runs/excerpts/C12_closing_checks_tall.txt``.

Figures
-------

=================================  ===================  ===================
Figure                             Partition            Top
=================================  ===================  ===================
setup at SS                        +37.2 ps             +11.1 ps
hold at FF                         +7.2 ps              +9.3 ps
power, TT                          27.16 mW             178.28 mW
die                                101.040 x 101.568    220.914 x 321.840
                                   um                   um
SLVT                               4.6%                 6.8%
spares free                        300 in 25 groups     480 in 40 groups
clock at the registers, SS         213.3 ps, skew 14.2  378.8 ps, skew 46.3
                                   ps                   ps
=================================  ===================  ===================

Flat timing of both levels passed in both modes: setup +13.0 ps at SS and
hold +9.1 ps at FF (+25.9 ps at SS).  Every boundary path of the four
placements kept at least +148.2 ps of setup and +42.8 ps of hold.  The
scan shift passed through the partition's 5 chains and the top's 31 chains,
1,037 cycles a load, and the chains are balanced within 0.10%.  The
four-state reset check, the RTL freeze (17 of 17 files), the period check
(41 items), the slot check (23 checks) and the free-spare check passed.

Closure by stage
----------------

=====================  =============================  =============================
Stage                  Partition                      Top
=====================  =============================  =============================
placement              +32.0 ps, 4.8% SLVT            +47.0 ps, 8.3% SLVT
clock tree             +35.4 / +10.0 ps, 4.6%         +27.6 / +10.0 ps, 7.4%
global route           +12.9 / +5.2 ps                +1.5 / -11.0 ps
routes repaired        \-                             +1.5 / +11.2 ps, 6.8%
after routing          +39.8 / +7.6 ps, nothing to    +12.7 / +9.9 ps, 69 slew
                       repair                         violations at 260 ps repaired
                                                      with 13 cells
final                  +39.8 / +7.6 ps, 4.6%          +12.7 / +9.9 ps, 6.8%
=====================  =============================  =============================

The figures are the flow's own (setup at SS / hold at FF).  Sign-off read the
top's setup 1.6 ps under the flow's last figure.  No spare cell was used.

Later commits
-------------

The commits after 785be10 share more of the floorplans' steps between the
outlines, widen the period check to the tall levels' limits and partition
SDC, and change the hand-off, cases and documents.  Run B3 rebuilt the tall
layouts from commit 0f800d1 in a clean clone, and their final DEF and GDS
equal C12's (``layout sums: PASS, 4 of 4 files as recorded``, the GDS with
their dates zeroed).  The period check on the final tree passes 48 items,
the tall ones among them; C12's own period check did not yet hold the tall
files.

What was not run
----------------

The hand-off was written after the release run R10, not here.  The DRC group
ran on sign-off's own sample of windows only.
