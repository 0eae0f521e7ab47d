E4: ECO rehearsal on the top
============================

The top had no stage for spare-cell edits.  This run tried the new one
(``make eco-top``) on a scratch copy of release 1.2's routed top, with
function-preserving edits from four spare groups.  The rehearsal layout is
not released.

The start was a copy of run C5's ``build/gmvc`` and ``build/gmvc_bank``,
whose final DEFs have the checksums of ``eco/base.sha256``.  The stage wrote
only below ``build/eco_top_rehearsal``.

Commands
--------

::

    make eco-top-spares TOP_ECO_OUT=build/eco_top_survey TOP_ECO_MIN_SLACK=300 THREADS=4
    make eco-top TOP_ECO_EDITS=eco/top_rehearsal.edits TOP_ECO_OUT=build/eco_top_rehearsal THREADS=4
    make eco-src ECO_PATCHES=eco/rtl.patch
    signoff run signoff/gmvc_eco.toml -D top=build/eco_top_rehearsal -D kept=rehearsal \
      -D bank=build/gmvc_bank -D bank_report=build/signoff/gmvc_bank/report.json \
      --only CHECK --out build/so-topeco-CHECK -j 4

The survey took 31 s and the stage 64 s, of which detailed routing took 4 s.
Each sign-off check ran with its own ``--out``.

Spare ties at the top
---------------------

The clock tree stage's repair gave 19 inputs of each of the 41 groups a tie
cell of its own: the inputs of the AO22, AOI22, OAI22, XOR2 and both NOR2
spares, and the spare flop's ``D``.  That is the 779 extra tie cells.  The
two inverters, both NAND2 spares and the buffer still share the group's tie.
The stage takes a spare as free when every input is on a net that only tie
cells drive and its output drives nothing, and it leaves a tie cell whose
input was moved in place, driving what remains.

Edits
-----

=====  =====  ==================================  =====  ================  ================
Line   Group  Net and driver                      Loads  Setup SS (ps)     Hold FF (ps)
=====  =====  ==================================  =====  ================  ================
7      5      ``_04786_``, QN of ``u_collect``    2      701.3 to 644.1    19.9 to 40.2
              ``.g_entry[15].stored[29]``
10     13     ``_32177_`` from ``_53281_/Y``      4      746.7 to 718.5    33.5 to 43.2
13     17     ``_19545_`` from ``_40702_/Y``      1      782.7 to 728.2    21.2 to 40.9
16     26     ``_01434_``, only ``_38821_/A``     1      796.9 to 743.2    21.3 to 41.9
=====  =====  ==================================  =====  ================  ================

Each edit puts the group's two inverters in series.  The stage removed and
routed again 16 nets and left no violation, also with the fill in place, and
no cell moved.  The design's summary did not change (setup +66.8 ps at SS and
hold +10.7 ps at FF in the flow's own timing, 50,020 cells).

Sign-off
--------

::

    PASS  frozen   1 of 1 items passed, 212 s
    PASS  routing  6 of 6 items passed, 625 s
    PASS  equiv    6 of 6 items passed, 79 s
    PASS  rtl      6 of 6 items passed, 102 s

``frozen`` held the base layers with 0 cells added, removed, resized or moved
and 16 nets rerouted.  ``equiv`` and ``rtl`` compared 9,920 of 9,920
registers with ``scan_en`` at 0.

The stage was also seen to stop on a wrong net name, on a spare inverter that
was already in use, on a NAND2 given as an inverter and on a cell moved after
routing (a scratch copy of the script).  An edit that moved one split tie's
spare input to another tie left that tie driving nothing, and routing and
equivalence still passed on it.  The router-violation stop and the path for a
pin without access were never reached, and no check other than the four
above was run on the rehearsal.
