R8: release run of release 1.3, both levels
===========================================

``make eco-release-signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on the
layouts of the closing run C9, in the same clone at commit 7c87400, and took
31 min.  It judged both of release 1.3's configurations whole against the
release bars, with the locked limits and ``runs/signoff.csv`` compared:

::

    SIGNOFF PASS gmvc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gmvc_eco: 31 passed; not applicable: antenna, rebuilt, faults

Nothing was pending.  The ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed at both levels.  The mutant draws caught 30 of
30 and 19 of 20 in the bank (the survivor is release 1.2's ``rs_kind``
enable) and 30 of 30 and 20 of 20 at the top.  The frozen check of the top
passed its four kinds, ports, netlist, clock tree and logic, against release
1.2's top netlist.  R6 and R7 had failed the top on the frozen item alone
(run C9 gives the change).

Hand-off
--------

``make eco-handoff HANDOFF_RUN=R8`` then wrote release 1.3's views into
``build/handoff-1.3/`` from these two reports, which now must have passed,
and ``make eco-handoff-check`` read them back: 97 passed, 0 failed
(``excerpts/R_v1.3.1_handoff_manifest.txt``).  The manifest names run R8 and
commit 7c87400666e8.  Each level's Liberty views carry its power from the
reports, 24.455 mW for the bank and 160.027 mW for the block.  The bank's
spare list marks ``spare_g004_inv_0`` and ``spare_g004_oai22`` as used, and
the check holds those marks to the nets of the changed layout.

The console output of both sign-offs is in ``excerpts/`` under names starting
with ``R_v1.3.1``.
