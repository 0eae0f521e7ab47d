P4: balanced chains and spare groups
====================================

Run P4 built both levels to GDS with the scan chains split by placement and
with spare groups over both cores, on the RTL whose scan ports were widened
to five chains a bank and 31 at the top.  It ended in a trial sign-off of both
levels: the bank's whole run and the top's run without drc, lvs and the
project checks, each at 6 threads.

Chains
------

Release 1.1 had one chain a clock in each level, so a load took 9,752 shift
cycles, the top's ``clk`` chain.  The stitcher now cuts the flops of one clock
into strips of equal count by height and sweeps each strip in an even number
of bands, so that a chain starts and ends by its pins.

The first build cut the bands in microns against coordinates in database
units, so every band held a flop or two and each strip was ordered by height
alone.  The chains then zigzagged across the core, with a median hop of 20 um
and 26 mm of wire per bank chain.  With the band height in database units the
bank's chains came to 2.3 to 2.9 mm, about 2.5 um a hop.

============  =========================  ===============================  ===========================
Level         1.1 chains (run C3)        P4 chains                        wire, flop to flop (P4)
============  =========================  ===============================  ===========================
bank          ``clk`` 4,122,             ``clk`` 4 of 1,036 to 1,037,     2.3 to 2.9 mm, ring 0.25 mm
              ``ring_clk`` 112           ``ring_clk`` 112
top           ``clk`` 9,752,             ``clk`` 10 of 979 to 980,        3.0 to 6.4 mm, ring 1.2 mm
              ``ring_clk`` 117           ``ring_clk`` 117
============  =========================  ===============================  ===========================

The project's scan shift check then shifted a pattern through all 31 chains
of the routed top, the banks' included: 1,037 cycles per load, 10.4 us at the
100 MHz shift clock.

Spare groups
------------

The first grid gave a group to each tile whose centre was free.  The
floorplan check found the farthest point of the top's standard-cell area
94.6 um from a group, in the set-backs and pin channel beside the SRAM
columns, and the bank's 16.41 um from one on the core's south edge by the
tag SRAM, against limits of 23.21 and 16.14 um.  A tile whose centre lies on
a macro now takes its free point nearest to the centre, and any free point
still further than half a tile diagonal from every group gets one of its own.

=============  ======  ==================  =====================  ======================
Level          Groups  Spare cells         Share of cell area     Farthest point
=============  ======  ==================  =====================  ======================
bank           25      325 of 21,931       38.3 of 3,492.2 um2    13.99 um (limit 16.14)
                       (1.48%)             (1.10%)
top            41      533 of 40,028       62.8 of 6,724.5 um2    19.77 um (limit 23.21)
                       (1.33%)             (0.93%)
=============  ======  ==================  =====================  ======================

Cells and shares are at placement.  The bank's core is sized with one group
for each 20 um tile, and the utilization at synthesis with the spares came
to 52.99%.  The core grew from 98.334 x 98.550 um to 98.928 x 98.820 um and
the die from 100.368 x 101.184 to 101.040 x 101.568 um (10,262 um2).  The
top's die grew with the partition to 319.572 x 222.210 um (71,012 um2).

SRAM landing
------------

On the way, one bank build 0.48 um wider than release 1.1 put a VSS strap
across the tag SRAM's stripes at their ends, where no landing fits one M4
spacing inside the stripe, and the power grid stage stopped.  Such a via is
now dropped and reported, and the macro keeps its vias on the other straps.
The final width drops none.

Trial sign-off
--------------

=========================  ===============  ===============
Figure                     bank             top
=========================  ===============  ===============
setup, SS                  +42.0 ps         +70.8 ps
hold, FF                   +8.2 ps          +10.4 ps
power (own cells)          24.455 mW        62.209 mW
static drop                0.195%           passed
=========================  ===============  ===============

The bank's run passed every check but ``record``: its wire length came to
157,443 um against the recorded 161,760 um, 2.7% less, over the 2% band.  The
closing run records the new figures.  The top's run passed the 26 checks it
ran.  The flow's own final reports gave the top +66.8 ps of setup at SS and
+10.7 ps of hold at FF.
