C14: closing run of release 1.6, base outline
=============================================

Run C14 was ``make signoff THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 2f3530d, beside the locked
limits, with an empty build folder.  It synthesized both levels from release
1.6's RTL, built both base levels to GDS, ran both whole sign-offs and then
the closing checks, in 40 minutes::

    SIGNOFF PASS gmvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record

Nothing was pending.  The recorded figures are in ``runs/signoff.csv``, and the
group lines and closing checks in ``runs/excerpts/C14_signoff_base.txt`` and
``runs/excerpts/C14_closing_checks.txt``.

Only the top's RTL changed, so the partition's netlist is release 1.5's, and
its final DEF has the checksum that ``eco/base.sha256`` records for release
1.4 (``cab94947ef378030``).  The partition's timing and area figures are
therefore C10's.  Its power moved from 27.20 to 27.36 mW because the bench's
workload run changed (10,410 cycles in place of 10,377).

Figures
-------

=================================  ===================  ===================
Figure                             Partition            Top
=================================  ===================  ===================
setup at SS                        +35.4 ps             +22.1 ps
hold at FF                         +8.6 ps              +9.1 ps
power, TT                          27.36 mW             177.93 mW
static drop                        0.21%                1.49%
die                                101.040 x 101.568    319.572 x 222.210
                                   um                   um
synthesized cells                  20,442               31,497
SLVT                               3.4%                 6.3%
spares free                        300 in 25 groups     492 in 41 groups
coverage, lines / branches         100% / 100%          100% / 99.7%
mutants, all / control             100% / 95%           96.7% / 100%
=================================  ===================  ===================

The top's setup margin fell from C10's +35.3 ps to +22.1 ps.  The worst
paths now run from the load port into its decoded captures and into
``ld_ready_state``, whose input now also takes the load pacing:

==========================================================  =========
Path at SS                                                  Slack
==========================================================  =========
``ld_valid`` to ``u_fill_server.displacement_write``         +22.1 ps
``ld_op[0]`` to ``ld_ready_state``                           +22.5 ps
``ld_op[0]`` to ``u_fill_server.descriptor_high``            +25.7 ps
``req_data[38]`` to ``u_intake.request[26]``                 +27.4 ps
``rst_n`` to ``req_ready`` (509 ps bound)                    +102.2 ps
``rst_n`` to ``rsp_valid`` (509 ps bound)                    +115.6 ps
==========================================================  =========

The port inputs carry hold buffers, because their minimum input delay is 0 ps
against about 340 ps of clock insertion.  The bound from ``rst_n`` into
``ports_open`` is gone, and the reset's fall to ``req_ready`` and
``rsp_valid`` is now timed as a path of its own.

Flat timing of both levels passed in both modes: setup +17.0 ps at SS and
hold +10.8 ps at FF (+26.7 ps at SS).  Every boundary path of the four
placements kept at least +191.3 ps of setup and +53.1 ps of hold.  The
scan shift passed through the partition's 5 chains and the top's 31 chains,
1,037 cycles a load.  The four-state reset check on the RTL and the routed
netlists, the RTL freeze (17 of 17 files as in release 1.6), the period check
(50 items), the outline check and the free-spare check passed.

What was not run
----------------

The release run and the hand-off were made afterwards on the same layouts
(run R11).
The DRC group ran on sign-off's own sample of windows only (148 of the top's
736).
