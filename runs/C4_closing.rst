C4: closing run of release 1.1 with the corrected landings
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit 0d0b465 beside the locked limits, with an empty build
folder.  That commit keeps every SRAM landing one M4 spacing inside its
stripe (run D2); the netlists and every other input are those of run C3.  The
run built both levels from the RTL to GDS, ran both whole sign-offs with the
lock compared, and then every closing check.  It took 59 min, and everything
passed:

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan_shift: gmvc_bank: 2 chains shifted, PASS
    scan_shift: gmvc: 10 chains shifted, PASS
    flat_timing: boundary paths PASS
    measure: PASS
    xcheck: rtl PASS
    xcheck: netlist PASS

Every figure that sign-off records equals C3's, so ``runs/signoff.csv`` did
not change: setup +36.8 and +84.9 ps, hold +6.2 and +11.4 ps, static drop
0.18% and 1.37%, power 24.37 and 159.56 mW, mutants and coverage as in C3.
Flat timing gave +27.8 ps setup at SS and +6.5 ps hold at FF, as in C3.  The
bank's DEF and GDS differ from C3's only in the landings; the top's DEF is
C3's.  C3's record gives the power by class, the clock gates and trees, and
the boundary paths, which C4 repeats.

On a build of the same commit, whose layouts compared equal to C4's, the drc
group passed with the seed that had failed (13) at the top and with all four
seeds in the bank (run D2).  The top's seeds 11, 12 and 14 were not run again
on these layouts; they read C3's, which differ inside the banks' landings
only.  The console output is in ``excerpts/`` under names starting with C4.
