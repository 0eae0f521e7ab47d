C11: first closing run of the tall outline
===========================================

Run C11 was ``make signoff OUTLINE=tall THREADS=10 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean clone of commit 07b49c7, beside the
locked limits, with an empty build folder; the clone was brought to a627bf0
before the sign-offs, a change of the measurement script alone.  It built
both tall levels from the RTL in about a minute and then ran both whole
sign-offs.

The partition passed::

    SIGNOFF PASS gmvc_bank_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +37.2 ps and hold +7.2 ps, 27.16 mW and 4.6% SLVT.  The top
failed one group::

    FAIL  electrical   10 of 13 items passed, 210 s
        fail slew/func/SS: 15 pins over; worst u_collect.g_entry[32].stored[6]$_DFF_P_/SE 0.3345 ns (at most 0.32), ...
        fail slew/shift/SS: 15 pins over; ...
        fail port_buffers: 2 ports meet logic with no buffer or pad between: req_valid, rsp_ready
    SIGNOFF FAIL gmvc_tall (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

Every other group passed, timing among them (setup +29.2 ps, hold +9.9 ps).
The closing checks did not run, because ``make signoff`` stops at a failing
sign-off.

Causes and fixes
----------------

* **Port buffers.**  The port-buffer command left ``req_valid`` and
  ``rsp_ready`` without a buffer of their own, and setup repair took out the
  buffers that the two paths had; these are the port paths that run closest
  to their budgets across the partition row.  The tall top's placement now
  buffers every input that meets logic unbuffered and marks every buffer on
  a port net dont_touch (524 at the next build).
* **Slew at scan enables.**  ``scan_en`` is left free in the flow so that
  shift paths get hold repair, and setup repair rebuffered it into nets that
  run from the south channel into the band (one of 40 fF over 130 um).  The
  flow's extraction read 286 ps at the worst pin where sign-off read 337 ps.
  The repair stage after routing now also runs where extracted slew or load
  limits are broken, and in the tall outline it aims at 260 ps; it repaired
  69 pins with 13 cells.
* Both changes are settings of the tall outline.  The base outline's routed
  top has no slew or load violation in the repair stage's extraction, so its
  repair stage still does nothing, and run B2 was repeated on the new commit.

The rebuilt top then passed sign-off's electrical and slack groups (``signoff
run signoff/gmvc_tall.toml --only electrical,slack``), with setup +11.1 ps and
hold +9.3 ps, and the closing run was made again as C12.
