R10: release run of 1.5
========================

Run R10 applied the release bars to all four configurations and wrote both
outlines' hand-off views.

Tall outline
------------

``make bank-signoff top-signoff OUTLINE=tall THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release`` ran on C12's layouts in C12's clone, brought to
commit a32ace0, which adds C12's recorded figures and nothing that a stage
reads.  It took 36 minutes::

    SIGNOFF PASS gmvc_bank_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gmvc_tall: 31 passed; not applicable: frozen, antenna, rebuilt

The record check compared every figure with C12's, and every figure was the
same.  The release figures of the tall levels:

===========================  ==================  ==================
Figure                       ``gmvc_bank_tall``  ``gmvc_tall``
===========================  ==================  ==================
setup at SS / hold at FF     +37.2 / +7.2 ps     +11.1 / +9.3 ps
power, TT                    27.16 mW            178.28 mW
static drop                  0.20%               1.76%
clock slew at registers, TT  21.2 ps             25.9 ps
coverage, lines / branches   100% / 100%         100% / 99.7%
mutants, all / control       100% / 95%          100% / 100%
===========================  ==================  ==================

The hand-off was written in a clean clone of commit 577e683, whose tall
layouts were rebuilt from the RTL and equal C12's (run B3, 4 of 4 sums), with
the Liberty power taken from R10's reports::

    make handoff OUTLINE=tall HANDOFF_RUN=R10 HANDOFF_SIGNOFF_DIR=<R10's sign-off folder>
    make handoff-check OUTLINE=tall HANDOFF_SIGNOFF_DIR=<R10's sign-off folder>
    make handoff-rename rename-check OUTLINE=tall
    make rename-equiv rename-cases OUTLINE=tall

The hand-off holds 23 files and the check read every one back: 97 passed, 0
failed.  The renaming step wrote the 23 views again as ``gmvc_tall`` and
``gmvc_bank_tall``, and the rename check held each to its signed-off view
with the names mapped back (``rename check: PASS, 23 files``).  The renamed
partition netlist and the renamed top, with its partition linked, were each
proved equal to the signed-off netlists::

    equiv: gmvc_bank_tall exit 0, expected 0
    equiv: gmvc_tall exit 0, expected 0

The rename cases failed the check on each of 11 bad copies, among them a LEF
macro, a Liberty library and a GDS structure left with the old name, and
the proof ended NOT-EQUIVALENT on a partition netlist with one gate changed
(``rename cases: PASS, 12 cases``).  The manifests and the lines of these runs
are in ``runs/excerpts/R10_handoff_tall.txt`` and
``runs/excerpts/R10_signoff_tall.txt``.

Base outline
------------

Run C13 signed the base outline off again.  It was ``make signoff THREADS=10
TOP_SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` on a clean clone of commit
0f800d1 beside the locked limits, with an empty build folder, in 40 minutes.
It built both base levels from the RTL, ran both whole sign-offs under the
release bars and then the closing checks::

    SIGNOFF PASS gmvc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gmvc: 31 passed; not applicable: frozen, antenna, rebuilt

Its record check compared every figure with release 1.4's rows in
``runs/signoff.csv``, recorded by C10, because the base layouts are release
1.4's (run B2); C13 wrote no new record.  Setup was +35.4 and +35.3 ps and
hold +8.6 and +10.7 ps, as in C10.  Every closing check passed: scan shift,
flat timing in both modes (+30.4 ps setup, +10.4 ps hold at FF), the
measurements, the four-state reset check, the RTL freeze, the period check,
the outline check against release 1.3's list and the free-spare check.

``make handoff HANDOFF_RUN=R10`` and ``make handoff-check`` then wrote and read
back the base hand-off (97 passed, 0 failed), and all 23 of its files equal
R9's manifest, the GDS files once their dates are zeroed.  ``make
eco-base-check`` passed on the final layouts (4 of 4).  The lines are in
``runs/excerpts/R10_base.txt``.

What was not run
----------------

The DRC group ran on sign-off's own sample of windows in each run; no further
seeds were drawn for the tall levels.  The ECO rehearsal was not repeated,
since the base layouts and checksums are release 1.4's.
