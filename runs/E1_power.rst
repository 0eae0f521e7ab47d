E1: power recovery at both levels
=================================

Release 1.0 drew 31.69 mW in the bank and 208.24 mW in the whole block on the
bench workload (run C1).  This run record follows the changes of release 1.1
that lower it, each measured by the sign-off power check on the same workload,
with extracted parasitics, in partial runs (``--only power,ir,slack,clocks``)
on the layouts that the flow built after each change.  The tables by unit and
by class come from ``make power-table`` (``scripts/power_table.py``), which
splits the power check's instance report and sums back to its total.  Every
column but SRAM, leakage and total holds internal and switching power; the
SRAM column holds each macro's whole power plus the specification's 4 mW per
256x64 and 3 mW per 128x64.  The top's tables hold the top's own cells; each
bank copy counts with the bank's own figure.

Where the power went
--------------------

Two causes stood out in release 1.0.  The SRAM model charges its clock-pin
energy on every edge whatever ``ce`` is: 8.56 mW of the bank's 31.69 mW and
28.3 mW of the top's own 81.5 mW.  And the bank had no clock gate, so all
4,234 of its flops took every clock edge, although the miss registers, the
decoder's stages and the ring change only on their own events.

Changes
-------

=====  ==================================================  ============  ============  ==============
Step   Change                                              Bank (mW)     Top own (mW)  Note
=====  ==================================================  ============  ============  ==============
1.0    release 1.0 (run C1)                                31.69         81.46
a      each SRAM clocked through a gate enabled by ``ce``  24.60         79.57         top SRAM gates
       and synthesis gates register sets of 16 bits or                                 bypassed by
       more that share a load enable                                                   the tree step
b      the top's tree step hangs the SRAM gates, not the   \-            64.55
       SRAMs, on the register tree
c      fill record loaded only for the bank's own fills    \-            \-            setup -86 ps,
                                                                                       gate enable
                                                                                       -125 ps,
                                                                                       reverted
d      fill record loaded with ``fl_valid``; descriptor     24.37         62.28
       and displacement reads skipped while the macro
       still holds the word
=====  ==================================================  ============  ============  ==============

With four banks at 24.37 mW, the block draws about 159.8 mW after step d,
against the target of 170 mW; the bank's target is 26.0 mW.  The closing run
C3 gives the signed figures.

Step c failed at its cause.  Its enable came from the fill pins through twelve
20-bit key compares and reached the record's clock gates 125 ps after their
enable check, and the record's gated clock cost the path into the decoder's
multipliers 86 ps.  Step d gates the record with ``fl_valid`` straight from
the pin, which meets the check, and still holds the record still in the 43%
of cycles without a fill.

The descriptor SRAMs were enabled in 60% of cycles mostly because the workload
has a fill record in 57% of them and each fill reads its descriptor.  Of the
6,221 enabled cycles, 1,183 read the slot that the macros had just read and
115 repeated a read caught by a hold.  Step d reads only when the outputs do
not already hold the slot, which the SRAM clock gate allows, since a macro
then keeps its last word; the duty fell to 47.5% and the displacement SRAMs'
from 15-19% to 12-15% (counts from a simulation of the workload run).

Clock gates
-----------

Synthesis gates sets of 16 bits or more.  In release 1.0 an ICGx1 drew about
0.5 uW at the workload and a flop 0.79 uW on average, mostly at its clock pin,
so a gate pays for itself behind a few flops held half the time.  The bar of
16 leaves a margin for the enable logic and the gate's place in the tree.  In the bank, sets of 8 to 15 bits added no gated bit but took 351
gates against 190.  Registers behind a gate of the RTL get none of their own.
Each gate's test enable is on ``scan_en``, so shift clocks every flop.  The
equivalence check proves the bank's netlist, gates included, equal to the RTL.

Leakage is 0.40 mW in the bank, of which 0.39 mW is the three SRAMs' and
0.016 mW the standard cells', and the SLVT share is under 4% at both levels,
so no cell was swapped for it.

Bank after step d
-----------------

::

    ============ ========== =========== ======== ============= ======== ======== ========
    unit         clock tree clock gates    flops combinational     SRAM  leakage    total
    ============ ========== =========== ======== ============= ======== ======== ========
    u_lookup          0.552       0.034    1.097         0.359   16.435    0.002   18.478
    u_decoder         0.241       0.045    0.609         1.707    0.000    0.009    2.611
    fill record       0.237       0.044    0.611         0.316    0.000    0.002    1.210
    u_mshr            0.189       0.047    0.437         0.289    0.000    0.002    0.965
    (clock root)      0.488       0.000    0.000         0.000    0.000    0.000    0.488
    u_result          0.034       0.008    0.101         0.080    0.000    0.000    0.223
    (top)             0.032       0.000    0.113         0.031    0.000    0.000    0.176
    (ports)           0.000       0.000    0.000         0.127    0.000    0.000    0.127
    u_ring            0.035       0.006    0.044         0.005    0.000    0.000    0.091
    (shared)          0.000       0.000    0.000         0.002    0.000    0.000    0.002
    ------------ ---------- ----------- -------- ------------- -------- -------- --------
    total             1.808       0.185    3.011         2.917   16.435    0.016   24.372
    ============ ========== =========== ======== ============= ======== ======== ========

3127 of 4234 flops sit behind one of 220 clock gates (73.9%).  In release 1.0:

::

    ============ ========== =========== ======== ============= ======== ======== ========
    unit         clock tree clock gates    flops combinational     SRAM  leakage    total
    ============ ========== =========== ======== ============= ======== ======== ========
    u_lookup          0.807       0.000    1.781         0.435   20.559    0.002   23.584
    u_decoder         0.179       0.000    0.780         1.823    0.000    0.008    2.790
    u_mshr            0.628       0.000    1.736         0.369    0.000    0.003    2.735
    fill record       0.184       0.000    0.826         0.297    0.000    0.002    1.310
    (clock root)      0.327       0.000    0.000         0.000    0.000    0.000    0.327
    u_ring            0.092       0.000    0.225         0.009    0.000    0.000    0.326
    u_result          0.019       0.000    0.131         0.116    0.000    0.000    0.266
    (top)             0.018       0.000    0.117         0.037    0.000    0.000    0.173
    (ports)           0.000       0.000    0.000         0.164    0.000    0.000    0.164
    (shared)          0.000       0.000    0.000         0.018    0.000    0.000    0.018
    ------------ ---------- ----------- -------- ------------- -------- -------- --------
    total             2.253       0.000    5.596         3.269   20.559    0.016   31.693
    ============ ========== =========== ======== ============= ======== ======== ========

Top after step d
----------------

::

    ============= ========== =========== ======== ============= ======== ======== ========
    unit          clock tree clock gates    flops combinational     SRAM  leakage    total
    ============= ========== =========== ======== ============= ======== ======== ========
    u_fill_server      2.182       0.123    3.893         1.580   44.579    0.007   52.363
    u_collect          1.132       0.031    1.946         2.116    0.000    0.027    5.252
    (shared)           0.000       0.000    0.000         1.503    0.000    0.000    1.503
    u_intake           0.220       0.007    0.515         0.344    0.000    0.004    1.089
    u_xbar             0.201       0.035    0.337         0.203    0.000    0.000    0.777
    (clock root)       0.621       0.000    0.000         0.000    0.000    0.000    0.621
    (ports)            0.000       0.000    0.000         0.201    0.000    0.001    0.201
    u_ring             0.055       0.008    0.059         0.010    0.000    0.000    0.131
    u_bank0            0.009       0.000    0.000         0.112    0.000    0.000    0.121
    u_bank1            0.009       0.000    0.000         0.109    0.000    0.000    0.117
    u_bank2            0.001       0.000    0.000         0.055    0.000    0.000    0.056
    (top)              0.004       0.000    0.015         0.001    0.000    0.000    0.020
    u_bank3            0.001       0.000    0.000         0.019    0.000    0.000    0.020
    u_core_reset       0.000       0.000    0.004         0.000    0.000    0.000    0.004
    u_ring_reset       0.000       0.000    0.000         0.000    0.000    0.000    0.001
    ------------- ---------- ----------- -------- ------------- -------- -------- --------
    total              4.435       0.205    6.768         6.251   44.579    0.039   62.277
    ============= ========== =========== ======== ============= ======== ======== ========

8297 of 9848 flops sit behind a clock gate (84.3%), against 6319 in release
1.0:

::

    ============= ========== =========== ======== ============= ======== ======== ========
    unit          clock tree clock gates    flops combinational     SRAM  leakage    total
    ============= ========== =========== ======== ============= ======== ======== ========
    u_fill_server      2.498       0.010    5.237         1.391   62.318    0.005   71.458
    u_collect          1.174       0.032    1.944         2.057    0.000    0.036    5.242
    (shared)           0.000       0.000    0.000         1.579    0.000    0.000    1.579
    u_intake           0.240       0.007    0.501         0.335    0.000    0.004    1.086
    u_xbar             0.152       0.000    0.432         0.311    0.000    0.001    0.895
    (clock root)       0.406       0.000    0.000         0.000    0.000    0.000    0.406
    u_ring             0.109       0.000    0.224         0.017    0.000    0.000    0.350
    (ports)            0.000       0.000    0.000         0.207    0.000    0.001    0.208
    u_bank1            0.013       0.000    0.000         0.093    0.000    0.000    0.106
    u_bank0            0.008       0.000    0.000         0.076    0.000    0.000    0.084
    (top)              0.006       0.000    0.014         0.002    0.000    0.000    0.022
    u_bank3            0.000       0.000    0.000         0.013    0.000    0.000    0.013
    u_bank2            0.001       0.000    0.000         0.010    0.000    0.000    0.011
    u_core_reset       0.000       0.000    0.004         0.000    0.000    0.000    0.004
    u_ring_reset       0.000       0.000    0.000         0.000    0.000    0.000    0.000
    ------------- ---------- ----------- -------- ------------- -------- -------- --------
    total              4.606       0.048    8.356         6.090   62.318    0.046   81.464
    ============= ========== =========== ======== ============= ======== ======== ========

The SRAM column of the top is 34.0 mW of fixed power and 10.6 mW of clock-pin
energy after step d, against 28.3 mW before.  The saving is the model's: on
silicon it depends on what the compiled memory draws while deselected.

Not run
-------

These were partial runs.  Mutants, DRC and LVS were not run on these layouts;
the closing run C3 runs them.  The ``(shared)`` and ``(ports)`` rows and the
split of clock buffers between units are the table script's own rules, with
no reference to compare them against.
