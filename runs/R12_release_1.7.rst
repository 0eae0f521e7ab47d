R12: release run of 1.7
=======================

Run R12 applied the release bars to all four configurations on the closing
runs' layouts, each outline in the clean clone of its closing run, and then
wrote and read back both hand-offs.

============================  ===============================================  ===============================
Outline and layouts           Command                                          Result
============================  ===============================================  ===============================
base, C16's (03745a9)         ``make bank-signoff top-signoff                  SIGNOFF PASS ``gmvc_bank``
                              SIGNOFF_FLAGS=--release``                        (30) and ``gmvc`` (31)
tall, C17's (54ba952)         the same with ``OUTLINE=tall``                   SIGNOFF PASS ``gmvc_bank_tall``
                                                                               (30) and ``gmvc_tall`` (31)
============================  ===============================================  ===============================

Each release run also passed its ``record`` check, so every main figure lies
within 2% of the closing run's recorded one.  The hand-offs were written with
the Liberty power taken from R12's reports::

    make handoff HANDOFF_RUN=R12
    make handoff-check
    make handoff OUTLINE=tall HANDOFF_RUN=R12
    make handoff-check OUTLINE=tall
    make handoff-rename rename-check rename-equiv OUTLINE=tall
    make rename-cases OUTLINE=tall

Both hand-off checks passed 97 of 97 items, the rename check 23 of 23 files,
and both renamed netlists were proved equal to the signed-off ones (exit 0).
The rename cases passed all 12, the netlist with one AND gate made an OR
gate ending NOT-EQUIVALENT as it must.  The manifests record the commit of
each clone with ``-dirty``, because each clone held its closing run's
recorded ``runs/signoff.csv`` and renewed layout picture.  The manifests and
verdicts are in ``runs/excerpts/R12_base.txt`` and
``runs/excerpts/R12_tall.txt``.

Against release 1.6's hand-offs (run R11), the partition's LEF abstract,
Liberty views, SDC views, budget table, netlist, SPEF and spare list are
equal in both outlines, and its GDS differs in its dates alone, as the
partition's final DEF is C14's and C15's.  The top's LEF abstract is equal in
both outlines, and its netlist, SPEF, Liberty views, SDC views, spare list
and GDS are new.

The top's mutant runs proved mutant 12 in both outlines and drew mutant 31,
``ms_credit`` without its reset, which survived, as in run C14.

What was not run
----------------

The DRC group ran on sign-off's own sample of windows only.
