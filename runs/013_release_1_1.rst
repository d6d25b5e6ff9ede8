Release 1.1
===========

Run 14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit c913b23 beside the project's lock folder, with an empty
build folder. It rebuilt both levels from synthesis to GDS, applied the ECO to
the routed top, signed off ``cdu_lane``, ``cdu`` and ``cdu_eco1`` with the
release bars, each whole and into its own folder, and ran every own check on
release 1.0's layouts and the ECO's checks on the ECO'd top. It took 56.4
minutes, and everything passed::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    check-flat: flat_timing: PASS ... register setup 21.6 ps (SS func); register hold 10.1 ps (FF func)
    eco1 check-scan: scan_shift: PASS 17 chains, 39388 flops (longest chain 2457) ...
    eco1 check-reset: reset_xprop: PASS 0 unknown of 10438 samples ...
    eco1 check-latency: latency: PASS ... at most 5 cycles (bound 7) ... at most 5 cycles (bound 6)
    eco1 check-flat: flat_timing: PASS ... register setup 13.8 ps (SS func); register hold 10.1 ps (FF func)
    eco1 check-clock: clock_tree: PASS ... worst insertion 522.3 ps (SS clk); skew 81.0 ps (SS clk)
    signoff: every level and every own check pass

The other own checks of release 1.0 (scan, reset, latency, clock tree, SLVT,
utilization, channels) gave the lines of run 11 again. The layouts repeat
exactly. Release 1.0's routed top and final lane, and the ECO'd top's DEF and
SPEF, have the same hashes as those of the working tree (runs 12 and 13), so
the figures of runs/011_eco1.rst hold for this run. ``record`` found the
ECO'd top's figures within 2% of those that run 13 wrote to
``runs/signoff.csv``.

With the release bars the main benches alone count for mutants. The ECO'd
top's main bench caught 29 of 30 and 19 of 20. The survivors are mutant 21
(``u_setup.issue`` stuck at 1, caught by the bound rule files) and mutant 93,
whose proof is in runs/007_mutants.rst. No drawn mutant fell in the new
DROPPED logic. The faults ``eco1_old_id`` and ``eco1_dropped_wraps`` were both
caught.
