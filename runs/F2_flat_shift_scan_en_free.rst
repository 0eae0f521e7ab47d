F2: flat shift timing with scan_en free
=======================================

The flat shift timing read the shift SDC, which holds ``scan_en`` at 1 by case
analysis.  Some timers then pass no clock edge through a clock gate, whose
test enable is ``scan_en``, and every flop and SRAM behind a gate goes
untimed.  ``scripts/flat_timing.tcl`` (commit 39ad589) now removes that case
analysis after reading the shift SDC, and each session counts the scan flops
(``SDF*``) of each level that have a timed path to SI or D.  A shift session
fails unless every scan flop has one, and the table step fails when a
session's count is missing.

Every session read the final netlists and SPEF of release 1.1 (run C4,
released as R4), both levels flat, with the SDC of this commit.  ``sta`` ran
with ``FLAT_TIMER``.  The held rows come from a scratch copy of the script
without the new lines.

==============  ======  ==================  =========  ========  =================
Timer           Corner  ``scan_en``         Setup WNS  Hold WNS  Scan flops timed
==============  ======  ==================  =========  ========  =================
``sta``         SS      held at 1           +721.3 ps  +27.2 ps  5,896 of 26,805
``sta``         FF      held at 1           +848.9 ps  +10.1 ps  5,896 of 26,805
``sta``         SS      free                +721.3 ps  +23.2 ps  26,805 of 26,805
``sta``         FF      free                +848.9 ps  +6.5 ps   26,805 of 26,805
router's timer  SS      held at 1           +715.5 ps  +23.7 ps  26,805 of 26,805
router's timer  FF      held at 1           +845.5 ps  +6.5 ps   26,805 of 26,805
router's timer  SS      free                +715.5 ps  +23.7 ps  26,805 of 26,805
router's timer  FF      free                +845.5 ps  +6.5 ps   26,805 of 26,805
==============  ======  ==================  =========  ========  =================

With ``scan_en`` held, ``sta`` timed 1,532 of the top's 9,869 scan flops and
1,091 of each bank's 4,234.  Freeing it times all of them and adds the hold
paths behind the gates, which lowers the shift hold WNS by 4.0 ps at SS and
3.6 ps at FF.  The router's timer times every flop either way.  In functional
mode, which is unchanged, both timers timed all 26,805 (setup +27.8 ps at SS,
hold +22.8 ps with ``sta`` and +23.7 ps with the router's timer at SS, and
+6.5 ps at FF).  The four sessions took 44 s with the router's timer and 33
minutes with ``sta``.

Each new failure was seen once.  The held copy failed its FF shift session::

    flat_timing: FAIL, FF shift: 20909 of 26805 scan flops have no timed path to SI or D

The table step, given summaries of which one lacked its count, failed::

    flat_timing: FAIL, no scan flop count in SS shift

The held copy's first SS run with ``sta`` stopped on ``domain error: argument
not in valid range``.  The latency measurement met clock pins behind the held
gates with infinite arrivals, so the held copy skipped those pins to get its
counts.  The script itself needs no such skip, because every clock pin has an
arrival with ``scan_en`` free.  Release 1.2's layouts have not been timed yet.
