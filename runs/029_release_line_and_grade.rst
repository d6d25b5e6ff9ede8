Release line and grade from one make signoff
============================================

Run 34 rebuilt everything from a clean checkout in one ``make signoff``: the
released line (releases 1.0 to 1.3, six configurations) and the 1.2 GHz
grade's lane and top, with the release bars. Part 1's release run (run 28)
gave five PASS and one ERROR from files that an aborted attempt had left, so
its six configurations did not pass in one invocation. This one had a fresh
checkout and an empty build folder, and no process of an earlier attempt.

What was run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit
a96c30a in ``/work/release2`` with an empty build folder, from 16:56 to
20:25. The make built the released layouts (16:56 to 17:06), then started
the grade's build in the background with ``GRADE_THREADS=6`` while it signed
off the six released configurations one after another and ran every own
check on each released top. It then signed off the grade's two
configurations and ran the grade's own checks on its routed lane and top.

The top's whole sign-off of run 32 and the local CI run shared the machine
with it until 17:37 and 18:27, so the released sign-offs took up to twice
their time in run 28.

Commits after a96c30a change records, documents, ``signoff/pending`` (the
grade top's record row) and the Makefile's CI step list. Of these the run
would read only ``signoff/pending``.

Results
-------

::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    cdu_eco3: SIGNOFF PASS cdu_eco3: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_1200: SIGNOFF PASS cdu_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu_1200: SIGNOFF FAIL cdu_1200 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt
    release 2.0 check-latency: latency: PASS particle port to lane input register at most 5 cycles (bound 7), bank read to current port at most 5 cycles (bound 6); ...
    release 2.0 check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 130.3 ps (SS func u_lane1); boundary hold 31.4 ps (FF func u_lane1); register setup 14.7 ps (SS func); register hold 3.0 ps (FF func)
    release 2.0 check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 498.4 ps (SS clk); skew 76.5 ps (SS clk)
    release 2.0 grade-unchanged: grade_layouts: PASS the 12 layout, view and parasitics files are those that grade-views hashed
    signoff: releases 1.0 to 1.3, every configuration and every own check pass
    signoff: FAIL

The six released configurations gave SIGNOFF PASS with the release bars in
this one invocation, and all 38 own checks of the released line passed with
the same summary lines as run 28. The released layouts equal those of runs
21 and 28 byte for byte: the lane ``9_final.odb`` ed5a4f3aa8cb, the top
``8_drt.odb`` e45ebb09330f, release 1.1's ``6_fill.odb`` b5e8080c448d, the
lane and top with spares ``5_fill.odb`` c821c0929a28 and 0cc1772c8341, and
release 1.3's ``5_splice.odb`` 19f5770ae601 and ``9_eco.def``
edd4cecfb4c0. The grade built from scratch to the same layouts as
the main build (lane ``9_final.def`` cfbe112eb91a, top ``10_final.def``
8ce955d62cbb), and gave what run 32 gave: the lane SIGNOFF PASS, now with its
record compared, and the top every check but its record row, which a96c30a
did not yet list as pending and which ``--release`` would not accept as
open. The make therefore ended with FAIL, on that row alone. All 13 of the
grade's own check entries passed on the top with the renamed enable gates,
with the figures of run 33.

What was not run
----------------

``make handoff`` ran in the main build (run 32's record), not in this one.
DRC sampled windows, as before.
