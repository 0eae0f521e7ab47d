C10: closing run of release 1.4, the 1.1 GHz grade
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit 34acf9c beside the locked limits, with an empty build
folder, and took 43 min.  It built both levels from the RTL to GDS at the
909 ps ``clk``, judged each with its whole sign-off, and ran the closing
checks (``make closing-checks``)::

    SIGNOFF PASS gmvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record
    closing run: exit 0 after 43 min

Nothing is pending at either level.  The ``record`` check wrote release 1.4's
figures to ``runs/signoff.csv``, and the rows of the two ECO configurations,
which release 1.4 does not sign off, were taken out of the file (tag
``v1.3.1`` keeps them).  The clone was made at commit fed9174, whose tree is
that of 34acf9c: the history was split afterwards so that a change to
``tools/`` stands in a commit of its own.

A trial of the same flow on the commit before, without ``--record``, had
built the same layouts: its final DEF and GDS of both levels give the
checksums that ``eco/base.sha256`` now records, and C10's match them.  The
trial's two sign-offs failed on ``record`` alone, against release 1.3's
figures, and its top on ``levels``, which reads the bank's verdict.

Figures
-------

Setup at SS and hold at FF, from the sign-off consoles; flat figures from
the closing checks.  Release 1.3's are those of run C9, at 1.0 GHz.

==============================  ======================  ======================
Figure                          Release 1.3 (C9)        Release 1.4 (C10)
==============================  ======================  ======================
period of ``clk``               1000 ps                 909 ps
setup, bank / top               +42.0 / +70.8 ps        +35.4 / +35.3 ps
hold, bank / top                +8.2 / +10.4 ps         +8.6 / +10.7 ps
setup / hold, flat              +33.9 / +8.6 ps         +30.4 / +10.4 ps
hold at SS, flat                +24.3 ps                +26.7 ps
power, bank / block             24.455 / 160.03 mW      27.204 / 176.97 mW
synthesized cells, bank / top   20,035 / 31,216         20,442 / 31,194
routed cells, bank / top        23,244 / 50,020         24,282 / 48,183
SLVT, bank / top                2.1% / 3.5%             3.4% / 5.6%
die, bank / top                 10,262 / 71,012 um2     10,262 / 71,012 um2
bank utilization at synthesis   52.99%                  53.50% (53.11% without
                                                        the spares)
tie cells split off spares,     0 / 779                 0 / 0
bank / top
spare cells free, bank / top    all / all               300 of 300 / 492 of 492
==============================  ======================  ======================

The power goals of the grade, 28.6 mW a bank and 187 mW for the block, hold.
The block's power is the top's own 68.15 mW and four banks at 27.20 mW.

Stages
------

Setup at SS and the SLVT share at each stage, from the stage summaries, with
ideal clocks at placement.  Run P5 placed the same RTL at 909 ps with
release 1.3's flow settings.

=====================  ===================  ===================
Stage                  Bank                 Top
=====================  ===================  ===================
placement, P5          +36.2 ps, 5.7%       +96.5 ps, 8.2%
placement              +18.0 ps, 3.4%       +83.1 ps, 6.9%
clock tree, before     \-                   +46.5 ps, 6.7%
its repair
clock tree             +34.0 ps, 3.4%       +41.0 ps, 6.0%
global route           -4.9 ps, 3.4%        +33.8 ps, 6.0%
routes repaired        +24.4 ps, 3.4%       +33.8 ps, 5.6%
repair after routing   +30.4 ps, nothing    +35.2 ps, nothing
                       to repair            to repair
final                  +30.4 ps, 3.4%       +35.2 ps, 5.6%
=====================  ===================  ===================

The bank placed 18 ps lower than in P5 with less SLVT: P5 repaired the
placement against release 1.3's 550 ps budgets on every port, and the few
cells that its paths needed came out differently.  Its worst paths are the
fill decoder's, its multiplier stages at placement and the record into its
first stage once routed, as in P5.  Global routing cost it 39 ps, which the route
stage's repair took back.  The flow's stage figures read a few ps below
sign-off's, which extracts afresh.

The placements were also timed flat with ideal clocks and placement
parasitics, as run P5 timed its own, by ``make flat-timing-placed``
(``excerpts/C10_flat_placed.txt``, run after C10 on its files).  Setup at SS
is +18.0 ps, set by the bank as at its own placement (P5: +36.2 ps).  Hold at
FF is -5.2 ps before any hold repair, on the descriptor SRAMs' write data
from the fill server's gather register, the group that P5 found at -5.1 ps;
the clock tree stage repairs it, and the routed levels meet hold.  The
boundary paths keep at least +278.5 ps of setup and +57.0 ps of hold.

Closing checks
--------------

Every closing check passed (``excerpts/C10_closing_checks.txt``):

* scan shift through all 31 chains, 1,037 cycles a load;
* flat timing in both modes at SS and FF, every one of the 26,946 scan flops
  timed, and the boundary table (``excerpts/C10_boundary_paths.txt``): top to
  bank setup at least +187.5 ps, bank to top at least +303.7 ps, hold at least
  +53.6 ps in all four placements;
* measurements: SLVT 3.4% and 5.6%, channels of 10.176 um, chains balanced
  to 0.10%, 31 scan port pairs;
* the four-state reset check on the RTL and on both routed netlists;
* ``rtl/`` equal to release 1.3's RTL, 17 of 17 files;
* the period check, 41 items;
* both dies and all 701 and 589 pins as release 1.3's (``outline: PASS``);
* every spare free, 300 in the bank and 492 at the top.

Clocks
------

From ``make clock-report`` on C10's layouts (``excerpts/C10_clock_report.txt``)
and the flat timing:

================================  ==============  ==============
``clk`` at SS                     Insertion       Skew
================================  ==============  ==============
bank, alone                       214.5 ps mean   14.4 ps
top's own registers               319.1 ps mean   22.1 ps
top, at the partition clock pins  121.5 ps mean   6.5 ps
banks in the flat timing          316.7 to 322.9  14.4 ps in each
                                  ps mean
================================  ==============  ==============

The top's tree meets the partition pins 121.5 ps in, and the bank's own
214.5 ps bring its registers to 316.7 to 322.9 ps, beside the top's 319.1 ps.
``ring_clk`` has 133.4 ps of insertion in the bank and 278.0 ps at the top,
with 3.2 and 6.8 ps of skew.

Not run
-------

The DRC group ran on sign-off's own sample of windows, 36 of the bank's 121
and 148 of the top's 736.  Run D5 drew four more samples afterwards.
