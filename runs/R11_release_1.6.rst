R11: release run of 1.6
=======================

Run R11 applied the release bars to all four configurations on the closing
runs' layouts, each outline in the clean clone of its closing run, and then
wrote and read back both hand-offs.

============================  ===============================================  ===============================
Outline and layouts           Command                                          Result
============================  ===============================================  ===============================
base, C14's (2f3530d)         ``make bank-signoff top-signoff                  SIGNOFF PASS ``gmvc_bank``
                              SIGNOFF_FLAGS=--release``                        (30) and ``gmvc`` (31)
tall, C15's (6ad0b2a)         the same with ``OUTLINE=tall``                   SIGNOFF PASS ``gmvc_bank_tall``
                                                                               (30) and ``gmvc_tall`` (31)
============================  ===============================================  ===============================

Each release run also passed its ``record`` check, so every main figure lies
within 2% of the closing run's recorded one.  The hand-offs were written with
the Liberty power taken from R11's reports::

    make handoff HANDOFF_RUN=R11
    make handoff-check
    make handoff OUTLINE=tall HANDOFF_RUN=R11
    make handoff-check OUTLINE=tall
    make handoff-rename rename-check rename-equiv OUTLINE=tall

Both hand-off checks passed 97 of 97 items, the rename check 23 of 23 files,
and both renamed netlists were proved equal to the signed-off ones (exit 0).
The manifests record the commit of each clone with ``-dirty``, because each
clone held its closing run's recorded ``runs/signoff.csv``.  The manifests and
verdicts are in ``runs/excerpts/R11_base.txt`` and
``runs/excerpts/R11_tall.txt``.

Against release 1.5's hand-offs, the partition's LEF abstract, SDC views,
budget table and SPEF are equal in both outlines, and its Liberty views
differ in their power figures alone, which follow the bench's new workload
run.  The top's LEF abstract of the base outline is equal, and its netlist,
SPEF, Liberty views and GDS are new.

What was not run
----------------

The rename cases (``make rename-cases``) were not run on this hand-off.
