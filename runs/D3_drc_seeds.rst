D3: the DRC group on four more samples of release 1.2
=====================================================

Sign-off runs the kit's DRC deck on a sample of each die's windows, 36 of the
bank's 121 and about 147 of the top's 736.  As run D2 did for release 1.1, the
drc group ran once more for each of the seeds 21, 22, 23 and 24, each into
its own folder, on the layouts of the closing run C5, which release 1.2
ships.  The commands were those of ``make drc-seeds`` with ``DRC_SEEDS`` set,
run two or four at a time beside the release run R5 (2 or 3 cores each)::

    signoff run signoff/gmvc_bank.toml --only drc --seed N -j 2 --out build/drc/gmvc_bank-sN
    signoff run signoff/gmvc.toml --only drc --seed N -j 3 --out build/drc/gmvc-sN

``scripts/drc_windows.py`` then placed each run's windows on the sign-off's
grid (``excerpts/D3_drc_windows.txt``).  The default seed's windows are
those of the release run R5, which drew the same sample as C5.

==========  =======  ========  ============  ==============  ===========  ========
Level       Seed     Verdict   Rule markers  Stock markers   New windows  Time (s)
==========  =======  ========  ============  ==============  ===========  ========
gmvc_bank   default  pass      0             28,723          36           871
gmvc_bank   21       pass      0             26,840          19           841
gmvc_bank   22       pass      0             25,983          10           978
gmvc_bank   23       pass      0             26,219          7            847
gmvc_bank   24       pass      0             27,144          2            1,026
gmvc        default  pass      0             212,891         147          2,634
gmvc        21       pass      0             211,988         55           3,660
gmvc        22       pass      0             206,860         29           3,626
gmvc        23       pass      0             206,927         23           4,823
gmvc        24       pass      0             210,580         14           4,918
==========  =======  ========  ============  ==============  ===========  ========

Every sample passed.  Together the five samples covered 74 of the bank's 121
windows (61.2%) and 268 of the top's 736 (36.4%).  Unlike D2's, they drew 16
of the bank's 40 windows on its outer row and column, and 25 of the top's 106.
The rest of each die was not drawn, and the top's samples again lie mostly in
the spine.  The script places a window by the median extent of its layers, so
its counts may be one or two short.
