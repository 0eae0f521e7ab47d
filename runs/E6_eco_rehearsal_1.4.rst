E6: ECO rehearsal on release 1.4
================================

Release 1.4 was built anew from RTL, so the rehearsal lists of release 1.3
named nets that no longer exist, and ``eco/base.sha256`` still held release
1.2's layouts.  This run recorded the checksums of release 1.4's final
layouts, wrote both rehearsal lists again from surveys of those layouts, and
ran both levels' ECO stages and the ECO configurations' checks on them.  The
rehearsal layouts are not released.

The start was the final layouts of the clean trial build that preceded the
closing run C10, ``make signoff`` on a clean clone of commit 8b4809b, whose
layout flow is the one C10 runs.  C10's final DEF and GDS of both levels
match the checksums recorded here, so the start equals the released
layouts.  The final files of both levels, their
synthesized netlists, the bank's abstract, Liberty views and scan chains, and
the top's scan chain report were copied into a build folder of their own, and
every stage below wrote only there.

Commands
--------

::

    make eco-base-sums
    make eco-base-check
    make eco-bank-spares ECO_OUT=build/survey_bank THREADS=4
    make eco-top-spares TOP_ECO_OUT=build/survey_top THREADS=4
    make eco-rehearsal THREADS=4
    make eco-rehearsal-signoff THREADS=4
    signoff run -j 4 signoff/gmvc_bank_eco.toml --only drc --seed SEED \
      --out build/signoff-rehearsal/gmvc_bank_eco-drc-sSEED
    python3 scripts/eco_windows.py --start build/gmvc_bank_eco/start/6_final.def \
      --final build/gmvc_bank_eco/6_final.def build/signoff-rehearsal/gmvc_bank_eco-drc*
    cd scripts && python3 spare_usage.py ../build/gmvc_bank_eco/6_final.def --base ../build/gmvc_bank/6_final.def
    cd scripts && python3 spare_usage.py ../build/eco_top/6_final.def --base ../build/gmvc/6_final.def

The two surveys took 10 s and 16 s, both stages together 49 s, and the
sign-off checks 49 min, of which the top's DRC took 20 min.

Base checksums
--------------

``make eco-base-sums`` wrote the checksums of both levels' final DEF and GDS
(bank DEF ``cab94947ef378030``, top DEF ``60cd41375564396a``), and only the
two comment lines were edited afterwards.  ``make eco-base-check`` printed
``layout sums: PASS, 4 of 4 files as recorded``, and each survey and stage
checked its own start against the file before it copied anything.

Edits
-----

At the 909 ps period few nets beside a spare group keep 700 ps of setup
slack.  In the bank's survey only groups 17 and 21 offer clk nets over 700 ps
(714.3 and 712.3 ps at best), and group 4 offers nets of the ring node on
``ring_clk`` with 5.3 ns.  The fourth edit takes the most slack that any
other group offers, 695.5 ps beside group 8, so the bank's list is not all
over 700 ps.  At the top, groups 18, 23, 24, 26 and 27 offer clk nets over
700 ps, and four of them were taken.  Every edit puts a group's two spare
inverters in series on a net with one load, which keeps the function.

=====  ====  =====  ============================  ==========================================
Level  Line  Group  Net and driver                Load
=====  ====  =====  ============================  ==========================================
bank   6     4      ``_08476_`` from ``_25673_``  ``_25679_/A``, before the ring output
                                                  register ``u_ring.u_node.ring_out[2]``
bank   9     8      ``_09959_`` from ``_27013_``  ``_27014_/B2``
bank   12    17     ``_07553_`` from ``_24807_``  D of ``u_decoder.shift_s2[0]``
bank   15    21     ``_14122_`` from ``_31164_``  D of ``u_mshr.fw_word[12]``
top    6     18     ``_31333_`` from ``_52289_``  D of ``u_fill_server.flight[31]``
top    9     23     ``_19444_`` from ``_40436_``  D of ``u_fill_server.product_carry[6]``
top    12    24     ``_19778_`` from ``_40770_``  D of ``u_fill_server.product_carry[340]``
top    15    26     ``_19716_`` from ``_40708_``  D of ``u_fill_server.product_carry[278]``
=====  ====  =====  ============================  ==========================================

Stage results
-------------

At each level the stage removed and routed again 16 nets (the four edited
nets, the eight inverter outputs and the four tie nets) and printed::

    eco: detailed route in 1 s, 0 violations
    eco: 0 antenna violations
    eco: every cell as at the start
    eco: 0 violations with the fill in place

No pin lacked access, so no ``reroute`` line was needed.  The streamer wrote
``stream: wrote build/gmvc_bank_eco/6_final.gds`` with ``12332 M6 signal
shapes, 0 off the partition's tracks``, and ``stream: wrote
build/eco_top/6_final.gds`` with the bank merged with 222 cells.  The spare
usage reports found ``25 groups, 300 spares, 8 used, 292 free`` in the bank
and ``41 groups, 492 spares, 8 used, 484 free`` at the top, the eight
inverters of each list and no other spare.

Slack at the load pin, before the edit from the start's SPEF and after it
from the extraction of the edited layout (``reports/eco_nets.rpt``):

=====  ====  =================  =================
Level  Line  Setup at SS (ps)   Hold at FF (ps)
             before / after     before / after
=====  ====  =================  =================
bank   6     5329.3 / 5275.1    47.9 / 66.1
bank   9     695.5 / 644.2      45.3 / 63.8
bank   12    702.5 / 657.6      27.6 / 42.9
bank   15    712.3 / 662.1      29.8 / 47.2
top    6     706.3 / 658.7      27.0 / 43.0
top    9     707.4 / 652.6      15.8 / 34.4
top    12    706.4 / 656.8      18.6 / 35.8
top    15    703.1 / 658.6      18.4 / 32.8
=====  ====  =================  =================

The designs' figures in the flow's form, and the sign-off timing of the
edited layouts beside that of the unedited ones in the trial build:

==========================  ================  ================
Figure                      Bank              Top
                            before / after    before / after
==========================  ================  ================
flow, setup at SS (ps)      30.4 / 26.0       35.2 / 36.0
flow, hold at FF (ps)       8.8 / 8.7         10.4 / 10.8
sign-off, setup (ps)        35.4 / 35.4       35.3 / 35.8
sign-off, hold (ps)         8.6 / 8.5         10.7 / 10.7
cells                       24,282 / 24,282   48,183 / 48,183
==========================  ================  ================

The bank's worst path in the flow's form (``record[315]`` to
``u_decoder.g_axis[0].direction_s1[18]``) touches no edited net.  A scratch
script read the unedited start's ``6_final.odb``, extracted it as the stage
does and timed it, and found 26.0 ps as well, against 30.4 ps with the
start's own SPEF.  The 4.4 ps thus come from extracting the saved database
again (the clock network delay is 4.6 ps longer at launch and 4.4 ps at
capture), not from the edits, and the "before" and "after" columns of the
nets report carry the same offset.  Sign-off, which extracts on its own,
gives the edited bank the setup slack of the unedited one.

Sign-off
--------

Each check ran with its own ``--out``.  The bank's configuration
(``gmvc_bank_eco``) printed::

    PASS  frozen       1 of 1 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  rtl          7 of 7 items passed, 201 s
    PASS  drc          3 of 3 items passed, 309 s

and the top's (``gmvc_eco``)::

    PASS  frozen       1 of 1 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 47 s
    PASS  drc          3 of 3 items passed, 1215 s

The timing group passed all its eight checks at both levels (parasitics,
electrical, slack, corners, clocks, constrained, exceptions and sdc, with
slack at 36 of 36 items for the bank and 48 of 48 for the top).  ``frozen``
held the base layers at both levels with 0 cells added, removed, resized or
moved and 16 nets rerouted.  ``equiv`` proved 4,261 of 4,261 registers of the
bank and 9,921 of 9,921 of the top equal to the base synthesis with
``scan_en`` at 0.  In the bank's ``rtl``, 202 of 13,123 compare points rest
on 20,000 random cycles, not a proof, as on the unedited bank.  None of the
checks asked for the bank's own sign-off report.  The console lines are in
``excerpts/E6_eco_log.txt`` and ``excerpts/E6_signoff.txt``.

What was not checked
--------------------

DRC runs on a sample of windows, and ``scripts/eco_windows.py`` placed the
rerouted wires on the window grid.  The default sample drew 1 of the 9
windows that the bank's edits reach and 4 of the 11 at the top.  The bank's
drc group was therefore run again with the seeds 11 to 14 of ``make
drc-seeds`` and the seeds 22 and 26 of run D4, all six passed (284 to 311 s
each), and together they drew all 9 windows (``eco_windows: 9 of 9 windows
drawn, grid of 11 x 11``).  At the top a drc run takes 20 min, and the other
7 windows, beside groups 23, 24 and 26, were not drawn
(``excerpts/E6_drc_windows.txt``).  The rest of the sign-off checks
(routing, lvs, placement, crossings, power, ir and the others) were not run on
the rehearsal, and the views of the edited bank were not made, so the top
used the released bank's.
