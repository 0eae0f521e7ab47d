C16: closing run of release 1.7, base outline
=============================================

Run C16 was ``make signoff THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 03745a9, beside the locked
limits, with an empty build folder.  It synthesized both levels from release
1.7's RTL, built both base levels to GDS, ran both whole sign-offs and then
the closing checks, in 44 minutes::

    SIGNOFF PASS gmvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record

Nothing was pending.  The recorded figures are in ``runs/signoff.csv``, and the
group lines and closing checks in ``runs/excerpts/C16_signoff_base.txt`` and
``runs/excerpts/C16_closing_checks.txt``.

Cause and fix
-------------

From power-up, ``ld_ready_state`` and the load path's reset stage
``load_rst_n`` take arbitrary values.  With the first at 1 and the second at
0, a load offered before the first edge of ``clk`` was accepted at that edge
and cleared from its capture at the same edge.  The L1 counted it as taken,
and the store kept its power-up word.  Release 1.7 gates ``ld_ready`` and the
accept with ``load_rst_n``.  From the first edge on, ``ld_ready_state`` is
never set without ``load_rst_n``, so the gate changes nothing in operation.

=====================================  ===================  ===================
Bench run ``power_up``, 40 random      Release 1.6 RTL      Release 1.7 RTL
start states (``make power-up``)       (5cf92cf)            (b061d96)
=====================================  ===================  ===================
load taken at the first edge           16                   9
load lost, wrong vertex read back      7                    0
starts passed                          33                   40
=====================================  ===================  ===================

Only the top's RTL changed.  The partition's netlist, final DEF and LEF
abstract equal C14's byte for byte (final DEF ``cab94947ef378030``), so its
timing, area and power figures are C14's.

Figures
-------

=================================  ===================  ===================
Figure                             Partition            Top
=================================  ===================  ===================
setup at SS                        +35.4 ps             +30.7 ps
hold at FF                         +8.6 ps              +10.2 ps
power, TT                          27.36 mW             178.13 mW
static drop                        0.21%                1.49%
die                                101.040 x 101.568    319.572 x 222.210
                                   um                   um
synthesized cells                  20,442               31,465
SLVT                               3.4%                 6.0%
spares free                        300 in 25 groups     492 in 41 groups
coverage, lines / branches         100% / 100%          100% / 99.7%
mutants, all / control             100% / 95%           96.7% / 100%
=================================  ===================  ===================

The top's setup margin rose from C14's +22.1 ps to +30.7 ps, from a new
placement of the new netlist.  The worst paths still run from the load port
into the fill server's decoded captures:

==========================================================  =========
Path at SS                                                  Slack
==========================================================  =========
``ld_addr[1]`` to ``u_fill_server.descriptor_low``           +30.7 ps
``ld_addr[1]`` to ``u_fill_server.descriptor_high``          +30.9 ps
``ld_op[0]`` to ``u_fill_server.descriptor_write``           +32.4 ps
``req_data[38]`` to ``u_intake.skid[26]``                    +35.7 ps
``rst_n`` to ``rsp_valid`` (509 ps bound)                    +140.8 ps
``rst_n`` to ``req_ready`` (509 ps bound)                    +154.4 ps
==========================================================  =========

``load_rst_n`` now drives a port through the gate, so sign-off counts it among
the port registers of ``clk``.  The port skew of ``clk`` at SS is 21.4 ps
against the limit of 45.5 ps, with ``load_rst_n`` the latest register.

Flat timing of both levels passed in both modes: setup +26.5 ps at SS and
hold +9.7 ps at FF (+26.7 ps at SS).  Every boundary path of the four
placements kept at least +182.4 ps of setup and +53.2 ps of hold.  The scan
shift passed through the partition's 5 chains and the top's 31 chains, 1,037
cycles a load.  The four-state reset check on the RTL and the routed
netlists, the RTL freeze (17 of 17 files as in release 1.7), the period check
(50 items), the outline check and the free-spare check passed.

The top's mutant draw is C14's.  Mutant 12 (``cmp_valid`` of bank 3 held at 1
in the load enable of its result fields) was proved to change no output in
C14, and its proof did not finish in C16, so it survived and no other was
drawn in its place.  C14's survivor, ``ms_credit`` without its reset, was
therefore not drawn.  The proof is bounded by time, so its verdict can change
from run to run, and the release run R12 proved it again.

What was not run
----------------

The DRC group ran on sign-off's own sample of windows only.  The release run
and the hand-off were made afterwards (run R12).
