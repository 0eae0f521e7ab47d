C9: closing run of release 1.3, top signed off
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit 7c87400 beside the locked limits, with an empty build
folder, and took 75 min.  It rebuilt release 1.2's layouts of both levels
from the RTL, judged them with the whole sign-off of each, ran the closing
checks, checked the rebuilt base against the recorded checksums, made release
1.3's change on the bank, wrote the changed bank's views, merged its GDS into
release 1.2's top, judged both ECO configurations and ran the closing checks
again on the changed layouts:

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gmvc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Nothing is pending, and ``signoff/pending`` no longer exists.  The
``record`` check wrote the figures of all four configurations to
``runs/signoff.csv``, and the file came out equal to C8's row for row.

What changed since C8 and R7
----------------------------

Two commits lie between the layouts' last change and this run, and neither
touches ``rtl/``, ``tb/``, the constraints or the flow:

* 4b34c45 gives the top's configuration a ``[frozen]`` table that starts from
  release 1.2's top netlist (``build/gmvc/6_final.v``) and keeps ``ports``,
  ``netlist``, ``clock_tree`` and ``logic``.  C8's table started from release
  1.2's top DEF, which is the final DEF itself, and the check refused it
  (design review, finding W4).  All four kinds passed with 0 changes, so the
  taps and fill that the DEF holds and the netlist lacks needed no
  ``except``.  The top's DEF is held
  to release 1.2's checksum by ``make eco-release-top``, which passed here
  (``layout sums: PASS, 1 of 1 files as recorded``).  The row
  ``gmvc_eco:frozen`` left ``signoff/pending``, and the ECO hand-off now takes
  passing reports only.
* 7c87400 extends ``parity_saturate`` to clear bank 1's saturated count by a
  core reset in mid-traffic (run V5).

The frozen check's console line went from C8's ``OPEN frozen 0 of 1 items
passed`` to ``PASS frozen 4 of 4 items passed``.  The top's mutant run, with
the bench that saturates every bank, caught 30 of 30 and 20 of 20, as R7's
did; C8's draw had left mutant 3 (bank 3's saturation term) alive.  The
bank's stayed at 30 of 30 and 19 of 20, the survivor being release 1.2's
(the result unit's ``rs_kind`` enable).  Every other
line of the four sign-off consoles equals C8's but for check times
(``excerpts/C9_signoff_*.txt``).  The lines of the ECO stage
(``excerpts/C9_eco_log.txt``) and of every closing check on both releases'
layouts (``excerpts/C9_closing_checks.txt``) equal C8's.

Figures
-------

==================================  =====================  =====================
Figure                              Changed bank           Top with it
                                    (``gmvc_bank_eco``)    (``gmvc_eco``)
==================================  =====================  =====================
setup, SS                           +42.0 ps               +70.8 ps
hold, FF                            +8.2 ps                +10.4 ps
power, bench workload               24.455 mW              160.03 mW, whole block
die                                 10,262 um2             71,012 um2
bench items                         16 of 16               16 of 16
frozen                              1 of 1, base layers    4 of 4, ports,
                                                           netlist, clock tree,
                                                           logic
==================================  =====================  =====================

Every figure equals C8's and release 1.2's in the same run.  Flat timing over
both levels with the changed bank gave +33.9 ps of setup at SS and +8.6 ps of
hold at FF.

Not run here
------------

The release bars and the hand-off came from run R8 on the same layouts and
commit.  The DRC windows around the ECO's wires were drawn by run D4, whose
layouts C9 rebuilt to the same checksums.
