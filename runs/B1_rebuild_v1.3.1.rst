B1: rebuild of release 1.3.1 from its tag
==========================================

Release 1.4 changes the locked limits to the 1.1 GHz grade, so a release
1.3 layout can no longer pass sign-off beside them: it would be timed at
909 ps.  Each release is therefore rebuilt from its own tag and held to its
own records, not to the current lock.  Run B1 shows once that tag ``v1.3.1``
(commit 7c87400) still rebuilds both levels' final layouts exactly.

The tag was checked out in a clean clone with an empty build folder, and
the layout targets of that commit were run with 8 threads, as in its closing
run C9.  No sign-off was run, since the lock beside the clone is release
1.4's::

    make bank-gds bank-views top-gds THREADS=8
    make eco-base-check
    make eco-src eco-synth THREADS=8
    make eco-release-bank eco-release-views eco-release-top THREADS=8

The whole rebuild took 3 minutes.  Release 1.2's base layouts matched the
checksums that the tag records, both before and again inside the ECO
stage::

    layout sums: PASS, 4 of 4 files as recorded

Release 1.3's files were then compared with the hand-off manifest of the
release run R8 (``runs/excerpts/R_v1.3.1_handoff_manifest.txt``):

====================================  =====================================
File                                  Result
====================================  =====================================
bank netlist, SPEF and LEF abstract   equal to the manifest, byte for byte
top netlist and SPEF                  equal to the manifest, byte for byte
bank GDS, top GDS                     differ in their dates only; with the
                                      dates zeroed, equal to C9's files,
                                      whose hashes the manifest records
====================================  =====================================

The GDS writer stamps each file with the time of its run, which is why the
manifest's GDS hashes cannot be met byte for byte.  The top's abstract and
the Liberty views were not rebuilt: the hand-off writes them, and the
Liberty files in the manifest carry the sign-off power that the hand-off adds.

The console lines are in ``runs/excerpts/B1_rebuild_v1.3.1.txt``.
