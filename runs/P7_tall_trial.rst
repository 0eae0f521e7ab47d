P7: placed trial and first build of the tall outline
=====================================================

Run P7 took the tall outline from the shared netlists of release 1.4 through
placement at both levels, judged the placement, set the tall partition's
budgets from its legs, and then built both levels to GDS.  It ran in the
development tree at 909 ps with 4 to 8 threads, on the commits from 3080db5
to 639a311.  Figures are at SS for setup and FF for hold.

Partition floorplan
-------------------

The partition keeps release 1.4's netlist, die and held core (366 rows of
1,832 sites).  The netlist fills the core to 53.11% at synthesis, 53.50% with
the spare groups, as in the base outline.  The three SRAMs keep their places
against the south and west edges, with their pins facing east into the logic.

The signal pins moved to the north edge.  M5 takes every other partition
track at 0.024 + 0.048k um clear of the M5 straps, and M3 every other track of
a grid at 0.012 + 0.036k um, which the floorplan lays in place of release
1.4's M3 tracks.  From the north-east corner the field holds ``clk``, the fill
record and the lookups, then results and miss requests, then after a 2 um gap
the slow ports and the scan pins::

    floorplan: 636 functional pins from x 100.040 to 66.972, 53 control and 10 scan pins down to x 61.848
    floorplan: north pin field 38.192 um long

The field is 38.2 um long, against the plan's estimate of 32 um, because
both layers keep off the straps and the control group starts after its gap.

Top floorplan
-------------

==========================  ==========================================
Item                        Tall outline
==========================  ==========================================
Die                         220.914 x 321.840 um (71,099 um2)
Copies                      ``u_bank0`` R0 and ``u_bank1`` MY at y 4.320,
                            ``u_bank2`` MX and ``u_bank3`` R180 at y 215.904
Column origins              x 4.356 and 115.524 um
Channels                    10.128 um
Band                        110.016 um, y 105.888 to 215.904
Top M3 tracks               from x 0.012 um, every 0.036 um
SRAM pairs                  descriptor pair at x 12.4 to 58.8 um, displacement
                            pair at x 162.2 to 208.6 um, centred in the band
Pins                        332 ``req_``/``rsp_`` on M7 from x 95.0 to 126.0
                            and ``clk`` on M5 (south), 141 ``ld_`` on M7
                            from x 104.0 to 116.9 (north), 114 on M4 west
Bumps                       9 x 12 at 25 um, 54 a rail, 432 source points a rail
==========================  ==========================================

Each copy's x origin is the least one that puts its M5 pins on the top's M5
tracks.  The west copy then sets the offset of the top's M3 tracks, and the
east copy, mirrored, meets both grids.  The floorplan checked the 2,796 M5
and M3 pin shapes of the four copies against the tracks.  The copy-track
cases (``tests/cases/copy_track_cases.py``) move one copy off the grid and
see the floorplan stop::

    copy track case u_bank1 off the M5 and M3 tracks: ok, exit 2: ... u_bank1 pin clk on M3 at x 116.556 is off the top's tracks
    copy track case u_bank2 off the M5 tracks alone: ok, exit 2: ... u_bank2 pin fl_record[100] on M5 at x 99.072 is off the top's tracks
    copy track case u_bank3 off the M3 tracks alone: ok, exit 2: ... u_bank3 pin clk on M3 at x 116.592 is off the top's tracks
    copy track cases: PASS, 5 of 5 cases as expected

The crossing pins are placed by the grid stage, on the 2,390 M7 tracks that
keep the layer's spacing from the 118 straps, nearest the channel's middle.
The straps keep release 1.4's pattern over the whole core, so every
partition's M6 straps are fed from M7 on both sides.

Placement and the port groups
-----------------------------

The top placed at +52.7 ps with ideal clocks (8.6% SLVT), against +83.1 ps
for release 1.4's placement.  The picture (``runs/gmvc_tall_place.png``) shows
the band's logic spread between the SRAM pairs and the channels filled with
the port registers and their buffers along their whole length.

The port groups, timed by ``make top-port-groups`` on the tall placement and
on C10's placement of release 1.4 (``runs/excerpts/P7_port_groups.txt``):

=======================================  ==========  ==========
Group, worst slack (ps)                  Tall (P7)   Base (C10)
=======================================  ==========  ==========
``req_data`` into the request register   +68.6       +102.5
``rsp_`` out                             +131.5      +167.5
``ld_op``, ``ld_addr`` into the fill     +105.1      +107.6
server
``ports_open`` to ``ld_ready``           +93.6       +113.6
``ports_open`` to ``req_ready``          +178.9      +211.4
reset into ``ports_open``                +79.4       +94.3
=======================================  ==========  ==========

Every group lost 3 to 34 ps, as the review expected, and kept at least
68 ps.  ``ports_open`` drives both legs from one flop: 181.7 um to
``ld_ready`` and 198.2 um to ``req_ready``.  No RTL or netlist change was
needed, so both outlines keep one netlist.

Flat timing of the placed levels with ideal clocks gave +22.8 ps setup
(+18.0 for C10's placements) and -5.4 ps hold before hold repair, on the same
descriptor-SRAM write-data group as before.

Partition budgets
-----------------

The legs at the partition pins over the four copies
(``runs/excerpts/P7_legs_flat_placed.txt``), with the base outline's budgets
for the first placement:

==================  ==========  =========  =========================
Ports               Longest     Budget     Margin
==================  ==========  =========  =========================
``fl_*``, in        478.8       550        71.2
``lk_*``, in        244.2       300        55.8
``ms_credit``, in   220.4       300        79.6
``rst_n``, in       159.0       300        141.0
``rs_*``, out       206.1       250        43.9
``lk_credit``, out  153.2       250        96.8
``ms_*``, out       240.7       250        9.3
==================  ==========  =========  =========================

The miss requests leave the partition from the north edge and reach the
fill server's capture flops in the band's centre, 241 ps from the farthest
copy.  Their budget rises to 300 ps in the tall partition's own constraints
and sign-off include, which leaves 59 ps.  Every other group keeps release
1.4's figure with at least 44 ps of margin.  The partition's own use of its
outputs is a flop and its wire to the pin, so 300 ps still leaves it 579 ps.
The partition was placed again under the new budgets, and the second
placement gave the legs and port groups above.

Build to GDS
------------

==============  ===================  ===================
Stage           Bank                 Top
==============  ===================  ===================
placement       +32.0                +52.7, 8.6% SLVT
clock tree      +35.4 / +10.0        +21.1 / +10.0
global route    +12.9 / +5.2         -54.9 / -17.4
routes          \-                   +20.1 / +10.6
repaired
final           +39.8 / +7.6, 4.6%   +36.7 / +10.8, 6.9%
==============  ===================  ===================

The first global route of the top stopped on one congested edge at the
south channel's east wall.  The double-spacing rule of a gated clock net
that feeds the response registers in the channel found no horizontal track
where the partition wall cuts the global-routing cell.  Taking the rule off
the 113 clock nets into the channels cleared it, with no overflow, and the
top then routed with no violations.  The bank routed with no overflow and no
violations.

The tall top's clock tree reaches its registers at a mean of 368.7 ps at SS
with 46.4 ps of skew, against 319.1 ps and 22.1 ps in the base outline,
because ``clk`` enters at the south edge and the channels hold registers
far from the band.  The partition's own tree is unchanged (213.3 ps mean,
14.2 ps skew).

Not run here
------------

The sign-off runs came after P7, in C11.  The congestion map was read from
the route stage's global route, not from a global route of the placement.
