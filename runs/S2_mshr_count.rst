S2: bank size against MSHR_COUNT
================================

Run S1 kept ``MSHR_COUNT`` at 8 without a synthesis at any other count.  This
run synthesized the bank alone at 8, 10, 12, 14 and 16 miss registers, from
the RTL at commit 9188931 with only the parameter's default changed, using
the project's synthesis script at the slow corner.  ``make mshr-sweep``
repeats it (``flow/sweep.mk``, table by ``scripts/mshr_sweep.py``); a second
run from an empty folder gave the same table.

==========  =======  ==========  ======  ==============  =============
MSHR_COUNT  Cells    Area (um2)  Flops   Worst (est.)    Off 24,000
==========  =======  ==========  ======  ==============  =============
8           22,227   5,145.1     3,834   -26.9 ps        -7.4%
10          22,531   5,225.2     4,034   -62.6 ps        -6.1%
12          23,780   5,383.8     4,234   -33.9 ps        -0.9%
14          24,925   5,512.8     4,434   -57.6 ps        +3.9%
16          25,571   5,648.8     4,634   -25.8 ps        +6.5%
==========  =======  ==========  ======  ==============  =============

Cells and area include the three SRAMs (2,106.7 um2).  Each miss register
adds 100 flops, and the logic grows unevenly because the victim choice and
the ordering queue are rebuilt at each width.

``MSHR_COUNT`` is set to 12 (commit fbbe6c4), 220 cells under the estimate.
This finding is the reason for changing the RTL after freeze.  The bench
passes at both levels at 12.  The bank's outline follows at 53% starting
utilization:

=================  ====================  ====================
Figure             MSHR_COUNT 8 (R1)     MSHR_COUNT 12
=================  ====================  ====================
Core (um)          99.360 x 99.360       101.682 x 101.520
Die (um)           101.424 x 102.336     103.728 x 104.256
Die area (um2)     10,379                10,814
Top die (um)       320.382 x 223.560     324.918 x 227.340
Top die area       71,625 um2            73,867 um2
=================  ====================  ====================

Both die areas stay under the specification's goals (11,000 um2 for the
bank, 75,000 um2 for the top).  The top's floorplan took the new outline by
query from the bank's abstract, with no setting changed.  The protocol
models keep two miss registers, since their state space does not depend on
the count beyond the symmetry they already exploit.
