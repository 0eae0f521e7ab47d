Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan.  Each finding below came with a failing case.  The
plan was fixed as the table states, and each fix has a test or run that covers
it.  A second set of cases, also found by reading, follows the first, and the
findings of each later release follow those.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup misses in the cycle in which a fill to its set writes the tag
       word, and saves a stale tag for the other way.  Its own fill then tags
       the other way's vertex with the wrong key.
     - high
     - The tag word is formed in the write cycle.  A miss register allocated
       in the cycle of a fill to its set takes the other way's tag from that
       fill's write data.  A stalled lookup is replayed from its tag read.
     - bank pipeline model; bench run ``fill_hazards``
   * - R2
     - Two neighbours walk a shared edge in opposite directions and form
       different keys for one point.
     - high
     - The request carries a direction bit for each edge.  Keys and the
       fill's endpoint order use the canonical direction.
     - bench run ``mesh``
   * - R3
     - No rule keyed on one edge end lets every triangle around a corner
       share one key.
     - medium
     - A corner has one entry for each edge that starts at it.  Its fill uses
       only the corner's own data, so all copies have identical bits.
     - bench run ``mesh``
   * - R4
     - A fill reads a descriptor while it is reloaded beat by beat, and lines
       built from the old descriptor stay valid.
     - high
     - Beats are gathered and written in one cycle.  Invalidate-all moves to
       the load port, ordered after earlier loads.  Fills in flight are
       delivered but not installed.
     - message model; bench runs ``loads`` and ``core_reset``
   * - R5
     - A parity error makes a miss that evicts the good way, and the refill
       leaves both ways matching the key.
     - high
     - A parity error clears the line at once, makes that way the victim and
       is counted once.
     - bank pipeline model; bench run ``parity``
   * - R6
     - Counters on the ring clock miss most events.  A ring read waits for an
       acknowledge from logic in reset.  A stale acknowledge completes a read
       after a ring reset.
     - medium
     - Counters run on ``clk`` and are read by snapshot over a four-phase
       handshake.  A synchronized core-in-reset flag gives a defined answer.
       After a ring reset a node waits for the acknowledge to fall.
     - bench runs ``ring`` and ``ring_reset``
   * - R7
     - The ten top SRAMs (297.6 um stacked) do not fit the planned spine.
     - high
     - A spine 108.8 um wide (108.816 um in run C1, 108.828 um in run C3) with two facing pairs of
       columns, each at most 84.096 um tall (two 256x64 and the 0.096 um gap
       that the M4 rule needs), set back 8 um from the spine walls.
     - floorplan check in CI; top layout picture
   * - R8
     - Four miss registers a bank cannot keep the fill server busy over the
       miss path, and a count that changes the register number's width
       reopens the top.
     - medium
     - The register number is 4 bits everywhere.  The count was set after
       the bank was synthesized at 8 to 16 registers: 12, nearest the
       24,000-cell estimate and above the 5 that the fill path needs.
     - synthesis run S2; bench run ``misses``
   * - R9
     - The top's own logic is estimated low.
     - medium
     - The measured count (34,082 cells in run S1, 32,343 in run C1, 31,066 in run C3)
       replaces the estimate.  The spine, whose width the SRAM columns set,
       holds the cells at 39.6% of its rows (run P3).
     - cell counts in the run records
   * - R10
     - The IR-drop split and point sources put the top over its share.
     - medium
     - 0.5% in the partition and 2.5% at the top, fed from pad-sized areas on
       M9 at 50 um or less.  The full macro power figures are added.
     - sign-off ``ir``: 0.28% in the bank and 2.00% at the top (run C1),
       after denser M7 straps at the top and M5 straps every 1.344 um in
       the bank (run I1); 0.18% and 1.37% with the clock gates (run C3)
   * - R11
     - A miss register is reused before its completion reaches the response
       assembly, which then gives the old vertex to the new waiter.
     - high
     - A register is reused only after its completion has been sent, and one
       bank's results arrive in order.
     - bank pipeline model; bench run ``misses``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After invalidate-all, a request for a key whose old fill is still in
       flight joins that miss register and receives the old triangle's
       vertex.
     - high
     - Invalidate-all closes every live miss register.  A closed register
       takes no secondary miss, so the new lookup starts its own fill.
     - both models; bench run ``loads``
   * - S2
     - A slot is reloaded while a request that names it still waits for a
       fill, and its response mixes two base triangles.
     - medium
     - The interface specification requires the L1 to overwrite a slot only
       after all responses that name it have been taken.  The bench asserts
       that its own stimulus keeps the rule.
     - bench assertion in every run

Release 1.2
-----------

These findings came from the checks and runs of release 1.2, which splits the
scan chains and adds spare cells.  Each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The top's one ``clk`` chain held 9,752 flops, so every pattern took
       9,752 shift cycles (97.5 us) while the other nine chains waited.
     - medium
     - 31 chains, four ``clk`` chains a bank and ten at the top, cut by
       placement into strips of equal count.  The port lists grow to 31 and
       5 bits.
     - floorplan checks ``chain length`` and ``chain balance``; measurement
       script; scan shift check on the routed top (runs P4, C5)
   * - V2
     - The first stitcher compared a band height in microns with coordinates
       in database units, so each strip was ordered by height alone and a
       bank chain took 26 mm of wire, with a median hop of 20 um.
     - low
     - The band height is converted to database units.  The stitcher
       reports each chain's wire from flop to flop.
     - the placement log of each level (run P4)
   * - V3
     - Neither level had a spare cell, so any logic change after tape-out
       needed new base layers.
     - medium
     - Spare groups on a grid of 20 um in the bank and 30 um at the top,
       with a scan flop on a chain in each.
     - floorplan checks ``spare groups`` to ``spare grid``; hand-off spare
       lists and their check; ECO rehearsal (run E2)
   * - V4
     - The first spare grid skipped every tile whose centre lay on a macro,
       which left the set-backs and pin channel beside the top's SRAM
       columns 94.6 um from the nearest group.
     - medium
     - Such a tile takes its free point nearest the centre, and any point
       still out of reach gets a group of its own.
     - floorplan check ``spare grid`` (run P4)
   * - V5
     - A bank 0.48 um wider than release 1.1 put a VSS strap across the tag
       SRAM's stripes at their ends, where no landing fits, and the power
       grid stage stopped.
     - low
     - Such a via is dropped and reported.
     - the power grid stage's report; sign-off's grid, lvs and drc
   * - V6
     - The fill server skips a read while its SRAM holds the word, but no
       test showed that the bench fails without the SRAM's clock gate.
     - medium
     - A sign-off fault holds every SRAM gate open.  The bench fails in all
       11 runs, and the notes now also name the fill server's second use of
       the held word, a read caught in flight by a hold.
     - sign-off ``faults`` (run V3)
   * - V7
     - The project's flat shift timing held ``scan_en`` at 1, so the timer
       passed no clock through the clock gates and timed only 5,896 of
       26,805 scan flops.
     - medium
     - ``scan_en`` is left free in shift, and a shift run fails unless it
       times every scan flop.
     - flat timing (run F2)

Release 1.3
-----------

These findings came from a review of the interface specification's section
Control ring and of the sign-off configurations of release 1.3, which changes
the bank by metal alone.  Each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A line whose stored word keeps failing parity (a stuck bit in a vertex
       SRAM) is cleared and refilled on each error, and fails again on the
       next lookup after its refill.  The refill is written 17 cycles after
       the compare, so the line fails about every 19 cycles.  One such line
       wraps the bank's 16-bit parity-error count in about 1.2 ms, and 12 of
       them, one in each miss register, in about 0.1 ms.  No snapshot can
       tell n errors from n + 65,536, so a control plane that polls every few
       milliseconds can read no errors after a burst.
     - medium
     - Counter 4 of a bank node stops at 0xFFFF until ``clear_counters`` or a
       core reset, by a metal-only change of the bank.  The other counters of
       both nodes still wrap.
     - bench run ``parity_saturate``, which fails on release 1.2's RTL
       (run V4)
   * - W2
     - The bank's ECO sign-off configuration was a hand copy of the bank's and
       kept release 1.1's scan names.  In functional mode scan pair 1 took the
       ring chain's 4 ns budget in place of 550 ps, and pairs 2 to 4 had no
       budget at all.  Runs E2 and E3 ran only the routing, frozen, equiv and
       rtl checks, so the drift never showed.
     - medium
     - Each level's port budgets, modes, macros, crossings, allowances and
       inserted cells stand in one shared part, which the level's base and
       ECO configurations both include.
     - the shared part of each level, which both ECO configurations now read
   * - W3
     - A control plane reads the wrapping counters by difference, but the
       specification gave no interval between reads.  Counter 0 of either
       node can count once a cycle and wraps in 65.5 us, so reads a few
       milliseconds apart give a difference that is off by an unknown
       multiple of 65,536.
     - low
     - The interface specification gives the interval, less than 65,536
       ``clk`` cycles between snapshots.  The counters are unchanged.
     - no test of the interval.  Bench run ``parity_saturate`` shows that
       the lookup count of a bank node still wraps.
   * - W4
     - The top's ``[frozen]`` table compared release 1.3's top layout with
       release 1.2's top DEF for base layers, netlist, pins and outline.
       The change lies inside the bank, so the top's final DEF is that file
       byte for byte, and such a comparison can show nothing.  Sign-off
       stopped it with "frozen.start is the final layout itself", and the
       top stayed open in runs C8, R6 and R7.
     - medium
     - The top's ``[frozen]`` starts from release 1.2's top netlist as the
       flow wrote it, and keeps ports, netlist, clock tree and logic.  The
       top's DEF and GDS are held to release 1.2's by checksum
       (``make eco-release-top``), which covers base layers, pins and
       outline.
     - sign-off ``frozen`` of ``gmvc_eco`` (run C9)
   * - W5
     - No bench case cleared a saturated parity-error count by core reset.
       A count that survived core reset, against the interface
       specification's section Control ring, passed every run.
     - low
     - Case ``parity_saturate`` saturates bank 1's count, asserts core reset
       alone with lookups in flight and reads the count in the first
       snapshot after the core has left reset, which must give 0.
     - bench run ``parity_saturate``, which fails on a scratch RTL whose
       count survives core reset (run V5)

Findings on release 1.4
-----------------------

These findings concern release 1.4, which builds the block anew at 909 ps,
against the 1.1 GHz grade's locked limits and the bench as release 1.3.1 left
it.  Each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Tag ``v1.3.1`` commits 1.0 ns limits and release 1.2's bench.  Beside
       release 1.4's limits its layouts would be timed at 909 ps and fail,
       and its rebuild target stops at the first failing sign-off, so it
       would build nothing.
     - high
     - The README says how to rebuild each release from its tag, and that
       each release was signed off against the limits committed at its tag.
       A clean clone of ``v1.3.1`` rebuilds both levels' final layouts to
       their recorded checksums.
     - the README's rebuild steps; run B1, a clean clone of ``v1.3.1``, in
       which release 1.2's four files equal the base checksums committed at
       that tag, release 1.3's netlists, SPEF and LEF equal its hand-off
       manifest byte for byte, and its GDS equal run C9's with the dates
       zeroed
   * - G2
     - After the fold, the ECO design files and synthesis still read steps
       that the fold removes, the start check would hold release 1.2's
       checksums, and the ECO power goals were set at 1.0 GHz.  Applying
       the bench patch again to a ``tb/`` that the lock had already patched
       fails.
     - medium
     - The patch list is empty by default, and the ECO configurations take
       the base synthesis.  The base checksums are recorded from release
       1.4's final layouts, and both ECO stages check their start against
       them.  The ECO power goals are 28.6 and 187 mW, and the period check
       covers the ECO design files and limits.
     - CI's ``--only lock,design,bench`` on both ECO configurations; the ECO
       rehearsal on release 1.4 (run E6)
   * - G3
     - The spare-cell stage can't size or buffer, so closing timing after
       routing with it would spend the spares.
     - medium
     - A repair stage after routing sizes and buffers on the extracted
       routes, with the spares dont_touch, and ``make spare-free`` finds
       every spare of both levels free.
     - ``make spare-free`` in the closing run (run C10)
   * - G4
     - The bench checks exact cycles only for hits without contention, so
       it can't show that rebuilt RTL keeps release 1.3's cycles elsewhere.
       The runs that showed ``parity_saturate`` failing on a count that
       wraps and on one that survives core reset (runs V4 and V5) were made
       once, outside sign-off.
     - medium
     - ``make rtl-freeze`` held ``rtl/`` to release 1.3's RTL through
       releases 1.4 and 1.5, and holds it to release 1.7's RTL now.  Two sign-off faults plant a
       parity-error count that wraps and one that survives core reset.
     - the RTL freeze check and the faults check of the closing run (run
       C10)
   * - G5
     - A negative routed setup slack could still be tagged and handed off
       as the 1.1 GHz grade.
     - high
     - Release 1.4 is the 1.1 GHz grade only if setup and hold are met at
       909 ps at each level and flat, and function holds.  Otherwise it is
       neither tagged nor handed off as that grade, and the README states
       the period met and that it is not signed off.
     - the closing and release runs (runs C10 and R9)

Findings on release 1.5
-----------------------

These findings concern release 1.5's tall outline, a derivative of release
1.4 for a portrait slot of 224 x 330 um, with the same netlists and the base
outline kept as released.  Each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - On M5 alone the 699 partition pins take about 86 um of the north
       edge.  Release 1.4's M3 tracks fall 0.024 um off grid under MY, and
       the partition's M5 tracks miss the top's by 0.012 to 0.018 um at
       site-grid origins.  All of it would show only at top routing.
     - high
     - M3 pins on a grid at 0.012 + 0.036k um that maps onto itself under
       MY.  Each copy's x origin is snapped so that its M5 pins meet the
       top's M5 tracks, the top's M3 tracks are laid from the west copy, and
       the floorplan stops on any copy pin that is off track.
     - ``tests/cases/copy_track_cases.py`` (the floorplan stops on three
       copies moved off the grid, in CI); the tall top's routing with no
       violations (runs P7 and C12)
   * - T2
     - Release 1.4's top closed at +35.3 ps on its port paths.  Each gains
       about 106 um of M7 across a partition row, about 36 ps at SS, with
       no top cell on the way.
     - high
     - The channels keep their rows, so the port registers and buffers stand
       in them, and the crossing falls inside the register-to-band paths.
     - the port-group table of run P7 (every group at +68.6 ps or more with
       ideal clocks), and the top and flat timing of the closing run C12 (top +11.1 ps, flat +13.0 ps)
   * - T3
     - The bank's synthesis reads the budget constraints, and the base and
       ECO configurations share the sign-off include.  New figures there
       would change the base netlist.
     - high
     - The partition is synthesized once from release 1.4's constraints.
       The tall partition's budgets stand in its own layout constraints,
       which source the base ones, and in its own sign-off include.
     - the base rebuild B2, whose netlists, SPEF, abstracts, views and GDS
       equal release 1.4's hand-off manifest, with ``eco/base.sha256``
       matching
   * - T4
     - A gap cut in the M7 straps over a partition would feed its M6 straps
       from one side, a drop that the partition's own check can't see.
     - medium
     - The tall top keeps release 1.4's M7 strap pattern over the whole
       core, and the crossing pins take the free tracks between the straps.
     - the static drop of both tall levels in the closing and release runs (bank 0.20% in R10, top 1.76% in C12)
   * - T5
     - Two different ``gmvc`` and ``gmvc_bank`` cells would meet in one chip
       library.
     - medium
     - A scripted step renames the tall hand-off's cells to ``gmvc_tall``
       and ``gmvc_bank_tall`` in the netlists, abstracts, timing views, SPEF,
       SDC and GDS.  A check holds the renamed views to the signed-off ones
       but for those names, and the renamed netlists are proved equivalent
       to the signed-off ones.
     - ``make rename-check``, ``make rename-equiv`` and ``make rename-cases``
       on the tall hand-off (run R10), whose cases leave a view unrenamed

Findings on release 1.6
-----------------------

These findings concern the top's ports at a reset and under a stream of
loads, read against the interface specification and the integration notes.
Each has a bench case that fails on the RTL before the fix (Verification,
sections Resets and Load pacing).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The ring reset reaches the nodes three ``ring_clk`` edges after its
       synchronizer, and the nodes take frames under a synchronous reset.  A
       ``CTRL`` write with ``clear_counters`` or ``inject_parity`` that enters
       during the reset, or is in flight at its fall, still acts on its node.
     - high
     - ``ring_open``, cleared without a clock, gates node 0's ring input and
       every partition's, so no frame acts on a node from the fall on.
     - bench run ``ring_reset`` (node 0 during a reset, each bank node 1 to
       3 edges after the fall, both bits)
   * - U2
     - A beat 2, displacement load or invalidate-all holds fill-read stages
       for its cycle, and ``ld_ready`` never drops, so a load in every cycle
       holds every fill for as long as the stream lasts (a miss answered
       3,022 cycles late after 3,000 loads).
     - high
     - After each such load, ``ld_ready`` is low for one cycle while a fill
       is in the fill server, so a read waits at most one cycle for each
       load.
     - bench run ``loads`` (three 300-load streams beside 40 requests, each
       answered within 100 cycles, and loads at one a cycle with no fill)
   * - U3
     - ``ld_ready`` dropped with the clear of ``ports_open``, which
       ``rst_n`` clears without a clock.  The L1 sees ``ld_ready`` through
       550 ps, so for a fall about 0.3 to 0.88 ns before an edge it counts a
       load as taken that the block dropped, and the store keeps a stale
       word.  The load captures sampled that asynchronous signal.
     - high
     - ``ld_ready`` is a register and the accept takes it alone.  It falls
       one cycle after the top's reset stage, and the load path takes a
       reset one stage later, so every load accepted while ``ld_ready`` is
       high is written.  Release 1.7 adds the gate of finding U5.
     - bench run ``core_reset`` (an L1 that sees ``ld_ready`` through 550 ps,
       six falls 50 to 880 ps before an edge, every slot read back)
   * - U4
     - The bound from ``rst_n`` into ``ports_open`` was timed on no
       functional path, because the timer does not follow the synchronizer's
       clear, and only the scan bypass leg was timed.
     - medium
     - ``req_ready`` and ``rsp_valid`` also take ``rst_n`` through one gate
       ahead of each pin, and ``ring_out`` takes ``ring_rst_n``, so each
       fall is one timed path (509 ps and 6 ns).  The bound into
       ``ports_open`` is gone.
     - sign-off timing of both outlines' tops (runs C14 and C15)

Findings on release 1.7
-----------------------

This finding concerns the load port at power-up, read against the interface
specification (sections Resets and Resets in mid-traffic).  Its bench case
fails on the RTL before the fix (Verification, section Power-up).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U5
     - At power-up ``ld_ready_state`` and the load path's reset stage take
       arbitrary values.  With the first at 1 and the second at 0, a load
       offered before the first edge of ``clk`` is accepted at that edge and
       cleared from its capture at the same edge, so the L1 counts a load
       that is never written (7 of 40 random start states on release 1.6's
       RTL).
     - high
     - ``ld_ready`` and the accept are gated by the load path's reset stage.
       From the first edge on, ``ld_ready_state`` is never set without it,
       so the gate changes nothing in operation.
     - ``make power-up`` (the bench run ``power_up`` from 40 random start
       states) and ``make power-up-cases``
