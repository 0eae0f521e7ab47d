C8: closing run of release 1.3
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit 3b25d96 beside the locked limits, with an empty build
folder, and took 65 min.  It rebuilt release 1.2's layouts of both levels
from the RTL, judged them with the whole sign-off of each, and ran the
closing checks on them.  It then checked the rebuilt base against the
recorded checksums, made release 1.3's change on the bank with the ECO
stage, wrote the changed bank's abstract and timing views, merged its GDS
into release 1.2's top, judged both ECO configurations with their whole
sign-offs, and ran the closing checks again on the changed layouts:

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gmvc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gmvc_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top's ECO configuration is not signed off.  Its frozen check stopped
with ``error run: frozen.start is the final layout itself``: the top's final
DEF is byte-identical to release 1.2's, since the change lies inside the
bank, and the check will not compare a layout with itself.  Version 1.6d of
the sign-off command was tried again on this and gave the same answer, so the
row in ``signoff/pending`` stays, with a reason that starts with ``tool:``.
The project's stand-in is the checksum of that DEF against release 1.2's
recorded one, which passed in the same run (``layout sums: PASS, 1 of 1
files as recorded``).  Every other check of ``gmvc_eco`` passed, among them
``levels``, which read the changed bank's passed run.

Every closing check passed, on both releases' layouts: the scan shift
through all 31 chains, flat timing over both levels in both modes at SS and
FF, the measurements, the four-state reset check on the RTL and the routed
netlists, the spare-usage report and the comparison of the changed bank's
views with release 1.2's (``excerpts/C8_closing_checks.txt``).

Runs C6 and C7 came before it.  C6, at commit 1daf1d7, gave the same four
verdicts, and C7, at 3b25d96, gave the first three and wrote the figures of
all four to ``runs/signoff.csv``, which was kept.  The builds and console
output of both were lost when their machine was replaced, so no record
rests on them.  C8's figures equal C7's in every row, and ``runs/signoff.csv``
now holds them.

Figures
-------

==================================  =====================  =====================
Figure                              Changed bank           Top with it
                                    (``gmvc_bank_eco``)    (``gmvc_eco``)
==================================  =====================  =====================
setup, SS                           +42.0 ps (+42.0)       +70.8 ps (+70.8)
hold, FF                            +8.2 ps (+8.2)         +10.4 ps (+10.4)
power, bench workload               24.455 mW (24.455)     160.03 mW (160.03),
                                                           whole block
die                                 10,262 um2 (10,262)    71,012 um2 (71,012)
synthesized cells                   20,128 (20,035)        31,216 (31,216)
wire length                         157,478 um (157,443)   571,856 um (571,856)
bench items                         16 of 16 (15 of 15)    16 of 16 (15 of 15)
==================================  =====================  =====================

Figures in parentheses are release 1.2's, from the same run.  The changed
bank's synthesized count is that of the patched RTL, which the equivalence
check compares the routed netlist with; the routed bank has the same 23,244
cells as release 1.2's, two of them spares now in use.  The bank's wire
length grew by 35 um.  The top's wire length is its own and does not count the
bank's.  Flat timing over both levels with the changed bank gave +33.9 ps of
setup at SS and +8.6 ps of hold at FF, as over release 1.2's.

The ECO stage (``excerpts/C8_eco_log.txt``) made nine edits, kept every cell
where it was, rerouted six nets with no violation, and left the stage's own
timing of the whole bank as it was (setup +33.9 ps at SS, hold +8.6 ps at
FF).  The enable of counter 4's clock gate went from 697.1 to 119.6 ps of
setup slack at SS, since its path now runs from the counter through the
carry chain, and its hold at FF from 81.8 to 105.8 ps.

The changed bank's LEF abstract is release 1.2's byte for byte.  In its
three Liberty views 183 to 187 of the 3,500 tables and 2,970 pin values
changed, none by more than 0.04 ps, and no pin value changed.  The spare-usage report finds two of
the bank's 300 spare cells used (``spare_g004_inv_0`` and
``spare_g004_oai22``), and none in release 1.2's bank.

Not run here
------------

The DRC windows around the ECO's wires were drawn by run D4 on a separate
build of the same commit.  The release bars came from runs R6 and R7, and the
hand-off from R7.  The console output of the four sign-offs is in ``excerpts/`` under
names starting with C8.
