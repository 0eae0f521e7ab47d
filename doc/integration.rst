Integration notes
=================

Guardant-MVC is delivered as one assembled top, ``gmvc``, that holds four
copies of one hardened bank partition, ``gmvc_bank``.  Release 1.4 is its
1.1 GHz speed grade, with ``clk`` at 909 ps.  This page tells you what the
chip integration needs from the block and what it must give it.  The
ports and their behaviour are in the interface specification (Guardant-MVC
interface specification), and the floorplan, clocking and the derivation of
every size below in the plan (Guardant-MVC design plan).

Pins and sides
--------------

The top's requests and responses enter from the south, its loads from the
north, and its ring, scan and reset pins from the west, through the channel
between the two west partitions.  Pins on the south and north edges are on M5
and M7, those on the west edge on M4 and M6.

=====  ================================================  ======  ==================================
Side   Ports                                             Pins    Place
=====  ================================================  ======  ==================================
south  ``clk``                                           1       spine centre line, M5
south  ``req_*``, ``rsp_*``                              332     under the spine, 8 um in from
                                                                 each spine wall
north  ``ld_*``                                          141     over the spine, 2 um in from
                                                                 each spine wall
west   ``ring_clk``                                      1       middle of the west channel, M4
west   ``ring_in``, ``ring_out``, ``rst_n``,             114     west channel, 1 um clear of each
       ``ring_rst_n``, ``scan_*``                                partition
=====  ================================================  ======  ==================================

The partition's 699 pins all lie on the east edge of the drawn master (R0).
The 636 functional pins (``clk``, ``lk_``, ``rs_``, ``ms_``, ``fl_``) run down
from 1 um below the north corner, with ``clk`` first.  After a 2 um gap the
ring, reset, ``scan_en`` and ``scan_mode`` pins and the ``ring_clk`` chain's
scan pair follow.  Each ``clk`` chain's ``scan_in`` and ``scan_out`` pair then
stands further south, at the height of the strip of flops that its chain
sweeps.  Pins use every other M4 track and both partition tracks of each M6
group.  In run P4's floorplan the functional pins span y 100.568 to 67.744 um,
the ring, reset and mode pins end at y 63.008 um, the ``ring_clk`` chain's
pair comes next, and the pairs of chains 0 to 3 end at y 61.856, 60.768,
38.592 and 13.856 um.

Placing the partition
---------------------

Place the copies as the plan's floorplan shows: R0 in the south-west, MY in
the south-east, MX in the north-west and R180 in the north-east, so that every
copy faces the spine.  The partition is 101.040 x 101.568 um and the top's
die 319.572 x 222.210 um, both as in release 1.3.

The partition uses M1 to M6.  Of every group of three M6 tracks (0.192 um) it
leaves the middle one, at 0.096 um plus a multiple of 0.192 um from its
lower-left corner, to the top.  Place each copy in y where its M4 pins fall on
the top's M4 tracks (0.048 um pitch) and its M6 straps and pins on the top's
M6 tracks (0.064 um pitch).  Such places repeat every 0.192 um, and the top
takes its M6 track offset from the south-west copy.  In x the top puts each
copy on its own site grid.  Keep the channel between two copies of one side at
12 um or less.

Clocks
------

============  =========  ==========================  ==========================================
Clock         Period     Pin                         Feeds
============  =========  ==========================  ==========================================
``clk``       0.909 ns   south edge, spine centre    top registers, top SRAMs and the four
                                                     partition ``clk`` pins
``ring_clk``  10.000 ns  west edge, west channel     the five ring nodes only
============  =========  ==========================  ==========================================

In shift mode both clocks run at 10 ns.  The two clocks are asynchronous, and
every crossing is synchronized inside the block.  Give every copy ``clk`` at
the same mirrored place and balance the top's tree against the partition's
own insertion delay, which each Liberty view of the partition gives as
minimum and maximum clock-tree arcs of its ``clk`` pin.  In release 1.1's run
C3 the clock reached the top's registers at 333.7 ps on average and the
banks' registers at 331.1 to 331.6 ps on average at SS (194.0 ps and 195.1 to
195.6 ps at FF), and the skew over both levels was 27.5 ps at SS and 20.6 ps
at FF.

Resets
------

Drive ``rst_n`` and ``ring_rst_n`` from any source.  Each enters one
synchronizer at the top, which asserts its reset at once and releases it on the
third rising edge of its clock after the input rises.  In shift mode
``scan_mode`` bypasses both synchronizers, so the tester drives the resets
straight.

======================  ==============================================================
Domain                  Behaviour
======================  ==============================================================
core (``rst_n``)        The top's units leave reset one ``clk`` cycle after the
                        synchronizer, each bank three cycles after it.  ``req_ready``
                        and ``rsp_valid`` fall as soon as ``rst_n`` falls.  Static
                        timing bounds that path at 509 ps, the ``clk`` period less
                        their 400 ps output budget, so the intersection unit sees
                        them low within one ``clk`` period.  ``ld_ready`` comes
                        from two registers, so the L1, which sees it across the core
                        within its 550 ps budget, takes a load in the same cycles as
                        the block.  It falls after the second or the third rising
                        edge of ``clk`` after ``rst_n`` falls, because the first
                        reset stage samples a synchronizer output that falls without
                        a clock and may resolve a cycle late.  From power-up it is
                        unknown until the second rising edge of ``clk``, and a load
                        accepted at either edge takes effect.  None of the
                        three rises again before the last bank has left reset.  The
                        ring keeps running.
ring (``ring_rst_n``)   All five ring nodes leave reset in one ``ring_clk`` cycle,
                        three cycles after the synchronizer.  ``ring_out`` falls to 0
                        as soon as ``ring_rst_n`` falls.  Static timing bounds that
                        path at 6 ns, the ``ring_clk`` period less its 4 ns output
                        budget.  The core keeps running.
======================  ==============================================================

The partition's ``rst_n`` and ``ring_rst_n`` are synchronized resets that the
top pipelines and times like data, so never drive them from an asynchronous
source.  What each reset does at the ports, in mid-traffic as well, is in the
interface specification (sections Resets and Where requests meet).

Scan
----

Release 1.2 splits the scan chains, so its port list is not pin-compatible with
release 1.1.  ``scan_in`` and ``scan_out`` grow from 10 to 31 bits at the top
and from 2 to 5 bits at the partition, and every chain moves to other bits.
The longest chain of release 1.1, the top's ``clk`` chain, held 9,752 flops,
which took 97.5 us a load at the 10 ns shift clock.  Release 1.2 keeps every
chain at 1,100 flops or fewer (11 us a load).  Each bit of both levels is
listed in the interface specification (section Scan).

==========================  ================  ====================
Chains                      Release 1.1 bits  Release 1.2 bits
==========================  ================  ====================
top, ``clk``                0                 0 to 9
top, ``ring_clk``           1                 10
bank b, ``clk``             2 + 2b            11 + 5b to 14 + 5b
bank b, ``ring_clk``        3 + 2b            15 + 5b
partition, ``clk``          0                 0 to 3
partition, ``ring_clk``     1                 4
==========================  ================  ====================

Bank 0 is ``u_bank0`` and takes bits 11 to 15, and bank 3 is ``u_bank3`` and
takes bits 26 to 30.  The ``ring_clk`` chains of the top are therefore bits 10,
15, 20, 25 and 30, and every other bit is a ``clk`` chain.  Patterns and tester
channels of release 1.1 must be made again for these chains.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers.  Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every port carries 4 fF, and the
``ld_`` ports 10 fF for the wire across the core.

======================================  ======  ==============  ==============
Top ports                               Mode    Input delay     Output delay
======================================  ======  ==============  ==============
``req_*``, ``rsp_*``                    func    400 ps          400 ps
``ld_*``                                func    550 ps          550 ps
``ring_in``, ``ring_out``               func    4 ns            4 ns
``scan_*`` of the ``clk`` chains        func    400 ps          400 ps
``scan_*`` of the ``ring_clk`` chains   func    4 ns            4 ns
every port                              shift   4 ns            4 ns
======================================  ======  ==============  ==============

The partition has one set of budgets for all four copies, because every port
is registered on both sides of the boundary.  They are given as SDC, one file
a mode, and as a table in the hand-off views.

======================================================  ======  ==============  ==============
Partition ports                                         Mode    Input delay     Output delay
======================================================  ======  ==============  ==============
``fl_valid``, ``fl_record``                             func    550 ps
``lk_valid``, ``lk_key``, ``lk_fill``, ``lk_slot``,     func    300 ps
``lk_vtx``, ``ms_credit``, ``rst_n``, ``scan_in[3:0]``
``lk_credit``, ``rs_*``, ``ms_valid``, ``ms_mshr``,     func                    250 ps
``ms_key``, ``ms_fill``, ``scan_out[3:0]``
``ring_*``, ``ring_rst_n``, ``scan_in[4]``,             func    4 ns            4 ns
``scan_out[4]``
every port                                              shift   4 ns            4 ns
======================================================  ======  ==============  ==============

Each ``clk`` budget is the top's longest leg to or from any copy, measured in
the flat timing at SS in run P5, with a margin, so that the top's leg and the
bank's fit in one period less the 30 ps of setup uncertainty (879 ps).  The
fill record keeps 550 ps, because it is issued from the fill server in the
north of the spine, and its leg takes up to 503 ps.  The crossbar's issue
flops and the response assembly's capture flops sit at the die centre.  The
lookups take up to 232 ps from the former and the results up to 193 ps to the
latter, and the other ports less.  The plan derives each figure (section
Constraints).

Power
-----

The partition's grid has M1 and M2 rails, M5 straps running north to south and
M6 straps running east to west.  VDD and VSS straps alternate every 1.344 um
on M5 and every 2.688 um on M6, symmetric about the partition's centre lines
with a VDD strap on each.  VDD and VSS are each one pin that holds all of their
M6 straps.

=========  =======  =======  ===================  =======================
Layer      Width    Step     First strap          Straps (VDD, VSS)
=========  =======  =======  ===================  =======================
M5         0.216    1.344    x 2.136 um, VDD      73 (37, 36)
M6         0.160    2.688    y 2.400 um, VDD      37 (19, 18)
=========  =======  =======  ===================  =======================

The first strap is counted from the partition's lower-left corner in the R0
copy.  Every M6 strap lies on a top M6 track, in every orientation.

The top's grid lands M7 straps on the partitions' M6 straps and feeds them
from a mesh on M8 and M9.  The grid reaches no die edge and has no supply
pins.  It is fed from bumps over the M9 straps.

=========  =======  ==================  ============================================
Layer      Width    Pitch (VDD, VSS)    Use
=========  =======  ==================  ============================================
M7         0.544    3.52                over the whole die, joined to every M6
                                        strap of the partitions
M8, M9     1.6      12.48               mesh, at least one M9 strap of each net
                                        under every bump pad
=========  =======  ==================  ============================================

The bumps form a checkerboard of VDD and VSS at 25 um, so each supply has a
bump every 50 um along both axes.  Each bump is a 16 um pad, and sign-off
feeds every M9 strap of the bump's net under the pad at points 2 um apart.  A
package with a coarser bump pitch must be checked again.

The specification's static drop of 3% per rail is shared as 0.5% inside the
partition and 2.5% at the top, because the two levels' drops add.  The
figures of each run are in the README's table.  Sign-off adds 4.4 mW to each
256x64 and 3.3 mW to each 128x64 on top of its Liberty power, the
specification's 4 and 3 mW at 1.0 GHz scaled to 1.1 GHz.

Clock gating
------------

Both levels gate their register sets and their SRAMs with the kit's ICGx1,
whose test enable is on ``scan_en``.  Hold ``scan_en`` high in shift, so that
every flop of a chain takes each shift clock.  In functional mode it must be
low, or every gate stays open and the power rises to about release 1.0's.

The SRAMs' gates take their ``ce``, so a deselected macro gets no clock edge
and keeps its last read word.  The fill server reads a descriptor or a
displacement word only when its macro does not already hold it, and it does
not read again a word that a load's hold catches in flight.  A memory put in
place of the SRAM models must therefore hold its read data while deselected,
that is while its clock is gated.  If it cannot, the fill server's read
skipping must be disabled, and the fill server must also read again every
word that a hold catches in flight, because disabling the skipping alone
still failed 5 of the bench's 11 runs in run V3 (Verification, section SRAM
read data).

The models that the bench and sign-off simulate are the project's own, in
``tb/macros/``, and not the kit's.  They drive X on the read data at a clock
edge with ``ce`` low, so an X that the bench shows there after a deselected
edge comes from those models, and it means that the edge passed the gate.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
routed databases of both levels, together with ``MANIFEST.csv``, which lists
every file with its level and corner and the run and commit it came from.
``make handoff-check`` reads every view of the manifest back.  Nothing below
is committed, because each view is generated.

=============  =============================================  ====================
Level          View                                           Corners or modes
=============  =============================================  ====================
``gmvc_bank``  LEF abstract
``gmvc_bank``  Liberty                                        SS, TT, FF
``gmvc_bank``  port budgets, as SDC and as a table            ``func``, ``shift``
``gmvc_bank``  GDS and netlist
``gmvc_bank``  SPEF                                           each extraction
                                                              corner
``gmvc_bank``  spare-cell list
``gmvc``       GDS with the partitions merged
``gmvc``       LEF abstract
``gmvc``       Liberty                                        SS, TT, FF
``gmvc``       netlist, with the partition's netlist beside
``gmvc``       SPEF of the top and of the partition
``gmvc``       SDC                                            ``func``, ``shift``
``gmvc``       spare-cell list, the top's own spares
=============  =============================================  ====================

Each Liberty view is written in a session that has only its own corner loaded,
from the SDC without its driving-cell lines.  A view written with several
corners loaded would carry the slow clock-to-output into the fast view and hide
hold misses at the top.  The kit has one set of extraction rules, so one
extraction serves the slow and the fast corner.

``make views-compare-release OLD_VIEWS=FOLDER`` compares the bank's abstract
and its three Liberty views in ``build/gmvc_bank/views`` with an earlier
release's, arc by arc, into
``build/gmvc_bank/reports/views_compare_release.rpt``.  Each layout writes
its tables on its own slews and loads, so a table whose index values differ
is looked up at the earlier table's index points (Test cases, section View
comparison cases).  For each corner the report gives the largest increase
and decrease of the setup and hold constraints, the clock-to-output delays,
the minimum period, the pulse width and the pin capacitance, with the pin.

Each spare-cell list is written from the level's final DEF and holds every
instance named ``spare_*``, one row each, with the columns below.  A
partition's places are relative to its own origin, so they hold for every
copy of it.  ``make handoff`` stops when a final DEF holds no spare.  Every
spare of both levels must be free at release, which ``make spare-free``
checks.  Release 1.4's clock tree stage marks the top's groups dont_touch
again before its repair, so each group keeps the one tie cell that it was
drawn with (``spare_gNNN_tie``).  In releases 1.2 and 1.3 that repair had split
779 TIELOx1 off the groups' ties, and the top's list held them as well (run
C5).

===============  ======================================================
Column           Contents
===============  ======================================================
``instance``     instance name, ``spare_gNNN_ROLE``
``cell``         the kit cell
``x_um``         lower-left corner of the placement, in um
``y_um``
``orientation``  DEF orientation (``N``, ``FS`` and so on)
===============  ======================================================

``make handoff-check`` reads each list back against the final DEF of its
level and fails unless both hold the same instances with the same cells,
places and orientations.  It also fails on an empty list, on a partition's
spare whose cell reaches outside the partition's die, and on a top spare that
overlaps the box of any partition instance, so that no top spare is placed
over a partition's own.  ``make spare-cases`` shows that check failing on
bad inputs (Verification, section Hand-off spare lists).

Every Liberty view also carries the level's power from its sign-off report,
as the cell's leakage and as an energy on each rising ``clk`` edge that makes
up the rest of the total at the period of ``clk`` (909 ps).  The figures are the
TT ones on the bench workload at that period, in the SS and FF views as well,
and they are estimates for the SRAM reason given below.

Release 1.7
-----------

Release 1.7 mends one fault at the load port and keeps everything else of
release 1.6, in both outlines.  From power-up, ``ld_ready`` could read 1 at
the first rising edge of ``clk`` while the load path was still in reset, and
the load that the L1 counted as taken was lost.  ``ld_ready`` is now gated by
the load path's reset stage, so a load accepted at any edge takes effect,
power-up included.  From the first edge of ``clk`` on, ``ld_ready`` behaves
as in release 1.6.  The ports, register map and reset values do not change, and both levels
keep their dies and every pin.  The partition is release 1.6's, and so release
1.5's, byte for byte in its netlist, SPEF, LEF abstract and GDS.

For the integration, these change:

* ``ld_ready`` is the AND of ``ld_ready_state`` and the load path's reset
  stage, with one gate between the registers and the pin.
* The top's netlist, SPEF, views and GDS are new.  Use the hand-off views of
  release 1.7, and generate the top's scan patterns again from its netlist.

Release 1.6
-----------

Release 1.6 mends four faults at the top's ports and keeps everything else
of release 1.5, in both outlines.  The ports, register map and reset values
do not change, and both levels keep their dies and every pin.  The partition
is release 1.5's byte for byte in its netlist, SPEF, LEF abstract and GDS,
because only the top's RTL changed.

For the integration, these change:

* ``ld_ready`` comes from registers.  At a core reset it falls after the
  second or third rising edge of ``clk``, and every load accepted while it is
  high takes effect (section Resets).  The L1 must not treat ``ld_ready`` as
  dropped at once by ``rst_n``.
* After each descriptor beat 2, displacement load or invalidate-all accepted
  while a fill is in the fill server, ``ld_ready`` is low for one cycle.  A
  bulk reload of the store therefore runs at up to one load in two cycles
  while misses are being served, and at one a cycle otherwise.
* A ring reset closes every node's ring input at once, so a frame in flight at
  the fall acts on no node.
* The top's netlist, SPEF, views and GDS are new.  Use the hand-off views of
  release 1.6, and generate the top's scan patterns again from its netlist.

Release 1.4
-----------

Release 1.4 is the 1.1 GHz speed grade of release 1.3.  It is built anew from
release 1.3's RTL through synthesis, placement and routing, and it is
pin-compatible with release 1.3.  The ports, register map, reset values and
cycle behaviour are release 1.3's, and both levels keep release 1.3's die and
every pin, so the partition and the top drop into a floorplan made for
release 1.3.

For the integration, these change:

* ``clk`` runs at 909 ps (0.909 ns) in place of 1.000 ns.  ``ring_clk`` and
  the shift clocks stay at 10 ns.
* The partition's ``clk`` port budgets (section Port budgets).  The fill
  record keeps 550 ps, the other inputs take 300 ps and the outputs 250 ps.
  The top's own budgets do not change.
* Every view is written again from release 1.4's layouts, and the Liberty
  views are characterized again, with each energy a cycle at 909 ps.  Use
  them in place of release 1.3's.  The hand-off views are those of the
  release run of release 1.4.
* Scan patterns must be generated again from release 1.4's netlists, because
  synthesis and repair made the netlists anew.
* The power of each level rises with the clock.  The goals on the bench
  workload are 28.6 mW a bank and 187 mW for the block, release 1.1's energy
  a cycle at 1.1 GHz.

The partition's LEF abstract is release 1.3's byte for byte.  Its Liberty
views differ from release 1.3's at every boundary arc, because the partition
was built anew (run R9).  At SS, setup at the functional inputs moved by at
most 58 ps, and the longest clock-to-output arcs grew by up to 170 ps, to
548 ps at ``rs_vertex[41]``, inside the 629 ps that the 250 ps output budget
leaves.  Time the top again with the new views.

Release 1.4 closes timing by sizing and buffering alone, and is released only
with every spare cell of both levels free (section Hand-off views).

Release 1.3
-----------

Release 1.3 makes one change to the bank's ring node, in the metal layers
alone on release 1.2's base layers.  It is pin-compatible with release 1.2.
No port, register address or reset value changes, and no other output changes
in any cycle.

Software sees the change in ``COUNT4`` of the bank nodes (nodes 1 to 4), the
parity-error count.  It reads at most 0xFFFF and stays there until
``clear_counters`` or a core reset clears it, so a reading of 0xFFFF means
65,535 or more parity errors since the last clear.  In release 1.2 the count
wrapped, and a burst of errors could read as none.  The other four counters
of each bank node and all five of the top's node still wrap (interface
specification, section Control ring).

The partition keeps release 1.2's outline and pins, and its LEF abstract is
release 1.2's byte for byte.  Its GDS, netlist and SPEF are those of the
changed layout, and its Liberty views are characterized again from that
layout, so use them in place of release 1.2's.  Against release 1.2's views,
no boundary arc or pin capacitance moves by more than 0.04 ps or 1%.  The top's own
layout, netlist, pins and outline are release 1.2's, and its GDS merges the
changed partition into all four copies.  Scan patterns must be generated again
from release 1.3's partition netlist, because the counter's logic changed.

The change takes two spare cells of the partition's group 4, its first
inverter (``spare_g004_inv_0``) and its OAI22 (``spare_g004_oai22``), which
are then no longer free for a later change.  The hand-off's spare-cell list
of the partition marks them as used.  Group 4 keeps ten free cells and every
other group all twelve.  Group 4's OAI22 was the nearest to the partition's
south-east corner, so the farthest point of the core from a free OAI22 grows
from 19.8 to 39.2 um, while every other kind keeps its reach.

Estimates
---------

The kit's SRAM models are typical-only, and 22 of them sit in the block.  The
figures and views below rest on them and are estimates:

* The power of each level (README, section Release 1.1), which rests mostly
  on the SRAMs' typical power and the specification's adders.  The saving of
  the SRAM clock gates is the model's: the kit's model draws clock-pin energy
  on every edge, and a compiled memory also draws power while deselected,
  though less than the model charges.
* The static drop at both levels.
* Every Liberty view, at SS and FF as well as TT, because the SRAM arcs
  inside it are the typical arcs with a 10% derate.

Timing at the top with the partitions' Liberty views, rather than their
netlists and SPEF, rests on those abstracts as well.  The flat timing reads
both levels' netlists and parasitics instead (in release 1.1's run C3, at
1.0 GHz, setup +27.8 ps and hold +6.5 ps).

Loading the block
-----------------

The L1 must keep the two rules of the interface specification (section
Invalidate-all): a slot that was reloaded is named again only after
invalidate-all, and a slot is overwritten only when no response that names it
is outstanding.  The block does not check either rule, and a broken rule
gives wrong geometry without an error.

Tall outline
------------

Release 1.5 delivers a second outline of the same block, ``gmvc_tall``, for a
portrait slot at most 224 um wide and 330 um tall.  Its function, ports,
clocks, modes, top port budgets and power are the base outline's.  Its
hand-off views carry the cell names ``gmvc_tall`` and ``gmvc_bank_tall``, so
a library can hold both outlines, and its own manifest lists them.

Slot and pins
~~~~~~~~~~~~~

The die is 220.914 x 321.840 um.  The four copies stand in two rows around a
band running west to east: ``u_bank0`` (R0) and ``u_bank1`` (MY) in the south
row, ``u_bank2`` (MX) and ``u_bank3`` (R180) in the north row, with a
10.128 um channel between the two copies of a row.

=====  ================================================  ======  ==================================
Side   Ports                                             Pins    Place
=====  ================================================  ======  ==================================
south  ``clk``                                           1       middle of the south channel, M5
south  ``req_*``, ``rsp_*``                              332     M7, x 95.0 to 126.0 um, centred on
                                                                 the south channel
north  ``ld_*``                                          141     M7, x 104.0 to 116.9 um, centred on
                                                                 the north channel
west   ``ring_clk``                                      1       middle of the band, M4
west   ``ring_in``, ``ring_out``, ``rst_n``,             114     M4, within 5.5 um of the band's
       ``ring_rst_n``, ``scan_*``                                middle
=====  ================================================  ======  ==================================

The south and north wires cross a partition row on M7, about 106 um, and the
port registers stand in the channels.  Route to them on M7 from the same
side.

Partition pins and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall partition's 699 pins lie on the north edge of the drawn master
(R0), in a 38.2 um field from 1 um west of the north-east corner: ``clk``,
the fill record and lookups, results and miss requests, then after a 2 um gap
the slow ports and scan pins.  M5 pins stand on every other partition track
(0.024 + 0.048k um from the master's lower-left corner) and M3 pins on every
other track of a grid at 0.012 + 0.036k um, both clear of the M5 straps.

Place each copy in x where its M5 pins fall on the top's M5 tracks (0.012 um
plus a multiple of 0.048 um), and lay the top's M3 tracks so that the copies'
M3 pins fall on them; both conditions repeat every 0.144 um.  In y the M6
rule of the base outline holds.  The tall floorplan stops on any copy pin that
is off track.

Partition budgets
~~~~~~~~~~~~~~~~~

==================================================  ============  ============
Partition ports, ``func``                           Tall outline  Base outline
==================================================  ============  ============
``fl_valid``, ``fl_record``, in                     550           550
``lk_*``, ``ms_credit``, ``rst_n``, clk scan in     300           300
``rs_*``, ``lk_credit``, clk scan out               250           250
``ms_valid``, ``ms_mshr``, ``ms_key``, ``ms_fill``  300           250
``ring_*``, ring scan pair (``ring_clk``)           4000          4000
==================================================  ============  ============

The miss requests take 50 ps more in the tall outline, because they reach
the fill server in the band's centre from the copies' north edges (241 ps
at placement, run P7).  Each other group keeps at least 44 ps over its
longest leg.  In ``shift`` every port keeps 4 ns.  Use the tall partition's
own timing views, which were written with these budgets.

M7 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

The top's M7 straps (0.544 um, VDD and VSS alternating every 1.792 um) run
over the whole core with release 1.4's pattern and land on every partition's
M6 straps.  Do not cut gaps in them over a partition: that would feed the
partition's M6 straps from one side, a drop that the partition's own
analysis can't see.  Signal wires over a partition use the M7 tracks between
the straps, about 10.8 free tracks a micron.
