P6: first builds of the 1.1 GHz grade to GDS
=============================================

Run P6 took release 1.3's RTL through every stage at the 909 ps ``clk``,
first at the bank and then at the top against the routed bank's views, in
the development tree with 8 threads.  It found three faults of the flow that
the placed trial P5 could not show, and settled the top's placement repair.
Each step below was a rebuild from the stage that changed.  Figures are at
SS for setup and FF for hold, from the flow's own stage summaries.

Bank
----

The bank met at every stage with the held core and the new partition
budgets.  Global routing cost 39 ps and left three ends at -4.9 ps, which
the route stage's repair mended.

==============  =========  ========  ======
Stage           Setup      Hold      SLVT
==============  =========  ========  ======
placement       +18.0      \-        3.4%
clock tree      +34.0      +10.0     3.4%
global route    -4.9       +4.2      3.4%
repaired        +24.4      +10.9     3.4%
final           +30.4      +8.8      3.4%
==============  =========  ========  ======

The held core of 366 rows of 1,832 sites took the new netlist at 53.11%
at synthesis, 53.50% with the spare groups.

Top pins
--------

The first top build came out with release 1.3's die, but its pins did not
match.  The outline check against release 1.3's list found 879 differences
in 447 of the 589 pins: the floorplan placed every pin but the two clocks
with the pin placer, which follows the netlist, and a new synthesis gives
new nets.  The floorplan now places each pin from that list, layer, box and
status, through the database, and stops on any pin that differs from it.
The first try used the pin command with each pin's centre, which rounded a
half-nanometre centre and put ``ld_addr[1]`` 1 nm past the die edge, so the
floorplan stopped as it should.

Top placement repair
--------------------

Release 1.3 repaired the top's placement with every cell free to 80 ps.
With the tree stage repairing to 20 ps again, a margin of 60 ps covers what
release 1.3's worst path lost from placement to the tree (56 ps).  Two ways
of spending it were built to GDS with the held pins:

=========================  ====================  ====================
Stage                      Failing paths alone   Every cell free
=========================  ====================  ====================
placement, ideal clocks    -18.0 ps, 3.9% SLVT   +88.7 ps, 8.1% SLVT
tree, before its repair    -50.0                 +53.9
tree, after its repair     -41.7                 +41.3
global route               -41.4                 +33.7
routes, repaired           -20.6                 +34.7
repair after routing       -4.6 to +1.7          not needed
final                      +1.7 / +12.8, 3.1%    +38.6 / +10.6, 6.5%
=========================  ====================  ====================

Repair of the failing paths alone never reached its margin.  The paths that
stayed short are port paths, whose budgets are absolute: ``req_data`` into
the intake's request register, ``ld_op`` and ``ld_addr`` into the fill
server, ``ports_open`` to ``ld_ready``, the reset into ``ports_open`` and the
scan ports of the banks.  Only the repair stage after routing brought that
top over zero, by 1.7 ps.  The top therefore repairs every cell again, at
60 ps, and placed at 8.1% SLVT against 8.2% at 80 ps in run P5.

Spare ties
----------

Release 1.3's top clock tree stage gave 779 spare inputs a tie cell of
their own (RSZ-9912).  The stage reads the placed DEF, and a DEF carries no
dont_touch, so its repair saw free tie nets.  The stage now marks the spare
groups dont_touch again before any repair.  Its log then reads, as the
bank's did all along::

    [WARNING RSZ-9918] 41 constant output(s), such as spare_g000_tie/L, hold too many pins or too much wire and were left so.

and no RSZ-9912 line.

Repair after routing
--------------------

The new repair stage first extracted the routed top and timed it with both
corners already loaded.  It read hold at FF as -33.7 ps over 188 ends, where
the finish stage, which writes the SPEF and reads it back, read +6.2 ps on an
equal layout: in-memory extraction had annotated the slow corner alone.  The
stage repaired 1,160 cells for nothing.  It now extracts before the corners
are made and reads the written SPEF, and reads the same figures as the finish
stage on every layout since.

Not run
-------

No sign-off ran in P6.  The clean build that followed (the closing run's
trial) gave the figures of the released layouts.
