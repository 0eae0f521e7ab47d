R9: release run of release 1.4
===============================

R9 judged C10's layouts under the release bars, at commit 4296115, which
adds release 1.4's figures to ``runs/signoff.csv`` and changes nothing that a
stage reads.  It ran in C10's clone, fast-forwarded to that commit, so every
content stamp matched and no stage was built again::

    make bank-signoff THREADS=8 SIGNOFF_FLAGS=--release
    make top-signoff THREADS=8 SIGNOFF_FLAGS=--release

It took 38 min and gave::

    SIGNOFF PASS gmvc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gmvc: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure that ``record`` compares equals C10's.  The consoles are in
``excerpts/R_v1.4_signoff_gmvc_bank.txt`` and ``excerpts/R_v1.4_signoff_gmvc.txt``.
A first start of the bank's run was stopped within a minute, before any
verdict: the clone's fast-forward had failed, and the run read release 1.3's
``runs/signoff.csv``.

The grade's gate
----------------

Release 1.4 is the 1.1 GHz grade, because every condition holds at 909 ps:

======================================  =================================
Condition                               Result
======================================  =================================
setup at SS, bank / top / flat          +35.4 / +35.3 / +30.4 ps
hold at FF, bank / top / flat           +8.6 / +10.7 / +10.4 ps
hold at SS, bank / top / flat           +26.2 / +33.4 / +26.7 ps
function                                12 of 12 bench runs at each level,
                                        hit latency 7 cycles to every bank,
                                        1000 responses a kcycle
======================================  =================================

The level figures are sign-off's; the flat ones are C10's closing checks.

Hand-off
--------

``make handoff HANDOFF_RUN=R9`` wrote the 23 hand-off files from R9's
passing reports, with each level's power in its Liberty views (27.204 mW a
bank, 176.97 mW for the block), and ``make handoff-check`` read them back::

    97 passed, 0 failed

The manifest and the check's lines are in
``excerpts/R_v1.4_handoff_manifest.txt``.  The top's spare-cell list holds
533 spares, none used, against 1,312 in release 1.3's, which counted the 779
tie cells that the top's clock tree stage had split off.

Views against release 1.3
-------------------------

``make views-compare-release`` compared the bank's views with release 1.3's,
as run B1 rebuilt them from tag ``v1.3.1`` (``excerpts/R9_views_compare_1.3.txt``).
The LEF abstract is release 1.3's byte for byte.  The Liberty views differ at
every boundary arc, because the bank was synthesized, placed and routed
anew; 3,496 of the 3,500 tables have other index values, so each was
compared at release 1.3's index points.  At SS:

===========================  =========================  =========================
Arcs                         Largest increase           Largest decrease
===========================  =========================  =========================
setup at the inputs          +155.9 ps, ``scan_en``     -216.1 ps, ``scan_en``
hold at the inputs           +200.8 ps, ``scan_en``     -44.2 ps,
                                                        ``fl_record[413]``
clock to output              +169.5 ps,                 -76.0 ps,
                             ``rs_vertex[41]``          ``ring_out[23]``
minimum period of ``clk``    \-                         -87.5 ps, to 878.6 ps
pin capacitance              +1.0 fF,                   -0.8 fF,
                             ``fl_record[412]``         ``fl_record[404]``
===========================  =========================  =========================

The largest setup and hold changes are those of the test pin ``scan_en``, at
input slews of about 320 ps.  Without it, setup moved by at most +57.6 ps
(``ring_in[22]``) and hold by at most +42.4 ps (``fl_valid``).  The longest
clock-to-output arcs grew because the result budget fell from 550 to 250 ps
outside the bank, which leaves 629 ps inside: ``rs_vertex[41]`` now takes up
to 547.7 ps where release 1.3 took 374.6 ps.  The top's timing against these
views, and the flat timing of both levels, pass with it.

Not run
-------

R9's DRC group drew sign-off's own sample of windows only; run D5 drew four
more samples of the same layouts afterwards.
