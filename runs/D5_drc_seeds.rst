D5: the DRC group on four more samples of release 1.4
=====================================================

Sign-off runs the kit's DRC deck on a sample of each die's windows, 36 of the
bank's 121 and 148 of the top's 736.  As runs D2 and D3 did for releases 1.1
and 1.2, the ``drc`` group ran once more for each of the seeds 31, 32, 33 and
34, each into its own folder, on the layouts of the closing run C10, which
release 1.4 ships.  The top's four seeds ran side by side with 2 cores each,
and the bank's one after another beside them::

    signoff run signoff/gmvc.toml --only drc --seed N -j 2 --out build/drc/gmvc-sN
    signoff run signoff/gmvc_bank.toml --only drc --seed N -j 2 --out build/drc/gmvc_bank-sN

``scripts/drc_windows.py`` then placed each run's windows on sign-off's grid
(``excerpts/D5_drc_windows.txt``).  The default seed's windows are those of
the release run R9, which drew the same sample as C10.

==========  =======  ========  ============  ===========  ========
Level       Seed     Verdict   Stock         New windows  Time (s)
                               markers
==========  =======  ========  ============  ===========  ========
gmvc_bank   default  pass      28,555        36           496
gmvc_bank   31       pass      27,335        16           543
gmvc_bank   32       pass      28,158        13           574
gmvc_bank   33       pass      27,416        8            559
gmvc_bank   34       pass      29,827        2            586
gmvc        default  pass      209,181       147          1,378
gmvc        31       pass      209,031       48           2,232
gmvc        32       pass      206,444       32           2,218
gmvc        33       pass      213,539       23           2,319
gmvc        34       pass      208,976       21           2,218
==========  =======  ========  ============  ===========  ========

No run found a marker in a rule that stock blocks keep clean.  Together the
five samples drew 75 of the bank's 121 windows (62.0%) and 271 of the top's
736 (36.8%).  The default runs' times are R9's, with 8 cores.

Not run
-------

The remaining 46 bank windows and 465 top windows were not drawn.  The
windows around run E6's rehearsal edits belong to a layout that is not
released and are not part of this count.
