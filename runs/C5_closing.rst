C5: closing run of release 1.2
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, in one call, on a
clean clone of commit b0e230a beside the locked limits, with an empty build
folder.  It built both levels from the RTL to GDS with the balanced chains and
the spare groups, ran both whole sign-offs with the lock compared, and then
the closing checks.  Both sign-offs passed, with the lock and the goals
compared and the new fault row caught:

::

    SIGNOFF PASS gmvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gmvc: 30 passed; not applicable: frozen, antenna, rebuilt, record

The closing checks then stopped in the measurement script, which could not
read the scan flop counts that the flat timing now writes
(``measure: FAIL, ... cannot read 'SS func scan_flops gmvc timed 9910 of
9910'``).  Every other closing check passed.  The script was taught those
lines, with the rule that every scan flop must be timed (commit 581d49c), and
then to count apart the tie cells that repair split off the top's spare
groups (commit 85e1cef, below).  ``make measure`` in the same build, on the
same layouts, then passed.  The run took 52 min to the end of the top's
sign-off.

Figures
-------

==================================  ===================  ===================
Figure                              gmvc_bank            gmvc
==================================  ===================  ===================
setup, SS                           +42.0 ps (+36.8)     +70.8 ps (+84.9)
hold, FF                            +8.2 ps (+6.2)       +10.4 ps (+11.4)
power, bench workload               24.455 mW (24.37)    160.03 mW (159.56),
                                                         whole block
static drop                         0.195% (0.18%)       1.336% (1.37%)
die                                 10,262 um2 (10,156)  71,012 um2 (70,454)
synthesized cells                   20,035 (19,854)      31,216 (31,066)
mutants, all / control              30/30, 19/20         29/30, 20/20
                                    (30/30, 19/20)       (28/30, 20/20)
==================================  ===================  ===================

Figures in parentheses are release 1.1's (run C4).  ``runs/signoff.csv``
now holds C5's figures.  The bank's wire length fell 2.7% with the shorter
scan wires.  Power rose 0.09 mW in the bank and 0.47 mW in the block, which
no run broke down by unit.

Worst paths from sign-off, setup at SS and hold at FF:

=========  =====  ======  ========  ==========================================================
Level      Mode   Check   Slack     Path
=========  =====  ======  ========  ==========================================================
bank       func   setup   +42.0 ps  ``record[362]`` to ``u_decoder.g_axis[1].direction_s1[16]``
bank       func   hold    +8.2 ps   ``u_decoder.g_axis[2].product_s2[26]`` QN to
                                    ``u_lookup.queue_set[4][3]`` SI, a scan hop
bank       shift  setup   +791.8    ``u_ring.u_node.inject_request`` to the inject
                          ps        synchronizer's first stage
bank       shift  hold    +8.2 ps   the scan hop above
top        func   setup   +70.8 ps  ``ld_addr[0]`` to ``u_fill_server.descriptor_low``
top        func   hold    +10.4 ps  ``u_collect.g_entry[8].stored[34]`` QN to
                                    ``u_collect.g_entry[5].stored[34]`` SI, a scan hop
top        shift  setup   +696.4    ``rst_n`` to ``top_rst_n``
                          ps
top        shift  hold    +10.4 ps  the scan hop above
=========  =====  ======  ========  ==========================================================

Flat timing over both levels, each with its own parasitics, gave +33.9 ps of
setup at SS (``u_bank0/record[362]`` to
``u_bank0/u_decoder.g_axis[1].direction_s1[16]``) and +8.6 ps of hold at FF
(the bank's scan hop above, in ``u_bank0``), in both modes.  Every run timed
all 26,946 scan flops, with ``scan_en`` left free.  The boundary paths of the
four placements have at least +203.2 ps of setup and +51.1 ps of hold.

Chains and spares
-----------------

The scan shift check shifted a pattern through all 31 chains of the routed
top, the banks' included:

===============  ============  ==================  ===============
Level            Clock         Chains              Flops a chain
===============  ============  ==================  ===============
top              ``clk``       10                  979 to 980
top              ``ring_clk``  1                   117
each bank        ``clk``       4                   1,036 to 1,037
each bank        ``ring_clk``  1                   112
===============  ============  ==================  ===============

A load takes 1,037 shift cycles, 10.37 us at the 100 MHz shift clock, against
9,752 cycles in release 1.1.  The chains of one clock in one level differ by
one flop at most (0.10%), and 31 ``scan_in`` and ``scan_out`` pairs serve
them.

The bank holds 25 spare groups (325 cells, 1.40% of its 23,244 routed cells
and 1.04% of their area) and the top 41 (533 cells, 1.07% of 50,020 and
0.82% of the area).  At the top, the clock-tree stage's repair found each
group's tie cell driving too many pins and gave every spare input a tie cell
of its own, 779 TIELOx1 (34.1 um2) named after the group, although the
group's tie and its net are dont_touch.  The inputs stay tied low through the
kit's tie cells, and the spare-cell list of the hand-off names the added ties
too.  The bank's repair split none.

Not run here
------------

The DRC samples of other seeds ran afterwards on these layouts (run D3).  The
hand-off came from the release run.  The console output is in ``excerpts/``
under names starting with C5.
