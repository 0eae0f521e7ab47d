E5: the parity-count patch on the rebuilt release 1.2 bank
==========================================================

This run rebuilt release 1.2, derived the metal-only patch that makes the bank
node's parity-error count saturate, made it with the ECO stage and judged the
result with a whole sign-off of ``gmvc_bank_eco`` before the closing run.

Rebuild of release 1.2
----------------------

``make bank-gds bank-views top-gds THREADS=8`` on a clean clone of 0f4a432
(tag v1.2) took 5 min 54 s.  Every final file of both levels equals run C5's:
the DEF, netlist and SPEF of each level and the bank's abstract and three
timing models are byte-identical.  The GDS files differ only in the dates
that the streamer writes, and their checksums with the dates zeroed are equal.
These checksums are ``eco/base.sha256``.

=================================  ==================
File                               SHA-256 (first 16)
=================================  ==================
``build/gmvc_bank/6_final.def``    d88f9cf926de824c
``build/gmvc_bank/6_final.gds``    89158693667813e3
``build/gmvc/6_final.def``         b8e9665b400a2248
``build/gmvc/6_final.gds``         fb5b08f5c4f3464c
=================================  ==================

Derivation
----------

The patched RTL was synthesized by ``make eco-synth`` (20,128 cells against
1.2's 20,035, the same netlist on a second run).  Counter 4 is
``u_ring.u_node.counter[79:64]``, whose registers keep their names in both
netlists.  In both they sit behind the clock gate ``clockgate$_5``.  In 1.2's
routed netlist its enable is ``_05050_ = NAND2(_00586_, net240)`` in cell
``_22101_``, that is ``event_seen[4] | clear``, where ``net240`` is low while
reset or ``clear_counters`` holds the counters at zero.  The patched
synthesis gates the same enable as
``AO21(event_seen[4], ~&counter[79:64], clear)``.  The patch therefore makes
the first NAND input ``~(event_seen[4] & ~&counter[79:64])`` and leaves the
registers' data cones alone.  The equivalence check below shows that nothing
else needed to change.

The routed netlist already computes every term of it:

===========  ==========================================================
Net          Function
===========  ==========================================================
``_00586_``  QN of ``u_ring.u_node.event_seen[4]``, the event inverted
``_06401_``  ``~&counter[78:64]``, the incrementer's carry term for bit
             79, from OR2 ``_23452_``
``_00573_``  QN of ``counter[79]``
===========  ==========================================================

So ``~&counter[79:64] = _06401_ | _00573_``, and the new input is
``OAI22(_06401_, _00573_, event_seen[4], 0)``, with ``event_seen[4]`` from
an inverter on ``_00586_``.  Group 4 lies beside the carry term and
``counter[79]`` (its centre at 89.3, 11.3 um; ``_22101_`` at 87.2, 23.5 um),
so both spares come from it, and the OAI22's B2 stays on the group's tie.
The edit list is ``eco/parity_saturate.edits``.

Stage
-----

``make eco-release-bank`` checked the base against ``eco/base.sha256`` and
made the nine edits on a copy of ``build/gmvc_bank``.  It removed and routed
again six nets (``_00573_``, ``_00586_``, ``_06401_``, the two new nets and
the group's tie net).  Detailed routing took 2 s with no violation, also with
the fill in place, and no cell differs from the start.

Slack through every pin of each touched net, before from the start's SPEF and
after from the extraction of the edited layout:

===========================  ==========  =========  =========  ========
Net                          Setup SS    Setup SS   Hold FF    Hold FF
                             before      after      before     after
===========================  ==========  =========  =========  ========
``_00573_``                  760.7       649.4      25.5       31.6
``_00586_``                  697.1       629.7      23.0       27.5
``_06401_``                  211.5       119.6      62.2       65.3
``eco_parity_event``         \-          629.7      \-         107.8
``eco_parity_event_gate_n``  \-          119.6      \-         105.8
===========================  ==========  =========  =========  ========

Slack is in ps.  The enable pin of ``_22101_`` went from 697.1 to 119.6 ps
of setup slack, since its path now starts at counter 4's registers and runs
through the carry chain.  The stage's summary of the whole bank did not move
(setup +33.9 ps at SS and hold +8.6 ps at FF, in the flow's own timing).

Sign-off before the closing run
-------------------------------

``signoff run signoff/gmvc_bank_eco.toml`` on this layout, with the patched
RTL but before the bench patch was in (eleven bench runs):

::

    SIGNOFF FAIL gmvc_bank_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The one failure was the record check, since ``runs/signoff.csv`` had no row
for the new configuration yet.  ``frozen`` passed with no cell added,
removed, resized or moved and 6 nets rerouted.  ``equiv`` proved the routed
netlist equal to the patched synthesis, and setup (+42.0 ps), hold (+8.2 ps)
and power (24.455 mW) equal run C5's.  The bench case of release 1.3 was not
in this run.
