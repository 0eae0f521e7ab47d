Guardant-MVC design plan
========================

Guardant-MVC is the displaced micro-vertex cache of one ray-tracing core.  It
takes one micro-triangle a cycle from the intersection unit, finds its three
displaced vertices in four cache banks, computes missing vertices from the
base-triangle descriptors and the displacement store, and returns the three
vertices with the request's tag.  The block is built in ASAP7 as a two-level
hierarchy: four copies of one hardened bank partition around a central spine
that holds the top's own logic and SRAMs.  Release 1.4 is a 1.1 GHz speed
grade of release 1.3, with ``clk`` at 909 ps.  It is built anew from RTL to
GDS and is pin-compatible with release 1.3.

This plan is the block's specification together with its floorplan and
clocking.  What is seen at the ports and in the ring registers is specified in
the interface specification (Guardant-MVC interface specification), which a
testbench can be written from alone.  Figures marked "est." are estimates
that a measured figure replaces when a run gives one.

Names
-----

=============================  ==================================================
Item                           Name
=============================  ==================================================
top level                      ``gmvc``
partition                      ``gmvc_bank``, instances ``u_bank0`` to ``u_bank3``
core clock                     ``clk``, 0.909 ns (909 ps)
ring clock                     ``ring_clk``, 10.000 ns, asynchronous to ``clk``
resets                         ``rst_n`` (core), ``ring_rst_n`` (ring), active low
modes                          ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
top port prefixes              ``req_``, ``rsp_``, ``ld_``, ``ring_``, ``scan_``
partition port prefixes        ``lk_``, ``rs_``, ``ms_``, ``fl_``, ``ring_``, ``scan_``
=============================  ==================================================

There are no divided or generated functional clocks.

Units
-----

The top contains the units below, in data-flow order.

=======================  ===============================================================
Unit                     Function
=======================  ===============================================================
``gmvc_intake``          registers the request, decodes the micro-triangle, forms three
                         keys with their bank and fill context
``gmvc_xbar``            sends up to three lookups a cycle to the banks, one a bank, on
                         credits for each bank's input queue
``gmvc_collect``         16 response slots, results and fill completions, oldest
                         complete slot first on ``rsp_``
``gmvc_fill_server``     miss queues, round-robin arbiter, descriptor and displacement
                         reads, fill record broadcast, L1 load port, invalidate-all
``gmvc_ring_node``       one node of the control ring with its counters (also used by
                         the banks)
=======================  ===============================================================

The partition contains:

=======================  ===============================================================
Unit                     Function
=======================  ===============================================================
``gmvc_bank_lookup``     input queue, tag and vertex SRAM reads, compare, parity, valid
                         and LRU bits, fill writes
``gmvc_bank_mshr``       12 miss registers (``MSHR_COUNT``), victim choice, secondary
                         misses, stall and replay
``gmvc_fill_decoder``    blends base position and direction, adds the scaled
                         displacement (three stages)
``gmvc_bank_result``     merges hits, misses and completions onto ``rs_``
``gmvc_bank_ring``       the bank's ring node and counters
=======================  ===============================================================

Wrappers hold every kit cell that the RTL names: ``gmvc_sram_256x64``,
``gmvc_sram_128x64``, ``gmvc_clock_gate``, ``gmvc_sync`` and
``gmvc_reset_sync``.

Pipeline and latency
--------------------

A hit without contention takes 7 cycles from the edge at which the request is
accepted to the edge at which ``rsp_valid`` rises.  The bound is 8, so one
cycle is spare for the floorplan.

====  ======================================================  =======================
Edge  Stage                                                   Place
====  ======================================================  =======================
0     request captured                                        intake, south of spine
1     keys, bank and fill context                             intake
2     crossbar issue register                                 crossbar, die centre
3     partition input register                                each bank, at its pins
4     tag and both vertex SRAMs read                          bank
5     compare, way select, parity, partition output register  bank
6     result captured                                         collect, die centre
7     response register                                       collect, south of spine
====  ======================================================  =======================

Every partition port is driven by a flop and captured by a flop, on both
sides of the boundary.  The partition's port budgets are therefore the same
in all four placements, and the farthest bank answers in the same cycle count
as the nearest.

A miss passes through the miss register, the miss request, the fill server's
capture, queue and arbiter, the descriptor read, the sample index, the
displacement address and read, the record build and broadcast, the bank's
capture, three decoder stages, the write stage, the SRAM write and the
completion.  Counted through
the RTL's registers with empty queues, the fill is written 17 cycles after the
compare that allocates its register, and its completion leaves in the cycle
after the write.  The register can be allocated again 19 cycles after that
compare.

Miss registers
--------------

A bank has ``MSHR_COUNT`` miss registers.  The register number is 4 bits on
every port and in the fill record, so any count from 4 to 16 leaves the top
unchanged.  The fill server sends at most one record a cycle.  To keep it busy
with four banks sharing it, each bank must start a fill every 4 cycles on
average, and a register can start its next fill 19 cycles after its last
one:

::

    19 / 4 = 4.75, so at least 5 registers a bank

Within the accepted range of 4 to 16 the count was chosen by size.  The bank
was synthesized alone at five counts (run S2, the project's synthesis script).
Cells include the three SRAMs, the area is the synthesis report's area with
the SRAMs, and the slack is the worst setup slack at synthesis, before repair.

=============  ======  ==================  ======  ===========  =================
MSHR_COUNT     Cells   Cell area (um2)     Flops   Slack (ps)   Against 24,000
=============  ======  ==================  ======  ===========  =================
8              22,227  5,145.1             3,834   -26.9        1,773 under (7.4%)
10             22,531  5,225.2             4,034   -62.6        1,469 under (6.1%)
12             23,780  5,383.8             4,234   -33.9        220 under (0.9%)
14             24,925  5,512.8             4,434   -57.6        925 over (3.9%)
16             25,571  5,648.8             4,634   -25.8        1,571 over (6.5%)
=============  ======  ==================  ======  ===========  =================

``MSHR_COUNT`` is 12, the count nearest the specification's estimate of 24,000
cells for the partition.  Each register adds 100 flops.  The slack does not
follow the count.  At 8, timing repair at placement turned -26.9 ps into
+49.9 ps (run P2), a larger gain than the worst figure of any count, so slack
did not weigh in the choice.

Memories
--------

=================  ======  ==============================================  ==============
Macro              Count   Use                                             Size (um)
=================  ======  ==============================================  ==============
fakeram_256x64     3/bank  tags (way 0 bits 31:0, way 1 bits 63:32),       16.72 x 42.00
                           way-0 vertices, way-1 vertices
fakeram_256x64     4 top   displacement store, 1024 words interleaved      16.72 x 42.00
fakeram7_128x64    6 top   descriptor table, 128 entries of 384 bits       16.72 x 21.60
=================  ======  ==============================================  ==============

There are 22 macros in all.  Their LEF obstructs M1 to M4 only, their pins lie
on the left edge in M4, and their supplies are horizontal M4 stripes.  They
have a typical view only, so their arcs carry a 10% derate.  Their inputs need
about 50 ps of hold at every corner.  The project has its own behavioural model
of each macro, because the kit's model of the 256x64 ORs writes into the old
word and the 128x64 has none.

Clocks and resets
-----------------

``clk`` enters at the south edge on the spine's centre line.  One trunk runs
north to the die centre and feeds the top's registers, the top SRAMs (on the
register tree, not on a separate macro tree) and the four partition clock
pins, which sit at the same mirrored place in every bank.  The top's tree is
balanced against the partition's own insertion delay, which its timing model
gives.  Skew between a top flop and a bank flop is measured by flat timing.

``ring_clk`` enters at the west edge and feeds the ring nodes only.  The two
clocks are asynchronous.  Each crossing uses a two-stage synchronizer on a
single bit, or data held stable behind a synchronized handshake.

Each domain has one reset synchronizer at the top, with asynchronous assertion
and synchronous release.  Every other register uses a synchronous reset,
because ASAP7's scan flops have no asynchronous reset.  The synchronized
resets are pipelined to the partitions, which receive them as timed inputs.
The core reset reaches the top's units one ``clk`` cycle after the
synchronizer and each bank's logic three cycles after it (two top registers
and the bank's own input register).  The ring reset reaches all five ring
nodes three ``ring_clk`` cycles after its synchronizer, node 0 being delayed
to match the banks, so the whole ring leaves reset in one cycle.  Ready
outputs are held low until the last copy of the core reset has been released,
so that no port accepts a transfer while the logic behind it is in reset.

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at
10 ns.  The chains are kept apart by clock domain and by level, so no chain
needs a lockup latch.

Scan chains
~~~~~~~~~~~

The longest chain sets the shift time of every pattern, so the ``clk`` flops
of each level are split into chains of equal length.  Each bank has four
``clk`` chains and one ``ring_clk`` chain, and the top has ten ``clk`` chains
and one ``ring_clk`` chain.  With the four banks that makes 31 chains, each
with its own ``scan_in`` and ``scan_out`` bit:

=================  ================================  =========================
Level              ``clk`` chains                    ``ring_clk`` chain
=================  ================================  =========================
top                ``scan_in[9:0]``                  ``scan_in[10]``
bank ``u_bankB``   ``scan_in[11+5B]`` to             ``scan_in[15+5B]``
                   ``scan_in[14+5B]``
=================  ================================  =========================

Each bank holds about 4,140 ``clk`` flops with its spare flops, so its
chains hold about 1,035, and the top's 9,780 make ten chains of 978.  A load
then takes at most 1,100 shift cycles, 11 us at the 100 MHz shift clock,
against 9,752 cycles in release 1.1.  Nine top chains would have held about
1,087 flops each, too close to that bar, so the top takes ten and the banks
set the longest chain.

The chains are stitched after global placement.  The flops of one clock are
cut by height into strips of equal count, one strip a chain, and each strip
is swept in an even number of bands of alternating direction.  A chain
therefore starts and ends on the side of its pins, the east edge in the bank
and the west side of the spine at the top.  Each bank ``clk`` chain's pins
stand on the east edge at the height of its strip.  A chain never ends on a
synchronizer's first stage.

Spare cells
~~~~~~~~~~~

Spare groups are spread over each core so that a later logic change can be
made in the metal layers alone.  Each group holds these cells, named in the
flow's settings:

=====================  =======  ==========================================
Cell                   Count    Use
=====================  =======  ==========================================
``NAND2x1``            2
``NOR2x1``             2
``INVx1``              2        also the select inverter of a mux
``BUFx4``              1
``AOI22x1``            1
``OAI22x1``            1
``XOR2x2``             1
``AO22x1``             1        with an inverter, a 2-input mux
``SDFHx1``             1        scan flop on ``clk``, D tied low
``TIELOx1``            1        ties every spare input
=====================  =======  ==========================================

The groups stand at the centres of equal tiles of at most 20 um in the bank's
core and 30 um in the top's spine and channels, and a tile over an SRAM or a
partition gets none.  They are created after global placement, and the gates
and the tie are marked dont_touch so that repair leaves them alone.  The spare
flop is not, because the clock tree builder needs to drive it.  It is
stitched into its level's chains before they are balanced, so a flop that a
change takes is already clocked and on a chain.  The bank's held core takes
the spare groups within its 53% starting utilization (section Partition
outline).

A DEF carries no dont_touch mark.  The top's clock tree stage reads the
placed DEF, so it marks the spare groups dont_touch again before any repair,
and each group keeps the one tie cell that it was drawn with.  Up to release
1.3 that stage's repair gave 19 inputs of each of the top's 41 groups a tie
cell of their own (779 in all).

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's latch-based ICGx1, with its test enable on
``scan_en``, so that shift clocks every flop and the chains stay whole.  Three
kinds stand in the design:

==========================  =========================================  ==================
Gate                        Enable                                     Placed
==========================  =========================================  ==================
register set, synthesis     the set's load enable, 16 bits or more     among its flops
register set, RTL           the response assembly's and fill server's  among its flops
                            own enables
SRAM                        the macro's ``ce``, in its wrapper         beside the macro's
                                                                       clock pin
==========================  =========================================  ==================

Synthesis gates only sets of 16 bits or more.  In release 1.0 a gate drew
about 0.5 uW at the workload and a flop 0.79 uW, mostly at its clock pin, so a
gate pays behind a few flops held half the time, and the bar of 16 leaves a
margin for the enable logic.  In the bank, sets of 8 to 15 bits gated no more
flops but took 351 gates against 190 (run E1).  Registers behind a gate of the
RTL get no second one.

An SRAM that is not enabled takes no clock edge, so its outputs keep the last
word read.  The fill server relies on that: it reads a descriptor or a
displacement word only when the macro does not already hold it.  A compiled
memory must therefore hold its read data while deselected, as the wrapper's
gate makes the project's SRAM models in ``tb/macros`` do (Verification,
section SRAM read data).  At the top, each SRAM's gate is hung on a copy
of the nearest leaf buffer of the register tree, as the SRAMs themselves were
in release 1.0, so that the tree builder does not put them on one macro tree
with the partitions.

The gates' enables are timed as clock-gating checks at SS and FF; the worst
and the tree's depth, skew and insertion delay for each clock are in the
closing run's record (``make clock-report``).

Floorplan
---------

A central spine about 109 um wide runs from north to south.  The four
partitions sit on either side of it, two to the west and two to the east,
with a channel of about 10 um between the two on one side.  The spine is the
top's own placement region.  The section Sizes and margins below derives each
figure.

::

               north: ld_ pins
      +---------+------------+---------+
      |  bank2  | top SRAMs  |  bank3  |
      |  (MX)   | fill server|  (R180) |
      |       pins  crossbar pins      |
    w +---------+   centre   +---------+
    e   channel 10 um
    s +---------+            +---------+
    t |  bank0  |  collect   |  bank1  |
      |  (R0)   |  intake    |  (MY)   |
      +---------+------------+---------+
               south: req_, rsp_, clk
      west: ring_, scan_, ring_clk, resets

The partition is near-square.  The drawn master is the south-west copy (R0).
Its pins lie on its east edge, the functional ones from the north corner down
with ``clk`` first and the ring, reset and scan pins below them, so that the
mirrored copies (MY, MX, R180) all face the spine.  Its three SRAMs stand
against its west and south edges with their pins toward the logic: the two
vertex ways one above the other on the west edge, so that their read data meet
at the way select, and the tag SRAM on the south edge east of them.

The top SRAMs stand in the north of the spine, near the ``ld_`` pins, in two
facing pairs of columns.  A pair is a column, a pin channel and a column whose
pins face the first.  The 128x64 pair holds the descriptor table and the
256x64 pair the displacement store.  The columns are set back from the spine
walls, so that the north banks' pins stay reachable.  The fill server sits
between and below the columns.  The intake and the response assembly sit at
the south end, near the ``req_`` and ``rsp_`` pins.

Sizes and margins
-----------------

Each figure below is derived from the netlists and the kit's grids.  Release
1.4 holds both levels' outlines and pins at release 1.3's, so the partition's
figures and the top's die are those of release 1.3.  They were first derived
for release 1.1, with the clock gates in the netlists (run C3), and grew with
release 1.2's spare cells (run P4).  The spine's figures come from run P3,
which placed the top around an earlier partition (99.36 um core).

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core is held at release 1.3's 366 rows of 1,832 sites
(98.820 um high and 98.928 um wide), which the flow's settings give as
``core_rows`` and ``core_sites``.  The floorplan no longer sizes the core from
the netlist's area, so the die and all 699 pins stay where release 1.3 has
them.  A new netlist must still fill the held core to the starting
utilization of 53%, within a point, with its cells, taps and SRAMs at
synthesis.  The 909 ps netlist fills it to 53.11% without the spare cells and
53.50% with them.

Release 1.1 first sized the core so that its cells, taps and SRAMs filled 53%
of it at synthesis, as near square as whole rows and sites allowed.  Cell
area here is the standard cells' LEF area, 2,986.4 um2, which is 1.5% above
the synthesis report's area for the same cells (5,050.3 - 2,106.7 =
2,943.6 um2).  A tap is 0.108 x 0.270 um.

::

    cells + SRAMs + taps   2,986.4 + 3 x 702.24 + 1,429 x 0.0292 = 5,134.8 um2
    core at 53%            5,134.8 / 0.53 = 9,688 um2, side 98.43 um
    rows                   98.43 / 0.270 = 364.6, so 365 rows = 98.550 um
    sites                  9,688 / 98.550 / 0.054 = 1,820.5, so 1,821 = 98.334 um
    utilization            5,134.8 / (98.334 x 98.550) = 52.99%

Release 1.0's netlist, without clock gates, had 3,319.9 um2 of cells and a
101.682 x 101.520 um core.  The gates took the enable multiplexers out of
2,709 flops' inputs, and the smaller core follows.  Release 1.2 counted its
spare groups into the same 53%, which grew the core to the 366 rows of 1,832
sites that the partition has kept since (52.99% with the spares, run P4).

The core stands at least 1 um inside the die.  In x that is 19 sites
(1.026 um).  In y it is 6 rows (1.620 um), the first whole number of rows of
at least 1 um that puts the pins of an SRAM standing on the core's south edge
on M4 tracks (pin centre 0.060 um above the SRAM's edge, so 1.620 + 0.060 =
35 x 0.048).  The die then grows past the upper margins to an odd number of M5
pitches in width and of M6 groups in height, so that a strap lies on each
centre line (section Power grid):

::

    width    1.026 + 98.928 + 1.0 = 100.954, so 2,105 x 0.048 = 101.040 um
    height   1.620 + 98.820 + 1.0 = 101.440, so 529 x 0.192 = 101.568 um
    die      101.040 x 101.568 = 10,262 um2 (the specification's goal: 11,000)

The way-0 SRAM stands at the core's corner (1.026, 1.620).  Way 1 stands above
it at the first place at least 1 um higher that keeps both rows and pins on
grid, which repeats every 2.16 um (the least common multiple of the row height
and the M4 pitch): 1.620 + 20 x 2.16 = 44.820 um.  The tag SRAM stands on the
south edge 20 um east of the way column, 680 sites from the core edge, at
(37.746, 1.620).  All three are mirrored (MY), so that their pins face east.

Spine
~~~~~

The spine's width is set by its SRAM columns.  A column holds two 256x64 or
three 128x64, stacked two M4 tracks (0.096 um) apart, which is the least gap
that keeps the pins on tracks and the M4 spacing rule met.  Each pin channel is
240 sites (12.96 um), which leaves 10.8 um of rows for the fill server's
registers between the 1.08 um halos.  An 8 um set-back from each wall keeps
the north banks' pin fields and the wires that leave them clear.

::

    column of 256x64       2 x 42.00 + 0.096 = 84.096 um
    column of 128x64       3 x 21.60 + 2 x 0.096 = 64.992 um
    spine                  2 x 8.0 + 4 x 16.72 + 2 x 12.96 = 108.80 um

The east partitions snap to the site grid, which adds less than one site
(108.852 um in run P3, 108.816 um in run C1, 108.828 um in run C3, and
108.804 um around the held partition).  The cells fit with room to
spare.  In run P3 the
top's 36,537 standard cells (6,379 um2) filled 39.6% of the spine's rows, and
49.1% with the SRAMs, which leaves room for the clock tree and hold buffers.
A spine that held the same cells and SRAMs at the partition's 53% would be
(6,379 + 4,976) / 0.53 / 214.92 = 99.7 um wide, so the columns and not the
cells set the width.

Channels and die
~~~~~~~~~~~~~~~~

The two partitions of one side stand 10 um apart, under the specification's
12 um.  The west channel takes the 115 ring, scan, reset and ``ring_clk`` pins
in its middle 8 um, on M4 and M6 tracks (about 170 and 127 of them in that
span), and keeps rows for taps and for the buffers that repair puts on those
wires.
The north partitions then move up by the least amount that puts their M4 pins
and M6 straps on the top's tracks.  That place repeats every 0.192 um (the
least common multiple of the 0.048 and 0.064 um pitches), so the channel comes
out between 10.000 and 10.192 um: 10.176 um, measured in runs C1 and C3.

An outer margin of 4.32 um (16 rows and 90 M4 pitches, so that the core's
origin lies on both grids) surrounds the partitions and the spine.  The top's
floorplan takes the partition's outline from its abstract, and with the held
partition of 101.040 x 101.568 um it gives release 1.3's die, which release
1.4 keeps:

::

    width    4.32 + 101.040 + 108.804 + 101.040 + 4.32, with the core
             rounded up to whole sites = 319.572 um
    height   4.332 + 101.568 + 10.176 + 101.568 + 4.32 = 221.964, with the
             core rounded up to whole rows = 222.210 um
    die      319.572 x 222.210 = 71,012 um2 (the specification's goal: 75,000)

The south partitions stand 0.012 um above the margin to meet the top's M4
tracks.  Around release 1.1's partition (100.368 x 101.184 um) the die was
318.222 x 221.400 um (70,454 um2, run C3), around release 1.0's
(103.728 x 104.256 um) 324.918 x 227.340 um (73,867 um2, run C1), and around
the earlier one 320.382 x 223.560 um (71,625 um2, run T1).

The top's pins are held as well.  The floorplan places every pin with the
layer, place, size and status that a list written from release 1.3's final
layouts (run C9) gives it, and stops on any pin that differs from the list.
The netlist-driven pin placement that it replaces had moved 447 of the 589
top pins after a new synthesis.

Routing layers
~~~~~~~~~~~~~~

The partitions route M2 to M6 and the top routes signals up to M7.  M6 tracks
are 0.064 um apart and are taken in groups of three (0.192 um).  The
partition uses the first and third track of each group, and the middle one
(0.096 um plus a multiple of 0.192 um from the partition's lower-left corner)
belongs to the top.  Because the partition is an odd number of groups high
(529), a mirrored copy maps the top's tracks onto themselves, and the pattern
holds in every orientation.  A partition's M6 strap (0.160 um on a top track)
covers one whole group.  Across each partition, therefore:

::

    top's M6 tracks          529 groups - 37 under straps = 492
    partition's M6 tracks    2 x 492 = 984

The partition's M6 pins take both partition tracks of a group, except the
tracks within 0.130 um of a strap centre.  Its M4 pins take every other M4
track.

Power grid
~~~~~~~~~~

The partition grid has M1 and M2 rails, M5 vertical straps 0.216 um wide and
M6 horizontal straps 0.160 um wide.  VDD and VSS straps alternate every
2.688 um on M6 and every 1.344 um on M5, with a VDD strap on each of the
partition's centre lines.  Each step is a whole number of tracks of its layer,
and the M6 step a whole number of M6 groups:

::

    2.688 = 42 x 0.064 (M6) = 14 x 0.192 (M6 groups)
    1.344 = 28 x 0.048 (M5)

The die is an odd number of M5 pitches wide and of M6 groups high, so the
vertical centre line lies on an M5 track (50.520 = 0.024 + 1,052 x 0.048) and
the horizontal one on a top M6 track (50.784 = 0.096 + 264 x 0.192).  Every
strap at a whole number of steps from a centre line keeps that property, and
the whole set maps onto itself under MX and MY.  The straps that fit inside
the core are 73 on M5 from x 2.136 (37 of VDD, 36 of VSS) and 37 on M6 from
y 2.400 (19 of VDD, 18 of VSS).  The counts are odd, so mirroring maps each
strap onto one of the same net.  VDD and VSS are each one pin that holds all
of their M6 straps (19 and 18 shapes).  Only the M6 straps meet the top's
grid, so the M5 step is the partition's own choice.  It was halved from
2.688 um at ``MSHR_COUNT`` 12, when the rows east of the way SRAMs, whose
nearest VDD strap lay inside the SRAM halo, dropped 0.57% (section IR-drop
split).

Where an M5 strap crosses an SRAM's M4 supply stripe, the via's M4 pad is
lengthened into a landing 0.504 um long along the stripe.  The kit's SRAMs
have no layout, so the top's GDS holds the pads without the stripes, and a
piece as tall as the 0.096 um stripe and at most 0.480 um long breaks the
kit's M4 width rule M4.W.3.  The top lays the same landings under its own
SRAMs.

The top places each copy in y where its M4 pins fall on the top's M4 tracks
and its M6 straps on the top's M6 tracks, and takes its M6 track offset from
the south-west copy.  The top grid has rails and M5 and M6 straps in the spine,
M7 straps over the whole die, and the main mesh on M8 and M9.  The M7 straps
(0.544 um wide, a VDD and VSS pair every 3.52 um, which is 55 tracks) run
north to south, so each of them crosses every M6 strap of every copy and lands
on those of its own net.  The M8 and M9 straps are 1.6 um wide, a pair every
12.48 um, so that every 16 um bump pad covers at least one M9 strap of each
net.  The bumps form a checkerboard of VDD and VSS at 25 um, so each rail has a
bump every 50 um along both axes.

IR-drop split
~~~~~~~~~~~~~

The static drops of the two levels add at every cell of a partition, so the
specification's 3% per rail is shared out.  The design review (item R10) put
them, at about 2 W/mm2, at about 0.2% inside the partition, whose grid carries
only its own current to M7 landings spread over its whole area, and about
3.4% at the top with point sources, because the top's grid carries the current
of every level from the bumps.  The top needs the larger share.  The partition
takes 0.5%, two and a half times its estimate, and the top the remaining 2.5%,
with pad-sized sources in place of points.  The partition's margin was needed.
Its first whole run read 0.53%, because its SRAMs draw 20.6 of its 31.0 mW and
sign-off feeds that current at each macro's centre, and wider M5 straps over
the SRAMs brought it to 0.43% (run R1).  At ``MSHR_COUNT`` 12 it read 0.57%
on VDD, worst at the west ends of the rows beside the way SRAMs.  With the M5
step halved a partial run read 0.22% on VDD and 0.28% on VSS (run I1), and
the closing run of release 1.0 0.28% (run C1).  With release 1.1's clock
gates the partition read 0.18% and the top 1.37% (run C3).  The measured power
densities are 2.4 W/mm2 in the partition (24.4 mW over 10,156 um2) and
2.3 W/mm2 over the top (159.6 mW over 70,454 um2), both from run C3.

==================  ================  ===============================  ==========================
Level               Share             Measured, worst rail             Run
==================  ================  ===============================  ==========================
gmvc_bank           0.5%              0.18%                            C3
gmvc                2.5%              1.37%                            C3
both                3%                at most 1.55%
==================  ================  ===============================  ==========================

Sign-off adds 4.4 mW to each 256x64 and 3.3 mW to each 128x64 on top of its
Liberty power, the specification's 4 and 3 mW at 1.0 GHz scaled with the
clock.  The SRAMs have typical-only models, so the power and drop figures are
estimates.  In run C3, at 1.0 GHz, the partition drew 24.4 mW and the top,
partitions included, 159.6 mW, against 31.7 and 208.2 mW in release 1.0 (run
C1).  The power goals on the bench workload at 909 ps, 28.6 mW a bank and
187 mW for the block, keep release 1.1's energy a cycle.  They are its goals
of 26.0 and 170 mW at 1.0 GHz, 18% under release 1.0, times 1.1.

Miss protocol rules
-------------------

The protocol models (Protocol models) settled these rules, which the interface
specification leaves to the implementation.  Where the RTL carries a rule out
in another way, the rule says how.

* The top sends no lookup of a request accepted after invalidate-all until it
  has broadcast the invalidate record.  The RTL keeps this by latency: the
  record leaves the fill server in the cycle after the load is accepted,
  ahead of any fill, and reaches the banks two cycles before the first lookup
  of a request accepted after it.  A bank applies the record in its capture
  cycle, ahead of a lookup captured in the same cycle.
* Invalidate-all wins at its edge.  It clears a valid bit that a fill sets in
  the same cycle and closes a miss register allocated in the same cycle.
* A closed register keeps its victim way out of victim choice until its
  completion has been sent.  (The models release the way at once.  The RTL's
  rule allows fewer choices and can stall a lookup that the models would
  place.)  Its fill still takes its write cycle, with the write and the
  other-way tag update suppressed, and sends its completion.  A register
  closed before sending its miss request still sends it.
* A completion leaves on ``rs_`` one cycle after its write cycle, in the result
  slot that the write cycle left empty.  The register can be allocated again
  from the next cycle.
* A register takes secondary misses up to and including its write cycle.
* Valid, pending and LRU bits and the miss registers are read in the compare
  cycle, not with the tag read.  The RTL reads the line bits in the tag-read
  cycle and applies every update that lands before the compare, which gives
  the same values.
* The victim is a way without a pending fill, an empty way first (invalid, or
  this lookup's parity way), and the LRU way among equals.  A parity way with
  a pending fill is not taken.
* A parity error on a way that is filled in the same cycle leaves the new line
  valid, and the error is still counted.
* A stall ends in the cycle in which a completion is sent.  The stalled lookup
  and the one behind it are both read again.  A lookup keeps its input-queue
  entry until it leaves compare, and ``lk_credit`` is returned then.
* A hit makes its way the most recently used.  In the RTL the update lands in
  the cycle after the compare, where a fill written to the same set wins.  A
  hit compared in a fill's write cycle therefore wins over that fill.  (The
  models let the fill win there.)
* No pending-reader bit is needed, because the vertex SRAMs are read in the
  tag-read cycle and a write never shares a cycle with a read.
* Tags of invalid ways are never compared, so a register may carry an unknown
  other-way tag for an invalid way.

Size and threshold voltage
--------------------------

===========  ============  =====================  ======  ================
Level        Cells (est.)  Cells at synthesis     Macros  Ceiling (cells)
===========  ============  =====================  ======  ================
gmvc_bank    24,000        19,857 (run C3)        3       48,000
gmvc (own)   15,000        31,080 (run C3)        10      30,000
===========  ============  =====================  ======  ================

The estimates and ceilings count placed standard cells without fill, tap or
decap cells.  The counts at synthesis also include the SRAMs.  Release 1.0
synthesized to 23,780 and 32,357 cells; the clock gates of release 1.1 took
the enable multiplexers out of the gated flops' inputs.  The bank's
count is at ``MSHR_COUNT`` 12 (section Miss registers).  The top's own logic is
more than twice its estimate, mostly in the response assembly, where four banks can write any of
48 vertex entries (18,900 cells).  The sign-off size bar allows 1.5 times the
planned 30,000 cells, so the measured count stands, and the spine has room for
it (section Spine).  SLVT cells are at most 25% of the cells at each level.
Synthesis maps with RVT and LVT only, and SLVT is allowed in timing repair.

Constraints
-----------

Each level has one SDC for each mode.  Budgets count from the mean clock
arrival at the registers.  Uncertainty is 30 ps for setup and 8 ps for hold,
with 5% OCV derates, and setup is timed at SS 0.63 V 100 C, hold at SS and
FF.  ``ring_clk`` runs at 10 ns, and in ``shift`` both clocks do.

The period of ``clk`` is set once, as ``core_period`` in
``constraints/core_clock.tcl``, which every SDC sources.  The SDCs derive
from it the period of ``clk`` in ``func``, every bound of one core period
(the crossings between ``clk`` and ``ring_clk`` and the paths from ``rst_n``
and ``ring_rst_n``, in both modes).  ``make period-write`` writes it into the
design files, and ``make period-check`` holds every other statement of it to
that file.

At the top, the budgets are absolute, because each stands for a flop and a
wire outside the block, which do not get faster with the clock.  They are
400 ps of input and output delay on ``req_`` and ``rsp_``, 550 ps on ``ld_``,
and 4 ns on ``ring_`` in ``func`` and on every port in ``shift``.
``req_ready`` and ``rsp_valid`` drop with ``rst_n`` itself, and ``ring_out``
with ``ring_rst_n``, through one gate ahead of each pin, so that each fall at a
reset is a timed path from the reset input.  The bound leaves the block's far
side one period after the fall:

::

    rst_n to req_ready, rsp_valid     909 - 400 = 509 ps
    ring_rst_n to ring_out            10,000 - 4,000 = 6,000 ps
    in shift, all three               10,000 - 4,000 = 6,000 ps

``ld_ready`` comes from two registers through one gate, so the L1 sees it
change only after a clock edge and takes a load in the cycles in which the
block does.  It needs no bound of its own.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so one set of budgets holds
in all four copies.  A boundary path is the top's leg and the bank's leg, and
the two must fit in one period less the setup uncertainty:

::

    top leg + bank leg <= 909 - 30 = 879 ps

The budget of each ``clk`` port group is the top's leg, which run P5 measured
in the flat timing at SS as the longest over the four copies, with a margin.
An input leg runs from the top's flop to the partition pin, and an output leg
from the pin to the top's flop.

==============================  =========  ==================  ==========  ============
Ports                           Direction  Longest leg (ps)    Budget      Bank's share
==============================  =========  ==================  ==========  ============
``fl_record``                   in         503.1               550 ps      329 ps
``fl_valid``                    in         297.7               550 ps      329 ps
``lk_*``                        in         231.5               300 ps      579 ps
``ms_credit``                   in         169.9               300 ps      579 ps
``rst_n``                       in         136.1               300 ps      579 ps
``rs_*``                        out        192.7               250 ps      629 ps
``ms_*``                        out        135.8               250 ps      629 ps
``lk_credit``                   out        85.7                250 ps      629 ps
==============================  =========  ==================  ==========  ============

The fill record (``fl_valid`` and ``fl_record``) keeps 550 ps, because it is
issued from the fill server's flop in the north of the spine, not at the die
centre, and its leg takes up to 503 ps.  The lookups, the miss credit and the
core reset take 300 ps, the longest of their legs (the lookups from the
crossbar's issue flops at the die centre, 232 ps) and 68 ps.  The results and
miss requests take 250 ps, the longest of their legs (the results into the
response assembly's capture flops at the die centre, 193 ps) and 57 ps.  The
``clk`` chains' ``scan_in[3:0]`` take the input budget and ``scan_out[3:0]``
the output budget, because the top wires them across the same channel.  The
ring ports and ``scan_in[4]`` and ``scan_out[4]`` take 4 ns in ``func``, and
every port takes 4 ns in ``shift``.  The flat timing (``make flat-timing``)
times each boundary path whole, top leg and bank leg, in its table of
boundary paths.

Timing repair
-------------

Placement repairs setup with ideal clocks, to a margin that is held back for
what the clock tree and routing take later.  The clock tree stage repairs to
20 ps again.

=======  ======================  ======  ===================================================
Level    Cells repaired          Margin  Reason
=======  ======================  ======  ===================================================
bank     those of failing paths  0 ps    its slack grows through the tree (release 1.3:
                                         35.3 ps at placement, 38.0 ps after the tree)
top      every cell              60 ps   release 1.3's worst path lost 56 ps from placement
                                         to the tree, and the tree stage's 20 ps cover the
                                         16 ps that global routing took after it
=======  ======================  ======  ===================================================

The top's margin was 80 ps up to release 1.3.  At 909 ps (run P6), repair of
the top's failing paths alone stopped 18 ps short on the port paths, whose budgets are
absolute, and the routed top then met by 1.7 ps only after the repair after
routing.  With every cell free at 60 ps the top placed at +88.7 ps with 8.1%
SLVT, against 8.2% at 80 ps in run P5.

A repair stage follows routing at each level.  It extracts the routed layout
and times it at SS and FF from the written SPEF.  The wires are extracted
before the corners are made and read back from the file, so that the fast
corner is annotated too.  Only where setup fails, or hold falls under 5 ps,
does it take out the fill, size and buffer on the extracted routes, lay the
fill again and check DRC.  Hold is aimed 5 ps past zero because flat timing
has read hold inside a partition up to 6 ps worse than the partition alone.
The finish stage reads the repaired layout.  The spare cells are dont_touch
and are never used to close timing, and ``make spare-free`` finds every spare
of both final layouts free before release.

Verification
------------

The bank's miss protocol is model-checked in two small models (Protocol
models).  A reference model and a self-checking top-level testbench are written
from the interface specification by an engineer other than the RTL's authors.
The partition is tested where it stands, in all four copies, by the top's
testbench.

RTL freeze
----------

The RTL is frozen at commit 698d5ee, after the bench reached 100% of lines
and at least 99.7% of branches at both levels and the mutant bars at both
levels.  From this commit on, every RTL change names the report, review
finding or failing test that calls for it, and goes through the same review
as the plan.  ``MSHR_COUNT`` was raised from 8 to 12 at commit fbbe6c4 for the
reason given in section Miss registers (run S2).

Release 1.1 changed the RTL for power, each change for a figure of the 1.0
power check (run E1):

=========================================  ==========================================
Change                                     Reason (release 1.0 power check)
=========================================  ==========================================
each SRAM clocked through a gate on its    SRAM clock-pin energy, 8.56 mW of the
``ce``                                     bank's 31.69 mW and 28.3 mW of the top's
                                           own 81.5 mW
the bank's fill record loaded only with    the record's flops, 0.83 mW, loading in
``fl_valid``                               every cycle
a descriptor or displacement word read     the descriptor SRAMs enabled in 60% of
only when the macro does not hold it       cycles, the displacement SRAMs in 15% to
                                           19%
=========================================  ==========================================

Release 1.3 made counter 4 of the bank's ring node, the parity-error count,
saturate, and releases 1.4 and 1.5 kept release 1.3's RTL.  Release 1.6
changes the top's RTL for four faults at its ports, each with a bench case
that fails without the change (Design review, section Findings on release
1.6):

=========================================  ==========================================
Change                                     Reason
=========================================  ==========================================
every node's ring input gated by           frames kept acting on the nodes for three
``ring_open``                              ring edges after ``ring_rst_n`` fell
``ld_ready`` low for one cycle after each  a load in every cycle held every fill read
load that holds a fill stage, while a      for as long as the stream lasted
fill is in the fill server
``ld_ready`` a register, and the load      the L1, across the core, counted loads as
path reset one stage later                 taken that the block had dropped, and the
                                           load captures sampled an asynchronous
                                           signal
``req_ready``, ``rsp_valid`` and           their fall at a reset was timed on no
``ring_out`` gated by their reset input    functional path
=========================================  ==========================================

Release 1.7 gates ``ld_ready`` and the load accept with the load path's reset
stage.  From power-up the two registers could disagree at the first edge of
``clk``, and a load taken there was lost (Design review, section Findings on
release 1.7).

The partition's RTL is release 1.3's.  ``make rtl-freeze`` checks every file
of ``rtl/`` against a checksum list written from git (``rtl/`` of commit
b061d96).  An RTL change after release 1.7 needs a reason from a report or a
failing test, and an equivalence proof against the frozen RTL where the
function is meant to stay, because the bench checks exact cycles only for hits
without contention.

Tall outline
------------

Release 1.5 adds a second outline of the same design for a portrait slot in
the core, at most 224 um wide and 330 um tall.  The function, RTL, netlists,
clock grade, the top's port budgets, the power goals and the targets are
release 1.4's, and release 1.4's outline stays as the base outline.  The
outline is a setting of one flow (``OUTLINE=base`` or ``OUTLINE=tall``), and
each outline has its own build folders and sign-off configurations.

========================  ===================================  ====================
Item                      Tall outline                         Base outline
========================  ===================================  ====================
sign-off levels           ``gmvc_bank_tall``, ``gmvc_tall``    ``gmvc_bank``, ``gmvc``
top die                   220.914 x 321.840 um                 319.572 x 222.210 um
partition die and core    101.040 x 101.568 um, 366 x 1,832    the same
partition pins            north edge, M5 and M3                east edge, M4 and M6
spine                     band running west to east, 110 um    column, 108.8 um
channels                  10.128 um, between the two copies    10.176 um, between
                          of a row                             the rows
========================  ===================================  ====================

Two partitions and one channel take 2 x 101.04 + 10 + 2 x 4.32 = 220.7 um,
so the slot's width holds two columns of partitions and no spine between
them.  The spine turns into a band between the south row (``u_bank0`` R0,
``u_bank1`` MY) and the north row (``u_bank2`` MX, ``u_bank3`` R180), and
every copy faces the band with its pin edge.  The band holds the crossbar,
the fill server, the intake, the response assembly and the 10 top SRAMs.

Partition
~~~~~~~~~

The partition keeps its netlist, die, core and SRAM places.  Only vertical
layers can serve its north edge.  M5 takes every other partition track
(0.024 + 0.048k um) clear of the M5 straps, and M3 every other track of a
grid at 0.012 + 0.036k um from the die's corner.  That grid maps onto
itself under MY because 101.040 - 0.024 um is 2,806 M3 pitches, so the
floorplan lays the partition's M3 tracks on it.  The field starts at the
north-east corner, next to the channel in every copy, with ``clk``, the fill
record and the lookups innermost, then results and miss requests, then the
slow ports and the scan pins.  It is 38.2 um long.

Top
~~~

Each copy's x origin is the least that puts its M5 pins on the top's M5
tracks (0.012 + 0.048k um).  The west copy then sets the offset of the
top's M3 tracks, which the floorplan lays again, and the east copy, mirrored,
meets both grids because the partition's grids are symmetric.  The floorplan
checks every M5 and M3 pin shape of the four copies against the top's tracks
and stops on one that is off track.  The rows' y origins meet the M6 tracks as
in the base outline.

The SRAMs stand in two facing pairs centred in the band's height: the six
128x64 descriptor SRAMs west of the partitions' pin fields and the four
256x64 displacement SRAMs east of them, each pair 8 um from the core's side
edge.  The fields and the wires that leave them keep the band's centre,
where the placer puts the fill server and the crossbar.

``req_``, ``rsp_`` and ``clk`` enter at the south edge, centred on the south
channel, and ``ld_`` at the north edge, centred on the north channel.  Their
wires cross a partition row on M7.  The M7 straps keep release 1.4's pattern
(0.544 um pairs every 3.52 um) over the whole core, so that every partition's
M6 straps are fed from both sides, and the grid stage places each crossing
pin on a free M7 track between the straps, nearest the channel's middle.  The
332 south pins span 31 um and the 141 north pins 13 um.  The ring, scan and
reset pins enter the band's west end on M4.  The channels keep their rows,
so the port registers and their buffers stand in them.

The bumps are laid out for the new die, 9 x 12 at 25 um, 54 a rail.

Partition budgets
~~~~~~~~~~~~~~~~~

The tall partition's budgets were set from the legs of the placed trial P7
(see Partition port budgets for the measure).  They stand in
``constraints/gmvc_bank_tall.func.sdc``, which sources the base constraints
and sets only what differs, and in the tall partition's own sign-off include.
The partition is synthesized once, from the base constraints, so both
outlines share one netlist.

================================  =========  ===================  =========
Ports                             Direction  Longest leg (P7)     Budget
================================  =========  ===================  =========
``fl_valid``, ``fl_record``       in         478.8                550
``lk_*``, ``ms_credit``,          in         244.2                300
``rst_n``, clk scan inputs
``rs_*``, ``lk_credit``, clk      out        206.1                250
scan outputs
``ms_valid``, ``ms_mshr``,        out        240.7                300
``ms_key``, ``ms_fill``
================================  =========  ===================  =========

The miss requests leave the north edge and reach the fill server's capture
flops in the band's centre, so their budget rises by 50 ps.  Each budget
keeps at least 44 ps over its longest leg.

Hand-off names
~~~~~~~~~~~~~~

The tall outline's hand-off views carry the cell names ``gmvc_tall`` and
``gmvc_bank_tall``, so that a chip library can hold both outlines.  ``make
handoff-rename OUTLINE=tall`` writes them from the signed-off views, ``make
rename-check`` holds them to the signed-off views but for those names, and
``make rename-equiv`` proves the renamed netlists equal to the signed-off
ones.  The RTL modules, instances, clocks, modes and port names stay.
