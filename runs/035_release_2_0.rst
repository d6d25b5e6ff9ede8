Release 2.0
===========

Run 42 is release 2.0: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a clean clone of commit ca83ce8 in ``/work/release5`` with an empty build
folder, from 08:31 to 11:34 (183 minutes), with no other
sign-off, build or test on the machine. It repeats run 40 on the commit that
carries the extraction check's fix (runs 40 and 41, record "Release run of the
1.2 GHz grade, failed by the extraction check's order").

What was run
------------

The make first checked the free space (104 GB in the build and temporary
folders, at least 40 GB wanted), built the released layouts and the grade's
bench tree, then started the grade's build in the background while it signed
off the six released configurations one after another and ran every own
check on each released top. It then signed off the grade's lane and top and
ran the grade's own checks on its routed lane and top, the extraction check
reading the sign-off's parasitics of both whole runs. The free space read
75 GB or more at each look, about every half hour, and at the end.

Commits after ca83ce8 change only records and documents.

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
    release 2.0 grade-views: grade_views: PASS netlists and SS parasitics of build/signoff/cdu_lane_1200 and build/signoff/cdu_1200, one SPEF for SS, TT and FF
    release 2.0 check-scan: scan_shift: PASS 17 chains, 39541 flops (longest chain 2467), 34538 shift cycles, 0 of 514033 flop checks and 0 of 547622 scan_out checks wrong
    release 2.0 check-reset: reset_xprop: PASS 0 unknown of 10438 samples of p_ready, c_valid, reg_ack and the lanes' part_credit, cur_valid and lane_ready over 400 clk and 38 reg_clk cycles after rst_n (16 cycles) and reg_rst_n (4 cycles); lane_ready 11111111 at the end
    release 2.0 check-latency: latency: PASS particle port to lane input register at most 5 cycles (bound 7), bank read to current port at most 5 cycles (bound 6); per lane particle/current 0: 5/5, 1: 5/5, 2: 5/5, 3: 5/5, 4: 5/5, 5: 5/5, 6: 5/5, 7: 5/5; sustained stream of 32 particles at most 5 cycles, every beat of a flush of all eight lanes (3072 beats) at most 5 cycles (lane 0 beat 0), first beats at most 5
    release 2.0 check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 130.2 ps (SS func u_lane1); boundary hold 31.4 ps (FF func u_lane1); register setup 20.3 ps (SS func); register hold 5.0 ps (FF func)
    release 2.0 check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 507.1 ps (SS clk); skew 85.3 ps (SS clk)
    release 2.0 check-slvt: slvt_share: PASS SLVT 0.0 % of the lane's cells, 12.8 % of the top's, 0.9 % of the assembled 269514 (limit 25 %)
    release 2.0 check-util: lane_utilization: PASS floorplan 52.8 % (cells 3863, scan growth 314, hold allowance 105, banks 2528 of 12907 um2) in build/cdu_lane_1200/2_floorplan.odb, band 52 to 54 %; routed 55.0 % in build/grade_view/cdu_lane/9_final.odb
    release 2.0 check-channels: channels: PASS widest channel 2.16 um (u_lane0 to u_lane2), narrowest 2.16 um, limit 10 um, in build/grade_view/cdu/8_drt.odb; pair pitch 86.40 um
    release 2.0 check-spares: spares: PASS cdu_lane, cdu
    release 2.0 port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    release 2.0 grade-liberty: liberty_arcs: PASS the grade's top Liberty of build/cdu_1200 timed beside flat timing at SS, TT and FF
    release 2.0 grade-extractions-check: extractions: PASS 16 sessions of cdu_lane, cdu without negative slack; least 1.9 ps (cdu, router's extraction, SS func)
    release 2.0 grade-unchanged: grade_layouts: PASS the 12 layout, view and parasitics files are those that grade-views hashed

The 38 lines of releases 1.0 to 1.3's own checks (scan shift, reset,
latency, flat timing, clock tree, SLVT share, utilization and channels of
each released top, spares, port budgets and the top Liberty of releases 1.2
and 1.3) passed with the figures of runs 21 and 34, and are left out above.
All eight configurations gave SIGNOFF PASS with the release bars in this one
invocation, every own check passed, and ``make`` ended with status 0.

The grade top's sign-off passed its 32 checks, among them ``bench`` (16
items), ``faults`` (both port faults failing the bench check), ``mutants``,
``coverage``, ``levels``, ``goals`` and ``record`` (19 of 19 rows equal to
``runs/signoff.csv``). Its figures line reads setup +7.2 ps
(``setup_slack_ns=0.007167``), hold +5.0 ps (``hold_slack_ns=0.004971``),
power 883.93 mW with the lanes, 12,211 cells from synthesis and 23,146 timed
endpoints. The lane's reads setup +20.8 ps, hold +8.1 ps, power 109.01 mW and
its record 16 of 16. The DRC deck ran on 267 of the top's 1,332 windows and
36 of the lane's 144.

The released layouts equal those of runs 21, 28, 34, 39 and 40 byte for
byte: the lane ``9_final.odb`` ed5a4f3aa8cb, the top ``8_drt.odb``
e45ebb09330f, release 1.1's ``6_fill.odb`` b5e8080c448d, the lane and top
with spares ``5_fill.odb`` c821c0929a28 and 0cc1772c8341, and release 1.3's
``5_splice.odb`` 19f5770ae601 and ``9_eco.def`` edd4cecfb4c0. The grade
built from scratch to the layouts of runs 36 to 41 (lane ``9_final.def``
cfbe112eb91a, top ``10_final.def`` bbdc16942754). Hashes are the first 12
digits of SHA-256.

Worst paths by class
--------------------

The own extraction check's sixteen sessions (``make signoff``'s
``grade-extractions-check``, the four worst classes each, slack in ps and
endpoint) equal run 41's files:

=====================  ===============================================================
Session                Worst classes
=====================  ===============================================================
top, sign-off's, SS    +10.6 particle port (``head_data[149]``), +22.0 clock gates,
``func``               +22.1 stall, +25.2 tile stage (``tile[11]``)
top, sign-off's, FF    +5.0 stations (``part_data_out[32]``, scan input), +5.5
``func``               current FIFO, +5.6 current grant, +5.7 register port
top, sign-off's, FF    +4.5 resets (``u_reg_reset_sync.meta``), +5.7 register port,
``shift``              +7.7 register read, +11.8 dispatch
top, router's, SS      +1.9 stall (``head_valid``), +6.4 registers (drop count
``func``               ``dropped[31]``), +6.9 particle port, +7.4 tile stage
top, router's, FF      +5.8 register port, +6.1 stations, +6.4 tile stage, +6.5
``func``               current FIFO
top, router's, FF      +4.8 resets, +5.8 register port, +8.7 register read, +12.6
``shift``              dispatch
lane, sign-off's, SS   +20.8 plane products, +23.6 setup g, +28.1 setup h, +33.2
``func``               setup terms
lane, sign-off's, FF   +8.3 bank SRAM input (``wdata_in[28]``), +9.2 other, +9.4
``func``               bank add forward, +9.5 bank control
lane, sign-off's, FF   +5.1 inputs (``port_data[17]``), +12.1 other, +13.5 bank
``shift``              control, +15.3 reset
lane, router's, SS     +16.1 plane products, +19.3 setup g, +23.1 setup h, +27.2
``func``               setup terms
lane, router's, FF     +9.7 bank SRAM input, +10.0 bank control, +10.1 FIFO, +10.2
``func``               bank add forward
lane, router's, FF     +5.2 inputs, +12.5 other, +13.9 bank control, +15.6 reset
``shift``
=====================  ===============================================================

In ``shift`` at SS, where ``clk`` has a period of 10 ns, the least are the
top's crossings between ``reg_clk`` and ``clk`` (+530.8 ps in the sign-off's
extraction, +522.2 ps in the router's) and the lane's inputs (+5,803.6 and
+5,802.4 ps).

What was not run or stays open
------------------------------

* ``make handoff``, the bus plan and the port budgets ran in the main build
  on the same layouts (run 38), not in this one; ``make signoff`` does not
  run them.
* DRC checked sampled windows (36 of the lane's 144, 267 of the top's
  1,332), not the whole die, as in every sign-off.
* The grade's gating rows (G14) stand in the rules bench, which
  ``--release`` does not judge.
* The sign-off's SPEF carries the date of its run in its header, so the
  extraction check and ``grade-unchanged`` must read the whole runs'
  parasitics without writing them again.
* The open items of the README stand: the stall margin of +1.9 ps in the
  router's extraction, the 15 RVT clock buffers, skew 85.3 ps, the lane's
  1,563 hold buffers, the top's SLVT share of 12.8%.
