Release 1.0
===========

Release 1.0 is commit 6a679de. Run 11 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit, with an empty
build folder, beside the project's lock folder. It rebuilt both levels from
synthesis to GDS, ran the whole sign-off of the lane and then of the top with
the release bars, each into its own folder, and then every own check on the
same layouts. It took 32.8 minutes, and every level and every check passed::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-scan: scan_shift: PASS 17 chains, 39388 flops (longest chain 2457), 34398 shift cycles ...
    check-reset: reset_xprop: PASS 0 unknown of 10438 samples ...
    check-latency: latency: PASS particle port to lane input register at most 5 cycles (bound 7),
                   bank read to current port at most 5 cycles (bound 6)
    check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 219.1 ps (SS func u_lane6);
                boundary hold 35.1 ps (FF func u_lane7); register setup 21.6 ps (SS func); register hold 10.1 ps (FF func)
    check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 522.3 ps (SS clk); skew 81.0 ps (SS clk)
    check-slvt: slvt_share: PASS SLVT 0.0 % of the lane's cells, 5.4 % of the top's, 0.4 % of the assembled 239802
    check-util: lane_utilization: PASS floorplan 53.5 % ... band 52 to 54 %; routed 55.3 %
    check-channels: channels: PASS widest channel 8.64 um (u_lane0 to u_lane2) ... limit 10 um
    signoff: both levels and every own check pass

The release bars were applied inside ``make signoff`` (its ``SIGNOFF_FLAGS``),
so the whole run at each level is also the ``signoff run --release`` of that
level; no separate run was made. ``lock`` compared the project's limits with
the locked ones and ``record`` found every figure within 2% of
``runs/signoff.csv``, which the closing run (run 10) wrote. The rebuilt
layouts gave the same figures as run 10.

=========================================  ===============  ===============
Figure                                     Lane             Top
=========================================  ===============  ===============
setup slack, SS, both modes                +31.9 ps         +67.2 ps
hold slack, FF, both modes                 +9.2 ps          +10.0 ps
clock-pin slew, TT                         33.5 ps          33.1 ps
static IR drop, worst rail                 0.64% (1%)       1.50% (2%)
mutants, main bench alone                  28/30, 19/20     29/30, 19/20
DRC markers beyond a stock block's         0                0
=========================================  ===============  ===============

At a release only the main bench counts for coverage and mutants, so the four
clock-gate mutants that the bound rule files catch count as survivors there,
and mutant 93 of the top, which has a proof instead (runs/007_mutants.rst).
Both levels stay above the bars of 26 of 30 and 14 of 20.

Not checked: the sign-off's DRC covered 36 windows of the lane and 267 of the
top's 1,332, not the whole dies. The register file's views are typical-only,
so bank paths, power and drop are estimates.
