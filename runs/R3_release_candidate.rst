R3: release run on the first candidate of release 1.1
=====================================================

On commit ed464bb, which holds the closing run C3's record, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` re-judged C3's layouts against the
sign-off command's release bars, with the locked limits and
``runs/signoff.csv`` compared.  It took 70 min.

::

    SIGNOFF PASS gmvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The closing checks' inputs were unchanged since C3, so the run re-ran only the
bank's scan shift, whose script had changed, and it passed.  The other
closing checks were then run again on the same commit by hand, with their
results removed first: the top's ten chains shifted, flat timing and the
boundary paths passed at both corners and modes, the measurements passed,
and the four-state reset check passed on the RTL and the routed netlists.
``make handoff`` wrote the 21 views and their manifest, with the sign-off
power in every Liberty view, and ``make handoff-check`` gave 93 passed and 0
failed.

The commit was not tagged.  The DRC group with seed 13 (run D2) then found
four M4.S.2 markers in each bank copy, which the release runs' own sample did
not draw.  The fix changes both levels' layouts, so the closing run C4 and a
new release run follow.  The console output is in ``excerpts/`` under names
starting with R3.
