Verification
============

The block is verified by a self-checking top-level testbench that was written
from the interface specification by an engineer other than the RTL's authors.
It holds a reference model of the whole block (request decode, keys, hash,
fill arithmetic, descriptor table, displacement store and a two-way LRU cache
model), checks the tag and all three vertices of every response, and checks
the ring counters where the specification fixes them.  The bank partition is
tested where it stands, in all four copies, by the same bench.

Bench runs
----------

=======================  =================================================================
Run                      What it covers
=======================  =================================================================
``workload``             loads, warm-up, a sustained stream of distinct-bank hits, isolated
                         hits in each bank, mixed misses and loads; prints the figures
``core_reset``           a displacement load offered from power-up and read back, core
                         reset alone three times in mid-traffic, a request and beat 2
                         held through each reset and taken in the first cycle of
                         ``req_ready`` and ``ld_ready``, memories kept, a partly gathered
                         descriptor dropped, loads in every cycle across six resets that
                         fall 50 to 880 ps before an edge
``ring_reset``           ring reset alone in mid-snapshot and mid-read, a read in the first
                         frame that the ring takes after the release, core traffic
                         undisturbed, ``CTRL`` writes that enter during a reset or are in
                         flight at its start, for every node
``misses``               misses under hits, both ways pending, a third key of a set beside
                         the completion of each miss register with the other way's fill
                         pending, 16 misses held in one bank, secondary misses, registers
                         reused at once, LRU order in every bank
``loads``                loads beside fills, reload and invalidate-all with fills in flight,
                         the same key right after invalidate-all (S1), invalidate-all with
                         every miss register of a bank busy and with both lines of every
                         set filled, a reloaded key in the register of the last fill record,
                         streams of loads beside misses and with no fill in the server
``parity``               parity injection through the ring, one refill, one count, lookups
                         right behind the error
``ring``                 hop count, CTRL, snapshot, all 25 counters against the bench's own
                         counts, a read during core reset
``fill_hazards``         R1: a fill in the allocation cycle of a miss to its set, back-to-back
                         fills to one set, a hit that must survive a new key, a corner at
                         t = 32 beside a fill into the other way of its set
``mesh``                 R2 and R3: neighbours of opposite winding, decimation, all triangles
                         around one vertex
``random`` (seeds 1, 2)  6,000 mixed requests each with back-pressure, invalidates and reloads
``parity_saturate``      each bank's parity-error count in turn driven past 65,535 by parity
                         injection and lookups with its miss registers busy, read as 0xFFFF
                         through the ring, cleared and read as 0, and the lookup count of the
                         same node wrapping; bank 1's saturated count cleared by a core reset
                         with lookups in flight (release 1.3)
=======================  =================================================================

``parity_saturate`` came with release 1.3's bench change, which also makes the
reference model's parity-error count stop at 0xFFFF.  Release 1.4's ``tb/``
holds both, locked as release 1.3.1 left it, and the case runs in the
sign-off bench of both levels, 12 runs at each, with the gate-level runs and
mutants.  On release 1.2's RTL the case fails with "node 1 counter 4 reads
0040, expected ffff" (run V4).  It first drove bank 0 alone, and a mutant of
bank 3's saturation survived the top's mutant run in runs C8 and R6, so it
now drives the four banks one after another.  After bank 1's comparison it
asserts core reset alone with 16 lookups in flight, and bank 1's ``COUNT4``
must read 0 in the first snapshot after the core has left reset.  A scratch
RTL whose count survives core reset fails there (run V5).  The case takes
570,483 cycles, and the twelve runs took 16.6 s together, inside sign-off's
bar of 40 s (runs V4 and V5).  Two sign-off faults now plant both bad counts
at each level (section Checks of release 1.4).

Every bench run, the power workload and the gate-level runs drive ``clk`` at
909 ps, because sign-off passes the first clock's period from the design file
to the bench as ``+period_ns``.  The bench's own default is 1.0 ns, so give
``+period_ns=0.909`` to a run started by hand.

Every run also asserts that the bench's own L1 stimulus keeps the two loading
rules of the interface specification (S2).  That assertion was seen to fail
on a deliberately bad stimulus.

Load pacing
-----------

A load that holds a fill stage (beat 2, a displacement load or invalidate-all)
takes the memory's cycle, and the fill read waits one cycle.  After each such
load the block drops ``ld_ready`` for one cycle while a fill is anywhere in the
fill server, so a stream of loads can no longer hold a fill back.  With no fill
in the server, loads go in at one a cycle.

``loads`` offers 300 loads of one kind in consecutive cycles while 40 requests
on slots 0 to 31 arrive beside them, first displacement loads to words that
those slots never read, then invalidate-all, then beat 2 of the idle slot 127.
Every request must be answered within 100 cycles, and the bench fails the case
if the stream ended before the last answer.  Alone such a miss is answered
after about 40 cycles.  Beside the streams, seeds 1 to 8 in the simulator gave
at most 67 cycles, and the bound adds half of that.  The case then sends 300
displacement loads alone and 300 beside a stream of hits, and fails if
``ld_ready`` is low in any of those cycles.

Before the pacing, two cases held fills back with beat 2 of an idle slot in
every cycle.  Both now place their requests in time instead.

* In ``misses``, A and B take both ways of a set, with B sent 12 cycles after A.
  A neighbouring triangle first makes B's two keys outside the bank resident,
  so B is answered as soon as its fill in the bank completes.  L, the third key,
  is sent at six offsets around A's completion, so that one of them reads the
  set in the cycle in which that completion leaves.  The hit behind L must be
  answered before B.
* In ``loads``, invalidate-all is accepted 8 cycles after the twelfth miss of a
  bank.  Its record needs 2 cycles to reach the banks, and a response leaves
  about 4 cycles after its fill completes, so the bench fails the case unless
  the first of the twelve is answered at least 7 cycles after invalidate-all.

In the sign-off command's bench run of these changes, the twelve runs took
11.0 s of simulation together, with ``ring_reset`` at 43,059 cycles and
``misses`` at 57,223.

Resets
------

The bench follows the reset section of the interface specification.  In every run it checks that
``req_ready`` and ``rsp_valid`` are low at each rising edge of ``clk`` at which
``rst_n`` is low, and that ``ring_out`` is 0 at each falling edge of
``ring_clk`` at which ``ring_rst_n`` is low.  ``ld_ready`` falls at the
second rising edge of ``clk`` after ``rst_n`` falls, and the
bench checks that it changes only at rising edges of ``clk`` and that it is low
at every later edge while ``rst_n`` stays low.  Every load taken up to that
edge takes effect, so the reference model applies those loads before it clears
the gathering buffer.  After a core reset, the request offered through it, and
beat 2 offered from the third edge on, must be taken in the first cycle in
which ``req_ready`` and ``ld_ready`` are high.  After a ring reset, every frame
sent from the eighth falling edge of ``ring_clk`` after the release is checked,
and ``ring_reset`` reads ``CTRL`` with that first frame.

The bench's L1 sits across the core, as the real one does, and sees
``ld_ready`` through a transport delay of 0.605 periods (550 ps at 909 ps).  It
counts a load as taken at a rising edge at which ``ld_valid`` and that delayed
view are high.  ``core_reset`` ends with six resets whose fall comes 50, 150,
300, 500, 700 and 880 ps before a rising edge, scaled to the bench's period.
The L1 offers a new load in every cycle and withdraws each one that it sees
refused.  Beat 2 of four slots alternates with displacement loads for four
reader slots, and the fall comes between the third and fourth load.  The L1
must count exactly two loads taken after the fall, and a level-0 fill of every
slot then shows that each load counted as taken did take effect and each one
counted as refused did not.

The ring nodes take their own reset only at the fourth ``ring_clk`` edge after
``ring_rst_n`` falls, so the top holds every node's ring input at 0 from the
fall.  ``ring_reset`` checks this with a ``CTRL`` write that would act on a
node in those three edges.  Node 0 gets ``clear_counters`` in the second and
third ring cycle of a reset under traffic, and its ``COUNT0`` must still hold
every request.  Each bank node n gets ``clear_counters`` in flight, with the
fall placed so that the frame would reach the node at the first, second or
third edge after it, and its counters must keep their counts.  The same twelve
cases are run with ``inject_parity`` while cold misses fill the node's bank
through the reset.  Every key is then looked up again and must hit, and
``CTRL`` must read 0.

Each of these checks was seen to fail once on a bad input.  A design that
clears ``ports_open`` or ``ring_open`` only on a clock edge fails the checks
of the outputs during reset, and one that releases node 0 two cycles late
fails the first frame.  A bench that holds the request or beat 2 back past
the release fails the first-cycle check.  On the RTL of commit 76e1a7c,
in which ``ld_ready`` follows ``ports_open`` and the ring inputs are not
gated, the new cases fail as the table shows.  For falls 700 and 880 ps before the edge the L1
and that block agree, so only the check of the new rule fails there.

==================================================  ====================================================
Case on the earlier RTL                             Failing line
==================================================  ====================================================
every core reset                                    ld_ready changed to 0 away from a rising edge of clk
loads across a reset 50 to 500 ps before an edge    the L1 counted 1 loads taken after rst_n fell, not 2,
                                                    then a wrong vertex of a read-back slot
loads across a reset 700 or 880 ps before an edge   the L1 counted 0 loads taken after rst_n fell, not 2
``clear_counters`` to node 0 during a reset         node 0 counter 0 reads 334, expected 400
``clear_counters`` in flight to a bank node         node 1 counter 0 reads 0, expected 14, and likewise
                                                    for every node and edge
``inject_parity`` in flight to a bank node          node 1 counter 1 reads 69, expected 80, with the
                                                    missing hits counted as parity errors
load streams beside misses                          displacement loads in every cycle: 16 of 40 requests
                                                    answered after more than 100 cycles, tag 558 after
                                                    299
==================================================  ====================================================

The other new checks were seen to fail on scratch copies.  A fill server that
drops ``ld_ready`` after every such load, fill or not, fails the streams with
no fill in the server.  Miss registers that still report a way as pending in
the cycle of their own completion fail the third-key case of ``misses`` at
offsets 4 to 7, with the hit answered 2 cycles after B.  A register that takes
a secondary miss after invalidate-all has closed it fails the closed-register
case of ``loads``.  Invalidate-all sent 14 cycles after the twelfth miss, and
300-load streams cut to 60, fail the bench's own timing checks of those cases.

Power-up
--------

The runs ``core_reset`` and ``power_up`` offer a displacement load of pair 300
from time 0, before the first rising edge of ``clk``.  The clocks are idle at
power-up, so the bench's L1 takes its view of ``ld_ready`` at once rather
than through its 550 ps delay.  It counts the load as taken at the first edge
at which it sees ``ld_ready`` high, and once both resets are released it
loads a reader slot whose level-0 triangle samples word 600 at all three
corners.  A request for that triangle must return the loaded word.

The simulator starts every register at 0 or unknown, so in the sign-off
runs ``ld_ready`` is low at the first edge, and the load is taken after the
release.  ``make power-up`` runs ``power_up`` instead from 40 start states of
the top drawn at random (seeds 1 to 40), without the RTL's assertions, which
judge the first edge before a reset has acted.  Every start must pass, and at
least one must take the load at the first edge, or the sweep fails.  The
sign-off command's gate-level runs start the twelve runs from three random
states and from all ones, so ``core_reset`` also offers the load from those
four states on the top's synthesized and final netlists.

On the RTL of commit b061d96 all 40 starts pass, and 9 take the load at the
first edge.  On release 1.6's RTL (commit 5cf92cf), 16 take it at the first
edge and 7 of those fail with a wrong vertex of the reader slot, because the
load path was in reset at that edge.  ``make power-up-cases`` runs the sweep on
that RTL and on a missing simulator, and expects it to fail on both.

Bank assertions
---------------

The bank's RTL carries three assertions, which every run checks in all four
copies of the partition.

========================  ====================  ==============================================
Assertion                 Module                Property
========================  ====================  ==============================================
``a_stall_waits``         ``gmvc_bank_lookup``  after a stall the lookup waits at least one
                                                cycle, which covers the stale queue flag
``a_one_way``             ``gmvc_bank_lookup``  a key at compare is never valid in both ways
``a_completion_alone``    ``gmvc_bank_result``  a completion never meets a lookup at compare
========================  ====================  ==============================================

Each module qualifies its assertions with a flag of its own, ``reset_seen``,
which is set at the first rising edge of ``clk`` at which its ``rst_n`` is
low.  The assertions are off until then and whenever ``rst_n`` is not 1, so
they check only a partition that has seen its reset asserted and released.
The flag and the assertions stand under ```ifndef SYNTHESIS``, and the flag is
declared with the value 0 because the gate-level runs fill every other
variable at random.  Without the flag, those runs fail in their first cycles,
before the pipelined reset reaches the banks.  With it, the gate-level runs
pass at both levels, 22 of 22 each, from three random starts and from all
ones.  The partitions that those runs take from RTL (all four at the top, and
the three beside ``u_bank0`` at the bank level) check the assertions there.

``make assertions`` shows each assertion failing on a bad input.  It runs
``tb/gmvc_bank_assert_tb.sv``, a small bench of the lookup pipeline and the
result port alone, once for each case below, and fails unless every case ends
as the table says.  The log of each case is in ``build/assertions/``.  To run
one case by hand, give the simulator the files that ``ASSERT_FILES`` in
``flow/assertions.mk`` lists and ``+case=NAME``.

========================  ===========================================  ========================
Case                      Inputs                                       Expected end
========================  ===========================================  ========================
``clean``                 a stall that waits, a key in one way, a      pass, no assertion fails
                          compare and then a completion, and a
                          completion beside a compare before any
                          reset and during a reset
``stall_wake``            a completion in the cycle of a stall         ``a_stall_waits`` alone
``both_ways``             one key installed in both ways, then looked  ``a_one_way`` alone
                          up
``completion_compare``    a completion beside a compare after a reset  ``a_completion_alone``
                                                                       alone
========================  ===========================================  ========================

The target itself was seen to fail twice: with ``a_one_way`` made always
true, ``both_ways`` ended without a failure, and with ``reset_seen`` left out
of the result port's qualification, ``clean`` failed on the completion before
the first reset.

Floorplan, scan and spare checks
--------------------------------

``make bank-check`` and ``make top-check`` hold each placed level to its
floorplan and to the scan and spare targets of release 1.2.  Both read the
level's flow settings, and a setting that they need and do not find stops
them.  Each chain is traced in the placed DEF from ``scan_in[i]`` through
buffers and inverters to every flop's ``SI`` and on from its ``QN``, until it
reaches ``scan_out[i]``.  The clock of each flop is traced from its ``CLK``
pin back through clock gates, buffers and inverters to a port.  The checks
below are shared by both levels.

=================  ===========================================================
Check              Target
=================  ===========================================================
``chain N``        the chain runs from ``scan_in[N]`` to ``scan_out[N]`` with
                   no hop that inverts
``chain length``   at most 1,100 flops in every chain, spare flops included
``chain balance``  the chains of one clock differ by at most 2% of the longest
``chain clocks``   every flop on a chain is clocked from that chain's clock
``chain ends``     no chain ends on a synchronizer's first stage
``chains``         every scan flop of the level is on exactly one chain
``spare groups``   every group ``spare_gNNN_*`` holds each role of the
                   settings once, with its master, and at least one group
                   exists
``spare ties``     every spare gate input and the spare flop's ``D`` are on
                   the output net of the group's own tie cell
``spare outputs``  no spare gate output is connected
``spare flops``    the spare flop's ``CLK`` and ``SE`` come from ``clk`` and
                   ``scan_en`` through buffers alone, and it is on a chain
``spare grid``     every point of the standard-cell area, sampled every 2 um,
                   lies within half the diagonal of a ``spare_pitch`` square
                   plus 2 um of a group centre
``spare share``    reported only: the groups, and the spare cells' share of
                   the level's cells and cell area
=================  ===========================================================

The standard-cell area is the bank's core, and the top's spine and its two
channels between the partitions, less every macro with its halo and every hard
placement blockage.  A group centre is the middle of the box around the
group's cells, and the 2 um allow for the legalizer moving a group off its
grid point.  Taps, fillers and macros do not count as cells in the share.

``make floorplan-faults`` shows each of these checks failing.  It runs both
levels' checks on their placed layouts, then on a bad copy of the layout for
each check and on two bad copies of the settings (Test cases, section Bad
layouts for the floorplan checks).  Each bad copy must fail exactly the checks
that it was made for.  A check that already fails on the clean layout cannot
be shown this way, and the target then fails.

The first placed layouts of release 1.2 met every chain and spare target of
both levels but the spare grid, whose farthest point lay 16.41 um from a group
centre in the bank (limit 16.14 um) and 94.59 um in the top (limit 23.21 um),
because the top's groups stop south of the SRAM columns.  The other ten bad
layouts and both bad settings failed as expected at both levels.  The grid
fault was shown on the bank's layout with ``spare_pitch`` raised to 21.0 um
in a copy of the settings.  The spare sites were then moved off the macros
within their tiles, with extra sites where no tile reached, and run P4's
placed layouts met the spare grid too (13.99 um in the bank, 19.77 um in the
top), so ``make floorplan-faults`` showed all 12 bad inputs of each level
failing as expected.

SRAM read data
--------------

The bench, and every simulation that the sign-off command runs, takes both
SRAMs from the project's own models in ``tb/macros/``, not from the kit.  At a
rising clock edge a model reads the addressed word when ``ce`` is high, and it
drives X on its read data when ``ce`` is low.  In the design no such edge
arrives, because each wrapper gates the macro's clock with ``ce``, so the read
data keeps the last word read.  An X that the bench sees on a memory's read
data after a deselected clock edge therefore comes from the project's model,
and it means that a deselected edge has reached the macro.

The fill server relies on the held word twice.  It skips a descriptor or
displacement read while the macro still holds the word, and it does not issue
again a read that a load's hold catches in flight.  The sign-off command's
``faults`` check plants ``tests/faults/sram_gate_open.patch``, which holds the
enable of every SRAM clock gate high, and requires the bench to fail.  In run
V3 every one of the top's 11 runs stopped after 20 errors, and the check took
88 s.  The runs of the same bench with narrower changes, also part of V3,
show which reliance fails:

=======================================================  ===========
Change to the RTL                                        Runs passed
=======================================================  ===========
the fill server's descriptor gates held open             0 of 11
the fill server's displacement gates held open           0 of 11
every bank's lookup SRAM gates held open                 11 of 11
read skipping off, every gate as designed                11 of 11
read skipping off, every SRAM gate held open             6 of 11
read skipping off, descriptor gates held open            6 of 11
as above, and the in-flight slot read again in a hold    11 of 11
=======================================================  ===========

The bank does not rely on the held word.  Turning the read skipping off is
not enough by itself: the runs that mix loads with fills (``workload``,
``core_reset``, ``loads`` and both ``random`` runs) still fail on reads that a
hold caught in flight.  A memory put in place of the model, in simulation or
on silicon, must therefore hold its read data while deselected, that is while
its clock is gated.  Otherwise the fill server must stop skipping reads and
must also read again every word that a hold catches in flight.

Hand-off spare lists
--------------------

``make spare-cases`` runs the spare-cell list check of ``make handoff-check``
on two small hand-made layouts in ``tests/cases/``, a partition with seven
spares and a top with four spares between two partition instances.  It writes
both lists from their DEF files, checks that both pass, and then fails unless
each bad input below fails with its own message.  The logs are in
``build/spare-cases/``.

==================  ==============================================================
Case                Bad input
==================  ==============================================================
``moved``           one spare's x moved by 0.054 um in the partition's list
``turned``          one spare's orientation changed from ``FS`` to ``N``
``cell``            one spare's cell changed from NAND2x1 to NOR2x1
``dropped``         one spare left out of the list
``empty``           a list with its header and no spare
``no_spares``       a top layout whose spares were renamed, so no list is written
``outside_die``     a partition spare moved so that its cell crosses the die edge
``over_partition``  a top spare moved onto the first partition instance
==================  ==============================================================

On release 1.2's layouts, after the release run R5, the check passed on both
lists: 325 spares in the bank, and 1,312 at the top, where 779 are the tie
cells that repair split off the groups.  All lie inside their die, and the
top's are clear of the four partitions.  Since release 1.4 the top's clock
tree stage marks the groups dont_touch again before its repair, so each group
keeps its one tie cell (Integration notes, section Hand-off views).

Checks of release 1.4
---------------------

Release 1.4 is rebuilt from RTL at a new period, so it adds checks that hold
the rebuild to release 1.3 where it must stay equal, and to the one source of
the period.  ``make closing-checks`` runs the first four after the whole
build, with the scan, flat timing, measurement and reset checks.  CI runs the
RTL freeze, the period check, the outline check of the placed bank
(``make outline-check-bank-placed``) and the cases of each check.  Every
check's cases plant bad inputs and require it to fail on each (Test cases).

===================  ========================  ==============================================  ===========================
Check                Target                    Holds                                           Cases (Test cases)
===================  ========================  ==============================================  ===========================
RTL freeze           ``make rtl-freeze``       every file of ``rtl/`` to release 1.7's RTL     RTL freeze cases
core clock period    ``make period-check``     every statement of ``clk``'s period to          Core clock period cases
                                               ``constraints/core_clock.tcl``
outline and pins     ``make outline-check``    the die box and every pin shape of both final   Outline check cases
                                               layouts to release 1.3's
free spares          ``make spare-free``       every spare of both final layouts free          Free spare cases
parity-count faults  sign-off ``faults``       the bench fails on a count that wraps and on    the faults themselves
                                               one that survives core reset
===================  ========================  ==============================================  ===========================

RTL freeze
~~~~~~~~~~

``signoff/rtl_1.7.sha256`` holds a checksum for each file of release 1.7's
RTL.  ``scripts/rtl_sums.py`` writes it from git (``make rtl-freeze-sums``),
from ``rtl/`` of commit b061d96.  ``make rtl-freeze`` fails on a changed,
missing or extra file in ``rtl/``, an include file too, and on a list that is
missing, empty or holds a line that it can't read.  An RTL change therefore
fails the check until it has its reason and, where the function is meant to
stay, its equivalence proof, and the list has been written again
(Guardant-MVC design plan, section RTL freeze).

Parity-count faults
~~~~~~~~~~~~~~~~~~~

Both levels' sign-off configurations carry two ``[[fault]]`` entries.  The
``faults`` check plants each and requires the bench to fail on it.  ``tests/faults/parity_count_wraps.patch`` makes the bank node's
parity-error count wrap from 0xFFFF to zero, and
``tests/faults/parity_count_survives_core_reset.patch`` leaves the count
through a core reset, so that only ``clear_counters`` clears it.  The bench
fails on each in ``parity_saturate`` alone.  At the bank level the lines are:

=============================================  ==============================================================
Fault                                          Bench line
=============================================  ==============================================================
``parity_count_wraps.patch``                   node 1 counter 4 reads 0040, expected ffff
``parity_count_survives_core_reset.patch``     bank 1 COUNT4 reads ffff in the first snapshot after a core
                                               reset, expected 0000
=============================================  ==============================================================

Core clock period
~~~~~~~~~~~~~~~~~

``make period-check`` reads the period from ``constraints/core_clock.tcl``
and compares with it the period of ``clk`` in the four design files
(``period_ns`` and ``target_ns``), in the four locked limits, in the four SDC
files and in the hand-off's Liberty power script, which takes the period from
the same file for the clock pin's energy a cycle.  The SDC files are read
twice in ``tclsh``, the second time with the period moved by 7 ps, so that
every bound of one core period must move with it.  A bound of one period of
another clock of the mode (``ring_clk`` in ``func``, the shift clocks) must
equal that clock's period in the limits and stay.  The check also fails on any number in the flow's own files
whose value is the period in ps, ns, us or s, a copy typed in.  ``make
period-write`` writes the period into the design files.  Every stage's
content stamp counts the period file in, so a new period redoes every stage.

Outline and pins
~~~~~~~~~~~~~~~~

``flow/outline_1.3.txt`` lists the die box and every pin shape of release
1.3's final layouts of both levels (run C9).  ``scripts/outline_list.py``
wrote it, and ``make outline-check`` compares both levels' final DEFs with it
and reports each level before it fails.  A pin that is moved, drawn on
another layer, missing, extra, of another direction or placement status, or a
die that differs, fails the check.  The bank's pins are placed by its own
floorplan, so the check holds them to an independent source.  The top's pins
are placed from this list, and its floorplan stops on any pin that differs,
so for the top the check holds the flow to the list, not to an independent
source.

Free spares
~~~~~~~~~~~

Release 1.4 closes timing by the repair stage after routing, which sizes and
buffers, and never by the spare cells.  ``make spare-free`` runs the spare
usage report with ``--all-free`` on both final DEFs and fails when either
level has a used spare, or none at all.  It runs before release, so that
every spare of both levels is left for changes after release.

Release 1.3 by metal alone
--------------------------

Release 1.3 changed the bank's RTL and the bench through two patches, which
``make eco-src`` applied to a copy of ``rtl/`` and ``tb/`` in the build
folder.  The RTL patch made counter 4 of the bank's ring node stop at 0xFFFF,
and the bench patch changed the reference model to match and added
``parity_saturate``.  ``rtl/`` and ``tb/`` stayed at release 1.2, so that the
flow rebuilt release 1.2's layouts of both levels exactly, and ``make
eco-base-check`` compared the rebuilt final DEF and GDS of both levels with
the checksums recorded for release 1.2, with the GDS dates zeroed.  Two
separate builds of release 1.2 (runs C5 and E5) gave the same checksums, and
every later stage of release 1.3 started only after this comparison had
passed.  Release 1.4 folds both changes into ``rtl/`` and ``tb/``.  The
patches, the edit list and release 1.3's ECO release flow stay at tag
``v1.3.1``, and the ECO path of release 1.4 starts from its own layouts (ECO
edit lists, section Base checksums).

The ECO stage made the change from an edit list with spare cells, on a copy
of the rebuilt bank, and ``make eco-synth`` synthesized the patched bank for
comparison.  Two sign-off configurations judged the result, each with locked
limits of its own that hold the same bars as its level's.  The bank's ECO
sign-off configuration (``gmvc_bank_eco``) judged the changed bank, and the
top's (``gmvc_eco``) judged release 1.2's top with that bank in place of the
old one.  Both take their port budgets, modes, macros, crossings, allowances
and inserted cells from the shared part of their level, which the base
configuration reads too.  The bench, coverage, mutants and gate-level runs of
both used the patched RTL and bench.

=============  ==============================================  ==============================================
Check          Changed bank (``gmvc_bank_eco``)                Top with it (``gmvc_eco``)
=============  ==============================================  ==============================================
``equiv``      routed netlist against the synthesis of the     routed netlist against release 1.2's synthesis
               patched RTL                                     of the top
``rtl``        routed netlist against the patched RTL          the top's routed netlist against the patched
                                                               RTL
``frozen``     base layers against the rebuilt release 1.2     base layers, netlist, pins and outline against
               bank that the change started from               release 1.2's top
``levels``     \-                                              the changed bank passed its own whole run, on
                                                               the GDS and RTL that the top reads
``goals``      power at most 26.0 mW, hit latency of bank 0    power of the block at most 170 mW, hit latency
               at most 8 cycles, at least 1000 distinct-bank   of each bank at most 8 cycles, at least 1000
               triangles per kcycle                            distinct-bank triangles per kcycle
=============  ==============================================  ==============================================

The top read the changed bank's LEF abstract, Liberty views and GDS.

In the closing run C9 both configurations ran their whole sign-off on the
layouts of release 1.3 and passed, and the release run R8 ran them again with
the release bars on the same layouts and commit.  The figures are C9's, and
R8 gave the same:

======================================  ===================  ===================  ===============
Figure                                  ``gmvc_bank_eco``    ``gmvc_eco``         Bar
======================================  ===================  ===================  ===============
bench runs, patched bench               12 of 12 pass        12 of 12 pass        all
gate-level runs, synthesized and        24 of 24 pass        24 of 24 pass        all
routed netlists
line coverage                           100% (373 of 373)    100% (862 of 862)    90%
branch coverage                         100% (194 of 194)    99.7% (390 of 391)   90%
mutants (all / control)                 30 of 30 / 19 of 20  30 of 30 / 20 of 20  26 / 14
hit latency, each bank                  7 cycles             7 cycles             at most 8
distinct-bank throughput                1000 per kcycle      1000 per kcycle      at least 1000
equiv, rtl                              pass                 pass                 pass
frozen                                  pass, 0 cells        pass, 0 changes in   pass
                                        added, removed,      ports, netlist,
                                        resized or moved,    clock tree, logic
                                        6 nets rerouted
verdict                                 SIGNOFF PASS         SIGNOFF PASS         PASS
======================================  ===================  ===================  ===============

The longest run is ``parity_saturate``, 570,483 cycles; it passes at gate
level too, on the synthesized and the routed netlist of each configuration.
In C8 and R6, when the case drove bank 0 alone, the top's draw left mutant 3
alive: bit 68 of ``u_bank3.u_ring.u_node.counter`` stuck at 0 in the
saturation term ``&counter[index]``, so bank 3's count would wrap.  The case
now drives every bank in turn, and since R7 ``parity_saturate`` catches it.
The bank's survivor is release 1.2's (the result unit's ``rs_kind`` enable).

In release 1.3 the top's frozen check compared the top's routed netlist with
release 1.2's top netlist as the flow wrote it, for ports, every cell and
connection, the clock tree and logic.  The top's DEF was release 1.2's file
byte for byte, since the change lay inside the bank, so ``make
eco-release-top`` held it to release 1.2's recorded checksum, which covers
base layers, pin shapes and outline.  Up to run R7 the frozen table compared
that DEF with itself, which the sign-off command refused (design review,
finding W4).  Since release 1.4 the top's ECO configuration holds the base
layers of an ECO'd top to its own start copy, as the bank's does.

Results
-------

The figures below are from the sign-off command's checks on the locked bench
in the release run R9 of release 1.4, on the layouts of the closing run C10:
bench, coverage and mutants at both levels, the gate-level runs on each
level's synthesized and routed netlists, and the project's faults.  The bench
is release 1.3.1's, with ``parity_saturate`` in both levels' runs, and every
run takes ``clk`` at 909 ps.

======================================  ===================  ===============
Figure                                  Result               Bar
======================================  ===================  ===============
bench runs, both levels                 12 of 12 pass        all
hit latency, each bank                  7 cycles             at most 8
distinct-bank throughput                1000 per kcycle      at least 1000
line coverage, top / bank               100% / 100%          90%
branch coverage, top / bank             99.7% / 100%         90%
mutants, top (all / control)            30 of 30 / 20 of 20  26 / 14
mutants, bank (all / control)           30 of 30 / 19 of 20  26 / 14
gate-level runs, bank / top             24 of 24 / 24 of 24  all
faults caught, bank / top               2 of 2 / 3 of 3      all
======================================  ===================  ===============

The only branch that no run reaches is the scan-mode arm of the reset
synchronizer, which only shift mode uses.  It is not excluded.

Known weaknesses
----------------

* One mutant survives at the top and one in the bank.  In run C5 the
  sign-off command set the top's second one of release 1.1 (number 12) aside
  by its rule, without proof, and drew another, which was caught.  The bank's
  survivor, like that one, holds the load enable of the result port
  (``rtl/gmvc_bank_result.sv``) at 1, so that ``rs_kind``, ``rs_slot``,
  ``rs_vtx``, ``rs_mshr`` and ``rs_vertex`` load in every cycle.  The extra
  loads come only when no lookup is at compare and no completion is due, and
  ``rs_valid`` is low in the cycle after each of them.  In every cycle with
  ``rs_valid`` high the fields hold what they hold without the mutant.  The
  specification gives the fields a meaning only with ``rs_valid``, and the
  top's result capture reads them only then, so no port of the top shows the
  change.
* The top's survivor (number 7) lets a bank's ring node copy its held counts
  into its ``COUNT`` registers whenever the synchronized acknowledge is high,
  not only while its snapshot request is raised
  (``rtl/gmvc_ring_node.sv``).  The held counts change only at the start of a
  handshake, and no snapshot can start while the acknowledge is high, so after
  a normal snapshot the copy writes the same values again.  After a snapshot
  that a core reset cut short, the node shows the counts that the core side
  copied in place of zeros, and the specification allows either.  A ring reset
  holds the node for at least three ``ring_clk`` cycles, and the synchronized
  acknowledge falls within two cycles after the request does, so no copy lands
  after a ring reset.
* The third-key case in ``misses`` is timed against the present fill
  pipeline (``SECOND_LEAD`` 12, ``FILLER_LEAD`` 13, offsets 4 to 9).  The hit
  behind L was answered at least 8 cycles before B in every bank, and a stuck
  pending flag moves it to 2 cycles after B.  If the pipeline changes, the
  offsets that catch that flag (4 to 7) could drift out of the window without
  any check failing.  ``misses`` now takes 57,223 cycles.
* The closed-register case in ``loads`` also rests on timing.  Its own check
  fails when invalidate-all comes too late, but not when it comes before the
  twelfth miss has taken its register.
* ``ld_ready`` falls at the second rising edge after ``rst_n`` falls in the
  RTL.  In silicon the reset pipeline's first stage may resolve late, so
  ``ld_ready`` may fall one edge later, as the interface specification allows.
  The bench checks the edge of the RTL only.
* The power-up sweep draws 40 start states, and the sign-off command's
  gate-level runs four, so not every combination of the top's reset-stage
  registers is drawn on each netlist.  The fix rests on the argument of
  finding U5 (Design review) for the states not drawn.
* The sweep leaves out the RTL's assertions.  From an arbitrary start state
  the flag ``reset_seen`` that arms the bank's assertions can start at 1, and
  they then fire at the first edge of ``clk``, before the bank's reset has
  acted (16 of the 40 starts with them left in, all at the first edge).
* The read of ``CTRL`` after the ``inject_parity`` cases of ``ring_reset`` was
  not seen to fail, because on the earlier RTL the node's own reset clears
  ``CTRL`` after the write, and only the parity errors show it.
* The draw over all modules in the top's mutant run leaves one survivor,
  and which one depends on a proof bounded by time.  Mutant 12 holds bank
  3's ``cmp_valid`` at 1 in the load enable of its result fields
  (``rtl/gmvc_bank_result.sv``), the bank's own survivor above seen from the
  top.  Runs C14 and R12 proved that it changes no output and drew
  mutant 31 in its place, which loses the reset of the fill server's
  ``ms_credit`` (``rtl/gmvc_fill_server.sv``) and survived.  The extra credit
  reaches the bank's ``miss_credit`` register one cycle before the bank's own
  reset sets its credit count to 4 again, so no port shows it, but that proof
  did not finish either.  In runs C16 and C17 the proof of mutant 12 did not
  finish, and mutant 12 survived.
* Release 1.1's clock gates and fewer SRAM reads left the survivors as they
  were.  The mutants are drawn in the RTL, so the gates that synthesis inserts
  are not mutated.  A register gate held open changes power, not function.
  An SRAM gate held open does change function, and the sign-off fault of
  section SRAM read data shows the bench failing on it.
* Release 1.3's case ``parity_saturate`` drives one bank's count at a time,
  and after each bank it compares every counter of every node with the model.
  It clears a saturated count by core reset in bank 1 alone, and by
  ``clear_counters`` in every bank.  Of the sign-off draws that were read, only the top's put a mutant
  in the new saturation logic (mutant 3), so two more were made by hand in a
  scratch copy (run V4), and a third, bank 3's term alone, checked the case
  after it was widened to every bank.
* The scan shift simulation (``make scan-sim-bank``, ``scan-sim-top``) is the
  project's own check of the chains, and the four-state reset check
  (``tools/xcheck.sh``) checks that no control output is unknown after reset.
  Neither is part of the sign-off command.
* The bench checks exact cycles only for hits without contention, so a change
  that moves a register could pass it and still change a cycle elsewhere.
  ``rtl/`` is therefore held to release 1.7's RTL, and a change that is
  meant to keep the function needs an equivalence proof (section Checks of
  release 1.4).
* For the top, the outline check reads the same list that the floorplan
  placed the pins from.  It shows that the flow kept the list, not that the
  list is right, and the list rests on release 1.3's final layouts of run C9.
