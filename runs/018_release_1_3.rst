Release 1.3
===========

Release 1.3 is commit 0261dd0. Run 21 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty
build folder. It rebuilt releases 1.0 to 1.3 to GDS, signed off all six
configurations with the release bars and ran every own check on each released
top, in 136 minutes (22:08 to 00:24, beside a CI run for part of it).

Results
-------

::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    cdu_eco3: SIGNOFF PASS cdu_eco3: 32 passed; not applicable: antenna, rebuilt
    release 1.3 check-scan: scan_shift: PASS 17 chains, 39388 flops (longest chain 2457), ...
    release 1.3 check-flat: flat_timing: PASS ... register setup 13.6 ps (SS func); register hold 10.1 ps (FF func)
    release 1.3 check-clock: clock_tree: PASS ... worst insertion 522.5 ps (SS clk); skew 81.1 ps (SS clk)
    release 1.3 check-spares: spares: PASS cdu_lane, cdu
    release 1.3 port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    release 1.3 eco3-liberty: liberty_arcs: PASS release 1.3's top Liberty timed beside flat timing at SS, TT and FF
    signoff: every configuration and every own check pass

Every own check passed on the layouts of releases 1.0, 1.1, 1.2 and 1.3: 8,
8, 11 and 11 of them. The databases of run 21 equal those of runs 19 and 20 and
of the release 1.2 run (run 17) byte for byte: the lane with spares
``5_fill.odb`` c821c0929a28, the top with spares 0cc1772c8341, release 1.3's
``5_splice.odb`` 19f5770ae601 and DEF edd4cecfb4c0, so the figures of runs/017
and the generated spare table stand. ``cdu_eco3`` read 93 rerouted nets
(goal 140), cells added, removed, moved and resized 0, and its recorded
figures within 2% (record 19 of 19).

What was not run
----------------

The mutants check binds the main bench alone at a release: the top caught 29
of 30 and 19 of 20, the same survivors as before, and no drawn mutant lies in
release 1.3's logic. ``make handoff`` was run on the working build (all
release 1.3 views written and both SDCs read back), not in run 21. DRC sampled
267 of the top's 1,332 windows.
