V6: loads offered from power-up
===============================

Run V6 ran the bench's ``power_up`` case from 40 random start states of the
top, seeds 1 to 40, on release 1.6's RTL (commit 5cf92cf) and on release
1.7's (commit b061d96), with the command that ``make power-up`` now runs.  The
bench offers a displacement load of pair 300 before the first rising edge of
``clk``, counts it as taken at the first edge at which it sees ``ld_ready``
high, and reads word 600 back through the three corners of a reader slot's
triangle after both resets are released.

On release 1.6's RTL, ``ld_ready`` was the register ``ld_ready_state`` alone,
while the load captures take the later reset stage ``load_rst_n``.  In the
start states with the first at 1 and the second at 0, the load was accepted at
the first edge and cleared from its capture at the same edge.  Release 1.7
gates ``ld_ready`` and the accept with ``load_rst_n``.

=====================================  ===================  ===================
Edge at which the L1 counted the       Release 1.6 RTL      Release 1.7 RTL
load as taken
=====================================  ===================  ===================
first                                  16, of which 7 fail  9, all pass
second                                 8, all pass          11, all pass
after the release                      16, all pass         20, all pass
starts passed                          33 of 40             40 of 40
=====================================  ===================  ===================

Each of the 7 failing starts ended on the first read-back response, for
example::

    tag 1 slot 108 level 0 index 0 decimate 000 dir 010 edges 324/325/326, accepted at cycle 112:
    vertex 0 (key 8a200, bank 0, set 196) expected 678ac00e112cd31e, seen 02940d157c5fbe37

With the RTL's assertions left in, 16 starts of release 1.7's RTL also
failed, each only on the bank's assertions (``a_stall_waits``,
``a_completion_alone``) at the first edge, before any reset had acted,
because their arming flag started at 1.  Every one of them still ended with
BENCH PASS.  The sweep leaves
the assertions out for that reason (Verification, section Known
weaknesses).

What was not run
----------------

Start states of the partition alone were not drawn, and the gate-level runs
of the sign-off command cover the netlists with four start states each.
