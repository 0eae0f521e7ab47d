C17: closing run of release 1.7, tall outline
=============================================

Run C17 was ``make signoff OUTLINE=tall THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 54ba952, beside the locked
limits, with an empty build folder.  Commit 54ba952 differs from C16's
03745a9 in documents only.  The run synthesized both levels from release 1.7's
RTL, built both tall levels to GDS, ran both whole sign-offs and then the
closing checks, in 41 minutes::

    SIGNOFF PASS gmvc_bank_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc_tall: 30 passed; not applicable: frozen, antenna, rebuilt, record

Nothing was pending.  The recorded figures are in ``runs/signoff.csv``, and the
group lines and closing checks in ``runs/excerpts/C17_signoff_tall.txt`` and
``runs/excerpts/C17_closing_checks_tall.txt``.

The tall partition's netlist, final DEF (``ad165b98538576be``) and LEF
abstract equal C15's byte for byte, so its timing, area and power figures are
C15's.  The cause and the fix of release 1.7 are in run C16's record.

Figures
-------

=================================  ===================  ===================
Figure                             Partition            Top
=================================  ===================  ===================
setup at SS                        +37.2 ps             +8.6 ps
hold at FF                         +7.2 ps              +10.5 ps
power, TT                          27.32 mW             179.33 mW
static drop                        0.20%                1.77%
die                                101.040 x 101.568    220.914 x 321.840
                                   um                   um
SLVT                               4.6%                 4.2%
spares free                        300 in 25 groups     480 in 40 groups
coverage, lines / branches         100% / 100%          100% / 99.7%
mutants, all / control             100% / 95%           96.7% / 100%
=================================  ===================  ===================

The top's setup margin fell from C15's +17.9 ps to +8.6 ps.  The worst paths
are the load port's, which enter at the north edge and run down the channel
between ``u_bank2`` and ``u_bank3`` to the fill server in the band:

==========================================================  =========
Path at SS                                                  Slack
==========================================================  =========
``ld_addr[0]`` to ``ld_ready_state``                         +8.6 ps
``ld_addr[0]`` to ``u_fill_server.descriptor_low``           +19.1 ps
``ld_op[1]`` to ``u_fill_server.invalidate``                 +20.7 ps
``ld_data[94]`` to ``u_fill_server.load_data[94]``           +24.3 ps
``ld_valid`` to ``u_fill_server.descriptor_high``            +27.9 ps
``rst_n`` to ``rsp_valid`` (509 ps bound)                    +151.8 ps
``rst_n`` to ``req_ready`` (509 ps bound)                    +160.3 ps
==========================================================  =========

The worst path takes 240 ps from the pin, 70 ps of it in the buffer that
drives the wire down the channel, and ends in the load pacing's decode
ahead of ``ld_ready_state``.  In this placement the clock reaches
``ld_ready_state`` 57 ps before the register that the port budget is counted
from, which takes that much from the margin.

Flat timing of both levels passed in both modes: setup +21.6 ps at SS and
hold +9.1 ps at FF (+25.9 ps at SS).  Every boundary path of the four
placements kept at least +132.2 ps of setup and +43.1 ps of hold.  The scan
shift passed through the partition's 5 chains and the top's 31 chains, 1,037
cycles a load.  The four-state reset check on the RTL and the routed
netlists, the RTL freeze (17 of 17 files as in release 1.7), the period check
(50 items), the slot check (23 checks) and the free-spare check passed.

The top's mutant run ended as C16's: mutant 12 survived with its proof
unfinished.

What was not run
----------------

The DRC group ran on sign-off's own sample of windows only.  The release run
and the hand-off were made afterwards (run R12).
