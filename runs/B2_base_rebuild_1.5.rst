B2: the base outline rebuilt from the release 1.5 tree
=======================================================

Release 1.5 makes the outline a setting of one flow, and the base outline
must still build release 1.4's layouts.  Run B2 rebuilt the base outline from
commit fa2ae7c, the first commit with the outline setting and the tall
outline's stages, in a clean clone with an empty build folder and 4 threads::

    make bank-gds bank-views THREADS=4
    make top-gds THREADS=4
    make handoff THREADS=4 HANDOFF_SIGNOFF_DIR=<R9's sign-off folder> HANDOFF_RUN=R9 HANDOFF_COMMIT=429611532d6b
    make eco-base-check

The hand-off took its Liberty power from the release run R9's sign-off
reports, so that its files can be compared with R9's manifest.  The rebuild
took 250 s.  The ECO base check passed on both levels' final DEF and GDS::

    layout sums: PASS, 4 of 4 files as recorded

Every file of the new manifest was then compared with R9's manifest (23
files in each, the same names):

======================================  ==================================
Files                                   Result
======================================  ==================================
both netlists, both SPEF, both LEF      equal, byte for byte
abstracts, all six Liberty views, four
SDC, budget table, both spare lists
bank GDS, top GDS                       equal once their dates are zeroed
======================================  ==================================

The manifest notes of the six Liberty views differ in one place, the path
of the sign-off report that gave their power, because B2 read R9's reports
from R9's build folder.  No file differs.  The base outline's layouts and
views are therefore release 1.4's, and ``eco/base.sha256`` still holds.

B2 was repeated on commit 785be10, after the tall outline's own fixes to
the top's placement, clock-tree repair and repair after routing, which the
base outline's settings leave off.  The rebuild took 215 s, the ECO base
check passed again (4 of 4), and all 23 files of the new manifest equal R9's
(the GDS files once their dates are zeroed).  The base outline's repair stage
printed ``repair: setup 35.2 ps, hold 10.4 ps, nothing to repair``, so the
new trigger on slew and load violations found none there.
