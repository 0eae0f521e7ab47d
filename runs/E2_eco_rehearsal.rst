E2: ECO rehearsal on the routed bank
====================================

The bank partition of release 1.2 carries spare groups of 13 cells each
(``spare_gNNN_ROLE``), so that a late fix can be made in the metal layers
alone.  This run, on a development layout with 19 groups, rehearsed such a fix with the ECO stage (``make eco-bank``)
on a scratch copy of that routed bank, and judged the result
with the sign-off checks that an ECO must pass.  The rehearsal layout is not
released.

The start was the routed bank with its spare groups and its synthesized
netlist, copied into ``build/gmvc_bank`` (23,363 cells, 547 SLVT).  The stage
copied its final files into ``build/eco_rehearsal/start`` and wrote only
below ``build/eco_rehearsal``.  The files in ``build/gmvc_bank`` kept their
checksums.

Commands
--------

::

    make eco-bank-spares ECO_OUT=build/eco_spares
    make eco-bank ECO_EDITS=eco/rehearsal.edits ECO_OUT=build/eco_rehearsal
    signoff validate signoff/gmvc_bank_eco.toml
    signoff run signoff/gmvc_bank_eco.toml --only routing --out build/so-eco-routing -j 2
    signoff run signoff/gmvc_bank_eco.toml --only frozen --out build/so-eco-frozen -j 2
    signoff run signoff/gmvc_bank_eco.toml --only equiv --out build/so-eco-equiv -j 2
    signoff run signoff/gmvc_bank_eco.toml --only rtl --out build/so-eco-rtl -j 2

The survey listed every group's two free inverters and the nets beside it with
at least 100 ps of setup slack at the slow corner.  Four nets in the clk
domain were chosen from four groups, each with over 770 ps of setup slack.

Edits
-----

Each edit puts a group's two spare inverters in series into one net, which
leaves the function as it was.

====  =======  ============================================  ==========================  =================================================
Line  Group    Net and driver                                Spares (placed at, um)      Loads moved
====  =======  ============================================  ==========================  =================================================
6     3        ``_11365_`` from ``_28409_/Y``                inv_0 (29.1, 31.3),         ``_28412_/A3`` (the only load)
                                                             inv_1 (29.0, 30.8)
9     7        ``_12187_`` from ``_29231_/Y``                inv_0 (48.8, 51.3),         ``_29235_/A3`` (the only load)
                                                             inv_1 (48.9, 51.3)
12    16       ``_14174_`` from ``_31062_/Y``                inv_0 (48.87, 90.45),       D of ``u_decoder.g_axis[1].base_s2[11]``
                                                             inv_1 (49.03, 90.45)        (the only load)
15    12       ``_03031_`` from ``u_lookup.queue_fill[0]     inv_0 (68.6, 70.7),         ``hold2996/A``, one of three loads
               [40]`` (QN)                                   inv_1 (68.7, 70.7)
====  =======  ============================================  ==========================  =================================================

The stage cleared the dont_touch mark of the eight inverters, took their inputs
off the groups' tie nets, connected them, and removed the wires of 16 nets:
the four edited nets, the eight new nets (``spare_gNNN_inv_0_y``,
``spare_gNNN_inv_1_y``) and the four tie nets.  The incremental global route
and the detailed route took 1 s; the router had one violation after its first
pass and none after the second.  It also shifted one via stack of the
clock net ``clknet_leaf_112_clk`` by 48 nm next to group 12, so sign-off
counted 17 rerouted nets.  DRT-1231 did not occur, so the ``reroute`` edit was
needed only in the dry run below.  The whole stage took 15 s.

Timing
------

Slack through the moved load pins, from the flow's SPEF before the edit and
from the extraction of the edited layout after it (``eco_nets.rpt``):

====  =====================  =====================
Line  Setup at SS (ps)       Hold at FF (ps)
      before / after         before / after
====  =====================  =====================
6     782.9 / 739.4          49.9 / 65.5
9     774.6 / 738.8          51.4 / 64.1
12    783.8 / 730.9          36.3 / 55.3
15    786.4 / 732.0          22.4 / 42.1
====  =====================  =====================

Each pair cost 36 to 54 ps of setup and gave 13 to 20 ps of hold.  The
partition's figures in the flow's form:

===================  ===============  ===============
Figure               Start            After the ECO
===================  ===============  ===============
setup SS, WNS        -3289.2 ps       -3289.2 ps
setup FF, WNS        -3148.9 ps       -3148.9 ps
hold SS, WNS         +23.8 ps         +23.8 ps
hold FF, WNS         +6.4 ps          +6.3 ps
cells                23,363           23,363
===================  ===============  ===============

The two failing setup ends are the same at the start and after the ECO:
``scan_in[1]`` into ``lookup_fill[17]`` and a path into ``scan_out[1]``.  The
functional SDC of this branch still times ``scan_in[1]`` and ``scan_out[1]``
on ``ring_clk`` with 4 ns budgets, as release 1.1 did, while in release 1.2
chain 1 holds clk flops.  The edits did not cause them, and the SDC for five
chains is not part of this work.

Sign-off
--------

``signoff/gmvc_bank_eco.toml`` includes the bank's limits, copies the bank's
tables, points ``def`` and ``gds`` at ``build/eco_rehearsal``, keeps the
bank's synthesized netlist as ``synth``, and holds the base layers to the
start copy's DEF under ``[frozen]``.  ``signoff validate`` accepted it.

::

    PASS  routing      6 of 6 items passed, 165 s
    PASS  frozen       1 of 1 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  rtl          7 of 7 items passed, 241 s

Each run ended with ``SIGNOFF PARTIAL``, as ``--only`` gives.  Routing gave
157,770 um of signal wire; frozen gave 0 cells added, removed, resized or
moved, and 17 nets rerouted.  Equiv and rtl compared with ``scan_en`` at 0 and
left the scan outputs out.  In rtl, 202 of 13,117 compare points rest on
random cycles, not a proof.  The full console output is in
``excerpts/E2_signoff.txt``, and the stage's own lines in
``excerpts/E2_eco_log.txt``.

Note that rtl ran against this branch's RTL, whose scan ports are release
1.1's two chains, while the layout has five.  The scan ports are listed under
``[[inserted]]``, so they were not compared, and the functional RTL is the
same in both releases.

Checks seen to fail
-------------------

- ``frozen`` on a copy of the ECO's DEF with one filler changed from
  ``FILLERxp5_ASAP7_75t_R`` to ``_L`` failed: ``fail base_layers: 2 changes``
  (``-D eco=build/frozen_bad``).
- The stage's own comparison of masters, places and orientations stopped a
  scratch copy of the script that moved one filler by a site after detailed
  routing: ``eco: 1 cells differ from the start``.  The copy was deleted.
- In the dry run below, edit lists with a cell that is no free spare, a spare
  used twice, an unknown instance and the clock net each stopped the stage
  before anything was written.
- ``make eco-bank`` with ``ECO_OUT=build/gmvc_bank`` or without ``ECO_EDITS``
  refused to start.

Dry run on release 1.1
----------------------

Before the release 1.2 layout was available, the stage was developed on a copy
of the routed bank of release 1.1, which has no spares.  A throwaway script,
not kept, put three stand-in groups of one TIELOx1 and two INVx1 each in place
of DECAPx1 fill and routed their tie nets.  The stage then made a whole-net
pair, a one-load pair, a pair built with ``net`` and ``connect`` lines, and a
``reroute`` of a net that no edit touched, with no router violation and every
cell in place.

Not run
-------

Only the four checks above were run on the rehearsal layout.  Timing, drc,
lvs and the other layout checks were not run, and the timing above is the
flow's, from its own extraction.  The spare flop and the multi-input spares
were not used.
