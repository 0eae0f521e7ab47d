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
``core_reset``           core reset alone three times in mid-traffic, a request and beat 2
                         held through each reset and taken in the first cycle of
                         ``req_ready`` and ``ld_ready``, memories kept, a partly gathered
                         descriptor dropped
``ring_reset``           ring reset alone in mid-snapshot and mid-read, a read in the first
                         frame that the ring takes after the release, core traffic undisturbed
``misses``               misses under hits, both ways pending, a third key of a set beside
                         the completion of each miss register with the other way's fill
                         held, 16 misses held in one bank, secondary misses, registers
                         reused at once, LRU order in every bank
``loads``                loads beside fills, reload and invalidate-all with fills in flight,
                         the same key right after invalidate-all (S1), invalidate-all with
                         every miss register of a bank busy and with both lines of every
                         set filled, a reloaded key in the register of the last fill record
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

Two cases, in ``misses`` and ``loads``, hold fills back with beat 2 of an
idle slot's descriptor in every cycle.  The interface specification gives such
a load the table's cycle ahead of any fill read, so a fill whose miss is looked
up after the run has started cannot complete before the run ends.  In
``misses`` the bench fails the case if the run has a gap, or if the fill that
must complete inside the run did not, because the case would then check
nothing.  Its third key is sent at six offsets around each completion, so that
one of them reads the set in the cycle in which the completion leaves.

Resets
------

The bench follows the reset section of the interface specification.  In every
run it checks that ``req_ready``, ``ld_ready`` and ``rsp_valid`` are low at
each rising edge of ``clk`` at which ``rst_n`` is low, and that ``ring_out`` is
0 at each falling edge of ``ring_clk`` at which ``ring_rst_n`` is low.  After a
core reset, the request and the load that were offered through it must be
taken in the first cycle in which ``req_ready`` and ``ld_ready`` are high.
After a ring reset, every frame sent from the eighth falling edge of
``ring_clk`` after the release is checked, and ``ring_reset`` reads ``CTRL``
with that first frame.

Each of these checks was seen to fail once on a bad input.  A design that
clears ``ports_open`` or ``ring_open`` only on a clock edge fails the checks
of the outputs during reset, and one that releases node 0 two cycles late
fails the first frame.  A bench that holds the request or beat 2 back past
the release fails the first-cycle check.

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
RTL freeze           ``make rtl-freeze``       every file of ``rtl/`` to release 1.3's RTL     RTL freeze cases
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

``signoff/rtl_1.3.sha256`` holds a checksum for each file of release 1.3's
RTL.  ``scripts/rtl_sums.py`` writes it from git (``make rtl-freeze-sums``),
from ``rtl/`` of commit 7c87400 with that commit's ``eco/rtl.patch`` applied.
``make rtl-freeze`` fails on a changed, missing or extra file in ``rtl/``, an
include file too, and on a list that is missing, empty or holds a line that
it can't read.  An RTL change therefore fails the check until its
equivalence to release 1.3's RTL has been proved and the list written again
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
* The held-fill case in ``misses`` is timed against the present fill
  pipeline (``HOLD_START`` 12, ``FILLER_LEAD`` 13, offsets 4 to 9).  If that
  pipeline changes, the bench's own checks fail when the hold has a gap or
  the fill does not complete inside it, but the offsets that catch a stuck
  pending flag (5 to 7) could drift out of the window without any check
  failing.  The case lengthened ``misses`` from 16,603 to 65,623 cycles.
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
  Release 1.4 therefore holds ``rtl/`` to release 1.3's RTL and asks an
  equivalence proof of any change (section Checks of release 1.4).
* For the top, the outline check reads the same list that the floorplan
  placed the pins from.  It shows that the flow kept the list, not that the
  list is right, and the list rests on release 1.3's final layouts of run C9.
