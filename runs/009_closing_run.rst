Closing run of both levels
==========================

Run 10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 4919c5e, with an empty build folder apart from the layouts
that the same command had built minutes before from that checkout's own
files. It rebuilt nothing, signed off the lane and then the top, each whole
and into its own folder, and ran every own check on the same layouts. It took
37.5 minutes. The layouts are bit for bit those of the working tree (the top's
routed DEF and the lane's final DEF have the same hashes), so every figure
below holds for both.

The checkout lay outside the project's usual place, so the sign-off found no
lock folder beside it and marked ``lock`` as not applicable at both levels.
``record`` wrote the figures into ``runs/signoff.csv`` instead of comparing
them. Both are checked again in the release run.

Summary line of each level and each own check::

    cdu_lane: SIGNOFF PASS cdu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    cdu: SIGNOFF PASS cdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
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

What changed since the last whole runs
--------------------------------------

Runs 7 and 8 were the last whole sign-offs (runs/006_final_signoffs.rst).
Since then the top's clock tree pads its leaves with the leaf buffer's cell
and all its trunk nets carry double spacing (runs/008_top_clock_tree.rst),
the top's scan chains enter and leave each lane through flops beside it
without lockup latches, so the lanes' test pins keep their budgets (commit
4ea4756), and the benches gained the bound rule files as an extra bench and
new runs against the surviving mutants (runs/007_mutants.rst). The lane's
layout did not change.

===========================================  ===============  ===============
Figure                                       Runs 7 and 8     Run 10
===========================================  ===============  ===============
lane setup, SS                               +31.9 ps         +31.9 ps
lane hold, FF                                +9.2 ps          +9.2 ps
top setup, SS                                +55.1 ps         +67.2 ps
top hold, FF                                 +12.0 ps         +10.0 ps
top clock-pin slew, TT                       64.5 ps, FAIL    33.1 ps
lane clock-pin slew, TT                      33.5 ps          33.5 ps
insertion across both levels, SS             527.6 ps         522.3 ps
skew across both levels, SS                  85.1 ps          81.0 ps
flat boundary setup, SS                      +76.7 ps         +219.1 ps
flat boundary hold, FF                       +37.1 ps         +35.1 ps
flat register-to-register setup, SS          not reported     +21.6 ps
flat register-to-register hold, FF           +10.1 ps         +10.1 ps
lane port budgets, eight positions           scan pins over   all within
top IR drop, worst rail                      1.50%            1.50%
top mutants, all and control                 28/30, 18/20     30/30, 19/20
lane mutants, all and control                28/30, 19/20     30/30, 20/20
top die area                                 130,390 um2      130,390 um2
===========================================  ===============  ===============

Weakest margins
---------------

The lane's hold at FF (+9.2 ps) and the flat register-to-register hold
(+10.1 ps) stay as they were. The top's hold at FF shrank from +12.0 to
+10.0 ps with the new clock tree and chains, since hold repair now pads the
top's side of the lanes' test pins to its margin of 10 ps. The flat
register-to-register setup reads +21.6 ps against +31.9 ps for the lane
alone; the cause was not traced. Skew (81.0 of 100 ps) and insertion (522.3 of 600 ps)
grew margin.

Not checked
-----------

The sign-off's DRC checked 36 windows or a fifth of each die, not the whole.
The register file's views are typical-only, so bank paths, power and drop are
estimates. ``lock`` was not compared in this run.
