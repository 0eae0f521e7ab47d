S1: first synthesis of both levels
==================================

Both levels were synthesized at full size from the first complete RTL, at the
slow corner with RVT and LVT cells, registers kept under their own names.

============  =======  ======  ===========  =======  ==============
Level         Cells    Flops   Clock gates  Macros   Worst (est.)
============  =======  ======  ===========  =======  ==============
gmvc_bank     22,227   3,834   0            3        -27 ps
gmvc (own)    34,082   9,844   74           10       -134 ps
============  =======  ======  ===========  =======  ==============

With ``MSHR_COUNT`` at 8 the bank comes to 22,227 cells.  This run kept the
count at 8 without synthesizing any other count; run S2 did, and set it to
12.  The fill decoder alone is 8,500 of those cells.

The top's own logic is 34,082 cells against an estimate of 15,000.  The
response assembly takes 18,900 of them, because four banks can write any of
48 vertex entries.  The size bar allows 45,000 logic cells, so nothing was
taken out to reach a count, and the plan records the measured figure.

The bank's worst estimated path is the decoder's product stage, which timing
repair closes at placement (P2).  The top's worst was the request register
behind the intake's index walk, which the top's placement met (P3).  The
placed bank netlist is proved equal to its RTL by the equivalence checker in
14 s.
