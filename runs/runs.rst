Runs
====

One row per run that reached a stage and decided something. Setup is the
worst slack at SS and hold at FF, both in ``func`` with 5% derates and the
specification's uncertainty. Area is the placed standard-cell area without
fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - e7c94d9
     - cdu_lane, P = 9 and 5
     - synthesis
     - +3 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,552 and 2,926
     - 001_first_synthesis.rst
   * - 2
     - c0d62bb
     - cdu_lane
     - GDS
     - +17.3
     - 0
     - +5.2
     - 0
     - 0 router violations
     - 4,203
     - 002_lane_layout.rst
   * - 3
     - c0d62bb
     - cdu_lane
     - sign-off, FAIL
     - +28.0
     - 0
     - +5.4
     - 0
     - 0
     - 4,203
     - 003_lane_signoff.rst
   * - 4
     - bf20de3
     - cdu_lane
     - sign-off, all but record
     - +34.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,199
     - 003_lane_signoff.rst
   * - 5
     - 9abffca
     - cdu
     - GDS with eight lanes
     - +46.7
     - 0
     - +11.4
     - 0
     - 0 router violations
     - 2,846
     - 004_top_layout.rst
   * - 6
     - 9abffca
     - cdu
     - sign-off, FAIL
     - +64.5
     - 0
     - -68.1 (shift)
     - 0
     - 2 (V0.M1.AUX.3)
     - 2,846
     - 005_top_signoff.rst
   * - 7
     - bb2ff2e
     - cdu_lane
     - sign-off, PASS
     - +31.9
     - 0
     - +9.2
     - 0
     - 0
     - 4,199
     - 006_final_signoffs.rst
   * - 8
     - bb2ff2e
     - cdu
     - sign-off, 28 of 29 pass
     - +55.1
     - 0
     - +12.0
     - 0
     - 0
     - 2,844
     - 006_final_signoffs.rst
   * - 9
     - 023cfd6
     - cdu (clock tree on)
     - sign-off, clocks, slack, electrical and routing
     - +55.0
     - 0
     - +10.4
     - 0
     - 0
     - n/a
     - 008_top_clock_tree.rst
   * - 10
     - 4919c5e
     - cdu_lane and cdu
     - whole sign-off of both levels and every own check, PASS
     - lane +31.9, top +67.2
     - 0
     - lane +9.2, top +10.0
     - 0
     - 0
     - lane 4,199
     - 009_closing_run.rst
   * - 11
     - 6a679de
     - cdu_lane and cdu
     - release 1.0, whole sign-off with the release bars and every own check, PASS
     - lane +31.9, top +67.2
     - 0
     - lane +9.2, top +10.0
     - 0
     - 0
     - lane 4,199
     - 010_release.rst
   * - 12
     - before 66b9e94
     - cdu_eco1
     - ECO routed, 1.0's synthesis constraints, flow's timer
     - -254.7
     - n/a
     - +9.6
     - 0
     - 0 router violations
     - n/a
     - 011_eco1.rst
   * - 13
     - c913b23
     - cdu_eco1
     - whole sign-off of the ECO'd top, PASS
     - +51.4
     - 0
     - +10.0
     - 0
     - 0
     - 2,957
     - 011_eco1.rst
   * - 14
     - c913b23
     - cdu_lane, cdu and cdu_eco1
     - release 1.1, whole sign-off of three levels with the release bars and every own check, PASS
     - lane +31.9, top +67.2, ECO'd top +51.4
     - 0
     - lane +9.2, top +10.0, ECO'd top +10.0
     - 0
     - 0
     - lane 4,199
     - 013_release_1_1.rst
   * - 15
     - aa73c08
     - cdu_lane_eco2
     - whole sign-off of the lane with spares, PASS
     - +32.0
     - 0
     - +8.8
     - 0
     - 0
     - 4,230
     - 014_spares.rst
   * - 16
     - aa73c08
     - cdu_eco2
     - whole sign-off of the top with spares, PASS
     - +53.9
     - 0
     - +9.7
     - 0
     - 0
     - 2,992
     - 014_spares.rst
   * - 17
     - e776e4c
     - cdu_lane, cdu, cdu_eco1, cdu_lane_eco2 and cdu_eco2
     - release 1.2, whole sign-off of five configurations with the release bars and every own check on each released top, PASS
     - lane +31.9, top +67.2, ECO'd top +51.4, lane with spares +32.0, top with spares +53.9
     - 0
     - lane +9.2, top +10.0, ECO'd top +10.0, lane with spares +8.8, top with spares +9.7
     - 0
     - 0
     - lane 4,199, lane with spares 4,230
     - 015_release_1_2.rst
   * - 18
     - 3a5756a
     - cdu_lane_trial
     - trial of a metal-only fix with two spares, nine sign-off checks (partial run), all pass
     - +32.0
     - 0
     - +8.8
     - 0
     - 0
     - 4,230
     - 016_spare_trial.rst
   * - 19
     - 0041f52
     - cdu_eco3
     - whole sign-off of release 1.3's first route, FAIL on goals (746 nets rerouted, at most 140) and record (no row yet), 30 checks passed
     - +52.0
     - 0
     - +9.7
     - 0
     - 0
     - 2,992
     - 017_eco3.rst
   * - 20
     - 0764499
     - cdu_eco3
     - recording run of the held route, 16 checks that the route moves (partial run), all pass, 93 nets rerouted
     - +50.8
     - 0
     - +9.7
     - 0
     - 0
     - 2,992
     - 017_eco3.rst
   * - 21
     - 0261dd0
     - cdu_lane, cdu, cdu_eco1, cdu_lane_eco2, cdu_eco2 and cdu_eco3
     - release 1.3, whole sign-off of six configurations with the release bars and every own check on each released top, PASS
     - lane +31.9, top +67.2, ECO'd top +51.4, lane with spares +32.0, top with spares +53.9, release 1.3 top +50.8
     - 0
     - lane +9.2, top +10.0, ECO'd top +10.0, lane with spares +8.8, top with spares +9.7, release 1.3 top +9.7
     - 0
     - 0
     - lane 4,199, lane with spares 4,230
     - 018_release_1_3.rst
   * - 22
     - f0c0fbf
     - cdu_lane_eco2 and cdu_eco3 at 833 ps
     - release 1.3's routed layouts timed under the 1.2 GHz grade's constraints with the sign-off's parasitics, by class of path (``make baseline-1200``); setup misses at SS, hold unchanged at FF
     - lane -135.1, top -116.2
     - lane -47,370, top -17,069
     - lane +8.7, top +9.5
     - n/a
     - n/a
     - as released
     - 020_baseline_833.rst
   * - 23
     - f9d9009
     - cdu_lane_1200
     - 1.2 GHz trial lane to detailed placement, port budgets 500 / 500, ideal clocks
     - +24.0
     - 0
     - n/a
     - n/a
     - n/a
     - 4,304
     - 021_trial_1200_lane.rst
   * - 24
     - b2f222e
     - cdu_lane_1200
     - the same placed again under the port budgets of 430 / 600, ideal clocks (a run under 430 / 580 at 5cb74ad read +17.8)
     - +32.2
     - 0
     - +8.0 (ideal clocks)
     - n/a
     - n/a
     - 4,346
     - 021_trial_1200_lane.rst
   * - 25
     - 2a311fc
     - cdu_1200
     - 1.2 GHz trial top to detailed placement with a stand-in lane abstract, ideal clocks
     - +58.2
     - 0
     - n/a
     - n/a
     - n/a
     - 2,786 (rows)
     - 022_trial_1200_top.rst
   * - 26
     - 16e2db9
     - cdu_1200
     - the same with the grade's own lane abstract, ideal clocks
     - +46.0
     - 0
     - +13.5 (ideal clocks)
     - n/a
     - n/a
     - 2,786 (rows)
     - 022_trial_1200_top.rst
   * - 27
     - 797c383
     - cdu_lane, cdu, cdu_eco1 and cdu_eco3 benches
     - the fixed benches over clk periods 1.0, 0.834, 0.833, 0.9 and 0.8 ns and five reg_clk phases in the simulator (``make sim-sweep``), every project fault, and the sign-off's bench, coverage and mutants: all pass, every fault still fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 019_bench_phases.rst
   * - 28
     - 85bc1db
     - cdu_lane, cdu, cdu_eco1, cdu_lane_eco2, cdu_eco2 and cdu_eco3
     - releases 1.0 to 1.3 rebuilt from a clean checkout with the fixed benches, whole sign-off with the release bars and every own check: five configurations PASS in ``make signoff``, ``cdu_eco1`` PASS in a run of its own after its folder held an aborted attempt's files; layouts equal to run 21
     - lane +31.9, top +67.2, ECO'd top +51.4, lane with spares +32.0, top with spares +53.9, release 1.3 top +50.8
     - 0
     - lane +9.2, top +10.0, ECO'd top +10.0, lane with spares +8.8, top with spares +9.7, release 1.3 top +9.7
     - 0
     - 0
     - as run 21
     - 023_release_benches.rst
   * - 29
     - d3e19cb
     - cdu_1200 bench, every released bench
     - four current-port runs (sustained flush, R1 pattern, ``c_ready`` edges, first cycle after reset) and the grade's gating rows, each seen to fail on a bad port; sweep at 1.0, 0.833 and 0.8 ns and three ``reg_clk`` phases (every released bench passes with the new runs; the grade's 288 of 288 on its own port); the grade top's coverage 100/99.2%, mutants 30 and 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 024_grade_bench.rst
   * - 30
     - 5696f62
     - cdu_lane, 1.2 GHz grade
     - GDS and views
     - +15.6 (flow's timer)
     - 0
     - +9.6
     - 0 (38 edges over the adjusted capacity)
     - 0 (router)
     - 4,539.9
     - 025_grade_lane_layout.rst
   * - 31
     - 4857658
     - cdu, 1.2 GHz grade
     - GDS and views, with the grade's RTL and lane views
     - -3.3 (flow's SPEF, 4 endpoints)
     - -6.9
     - +3.8
     - 0
     - 0 (router)
     - 3,445.7
     - 026_grade_top_layout.rst
   * - 32
     - fd8d26c, 567b525
     - cdu_lane_1200, cdu_1200
     - whole sign-off: lane SIGNOFF PASS (28 checks, after its ``--record`` run), top 31 checks passed, its record row missing (pending)
     - lane +20.8, top +8.4
     - 0
     - lane +8.1, top +3.0
     - 0
     - 0 (sampled)
     - lane 4,539.9, top 3,445.7
     - 028_grade_signoff.rst
   * - 33
     - b895430
     - both grade levels
     - every own check on the routed grade (``make grade-checks``): 13 of 13 PASS
     - flat register to register +14.7
     - 0
     - flat register to register +3.0
     - n/a
     - n/a
     - n/a
     - 027_grade_checks.rst
   * - 34
     - a96c30a
     - the six released configurations, cdu_lane_1200 and cdu_1200
     - one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: six released configurations SIGNOFF PASS and 38 own checks PASS, layouts equal to runs 21 and 28; grade lane SIGNOFF PASS, grade top every check but its record row, 13 grade own-check entries PASS
     - released as run 28; grade lane +20.8, top +8.4
     - 0
     - released as run 28; grade lane +8.1, top +3.0
     - 0
     - 0 (sampled)
     - as runs 21 and 32
     - 029_release_line_and_grade.rst
   * - 35
     - 0c80206
     - cdu_1200
     - the grade's own bench tree: main bench of twelve runs with ``current_port`` and ``clear_backlog``, design, bench, both port faults, coverage and mutants PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 030_grade_bench_tree.rst
   * - 36
     - 2422220
     - cdu_1200
     - ECO on the routed top: useful skew by RVT swaps of 15 clock buffers ahead of the tile stage and drop count, hold to 6 ps in func; GDS and views; both extractions without negative slack at both levels (``make grade-extractions``)
     - +1.9 (router's SPEF), +10.6 (sign-off's SPEF), +7.2 (sign-off)
     - 0
     - +5.8 (router's SPEF), +5.0 (sign-off)
     - 0
     - 0
     - n/a
     - 031_grade_tile_stage.rst
   * - 37
     - 75cd068
     - cdu_1200
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 checks; the top's row in ``runs/signoff.csv``
     - +7.2
     - 0
     - +5.0
     - 0
     - 0 (sampled)
     - 3,453.3
     - 032_grade_record_and_checks.rst
   * - 38
     - 75cd068
     - cdu_lane_1200, cdu_1200
     - every own check of the grade (13 entries), both extractions at both levels, hand-off with SDC read-backs, bus plan and port budgets: all PASS
     - lane +16.1 and +20.8, top +1.9 and +10.6 (router's and sign-off's extraction)
     - 0
     - lane +9.7 and +8.3, top +5.8 and +5.0
     - n/a
     - n/a
     - n/a
     - 032_grade_record_and_checks.rst
   * - 39
     - 9b9bc63
     - all eight configurations
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: five released configurations SIGNOFF PASS, then the disk filled in ``cdu_eco3``'s fault check and every later check failed on writing; release 2.0 not made
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 033_release_run_disk_full.rst
   * - 40
     - 7ff1044
     - all eight configurations
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: all eight configurations SIGNOFF PASS, 38 released own checks PASS; of the grade's, ``grade-unchanged`` FAIL after the extraction check reran a partial sign-off into the whole runs' folders, and the extraction check passed on the lane's sessions alone; release 2.0 not made
     - released as run 34; grade lane +20.8, top +7.2
     - 0
     - released as run 34; grade lane +8.1, top +5.0
     - 0
     - 0 (sampled)
     - as runs 21 and 36
     - 034_release_run_extraction_check.rst
   * - 41
     - 8a770a0
     - cdu_lane_1200, cdu_1200
     - ``make signoff-grade SIGNOFF_FLAGS=--release`` in run 40's clone, with the extraction check's fix: both grade configurations SIGNOFF PASS and every grade own check PASS (16 extraction sessions, least +1.9 ps; layouts unchanged); a rehearsal, not a release
     - lane +20.8, top +7.2
     - 0
     - lane +8.1, top +5.0
     - 0
     - 0 (sampled)
     - as run 36
     - 034_release_run_extraction_check.rst
   * - 42
     - ca83ce8
     - all eight configurations
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: all eight configurations SIGNOFF PASS with the release bars and every own check PASS in one invocation (183 minutes); release 2.0
     - released as run 34; grade lane +20.8, top +7.2
     - 0
     - released as run 34; grade lane +8.1, top +5.0
     - 0
     - 0 (sampled)
     - as runs 21 and 36
     - 035_release_2_0.rst
