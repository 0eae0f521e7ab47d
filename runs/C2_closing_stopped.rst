C2: first closing run of release 1.1, stopped
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit defefdf beside the locked limits.  The bank gave SIGNOFF PASS, with
the lock and the power goal judged:

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's electrical check failed at SS in both modes, on the clock pins of
all ten top SRAMs:

::

    FAIL  electrical   11 of 13 items passed, 400 s
            fail slew/func/SS: 10 pins over; worst u_fill_server.g_descriptor[1].u_sram.u_clock_gate.u_icg/GCLK 0.3885 ns (at most 0.32), ...

Each SRAM clock pin is 25 fF, and the ICGx1 of the wrapper drove it with up
to 388 ps of slew.  In the bank the same gate stands 2 to 3 um from its pin
and stayed inside the limit.  The flow's own limit report after routing
listed the ten pins, and the run was started without reading it.  The run
was stopped once the failure showed, and its top figures were not recorded.

The top's tree step, which hangs each SRAM gate beside its macro on a copy of
a leaf buffer, now swaps the gate for ICGx4 (commit 076f508).  The routed top
then had no slew, load or fanout violation, and a partial run of the
electrical check passed.  The closing run C3 followed.

The bank's layout of C2 is the same as C3's: their DEF files are equal, and
KLayout's layout comparison found the GDS files equal.  The bank's DRC runs
with other seeds (run D2) were made on C2's bank.
