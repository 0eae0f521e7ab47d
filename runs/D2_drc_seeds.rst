D2: the DRC group on four more samples of windows
=================================================

Sign-off runs the kit's DRC deck on a sample of each die's windows: 36 of the
bank's 121 and 148 of the top's 736.  To cover more of each die, the drc
group ran once more for each of the seeds 11, 12, 13 and 14, each into its
own folder (``make drc-seeds`` gives the commands), on the layouts of the
closing run C3.  The bank's runs read C2's bank, whose DEF equals C3's and
whose GDS KLayout's layout comparison found equal; the top's runs read a
build of the same commit whose DEF equals C3's and whose GDS compared equal.
``scripts/drc_windows.py`` then placed each run's windows on the sign-off's
grid (``excerpts/D2_drc_windows.txt``).  It places a window by the median
extent of its layers, and put two windows of one run in one square five
times, so its counts are at most one or two short.

==========  =======  ========  ===============  ==============  ===========
Level       Seed     Verdict   Rule markers     Stock markers   New windows
==========  =======  ========  ===============  ==============  ===========
gmvc_bank   default  pass      0                26,852          36
gmvc_bank   11       pass      0                27,421          19
gmvc_bank   12       pass      0                26,978          9
gmvc_bank   13       pass      0                26,310          5
gmvc_bank   14       pass      0                25,823          4
gmvc        default  pass      0                207,557         146
gmvc        11       pass      0                203,624         51
gmvc        12       pass      0                208,524         28
gmvc        13       fail      4 (M4.S.2)       209,686         22
gmvc        14       pass      0                203,103         19
==========  =======  ========  ===============  ==============  ===========

Together the five samples covered 73 of the bank's 121 windows (60%) and 266
of the top's 736 (36%).  No bank sample drew a window of its outer row or
column, and the top's samples lie mostly in the spine, so the partitions'
edges were least covered.

Seed 13 failed
--------------

::

    FAIL  drc          3 of 4 items passed, 4470 s
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (259.47, 215.20) in gmvc, (259.44, 215.20) in gmvc, (259.44, 212.89) in gmvc and 1 more; stock blocks have none

The markers lie in bank 3 (R180), at the tag SRAM's east edge in the
partition's own frame (x 54.44, y 1.7 to 4.0), in the bottom row of windows
that no bank sample drew.  There an M4 landing under an SRAM supply via
(run D1) had been slid to the end of its stripe, because the smaller die of
release 1.1 put an M5 strap's via pad 0.1 um from the stripe's end.  The landing ended
at x 54.418 and the router's wires on the macro's pins start at x 54.442,
24 nm away.  Every bank copy has the same four places.

The landing now stops one M4 spacing short of either end of its stripe
(commit 0d0b465), which leaves 48 nm to the pin wires, and still covers its
via pad.  The bank's timing in the flow did not move.  The closing run C4
rebuilds both levels with it.

On a build of that commit, whose DEF files equal C4's and whose GDS files
compared equal to C4's, the top's drc group with seed 13 passed (0 rule
markers, 209,680 stock markers, 1,821 s on 6 cores), and the bank's with each
of the seeds 11 to 14 (0 rule markers each).  The top's seeds 11, 12 and 14
were not run again on the corrected layouts.
