ECO edit lists
==============

The ECO stages take release 1.5's layouts and run at commit 76e1a7c (tag
``v1.5``), where their make files stand in ``flow/``.  The layouts of the
current RTL are not a start that they take, so their make files are kept in
``eco/make/`` outside the build, and CI does not run them.  Check out that
commit to run them as this page describes.

An edit list changes the wiring of the routed bank partition and nothing else.
``make eco-bank ECO_EDITS=eco/NAME.edits ECO_OUT=build/NAME`` copies the final
files of ``ECO_START`` (by default ``build/gmvc_bank``) into ``ECO_OUT/start``,
makes the edits on that copy, routes the changed nets again and writes a new
``6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef`` into ``ECO_OUT``.
The start folder itself is never written.  No cell is added, removed or moved,
so new logic must come from the spare cells (``spare_gNNN_ROLE``) that the
placement stage leaves in groups across the core.

The start must be the released layout.  Before it copies anything, the stage
takes the lines of the start folder from ``ECO_START_SUMS`` (by default
``eco/base.sha256``) and checks the start's final DEF and GDS against them.
It stops on any difference, and on a start folder that the list does not
name, so for another start give a list of your own.  The checksums are the
base outline's, so the ECO stages serve the base outline; the tall outline's
layouts are not a start that they take.

``make eco-bank-spares ECO_OUT=build/NAME`` lists each spare group with its
free inverters and up to five nets beside it (8 um or less from the group)
that have at least ``ECO_MIN_SLACK`` ps of setup slack at the slow corner
(100 by default) and positive hold slack at the fast one, in
``ECO_OUT/reports/eco_spares.rpt``.

Format
------

One edit a line.  ``#`` starts a comment.  Names are written as the routed
database spells them, escapes included, and words are split at white space.

=================================================  ==========================================
Edit                                               Effect
=================================================  ==========================================
``insert_inverter_pair NET SPARE_A SPARE_B``       NET's driver feeds SPARE_A, SPARE_A feeds
                                                      SPARE_B, and SPARE_B drives every load of
                                                      NET
``insert_inverter_pair NET SPARE_A SPARE_B I/P``   as above, for the one load pin ``I/P``
``connect INST PIN NET``                           moves the pin from its net onto NET
``disconnect INST PIN``                            leaves the pin on no net
``net NAME``                                       creates an empty net
``reroute NET``                                    routes NET again although its pins stay
=================================================  ==========================================

An inverter pair takes two spare inverters whose inputs are still on their tie
cell and whose outputs drive nothing.  The new nets are named after the
inverter that drives them (``SPARE_A_y``, ``SPARE_B_y``).  A net that reaches
a port, or that is not a plain signal net, is refused.  Every instance that an
edit touches loses its dont_touch mark.

The stage removes the wires of every net whose pins changed, among them the
spares' tie nets, and routes them again in an incremental global route and a
detailed route.  If the detailed route stops on nets that no edit touched
(a pin without an access point), add a ``reroute`` line for each of them and
run the stage again.

Checks and reports
------------------

The stage stops with an error on a wrong name, a spare in use, any router
violation left, or any cell whose master, place or orientation differs from
the start.  ``ECO_OUT/reports/eco_nets.rpt`` gives, for every edit line, the
worst setup slack at the slow corner and hold slack at the fast corner through
its pins before and after the edit.  The "before" figures come from the
start's SPEF, or from ``ECO_SPEF`` if given; the "after" figures come from the
extraction of the edited layout.  ``eco_start_summary.txt`` and
``eco_summary.txt`` hold the design's figures before and after, in the flow's
form.

Sign-off of an ECO runs with ``signoff/gmvc_bank_eco.toml``, whose ``eco``
variable names ``ECO_OUT``, and whose ``[frozen]`` table holds the base layers
to the start copy::

    signoff run signoff/gmvc_bank_eco.toml -D eco=build/NAME --only routing,equiv,rtl,frozen --out build/so-NAME

The configuration compares the layout with the base level's synthesis
(``build/gmvc_bank/gmvc_bank.synth.v``) by default, which is right for edits
that keep the function.  For a change of function, see section Functional
changes.

Top level
---------

The top (``gmvc``) takes the same edit lists.  ``make eco-top
TOP_ECO_EDITS=eco/NAME.edits TOP_ECO_OUT=build/NAME`` copies the final files
of ``TOP_ECO_START`` (by default ``build/gmvc``) into ``TOP_ECO_OUT/start``,
makes the edits, routes the changed nets again on M2 to M7 and writes
``6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef`` into
``TOP_ECO_OUT``.  The GDS is streamed and merged by the same procedure as in
the top's final stage.  The start is checked against ``TOP_ECO_START_SUMS``
(by default ``eco/base.sha256``) as at the bank.  The partition's layout, its
LEF and its SS and FF Liberty views are taken from ``TOP_ECO_BANK`` (by
default ``build/gmvc_bank``).
``make eco-top-spares TOP_ECO_OUT=build/NAME`` writes the survey, with
``TOP_ECO_MIN_SLACK`` as its threshold.  Nets that reach a partition or SRAM
pin are left out of it, because their timing is budgeted at the macro.
The procedures that both levels use stand in ``flow/common/eco_edits.tcl``.

Each spare group of the top keeps its one tie cell (``spare_gNNN_tie``),
because the clock tree stage marks the groups dont_touch again before its
repair.  In releases 1.2 and 1.3 that repair split the ties, and each input
of the AND-OR, OR-AND, XOR and NOR spares and the spare flop's ``D`` had a
TIELOx1 of its own (``spare_g000_ao22_2``).  The stage takes either form.  A
spare is free when every input is on a net driven by tie cells alone and its
output drives nothing.  A tie cell whose spare input is moved stays in place,
because no cell may change, and the log names what it still drives.

The checks and reports are those of the bank, in ``TOP_ECO_OUT/reports``,
except the table of touched nets, which only the bank's stage writes.
Sign-off runs with ``signoff/gmvc_eco.toml``, whose ``[frozen]`` table holds
the base layers to the start copy, as the bank's does::

    signoff run signoff/gmvc_eco.toml -D top=build/NAME --only routing,equiv,rtl,frozen --out build/so-NAME

=================  ==========================================  ==============================================
Variable           Default                                     Meaning
=================  ==========================================  ==============================================
``top``            ``build/eco_top``                           the top's ECO folder, ``TOP_ECO_OUT``
``bank``           ``build/gmvc_bank``                         the bank whose views and GDS the checks read
``bank_report``    ``build/signoff/gmvc_bank/report.json``     that bank's own sign-off report
``synth``          ``build/gmvc/gmvc.synth.v``                 the netlist that the edits must match
=================  ==========================================  ==============================================

The defaults take the released bank.  For a top around an ECO'd bank, name
that bank's folder and its sign-off report instead.

Views of an ECO'd bank
----------------------

These targets read the bank's ECO folder (``ECO_BANK_DIR``, by default
``build/gmvc_bank_eco``) as it stands and never build it.

===========================  ==========================================================
Target                       Result
===========================  ==========================================================
``make eco-views``           the abstract and the SS, TT and FF timing models of the
                             ECO'd bank, each corner in a session of its own, in
                             ``ECO_BANK_DIR/views``
``make eco-spare-usage``     the spare usage of the ECO'd bank against the base, and
                             of the base, in ``reports/spare_usage.rpt`` of each folder
``make eco-views-compare``   the ECO'd bank's abstract and timing models against the
                             base's, in ``ECO_BANK_DIR/reports/views_compare.rpt``
===========================  ==========================================================

Rehearsal
---------

``make eco-rehearsal`` runs both levels' stages on copies of the released
layouts, with ``rehearsal.edits`` on the bank into ``build/gmvc_bank_eco`` and
``top_rehearsal.edits`` on the top into ``build/eco_top``.  Each list puts
four inverter pairs, each from its own spare group, on nets with about 700 ps
of setup slack or more, so the function is kept.  The top's rehearsal takes the
released bank's views and GDS.  ``make eco-rehearsal-signoff`` then judges
both with the ECO configurations, one check at a time (``frozen``,
``equiv``, ``rtl``, ``timing`` and ``drc``, or those in
``ECO_REHEARSAL_CHECKS``), each into a folder of its own under
``build/signoff-rehearsal/``.

Functional changes
------------------

The ECO configurations read their RTL and bench from a copy of ``rtl/`` and
``tb/`` in ``build/eco/src``, which ``make eco-src`` writes with the patches
that ``ECO_PATCHES`` lists applied.  The list is empty by default, so the copy
equals ``rtl/`` and ``tb/`` and the ECO configurations judge the released
RTL.  For a change of function, list its patches in ``ECO_PATCHES``,
synthesize the patched bank with ``make eco-synth`` into
``build/eco/synth/gmvc_bank.synth.v``, and give the bank's sign-off
``-D synth=build/eco/synth/gmvc_bank.synth.v``.

The ECO configurations take the power goals of the 1.1 GHz grade, 28.6 mW
for the bank and 187 mW for the block, and the period check covers their
design files and limits.

Base checksums
--------------

``base.sha256`` holds the checksums of the final DEF and GDS of both levels
of the release that an ECO starts from.  ``make eco-base-sums`` writes it from
the final layouts just built, once for each release, and it is recorded from
release 1.4's final layouts.  ``make eco-base-check`` compares the layouts in
the build folder with it.  The GDS checksums are taken with the dates of the
library and of each structure set to zero, since the streamer stamps every
GDS with the time of its run.

Release 1.3's patches (``rtl.patch`` and ``bench.patch``), its edit list
(``parity_saturate.edits``), release 1.2's checksums and release 1.3's ECO
release flow stay at tag ``v1.3.1``.  Release 1.4 has the saturating count in
``rtl/`` and ``tb/`` themselves.
