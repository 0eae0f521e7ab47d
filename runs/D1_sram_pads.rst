D1: M4.W.3 on the SRAM via pads
===============================

The top's first whole sign-off (T1) reported 130 markers of M4.W.3, "M4
vertical width may not be an even integer multiple of its minimum width".
The rule flags the end edges of an M4 piece shorter than 0.481 um whose
height is 48, 96, ... 480 nm.  Each M4-M5 via pad over an SRAM supply stripe
fills only its crossing, 0.216 um by the stripe's 0.096 um.  The kit's SRAMs
have no layout, so at the top the deck reads each pad without its stripe.
In the bank's own run the SRAMs are drawn as their pins, which hid the
problem, so the ``tool:`` row that stood for it did not hold.

The kit's deck (its M3 to V9 sections, unchanged, in a run-time copy outside
the repository) on the bank's GDS alone reproduced it with 1,980 markers,
330 a supply net a SRAM.  ``scripts/check_sram_markers.py`` placed every one
inside an SRAM supply pin of the kit's LEF; the script was seen to fail on
a marker moved 0.2 um off a stripe and on unreadable inputs.  No via or
strap setting of the grid generator changes the pad.  It always fills the
crossing (``-max_rows``, ``-cut_pitch``, ``-fixed_vias`` and ``-split_cuts``
were tried), an M5 strap can be at most 0.480 um wide (M5.W.2), and M4
straps of the stripe's width are refused.  Each pad now sits on an M4
landing 0.504 um long and as tall as its stripe, which is legal on its own
(``flow/common/sram_landings.tcl``, used by both levels).

::

    markers: 1980 of 1980 inside a supply pin, 0 outside      (bank, before)
    markers: 0 markers of M4.W.3 in bank.lyrdb                 (bank, after)

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
M4.W.3, deck on the bank alone                 1,980       0
M4.W.3, deck's M4 rules on the merged top      8           0
M4.W.3, sign-off drc of the top (T1, C1)       130         0
Sign-off drc, lvs, grid, routing of the bank   pass        pass
=============================================  ==========  ==========

The merged-top figures come from the deck's M4 section alone over the whole
die, before and after the landings (the sign-off command samples 152 of 759
windows).  The landings raise the counts of M4.S.3 and M4.S.4, which stock
blocks also break and which sign-off does not judge.  The deck's layers
below M3 were not run on the bank alone, though the bank's sign-off drc
passed.
