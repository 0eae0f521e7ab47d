ECO edit lists
==============

An edit list changes the wiring of the routed bank partition and nothing else.
``make eco-bank ECO_EDITS=eco/NAME.edits ECO_OUT=build/NAME`` copies the final
files of ``ECO_START`` (by default ``build/gmvc_bank``) into ``ECO_OUT/start``,
makes the edits on that copy, routes the changed nets again and writes a new
``6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef`` into ``ECO_OUT``.
The start folder itself is never written.  No cell is added, removed or moved,
so new logic must come from the spare cells (``spare_gNNN_ROLE``) that the
placement stage leaves in groups across the core.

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

For a rehearsal whose edits keep the function, give also
``-D synth=build/gmvc_bank/gmvc_bank.synth.v``, since the configuration
compares the layout with the synthesis of the patched RTL by default.

Top level
---------

The top (``gmvc``) takes the same edit lists.  ``make eco-top
TOP_ECO_EDITS=eco/NAME.edits TOP_ECO_OUT=build/NAME`` copies the final files
of ``TOP_ECO_START`` (by default ``build/gmvc``) into ``TOP_ECO_OUT/start``,
makes the edits, routes the changed nets again on M2 to M7 and writes
``6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef`` into
``TOP_ECO_OUT``.  The GDS is merged as in the top's final stage.  The
partition's layout, its LEF and its SS and FF Liberty views are taken from
``TOP_ECO_BANK`` (by default ``build/gmvc_bank``).
``make eco-top-spares TOP_ECO_OUT=build/NAME`` writes the survey, with
``TOP_ECO_MIN_SLACK`` as its threshold.  Nets that reach a partition or SRAM
pin are left out of it, because their timing is budgeted at the macro.
The procedures that both levels use stand in ``flow/common/eco_edits.tcl``.

The clock tree stage's repair split the ties of the top's spare groups.  Each
input of the AND-OR, OR-AND, XOR and NOR spares and the spare flop's ``D``
has a TIELOx1 of its own, named after its group and role with a number
(``spare_g000_ao22_2``).  The inverters, NAND gates and buffer still share the
group's tie (``spare_gNNN_tie``).  A spare is free when every input is on a
net driven by tie cells alone and its output drives nothing.  A tie cell
whose spare input is moved stays in place, because no cell may change, and
the log names what it still drives.

The checks and reports are those of the bank, in ``TOP_ECO_OUT/reports``,
except the table of touched nets, which only the bank's stage writes.
Sign-off runs with ``signoff/gmvc_eco.toml``, whose ``top`` variable names
``TOP_ECO_OUT``.  A rehearsal is held to its own start copy with
``kept=rehearsal``::

    signoff run signoff/gmvc_eco.toml -D top=build/NAME -D kept=rehearsal -D bank=build/gmvc_bank --only routing,equiv,rtl,frozen --out build/so-NAME

Release 1.3
-----------

Release 1.3 is release 1.2 with the bank node's parity-error count made to
saturate, by metal alone.  The files of this folder that make it are listed
below.  ``rtl/``, ``tb/``, the constraints and the layout flow stay as
released in 1.2, so that ``make`` rebuilds 1.2's layouts of both levels
exactly.

===========================  ===================================================
File                         Contents
===========================  ===================================================
``rtl.patch``                The RTL change, a ``SATURATE`` parameter of the ring
                             node set for counter 4 in the bank's node
``bench.patch``              The testbench change: the reference model's
                             saturating count and the case ``parity_saturate``,
                             which also clears one bank's saturated count by a
                             core reset
``parity_saturate.edits``    The edit list that makes the change on 1.2's routed
                             bank, with the derivation of each edit
``base.sha256``              Checksums of 1.2's final DEF and GDS of both levels,
                             as rebuilt here
===========================  ===================================================

``make eco-src`` applies both patches to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``, which the ECO sign-off configurations read, and
``make eco-synth`` synthesizes the patched bank into
``build/eco/synth/gmvc_bank.synth.v``.  ``make eco-release`` then checks the
base layouts against ``base.sha256`` and stops on any difference, makes the
edits on ``build/gmvc_bank`` into ``build/gmvc_bank_eco``, writes the ECO'd
bank's abstract and timing models, copies the top's final files unchanged into
``build/gmvc_eco`` with the ECO'd bank's GDS merged in, runs both ECO
sign-offs whole and repeats the project's own checks in
``build/scripts_eco``.  ``make signoff`` runs all of this after release 1.2's
own build and sign-off.

The top's own layout does not change, because the change lies inside the
bank.  Its sign-off therefore holds the top's netlist to release 1.2's top
netlist (``build/gmvc/6_final.v``), for ports, every cell and connection, the
clock tree and logic, and ``make eco-release-top`` holds the top's DEF to
release 1.2's checksum, which covers its base layers, pin shapes and outline.
A comparison of the top's DEF with itself would show nothing.

The GDS checksums are taken with the dates of the library and of each
structure set to zero, since the streamer stamps every GDS with the time of
its run.  ``make eco-base-sums`` writes the file again, and is run only when
the base release changes.

``make eco-drc-windows ECO_DRC_SEEDS="..."`` runs the DRC group once for each
seed on the ECO'd bank and lists every 10 um window that holds a wire of a
net whose wiring changed, with the runs that drew it.  It fails while a window
is left undrawn.
