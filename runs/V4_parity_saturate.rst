V4: the parity-count case on both RTLs
======================================

Release 1.3's bench patch adds ``+test=parity_saturate``.  The case loads the
memories, finds 16 cold interior triangles whose bank-0 keys lie in 16
different sets, clears the counters and sets bank 0's inject bit over the
ring.  It then sends each triangle again as soon as its response is taken,
until 65,616 lookups have reached bank 0.  From the second lookup of a key on,
each one meets the line that the last fill wrote with bad parity, so it counts
one parity error and refills the line, again with bad parity.  Sixteen keys
against twelve miss registers keep every register busy.  The case then reads
a snapshot of all five nodes and compares every counter with the reference
model, clears the counters, reads ``COUNT4`` = 0, sends one more lookup and
reads ``COUNT4`` = 1.

Cycles
------

The estimate before the first run was 65,536 errors times 19 cycles over 12
registers, about 104,000 cycles for the error loop.  The run took 143,143
cycles, 139,400 of them in the loop, which is 2.1 cycles an error: each miss
register turns about every 25.5 cycles rather than 19.  A variant with 30
bank-0 keys in flight gave the same rate, so the rate is the design's and not
the bench's.

Release 1.2's RTL
-----------------

A copy of ``rtl/`` and ``tb/`` with only the bench patch applied, built by the
simulator as sign-off builds the bench, failed as it must:

::

    [  141524] parity_saturate: node 1 counters 80 0 80 80 64
    ERROR [cycle 141524, 141524000] node 1 counter 4 reads 0040, expected ffff
    BENCH FAIL: 1 errors

The count had wrapped to 64 (65,600 mod 65,536).

Patched RTL
-----------

``signoff run signoff/gmvc_bank_eco.toml --only lock,design,bench -j 4`` and
the same on ``signoff/gmvc_eco.toml``, after ``make eco-src``, passed all 12
runs.  In both:

::

    [  141524] parity_saturate: node 1 counters 80 0 80 80 65535
    [  141524] parity_saturate: bank 0: COUNT4 ffff after 65600 parity errors, COUNT0 80 after 65616 lookups
    [  143064] parity_saturate: bank 0: COUNT4 0001 after clear_counters and one more parity error
    BENCH PASS

Bank 0's lookup count reads 80 (65,616 mod 65,536), so it still wraps, and so
do the top node's counts (requests 80, fill records 112).

Run times, in CPU seconds as sign-off sums them:

=====================  ===========  ================  ================
Run                    Cycles       Bank config (s)   Top config (s)
=====================  ===========  ================  ================
``parity_saturate``    143,143      5.31              5.09
the eleven others      196,513      5.99              5.70
all twelve                          11.30             10.79
=====================  ===========  ================  ================

Sign-off's bar is twelve runs at most and under 40 s together, so the case
runs in sign-off's own bench and its mutants see it.

Mutants
-------

``--only lock,design,bench,coverage,mutants`` on ``gmvc_bank_eco`` passed at
the default seed (30 of 30 and 19 of 20, the survivor in the result unit's
``rs_kind`` enable, as in earlier runs) and with ``--seed 2`` (26 of 30 and
19 of 20).  Neither draw put a mutant in the counter logic, so two were made
by hand in a scratch copy: saturating at 0xFFFE (caught, "node 1 counter 4
reads fffe, expected ffff") and ``SATURATE`` on counter 0 instead of 4
(caught, "node 1 counter 0 reads ffff, expected 0050").

Not exercised
-------------

The case does not clear a saturated count by core reset and does not wrap
bank 0's hit count.  As first written it did not saturate banks 1 to 3
either; the section below closes that gap.  The bench's
``check_invariants`` compares 16-bit counts and would be false once a count
wraps or saturates, so the new case compares its snapshot in a loop of its
own.  Gate-level run times of the case were not measured in this run.

Every bank, after run C8
------------------------

The top's mutant run in the closing run C8 and the release run R6 drew a
mutant in bank 3's copy of the new logic, ``&counter[index]`` with bit 68
stuck at 0 in ``u_bank3.u_ring.u_node``, and it survived: 29 of 30 were
caught, above the bar, but the case drove only bank 0's count to the top.
The case now runs its loop once for each bank in turn, with that bank's
inject bit, its own 16 keys in sets of their own, and the same comparisons,
clear and single error.  It takes 561,153 cycles, and the bank
configuration's twelve runs took 12.0 s together on this machine, of which
the case took 8.7 s (``signoff run signoff/gmvc_bank_eco.toml --only bench``
on the new patch; all 16 items passed).

To see that it now reaches bank 3, a scratch copy of the patched RTL lost
the saturation term in the node of ``u_bank3`` alone, chosen by the
instance's path at the start of simulation.  The case then failed where it
must, after banks 0 to 2 had passed::

    ERROR [cycle 559534, 559534000] node 4 counter 4 reads 0040, expected ffff

The scratch copy was deleted, and the release run R7 ran the mutants again
with the new case.
