P3: top level placed
====================

The top was placed from its synthesized netlist with the four banks as hard
blocks, on a die of 320.382 x 223.560 um.  Until the bank's own abstract
exists, the flow takes the bank's outline, pins and M6 straps from the bank's
power-grid DEF.

Note added in release 1.4 (2026-12-22): the top no longer takes the bank's
outline, pins and M6 straps from the power-grid DEF.  Its stages read the
bank's abstract and SS timing model from the views stage, which reads the
routed and extracted bank, so the top can only be placed against a routed bank
(run P5, section The top against the bank).

================================  ==============================================
Figure                            Value
================================  ==============================================
spine                             108.852 x 214.920 um
channel between banks             10.176 um on each side (limit 12 um)
SRAM columns                      64.8 and 84.0 um tall, pin channels 12.98 um
set-backs from the spine walls    8.034 um west, 7.938 um east
standard cells                    36,537 (6,379 um2), SLVT 3.0%
utilization                       39.6% of the spine's rows, 49.1% with SRAMs
clk WNS / TNS                     +118.85 ps / 0 over 19,882 endpoints
ring_clk WNS                      +5,016 ps
scan chains                       clk 9,723 flops, ring_clk 117 flops
================================  ==============================================

The worst path is the displacement address adder in the fill server
(``u_fill_server.descriptor[375]`` to ``u_fill_server.sum[12]``).  Paths into
and out of the banks are not timed in this run, because the bank has no
timing view yet.  A run with a stand-in view built from the bank's 450 ps
internal share gave +224 ps into the banks (worst on ``fl_record`` into
``u_bank0``) and +272 ps out of them.  The stand-in was not kept.

The static drop of the top's grid alone, fed from bumps on a 25 um
checkerboard, read 1.81% on VDD and 1.95% on VSS against the top's 2.5%
share.  That figure leaves out the banks' current and the SRAM power that
sign-off adds, so it is an estimate.
