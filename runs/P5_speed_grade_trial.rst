P5: placed timing trial of a 1.1 GHz grade
===========================================

Release 1.3's RTL was synthesized and placed at both levels with a 909 ps
``clk``, the period of a 1.1 GHz grade, and timed at each level and over both
levels flat with placement parasitics.  A baseline of the same RTL was built
the same way with the 1000 ps ``clk``, so that each 1.1 GHz figure stands
beside a 1.0 GHz figure that differs in the period alone.  Both builds used
scratch clones of commit 8a9f7b5 with ``eco/rtl.patch`` and
``eco/bench.patch`` applied as ``make eco-src`` applies them.  Nothing of the
run was committed.  Every figure in this record is from run P5 unless another
run is named.

At placement both levels meet 909 ps at SS, the bank by +36.2 ps and the top
by +96.5 ps, and the SLVT share stays under 9% at each level.  The clock tree, hold repair and routing
were not run (section Not run).

Overrides
---------

The grade keeps the function, the top's outline and pins, the ring and shift
clocks, and the top's port budgets as absolute figures.  The trial therefore
changed the following, and nothing else:

===================================  ==========================================  ==============
What                                 Change                                      Builds
===================================  ==========================================  ==============
``clk`` in both functional SDCs      period 1000 to 909 ps                       909 ps
bounds of one core period            1000 to 909 ps: the crossings between       909 ps
                                     ``clk`` and ``ring_clk`` and the bounds on
                                     ``rst_n`` and ``ring_rst_n``, in the
                                     functional and the shift SDCs
``rst_n`` to ``ports_open``          300 to 209 ps (section Port budgets)        909 ps
partition ``clk`` port budgets       kept at 550 ps, the comment's remainder     909 ps
                                     420 to 329 ps (section Port budgets)
both design files                    ``clk`` period and target 1.0 to 0.909 ns   909 ps
partition core                       held at release 1.3's 366 rows of 1,832     both
                                     sites (section Outline)
===================================  ==========================================  ==============

The shift SDCs keep both clocks at 10 ns.  No setting of synthesis or of the
layout stages carries the period.  The design files' period is read only by the
sign-off, which did not run.  The sign-off limits of both levels still state
a 1.0 ns ``clk`` and 0.550 ns partition budgets, and were left alone because
they are the specification's part.

The override set is this diff against 8a9f7b5, applied after the two release
1.3 patches.  The baseline applied its two ``flow/bank`` files alone.

::

    diff --git a/constraints/gmvc.func.sdc b/constraints/gmvc.func.sdc
    --- a/constraints/gmvc.func.sdc
    +++ b/constraints/gmvc.func.sdc
    @@ -4 +4 @@
    -create_clock -name clk -period 1000 [get_ports clk]
    +create_clock -name clk -period 909 [get_ports clk]
    @@ -85 +85 @@ set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
    -set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    +set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
    @@ -89 +89 @@ set_false_path -hold -from [get_ports rst_n]
    -set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
    +set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
    @@ -92,2 +92,2 @@ set_false_path -hold -from [get_ports ring_rst_n]
    -# The ready and valid outputs drop with the clear of ports_open, which gets 300 ps of the 450 ps that ld_ready's budget leaves in one core period.
    -set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells ports_open*]
    +# The ready and valid outputs drop with the clear of ports_open, which gets 209 ps of the 359 ps that ld_ready's budget leaves in one core period.
    +set_max_delay 209 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells ports_open*]
    @@ -98 +98 @@ set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells p
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    @@ -102 +102 @@ set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    diff --git a/constraints/gmvc.shift.sdc b/constraints/gmvc.shift.sdc
    --- a/constraints/gmvc.shift.sdc
    +++ b/constraints/gmvc.shift.sdc
    @@ -72 +72 @@ set_output_delay {*}$ring -min 0 $ring_out_ports
    -set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    +set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
    @@ -76 +76 @@ set_false_path -hold -from [get_ports rst_n]
    -set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
    +set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
    @@ -83 +83 @@ set_false_path -hold -from [get_ports ring_rst_n]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    @@ -87 +87 @@ set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    diff --git a/constraints/gmvc_bank.func.sdc b/constraints/gmvc_bank.func.sdc
    --- a/constraints/gmvc_bank.func.sdc
    +++ b/constraints/gmvc_bank.func.sdc
    @@ -4 +4 @@
    -create_clock -name clk -period 1000 [get_ports clk]
    +create_clock -name clk -period 909 [get_ports clk]
    @@ -35 +35 @@ set ring [at_mean_arrival ring_clk]
    -# The top's issue flop and its leg to the farthest bank take 550 ps, leaving 420 ps for the fan-out to the pin flops.
    +# The top's issue flop and its leg to the farthest bank take 550 ps, leaving 329 ps for the fan-out to the pin flops.
    @@ -74 +74 @@ set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    @@ -78 +78 @@ set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    diff --git a/constraints/gmvc_bank.shift.sdc b/constraints/gmvc_bank.shift.sdc
    --- a/constraints/gmvc_bank.shift.sdc
    +++ b/constraints/gmvc_bank.shift.sdc
    @@ -53 +53 @@ set_output_delay {*}$ring -min 0 $ring_out_ports
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    @@ -57 +57 @@ set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    -set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    +set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    diff --git a/designs/gmvc.json b/designs/gmvc.json
    --- a/designs/gmvc.json
    +++ b/designs/gmvc.json
    @@ -26,2 +26,2 @@
    -      "period_ns": 1.0,
    -      "target_ns": 1.0
    +      "period_ns": 0.909,
    +      "target_ns": 0.909
    diff --git a/designs/gmvc_bank.json b/designs/gmvc_bank.json
    --- a/designs/gmvc_bank.json
    +++ b/designs/gmvc_bank.json
    @@ -19,2 +19,2 @@
    -      "period_ns": 1.0,
    -      "target_ns": 1.0
    +      "period_ns": 0.909,
    +      "target_ns": 0.909
    diff --git a/flow/bank/floorplan.tcl b/flow/bank/floorplan.tcl
    --- a/flow/bank/floorplan.tcl
    +++ b/flow/bank/floorplan.tcl
    @@ -80,0 +81,12 @@ for {set pass 0} {$pass < 4} {incr pass} {
    +
    +# Hold a fixed core when the settings give one
    +if {[info exists core_rows]} {
    +    set rows $core_rows
    +    set sites $core_sites
    +    set core_h [expr {$rows * $row_dbu}]
    +    set core_w [expr {$sites * $site_dbu}]
    +    set per_row [expr {1.5 + [to_um $core_w] / (2.0 * $tap_distance)}]
    +    set tap_count [expr {round($rows * $per_row) + $cut_rows}]
    +    set groups [expr {int(ceil([to_um $core_w] / $spare_pitch) * ceil([to_um $core_h] / $spare_pitch))}]
    +    set spare_area [expr {$groups * $group_area}]
    +}
    diff --git a/flow/bank/settings.tcl b/flow/bank/settings.tcl
    --- a/flow/bank/settings.tcl
    +++ b/flow/bank/settings.tcl
    @@ -36,0 +37,3 @@ set target_utilization 0.53
    +# Release 1.3's core, so that the partition keeps its outline and pins at any clock
    +set core_rows 366
    +set core_sites 1832

The commands were the flow's own make targets for synthesis, floorplan, grid
and placement of both levels (``THREADS=6``), with the top pointed at the
bank's placement views:

::

    make synth-bank bank-floorplan bank-pdn bank-place THREADS=6
    make synth-top top-floorplan top-pdn top-place THREADS=6 \
      BANK_LEF=build/gmvc_bank/place_views/gmvc_bank.lef \
      BANK_LIBS=build/gmvc_bank/place_views/gmvc_bank_ss.lib

Five scripts of the trial's own, in ``runs/P5/`` beside the override set,
did the rest.  Four run in the layout tool: the bank's views from its
placement, the timing of one level or of both levels flat at one corner a
session, a comparison with global routes, and the power of a placed level.
The fifth makes the tables.  ``runs/P5/repeat.sh`` rebuilds both trees from a
clean clone of 8a9f7b5, and a second run of it gave byte-identical placed
DEFs of both levels and the same timing summaries.  Its power step reads the
workload's activity from a closing run's sign-off folder (``C8=``, C8's by
default), and any closing run of release 1.3 serves, since they share one
layout.

Outline
-------

The bank's floorplan sizes its core from the synthesized cell area.  At
909 ps synthesis gave 15,974 logic cells and 3,038.6 um2 of cells against
15,668 and 3,004.1 um2 at 1000 ps, and the floorplan grew the partition to
101.328 x 102.336 um, which would have moved its pins and grown the top's die.
Even the 1000 ps netlist of release 1.3's RTL gave 100.944 x 101.952 um,
because release 1.3 was made as a metal change on release 1.2's layout
(101.040 x 101.568 um).  Both builds therefore hold release 1.3's core of 366
rows of 1,832 sites.  The die and all 699 pin places then equal release 1.3's, the
abstract written from the placed bank equals release 1.3's byte for byte, and
the top's die is release 1.3's 319.572 x 222.210 um.  The 909 ps netlist fills the held core to 53.06% at synthesis,
against 52.99% in the release.

Port budgets
------------

The partition's ``clk`` ports take 550 ps each way because the top's issue and
capture flops sit at the die centre, so the 550 ps cover the top's flop and
its leg to the farthest copy (the plan, section Constraints; the integration
notes, section Port budgets).  At 1000 ps that left 1000 - 550 - 30 = 420 ps
inside the bank.

The trial held the top's leg fixed at 550 ps.  The leg is a flop and a wire
across a floorplan that the grade keeps, and neither gets faster with the
clock.  The grade holds the top's own port budgets as absolute figures for
the same reason.  At 909 ps this leaves the bank 909 - 550 - 30 = 329 ps, so
the whole 91 ps falls inside the partition, and the SDC's figures stay at
550 ps.  The one bound derived from a port budget was treated the same way.
``ld_ready``'s 550 ps leave 359 ps in one core period, the 150 ps from
``ports_open`` to the pin were held, and the reset's path into ``ports_open``
gets the remaining 209 ps.

The real leg was measured in the flat timing at SS.  An input leg is the
latest arrival at the cell behind the partition pin, which is the port buffer
beside it.  An output leg is the period less 30 ps and the required time at
the pin's driver, which is what an output budget stands for.  Under the
partition's own SDC the same measures read 561 ps on inputs (550 ps and the
modelled driving cell) and 550 ps on outputs.  Longest leg over the four
copies:

==============================  ========  ========  ==================
Ports                           909 ps    1000 ps   Copy at 909 ps
==============================  ========  ========  ==================
``fl_record``, in               503.1     477.6     ``u_bank2``
``fl_valid``, in                297.7     316.0     ``u_bank0``
``lk_*``, in                    231.5     277.8     ``u_bank3``
``ms_credit``, in               169.9     212.6     ``u_bank3``
``rst_n``, in                   136.1     141.7     ``u_bank0``
``rs_*``, out                   192.7     183.9     ``u_bank2``
``ms_*``, out                   135.8     90.8      ``u_bank0``
``lk_credit``, out              85.7      81.2      ``u_bank2``
==============================  ========  ========  ==================

Only the fill record comes near its budget.  It is issued by the fill server
in the north of the spine, not at the die centre, and crosses to every copy
through about 400 ps of buffers.  The lookup ports use at most 232 ps and the
outputs at most 193 ps.  Note that a leg is what the top's repair left against
the bank's view, not the least the top could reach.

The split need not move for 1.1 GHz, since the bank's worst port path keeps
+54.8 ps inside the 329 ps (section Worst paths).  It should move by port
group for a faster grade or if routed timing asks for it.  The fill record
keeps 550 ps, and its real legs leave 58 to 88 ps of the 561 ps that the
budget gives at the port buffer, before the clock tree's skew.  The lookup
inputs, ``ms_credit``, ``rst_n`` and all outputs could take 350 ps, which
leaves the bank 529 ps on them and the top at least 118 ps over its measured
legs.

The top against the bank
------------------------

The flow's top stages read the bank's abstract and slow timing model from the
views stage, which reads the routed and extracted bank.  The top can't be
placed against a bank that is only placed, and the statement in the record of
run P3 that the top takes the bank's outline from its power-grid DEF no
longer holds.  For this trial a copy of the views stage
(``runs/P5/bank_place_views.tcl``) wrote the abstract and the SS and FF
timing models from the placed bank, each corner in a session of its own, with
ideal clocks and placement parasitics.  It stays a copy beside this record,
not an option of the flow, because the trial leaves the flow as released.  The abstract equals release 1.3's byte for byte.  The
top was placed against the SS model at both periods.

The bank model carries no insertion delay, while the released flow places the
top against a routed model that does.  At 1000 ps the top placed at +133.2 ps
with 6.9% SLVT against these views, and at +122.9 ps with 4.4% against the
routed views in closing run C8's build (read from the current development
rebuild of release 1.2, whose final layouts match C8's recorded checksums).
The flat timing links the four bank netlists instead, so its figures don't
depend on the model.

Figures
-------

Setup is at SS (0.63 V, 100 C) and hold at FF, each corner in a session of its
own, with the SDC's 5% derates, 30 ps and 8 ps uncertainty and ideal clocks.
Parasitics are the placement estimates of each level, and the flat sessions
read the bank's estimates once for each copy by its path.  The flat sessions
link the four bank netlists under the top.  Hold is before the clock tree and
its hold repair.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          Bank 909    Bank 1000   Top 909     Top 1000    Flat 909    Flat 1000
==============================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS, ``clk`` (ps)         +36.2       +35.0       +96.5       +133.2      +36.2       +35.0
setup WNS, every group (ps)     +36.2       +35.0       +85.0       +133.2      +36.2       +35.0
setup TNS (ps)                  0           0           0           0           0           0
failing ends                    0           0           0           0           0           0
ends below 0, -25, -50, -76 ps  0, 0, 0, 0  0, 0, 0, 0  0, 0, 0, 0  0, 0, 0, 0  0, 0, 0, 0  0, 0, 0, 0
ends below +25, +50, +76 ps     0, 4, 117   0, 17, 74   0, 0, 0     0, 0, 0     0, 16, 412  0, 68, 280
hold WNS at FF (ps)             +9.3        +6.2        -5.1        -5.1        -5.1        -5.1
hold TNS at FF (ps)             0           0           -180.4      -181.7      -180.4      -181.7
hold failing ends at FF         0           0           89          101         89          101
standard cells                  22,392      22,029      39,047      38,989      128,615     127,105
SLVT share                      5.7%        2.7%        8.2%        6.9%        6.5%        4.0%
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The top's worst over every group at 909 ps is the reset's path into
``ports_open`` under its new 209 ps bound.  The counts below +25, +50 and
+76 ps are the ends that a cut of that size would put below zero before any
further repair, +76 ps being the step from 1.1 to 1.2 GHz.  The flat counts
are the bank's inner ends in four copies, since the boundary paths keep more
than 268 ps.  The flat SLVT share counts the top and four banks.

The 1.0 GHz placements of C8's build gave +35.3 ps with 2.1% SLVT in the bank
and +122.9 ps with 4.4% in the top.  In that build the bank went on to
+38.0 ps after the clock tree and +33.9 ps routed, and the top to +66.8 ps
after the tree and +66.8 ps routed, with flat timing at +33.9 ps and hold at
+8.6 ps in C8 itself.  The bank's SLVT share stayed at 2.1% and the top's fell
to 3.5% as hold buffers were added.

Synthesis gave -46.7 ps in the bank and -291.1 ps in the top at 909 ps,
against -68.4 ps and -207.8 ps at 1000 ps, before placement's repair.  Scan
flops and clock gates were in place at both periods: 4,234 flops swapped for
scan twins and 220 gates in the bank, 9,869 and 224 in the top.

Worst paths
-----------

The 100 worst ``clk`` ends of each level at 909 ps fall in the groups below.
Depth counts the cells after the launching flop.  Cell, wire and setup time
are those of the group's worst path, cell time with the clock-to-output delay
of the launching flop, and in each path they add up to the period less 30 ps
of uncertainty and the slack.

=====  ====================================================================  ====  ==========  =====  ======================
Level  Start to end                                                          Ends  Worst (ps)  Depth  Cell, wire, setup (ps)
=====  ====================================================================  ====  ==========  =====  ======================
bank   ``u_decoder.disp_s1`` to ``u_decoder.g_axis.product_s2``              10    +36.2       16-20  806, 8, 29
bank   ``record`` to ``u_decoder.g_axis.direction_s1``                       18    +50.9       14-19  796, 6, 26
bank   ``u_decoder.g_axis.direction_s1`` to ``u_decoder.g_axis.product_s2``  24    +51.0       12-22  788, 9, 31
bank   ``record`` to ``u_decoder.g_axis.base_s1``                            23    +54.3       13-21  780, 4, 41
bank   ``u_mshr.ms_key`` to port ``ms_key``, 550 ps out                      5     +54.8       2      254, 20, none
bank   ``u_mshr.order_head`` to ``u_mshr.ms_fill``                           14    +68.9       14-15  743, 28, 40
top    ``u_intake.request`` to ``u_intake.head_fill``                        10    +96.5       18-22  739, 4, 40
top    ``u_collect.result_kind`` to ``u_collect.rsp_data``                   57    +98.5       19-22  689, 49, 43
top    ``u_intake.request`` to ``u_intake.head_bank``                        5     +104.5      16-23  729, 6, 40
top    ``u_bank1`` to port ``scan_out``, 400 ps out                          3     +108.8      4      314, 57, none
top    ``u_collect.result_slot`` to ``u_collect.rsp_data``                   15    +114.9      20-22  706, 27, 31
=====  ====================================================================  ====  ==========  =====  ======================

By unit, the bank's 100 ends are 35 inside the fill decoder, 41 from the fill
record register into the decoder, 14 in the miss registers and 10 on output
ports.  The top's are 74 in the response assembly (``u_collect``), 18 in the
intake, 4 on the banks' scan outputs, 2 from ``ld_op`` into the fill server,
one on ``ld_ready`` and one inside the fill server, at +121.6 ps.  The flat
worst 100 are the decoder's groups in all four copies.

Every inner path is set by logic.  The decoder's paths run through a select
inverter with 51 loads, a partial-product AO222 and a chain of full adders,
with under 10 ps of wire.  The bank's worst path, flops included, holds 9 RVT,
7 LVT and 6 SLVT cells.  The top's worst path, the intake's index walk, holds
12 LVT and 9 SLVT cells and one RVT cell, its capturing flop, so threshold
voltage has little left to give there.  The response assembly is the one group
with real wire, 27 to 49 ps, from the result registers spread over the spine
to the response register.

At 1000 ps the same units lead, at +35.0 ps in the decoder (from
``direction_s1`` to ``product_s2``), +133.2 ps in the fill server's
``sum`` to ``product`` and +133.9 ps in the intake.

Boundary paths
--------------

Worst path from a top register to a bank register (in) and back (out) in each
of the four placements, flat, at 909 ps with the 1000 ps figure in brackets:

===========  =================  ==================  ================  =================
Copy         In, setup SS (ps)  Out, setup SS (ps)  In, hold FF (ps)  Out, hold FF (ps)
===========  =================  ==================  ================  =================
``u_bank0``  +279.5 (+398.2)    +485.5 (+485.0)     +64.1 (+65.0)     +64.3 (+79.7)
``u_bank1``  +319.1 (+460.3)    +496.6 (+489.6)     +62.3 (+55.1)     +72.2 (+78.0)
``u_bank2``  +268.1 (+381.7)    +445.5 (+468.9)     +54.3 (+56.7)     +71.9 (+74.3)
``u_bank3``  +305.2 (+465.6)    +466.8 (+475.2)     +57.8 (+59.6)     +65.0 (+74.0)
===========  =================  ==================  ================  =================

At 909 ps the worst path in is the fill record in all four copies, from
``u_fill_server.fl_record`` to the bank's ``record``.  The worst path out ends
in the response assembly's ``result_vertex`` for three copies and in the fill
server's ``capture`` for ``u_bank0``.  The hold figures are with ideal clocks.

Placement estimates and global routes
-------------------------------------

Both 909 ps placements were routed globally, without a clock tree, to see
whether the placement estimates mislead on the worst paths.  Neither route
overflowed.  Over the 200 worst ``clk`` ends the slack moved by -2.1 ps on
average and -21.2 ps at most in the bank (worst +36.2 to +26.2 ps), and by
-9.8 ps on average and -28.4 ps at most in the top (``clk`` worst +96.5 to
+88.8 ps).  No end went below zero, so the flat timing stayed with placement
parasitics.

Power
-----

The power check of closing run C8 measured release 1.3 on the bench workload
at 1.0 GHz with routed parasitics (bank 24.455 mW, whole block 160.03 mW).
The 1.1 GHz figures are scaled from it and were not measured.  The bench runs
the same cycles at any clock, so each class of power was scaled by the ratio
of its power in the 909 ps and 1000 ps placements.  Those ratios come from
the placed power of both periods at TT with placement parasitics, the
workload's activity on every register, clock gate, SRAM and port taken from
C8 per cycle, and the combinational activity propagated from it.  The
propagated activity overstates the bank's combinational power five to seven
times, so only the ratios were used.

=========================  =========  ==========  ==========  ==========  ==========  ==========
Class (mW)                 Bank C8    Ratio       Bank 1.1    Top C8      Ratio       Top 1.1
=========================  =========  ==========  ==========  ==========  ==========  ==========
clock tree                 2.087      1.10        2.296       4.700       1.10        5.170
sequential                 2.997      1.098       3.289       6.817       1.097       7.479
combinational              2.935      1.210       3.551       6.119       1.110       6.793
SRAM model                 4.435      1.091       4.840       10.570      1.088       11.498
SRAM adder                 12.000     1.00        12.000      34.000      1.00        34.000
total                      24.455                 25.98       62.21                   64.94
=========================  =========  ==========  ==========  ==========  ==========  ==========

The top's column holds its own cells and SRAMs, and its C8 figures are the
block's less four banks.  The whole block comes to
64.94 + 4 x 25.98 = 168.8 mW.  The clock tree's ratio is the frequency's,
since no tree was built.  The SRAM model's ratio is the frequency's on its
dynamic part, with its 0.39 mW (bank) and 1.29 mW (top) of leakage held
(placed figures).  The
adder is the specification's 4 mW per 256x64 and 3 mW per 128x64, held as a
fixed figure.  If it scales with the clock, the bank comes to 27.18 mW and the
block to 177.0 mW.  The combinational energy per cycle grew by 10% in the
bank and 1% in the top, from the larger netlist and the SLVT cells, while the
sequential energy per cycle stayed within 0.3%.

Causes and fixes
----------------

No setup end fails at 909 ps at either level or flat.  The one failing group
is hold at FF on the write data of the descriptor SRAMs
(``u_fill_server.g_descriptor[*].u_sram.u_macro/wd_in``, 89 ends, -5.1 ps at
worst).  It fails the same at 1000 ps (101 ends, -5.1 ps), so the period is
not its cause.  The paths from the load port's registers into the SRAMs are
short, and the SRAM's hold arc carries the 10% derate of its typical-only
view, all timed here with ideal clocks.  The fix is the clock tree stage's
hold repair by sizing and buffers, which closed it at 1.0 GHz (C8, +10.4 ps
at the top).

The groups below +76 ps are those that a 1.2 GHz grade would add, and each
fix keeps every port's behaviour in every cycle:

* The fill decoder's multiplier stages (85 of the bank's 117 ends below
  +76 ps) are logic, 12 to 22 cells deep with under 10 ps of wire.  The first
  fix is threshold voltage and sizing, since the worst path holds 9 RVT
  cells and a 51-load select inverter that can be duplicated.  Beyond that,
  the fix is RTL restructuring inside the decoder's existing stages, such as
  forming the partial products in stage 1 and keeping the carry-save sum for
  stage 2, so that the fill still takes its 17 cycles.
* The miss registers' ``order_head`` to ``ms_fill`` paths (18 ends, +68.9 ps
  at worst) carry 28 ps of wire and 9 buffers, which placement and sizing can recover.
* The bank's output ports (``ms_key``, ``ms_fill``, ``rs_vertex``, 14 ends,
  +54.8 to +72.1 ps at the bank) fail only against their budget, since their real legs
  are under 193 ps.  The fix is the port budgets of section Port budgets.
* The top has no end below +76 ps at 909 ps.  At 1.2 GHz its 80 ps repair
  margin would first bind the intake's index walk, whose worst path is
  already LVT and SLVT, so that group would need RTL restructuring that keeps
  the request's 7-cycle hit latency.  The response assembly's group is the
  one where placement helps, by keeping the result registers and
  ``rsp_data`` together in the south of the spine.

Judgement
---------

1.1 GHz closes at placement by threshold voltage, sizing and placement alone,
with no RTL work, at the bank's +36.2 ps, the top's +96.5 ps and +36.2 ps
flat.  The real margin is that left after the clock tree and routing, which
were not run.  If the 909 ps placements lose what C8's build lost at
1.0 GHz, the bank would end near +35 ps and the top near +40 ps (an estimate).
The SLVT cap of 25% a level holds with a wide margin, at 5.7% in the bank and
8.2% in the top, and at 1.0 GHz the tree and routing did not raise the share.

The port budgets can stay at 550 ps for this grade.  The fill record's leg
uses 503 ps of its 550 ps and keeps its budget in any grade, while the lookup
inputs and every output could give the bank 200 ps more when a faster grade
needs it.

The power goals of release 1.1 (bank 26.0 mW, block 170 mW) are figures at
1.0 GHz, and the 1.1 GHz estimate meets them only with no margin in the bank
(25.98 mW) and 1.2 mW in the block.  The grade's goals should keep the energy
per cycle of release 1.1's goals, 26.0 pJ a cycle in the bank and 170 pJ in
the block on the bench workload, which is 28.6 mW and 187 mW at 1.1 GHz.  The
specification should also say whether its SRAM adder is a power or an energy
per access, since that moves the block's estimate by 8.2 mW.

Notes on the flow
-----------------

* The period is written in four SDCs, four design files, four sign-off
  limits files and the hand-off's Liberty power script (which assumes 1 GHz),
  and in the one-period bounds and budget comments of the SDCs, with no
  single source.
* The bank's floorplan has no way to hold an outline, so any new synthesis
  moves the partition's pins and the top's die.  The held core of this trial
  is one way to keep a pin-compatible grade.
* The top needs the routed bank's views before it can be placed.
* The top's placement repairs to an 80 ps margin with every cell free, while
  the bank repairs the failing paths to zero, so the top spends more SLVT
  (8.2% with +96.5 ps left) than its timing needs.
* The integration notes' reason for the 550 ps budgets, issue and capture
  flops at the die centre, does not hold for the fill record, whose issue
  flop stands in the fill server.
* The project's flat timing script propagates the clocks, so it can't time a
  design before its clock tree.  This trial used a script of its own with
  ideal clocks.

Not run
-------

The clock tree, hold repair, detailed routing, extraction, every sign-off
check, the bench, the equivalence check and scan shift were not run on the
909 ps netlists, and shift mode was not timed.  Hold figures are before hold
repair.  Power at 1.1 GHz is an estimate scaled from C8's measurement as
described under Power.  Each corner used the same placement estimates of wire
resistance and capacitance, and the SRAMs have their typical view at every
corner, as in the flow.  The bank's views for the top's placement came from
the placed bank, not from the routed views that the flow uses.  The
post-route margins in section Judgement are estimates from C8's build.
