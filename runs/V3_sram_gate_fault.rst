V3: SRAM clock gates held open
==============================

The fill server skips a descriptor or displacement read while the macro still
holds the word, and it takes a read that a load's hold caught in flight from
the macro's output after the hold.  Both rest on the SRAM clock gates, which
keep every deselected edge away from the macro.  The SRAM models of the bench
(``tb/macros/``) drive X on their read data at an edge with ``ce`` low.

The sign-off configuration of the top now plants the fault
``tests/faults/sram_gate_open.patch``, which ties the enable of the clock gate
in both SRAM wrappers high, and requires the bench to fail.  The ``faults``
group alone was run on commit 6dd25d7 on three cores::

    PASS  faults       1 of 1 items passed, 88 s
            pass sram_gate_open: caught by bench:run/test=workload: BENCH FAIL: 20 errors, stopping,
            after: ERROR [cycle 1031, 1031000] tag 1 slot 21 level 5 index 549 decimate 111 dir 000
            edges 63/64/65, accepted at cycle 1002: vertex 0 (key 15605, bank 2, set 38) expected
            65a9acc7b7faa46d, seen 695572b2d5 ...

All 11 runs of the planted copy stopped after 20 errors.  The check needs only
the sources and took 88 s, so it runs in every whole sign-off and is not
marked for release runs only.

To find which reliance fails, the bench was then built by hand with the
sign-off command's own compile line on scratch copies of the RTL, each with
one change, and all 11 runs were run on each.

=======================================================  ===========
Change to the RTL                                        Runs passed
=======================================================  ===========
the fill server's descriptor gates held open             0 of 11
the fill server's displacement gates held open           0 of 11
every bank's lookup SRAM gates held open                 11 of 11
read skipping off, every gate as designed                11 of 11
read skipping off, every SRAM gate held open             6 of 11
read skipping off, descriptor gates held open            6 of 11
as above, and the in-flight slot read again in a hold    11 of 11
=======================================================  ===========

The runs that still failed with the skipping off were ``workload``,
``core_reset``, ``loads`` and both ``random`` runs, the ones that mix loads
with fills.  Reading the in-flight descriptor slot again in every cycle of a
hold cleared them, so the hold is the second reliance.  The displacement side
was not tried with that change.  None of these scratch changes is in the
design, and the hand runs are not repeated by any make target.
