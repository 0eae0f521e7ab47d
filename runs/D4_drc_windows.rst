D4: the DRC group around release 1.3's ECO
==========================================

Sign-off runs the kit's DRC deck on a sample of the die's windows.  A change
made in the metal layers alone is only as clean as the windows that hold its
new wires, so this run drew every such window of the ECO'd bank.  On a clean
clone of commit 3b25d96, ``make bank-gds bank-views top-gds THREADS=4``
rebuilt release 1.2, the layout checksums of both levels matched the recorded
ones (``layout sums: PASS, 4 of 4 files as recorded``), and ``make
eco-release-bank THREADS=4`` made the change.  The ECO'd bank's DEF, netlist
and SPEF have the checksums of run E5 and of the closing runs (DEF
``1d9898ccbbd611b2``).

``make eco-drc-windows THREADS=4`` ran the drc group of ``gmvc_bank_eco``
with the seeds 22 and 26, three jobs each, and then stopped, since the script
also reads sign-off's own sample, which only a whole sign-off writes.  The
drc group alone with the default seed wrote it, and the same target then
passed::

    signoff run signoff/gmvc_bank_eco.toml --only drc -j 3 --out build/signoff/gmvc_bank_eco

==========  ========  ========  ==================================
Seed        Verdict   Time (s)  ECO windows drawn
==========  ========  ========  ==================================
default     pass      411       none
22          pass      368       9,1 and 9,2
26          pass      369       10,1
==========  ========  ========  ==================================

``scripts/eco_windows.py`` compared the wiring of release 1.2's bank with the
ECO'd one: six nets were rerouted or are new, none was removed, and their
wires lie in three of the 11 x 11 windows, all three drawn and passed
(``excerpts/D4_drc_windows.txt``).  The seeds are the target's defaults,
set in commit 3b25d96.

The rest of the bank is release 1.2's and was drawn by run D3.  The top's
windows were not drawn again: the top's own layers are release 1.2's, and the
bank's change lies inside the bank's cells in the merged GDS.
