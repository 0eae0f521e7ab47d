I1: bank static drop at MSHR_COUNT 12
=====================================

With ``MSHR_COUNT`` at 12 the bank draws 31.7 mW at the sign-off workload,
and a partial sign-off run of the ``ir`` check on the bank built from commit
fbbe6c4 read:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.56886 % (at most 0.5), 3.98 mV at _25946_ (20.223, 43.47)

The drop map (the check's ``VDD.voltage.csv``) showed one hot row.  Along the
rail at y 43.47, beside the gap between the two way SRAMs, the drop fell from
3.96 mV at the row's west end (x 19.8) to 0.65 mV at x 27.0, while other rows
beside the SRAM column read at most 0.8 mV at the same x.  The M5 VDD straps
were at x 19.608 and 24.984.  The first lies inside the SRAM's 2.0 um halo,
where no row runs, so the west 5 um of every row there was fed from one side,
and a clock leaf buffer at the end of this row drew the most.

The M5 strap step was halved to 1.344 um (28 M5 tracks).  M6 keeps its
2.688 um step, so the partition's pins and the top's grid are unchanged.  A
partial run of ``ir`` on the bank rebuilt with the new step (and the M4
landings of run D1) read:

==========  ==========  ==========
Rail        Before      After
==========  ==========  ==========
VDD         0.569%      0.224%
VSS         below 0.5%  0.277%
==========  ==========  ==========

The worst VSS point stays at the same row end (20.358, 43.20), at 1.94 mV.
Timing after routing was unchanged within 1 ps (setup at SS +27.1 ps, hold
at FF +4.9 ps, from the flow's own reports), and detailed routing stayed
clean.  The closing whole run gives the final figure.
