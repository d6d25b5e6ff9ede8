Release run of the 1.2 GHz grade, failed by the extraction check's order
========================================================================

Run 40 was to be release 2.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit 7ff1044 in
``/work/release4`` with an empty build folder, from 03:38 to 06:43
(185 minutes), with no other sign-off, build or test on the machine. All
eight configurations gave SIGNOFF PASS with the release bars, and every own
check of the released line passed, but one own check of the grade failed, so
``make signoff`` ended with FAIL. Release 2.0 is therefore not made. Run 41
repeated the grade's half with the fix.

What was run
------------

The make checked the free space first (104 GB in the build and temporary
folders, at least 40 GB wanted), built the released layouts and the grade's
bench tree (03:38 to 03:55), then built the grade's layouts in the background
while it signed off the six released configurations one after another and
ran every own check on each released top (to 06:04). It then signed off the
grade's lane and top and ran the grade's own checks. The disk kept at least
77 GB free throughout.

Results
-------

From ``build/signoff/summary.txt``::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    cdu_eco3: SIGNOFF PASS cdu_eco3: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_1200: SIGNOFF PASS cdu_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu_1200: SIGNOFF PASS cdu_1200: 32 passed; not applicable: antenna, rebuilt
    release 2.0 check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 130.2 ps (SS func u_lane1); boundary hold 31.4 ps (FF func u_lane1); register setup 20.3 ps (SS func); register hold 5.0 ps (FF func)
    release 2.0 check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 507.1 ps (SS clk); skew 85.3 ps (SS clk)
    release 2.0 check-slvt: slvt_share: PASS SLVT 0.0 % of the lane's cells, 12.8 % of the top's, 0.9 % of the assembled 269514 (limit 25 %)
    release 2.0 port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    release 2.0 grade-extractions: extractions: PASS 8 sessions without negative slack; least 5.1 ps (cdu_lane, signoff's extraction, FF shift)
    release 2.0 grade-unchanged: grade_layouts: FAIL a layout or the sign-off's views changed while the checks ran
    signoff: releases 1.0 to 1.3, every configuration and every own check pass
    signoff: FAIL

The other 42 own-check lines passed with the figures of runs 34 and 38: all
38 of the released line, and the grade's views, scan shift, reset, latency
(5 of 7 and 5 of 6 cycles on every particle of a stream and every beat of a
sustained flush), utilization (52.8%, routed 55.0%), channels (2.16 um),
spares and the top Liberty against flat timing.

The released layouts equal those of runs 21, 28, 34 and 39 byte for byte: the
lane ``9_final.odb`` ed5a4f3aa8cb, the top ``8_drt.odb`` e45ebb09330f, release
1.1's ``6_fill.odb`` b5e8080c448d, the lane and top with spares
``5_fill.odb`` c821c0929a28 and 0cc1772c8341, and release 1.3's
``5_splice.odb`` 19f5770ae601 and ``9_eco.def`` edd4cecfb4c0. The grade
built from scratch to the layouts of runs 36 to 39 (lane ``9_final.def``
cfbe112eb91a, top ``10_final.def`` bbdc16942754).

Cause
-----

Run 40 was the first run of the extraction check (``grade-extractions``)
inside the own checks' loop; run 38 had run it alone, with the main build's
settings. Two faults of the project's make rules showed:

* ``grade-extractions`` depended on ``grade-parasitics``, whose stamp names
  the sign-off's output folder. ``make signoff`` passes its whole runs'
  folders (``build/signoff/cdu_lane_1200`` and ``cdu_1200``), which no stamp
  in a fresh build names, so make ran ``signoff run ... --only slack`` into
  those folders. That run empties its folder: the whole runs' reports were
  replaced by slack-only runs (same figures, setup +7.2 and +20.8 ps, hold
  +5.0 and +8.1 ps), and their SPEFs were written again with a new date in
  the header (``*DATE``), the rest unchanged.
  ``grade-unchanged`` then found both ``parasitics/SS.spef`` changed and
  failed, as it should. The whole runs' verdicts stand in the summary above;
  their reports did not survive.
* The own checks see the view folder as ``BUILD``, and the rule took the
  grade lane's LEF and Liberty from ``$(BUILD)/cdu_lane_1200``, which is not
  there. Each of the top's eight timing sessions stopped on
  ``ORD-0001 build/grade_view/cdu_lane_1200/cdu_lane.lef does not exist``,
  and ``checks/extractions.py``, which took the expected sessions from the
  levels it found, passed on the lane's eight. That is a false pass: a check
  that cannot run must fail.

Fix (commits 8b1b54a and b73353d)
---------------------------------

* The own checks run ``grade-extractions-check``, which only reads the
  sign-off's parasitics and fails when a file is missing;
  ``make grade-extractions`` still makes them first when run alone.
* The rule reads the lane's views from ``GRADE_LANE_BUILD``, which the
  settings pass whole.
* ``checks/extractions.py`` takes the levels by name (``--levels cdu_lane cdu``)
  and fails unless each has both extractions at SS and FF in both modes. On
  run 40's eight files it now fails: ``extractions: FAIL 8 of 16 sessions (8
  missing, first cdu router FF func)``. The self-test has a new case
  (``tests/cases/grade_extractions_missing_level``) that must fail that way,
  and the negative case names its level.
* ``make signoff-grade`` runs the grade's half of ``make signoff`` alone (both
  whole sign-offs and the grade's own checks, into the same folders), as a
  rehearsal; it is not a release.

Run 41: the grade's half again, with the fix
--------------------------------------------

Run 41 is ``make signoff-grade THREADS=8 SIGNOFF_FLAGS=--release`` in the
same clone, pulled to commit 8a770a0, from 06:49 to 07:34 (45 minutes),
beside the local CI run of the same commit. It found the grade's layouts
current (no stage ran), signed off both grade configurations anew into
their folders and ran the grade's own checks with the fix. It is a
rehearsal, not a release::

    cdu_lane_1200: SIGNOFF PASS cdu_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu_1200: SIGNOFF PASS cdu_1200: 32 passed; not applicable: antenna, rebuilt
    release 2.0 grade-extractions-check: extractions: PASS 16 sessions of cdu_lane, cdu without negative slack; least 1.9 ps (cdu, router's extraction, SS func)
    release 2.0 grade-unchanged: grade_layouts: PASS the 12 layout, view and parasitics files are those that grade-views hashed
    signoff-grade: both grade configurations and every own check pass

The other twelve own-check lines equal run 40's. The top's report gave
setup +7.2 ps, hold +5.0 ps, power 883.93 mW and its record row equal
(``record 19 of 19``); its DRC ran on 267 of 1,332 windows. The lane gave
setup +20.8 ps and hold +8.1 ps. In the main build, ``make grade-extractions``
alone still makes the sign-off's parasitics first and gave the same 16
sessions, and ``make grade-checks-selftest`` passed with both extraction
cases failing as they should (18 cases).

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

The layouts are run 36's, whose record gives the classes in both
extractions. Run 41's extraction check read, with the sign-off's
parasitics (worst slack in ps, class, endpoint):

=========  =====================================================================
Session    Worst classes
=========  =====================================================================
top SS     +10.6 particle port (``head_data[149]``), +22.0 clock gates,
           +22.1 stall, +25.2 tile stage, +30.3 registers
top FF     +5.0 stations (``part_data_out[32]``, scan input), +5.5 current
           FIFO, +5.6 current grant, +5.7 register port, +5.9 tile stage
lane SS    +20.8 plane products, +23.6 setup g, +28.1 setup h, +33.2 setup
           terms, +39.0 setup slot
lane FF    +8.3 bank SRAM input (``wdata_in[28]``), +9.2 other, +9.4 bank add
           forward, +9.5 bank control, +9.6 FIFO
=========  =====================================================================

With the router's parasitics the least are the top's +1.9 ps at SS (the
stall) and +5.8 ps at FF, and the lane's +16.1 and +9.7 ps; in ``shift`` at
FF the top keeps +4.8 and +4.5 ps and the lane +5.2 and +5.1 ps.

What failed or went unchecked
-----------------------------

* Release 2.0 is not made: the whole ``make signoff SIGNOFF_FLAGS=--release``
  must run again on a clean checkout of a commit with the fix, about three
  hours and ten minutes.
* The whole runs' reports of the grade were overwritten in this run; only
  their summary lines and figures remain.
* The sign-off's SPEF carries the date of its extraction, so two
  extractions of one layout differ in that line alone (the lane's of runs 38
  and 41 compared); ``grade-unchanged`` hashes the files within one run, so
  this does not fail a clean run.
