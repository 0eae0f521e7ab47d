V5: a saturated count cleared by core reset
===========================================

The interface specification (section Control ring) states that a bank's
saturated parity-error count reads 0xFFFF until ``clear_counters`` or a core
reset clears it.  Up to this run no case cleared it by core reset, so a count
that survived core reset passed every run.

Bench change
------------

``eco/bench.patch`` now makes ``parity_saturate`` do this for bank 1, after
that bank's count has been driven past 0xFFFF and compared with the reference
model.  With bank 1's inject bit still set, the case sends each of its 16 keys
again as soon as its response is taken, until 64 more lookups have been
accepted, each of them meeting a bad line.  Once the last is accepted and
before the responses return, ``rst_n`` is asserted alone, held for 6 cycles
and released.  The case waits for the core to leave reset on the third
``clk`` edge after the release and 4 more ``ring_clk`` cycles, reads bank 1's
``STATUS`` (bit 1 must read 0), and takes a snapshot of all five nodes.
Every counter is compared with the model, which the reset cleared, and bank 1's
``COUNT4`` must read 0.  The reset dropped the bad lines, so one is filled
again with the inject bit set before the case's usual clear and single error.

The case now takes 570,483 cycles (561,153 before).  The twelve runs took
16.6 s together in ``signoff run signoff/gmvc_eco.toml --only design,bench``
(16 of 16 items passed), against sign-off's bar of 40 s, on a machine that was
running a placement beside it::

    [  283801] parity_saturate: bank 1: core reset with COUNT4 at ffff and 16 requests outstanding
    [  283802] parity_saturate: core reset asserted
    [  283808] parity_saturate: core reset released
    [  284534] parity_saturate: bank 1: COUNT4 0000 in the first snapshot after the core reset
    [  286264] parity_saturate: bank 1: COUNT4 0001 after clear_counters and one more parity error

Scratch RTL
-----------

A scratch copy of the patched RTL kept every saturating counter through core
reset, and cleared it only by ``clear_counters``::

    -      if (!rst_n || clear_core) begin
    +      if ((!rst_n && !SATURATE[index]) || clear_core) begin

The case, built by the simulator as sign-off builds the bench, failed as it
must::

    ERROR [cycle 284534, 284534000] node 2 counter 4 reads ffff after a core reset, expected 0000
    ERROR [cycle 284534, 284534000] bank 1 COUNT4 reads ffff in the first snapshot after a core reset, expected 0000
    BENCH FAIL: 2 errors

The scratch copy was not kept.  Only ``parity_saturate`` was run on it.
