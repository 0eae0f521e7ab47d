E3: ECO rehearsal on the release candidate's bank
=================================================

Run E2 tried the ECO stage on a development layout of the bank.  This run
repeated the rehearsal on a scratch copy of the routed bank that run C5 signs
off, so that the spare cells of the layout to be released are shown to be
reachable by metal alone.  The rehearsal layout is not released.

The start was ``build/gmvc_bank`` of commit b0e230a, built from the same
inputs as C5's bank.  Its ``6_final.def`` has the same SHA-256 as C5's
(d88f9cf926de824c), and so does its synthesized netlist.  The stage copied
the final files into ``build/eco_rehearsal/start`` and wrote only below
``build/eco_rehearsal``.

Commands
--------

::

    make eco-bank-spares ECO_OUT=build/eco_survey THREADS=3
    make eco-bank ECO_EDITS=eco/rehearsal.edits ECO_OUT=build/eco_rehearsal THREADS=3
    signoff run signoff/gmvc_bank_eco.toml --only routing --out build/so-eco-routing -j 2
    signoff run signoff/gmvc_bank_eco.toml --only frozen --out build/so-eco-frozen -j 2
    signoff run signoff/gmvc_bank_eco.toml --only equiv --out build/so-eco-equiv -j 2
    signoff run signoff/gmvc_bank_eco.toml --only rtl --out build/so-eco-rtl -j 2

The net names of an edit list belong to one build, so ``eco/rehearsal.edits``
was written again from this layout's survey: four nets of more than 700 ps of
setup slack at the slow corner, each beside its own group.

Edits
-----

Each edit puts a group's two spare inverters in series into one net, which
leaves the function as it was.

====  =====  ================================  ==========================  ==============================
Line  Group  Net and driver                    Spares placed at (um)       Load
====  =====  ================================  ==========================  ==============================
6     5      ``_11033_`` from ``_28077_/Y``    (19.87, 30.51),             ``_28078_/B3``
                                               (20.03, 30.51)
9     8      ``_08127_`` from ``_25171_/Y``    (68.85, 30.78),             ``_25172_/A2``
                                               (68.69, 31.05)
12    12     ``_12187_`` from ``_29231_/Y``    (49.03, 50.76),             ``_29235_/A3``
                                               (49.09, 51.03)
15    22     ``_14180_`` from ``_31068_/Y``    (48.76, 90.45),             D of ``u_decoder.g_axis[1]``
                                               (48.92, 90.45)              ``.base_s2[17]``
====  =====  ================================  ==========================  ==============================

The stage removed the wires of 16 nets (the four edited nets, the eight new
inverter outputs and the four tie nets) and routed them again.  Detailed
routing took 1 s and left no violation, also with the fill in place.  No
pin lacked access, so no ``reroute`` line was needed.  The whole stage took
22 s.

Timing
------

Slack through the moved load pins, before the edit from the flow's SPEF and
after it from the extraction of the edited layout:

====  =====================  =====================
Line  Setup at SS (ps)       Hold at FF (ps)
      before / after         before / after
====  =====================  =====================
6     763.8 / 728.9          52.9 / 66.2
9     784.7 / 735.4          49.9 / 67.7
12    768.3 / 738.4          54.8 / 65.4
15    766.0 / 724.5          35.3 / 49.9
====  =====================  =====================

The partition's own figures in the flow's form did not move: setup +33.9 ps at
SS, hold +8.6 ps at FF, 23,244 cells, 479 SLVT.

Sign-off
--------

::

    PASS  routing      6 of 6 items passed, 180 s
    PASS  frozen       1 of 1 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  rtl          7 of 7 items passed, 249 s

``[frozen]`` held the base layers to the start copy: 0 cells added, removed,
resized or moved, and 16 nets rerouted.  Routing gave 157,470 um of wire.
Equiv and rtl compared with ``scan_en`` at 0 and left the scan outputs out.
In rtl, 202 of 13,123 compare points rest on 20,000 random cycles, not a
proof, as on the unedited bank.  The other sign-off checks (timing, drc, lvs
and the rest) were not run on this layout.  The console lines are in
``excerpts/E3_eco_log.txt`` and ``excerpts/E3_signoff.txt``.
