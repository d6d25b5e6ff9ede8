Release 1.2
===========

Run 17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e776e4c beside the project's lock folder, with an empty
build folder. It rebuilt release 1.0 from synthesis to GDS, applied release
1.1's ECO to the routed top and release 1.2's spares to the routed lane and
top, signed off ``cdu_lane``, ``cdu``, ``cdu_eco1``, ``cdu_lane_eco2`` and
``cdu_eco2`` with the release bars, each whole and into its own folder, and
ran every own check on the layouts of each released top. It took 104 minutes,
and everything passed::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    release 1.2 check-scan: scan_shift: PASS 17 chains, 39388 flops (longest chain 2457), 34398 shift cycles, 0 of 512044 flop checks and 0 of 545395 scan_out checks wrong
    release 1.2 check-reset: reset_xprop: PASS 0 unknown of 10438 samples ...
    release 1.2 check-latency: latency: PASS particle port to lane input register at most 5 cycles (bound 7), bank read to current port at most 5 cycles (bound 6) ...
    release 1.2 check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 211.6 ps (SS func u_lane6); boundary hold 35.2 ps (FF func u_lane7); register setup 13.8 ps (SS func); register hold 10.1 ps (FF func)
    release 1.2 check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 522.5 ps (SS clk); skew 81.1 ps (SS clk)
    release 1.2 check-slvt: slvt_share: PASS SLVT 0.0 % of the lane's cells, 5.6 % of the top's, 0.4 % of the assembled 242402 (limit 25 %)
    release 1.2 check-util: lane_utilization: PASS floorplan 53.5 % ... routed 55.5 % in build/eco2_view/cdu_lane/9_final.odb
    release 1.2 check-channels: channels: PASS widest channel 8.64 um (u_lane0 to u_lane2), narrowest 8.64 um, limit 10 um, in build/eco2_view/cdu/8_drt.odb
    release 1.2 check-spares: spares: PASS cdu_lane, cdu
    release 1.2 port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    release 1.2 eco2-liberty: liberty_arcs: PASS release 1.2's top Liberty timed beside flat timing at SS, TT and FF
    signoff: every configuration and every own check pass

Release 1.0's eight own checks gave the lines of run 11 again. On release
1.1's layouts scan, reset, latency, flat timing and the clock tree gave the
lines of run 14, and SLVT share (5.7% of the top's cells), utilization
(53.5%, routed 55.3%) and channels (8.64 um) ran on them in a release run for
the first time. On release 1.2 every own check ran: the eight, the spare-cell
check, the port budgets in all eight positions, and the new top's Liberty
against flat timing.

The layouts repeat exactly. The lane's and the top's databases with spares
(``5_fill.odb``) have the sha256 prefixes c821c0929a28 and 0cc1772c8341, the
ones that the generated spare table names, so the figures of runs 15 and 16
(runs/014_spares.rst) hold for this run, and the pictures that ``make
eco2-pictures`` drew from this run's build equal the committed ones byte for
byte. ``record`` found every recorded figure of ``cdu_eco1`` and
``cdu_eco2`` within 2% of ``runs/signoff.csv``.

Figures of the two new configurations:

==========================  ==============  ==============
Figure                      cdu_lane_eco2   cdu_eco2
==========================  ==============  ==============
Setup, worst (ps)           +31.95          +53.90
Hold, worst (ps)            +8.79           +9.74
Clock-pin slew, TT (ps)     33.5            39.9
Static IR drop              0.64%           1.50%
Cells added                 276 (goal 276)  322 (goal 322)
Cells removed, moved,       0, 0, 0         0, 0, 0
resized
Nets rerouted               100 (goal 170)  177 (goal 185)
==========================  ==============  ==============

With the release bars the main benches alone count for mutants: the lane with
spares caught 28 of 30 and 19 of 20, the top with spares 29 of 30 and 19 of
20, the counts of the released levels. The lane's survivors are mutants 7 and
13, clock-gate enables held open (caught by the bound rule files, which run as
an extra bench and do not count at a release), and mutant 104, ``!reset_n``
held in the plane's clock-gate enable. The top's are mutant 21
(``u_setup.issue`` stuck at 1 in a gate enable, caught by the bound rule
files) and mutant 93, whose proof is in runs/007_mutants.rst.
