C15: closing run of release 1.6, tall outline
=============================================

Run C15 was ``make signoff OUTLINE=tall THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 6ad0b2a, beside the locked
limits, with an empty build folder.  Commit 6ad0b2a differs from C14's
2f3530d in documents only.  The run synthesized both levels from release 1.6's
RTL, built both tall levels to GDS, ran both whole sign-offs and then the
closing checks, in 45 minutes::

    SIGNOFF PASS gmvc_bank_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc_tall: 30 passed; not applicable: frozen, antenna, rebuilt, record

Nothing was pending.  The recorded figures are in ``runs/signoff.csv``, and the
group lines and closing checks in ``runs/excerpts/C15_signoff_tall.txt`` and
``runs/excerpts/C15_closing_checks_tall.txt``.

The tall partition's netlist, LEF abstract and SPEF equal those of release
1.5's tall hand-off (run R10's manifest), so its timing figures are C12's.

Figures
-------

=================================  ===================  ===================
Figure                             Partition            Top
=================================  ===================  ===================
setup at SS                        +37.2 ps             +17.9 ps
hold at FF                         +7.2 ps              +9.6 ps
power, TT                          27.32 mW             178.86 mW
static drop                        0.20%                1.77%
die                                101.040 x 101.568    220.914 x 321.840
                                   um                   um
SLVT                               4.6%                 6.2%
spares free                        300 in 25 groups     480 in 40 groups
coverage, lines / branches         100% / 100%          100% / 99.7%
mutants, all / control             100% / 95%           96.7% / 100%
=================================  ===================  ===================

The worst paths of the top are the load port's, from the north edge into the
fill server's decoded captures:

==========================================================  =========
Path at SS                                                  Slack
==========================================================  =========
``ld_valid`` to ``u_fill_server.descriptor_write``           +17.9 ps
``ld_op[1]`` to ``u_fill_server.descriptor_high``            +28.2 ps
``ld_valid`` to ``u_fill_server.invalidate``                 +32.2 ps
``rst_n`` to ``rsp_valid`` (509 ps bound)                    +149.5 ps
``rst_n`` to ``req_ready`` (509 ps bound)                    +168.1 ps
==========================================================  =========

The repair after routing found 22 slew and load violations at its 260 ps aim
and cleared them.  The top's setup is 6.8 ps better than C12's, from a
different placement of the new netlist, not from any change of the flow.

Flat timing of both levels passed in both modes: setup +16.8 ps at SS and
hold +9.1 ps at FF (+21.2 ps at SS).  Every boundary path of the four
placements kept at least +151.4 ps of setup and +45.8 ps of hold.  The scan
shift passed through the partition's 5 chains and the top's 31 chains, 1,037
cycles a load.  The four-state reset check on the RTL and the routed
netlists, the RTL freeze (17 of 17 files as in release 1.6), the period check
(50 items), the slot check (23 checks) and the free-spare check passed.

What was not run
----------------

The release run and the hand-off were made afterwards on the same layouts
(run R11).
The DRC group ran on sign-off's own sample of windows only.
