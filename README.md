# Mestre-CDU

Mestre-CDU is the current deposition subsystem of a particle-in-cell
accelerator, in ASAP7 at 1.0 GHz. Eight hardened deposition lanes (`cdu_lane`,
nine 128x64 two-port SRAMs each) stand in four mirrored pairs beside a spine.
The top (`cdu`) converts each particle's coordinates, sends it up the spine to
the lane that owns its tile, and merges the lanes' tiles on a flush. A lane
adds a particle's 81 Esirkepov current values into its tile in nine cycles.
About 240,000 cells are placed in all.

![The assembled layout of run 17: eight lanes of nine banks beside the spine, spare groups boxed in cyan](doc/layout.png)

The routed top with its eight lanes, from the layouts of run 17 (release 1.2,
`make eco2-pictures`). Banks are blue (their LEF outlines), logic cells red,
fill grey and the spare groups boxed in cyan. Release 1.3 changed only wires
in the foot, which do not show at this scale.

## Targets and results

Release 1.3 is release 1.2's lanes and release 1.2's top changed in metal
alone. Its top's figures come from run 20 (`signoff run
signoff/cdu_eco3.toml` on the checks that the route moves, commit 0764499),
from run 19 for coverage, mutants and IR drop, since run 20 has the same cells
and places, and from `make eco3-checks` on run 20's layout; the lane's from
run 15, the sign-off of release 1.2's lane, and from `make eco2-checks`. The
release run (run 21, commit 0261dd0) rebuilt the same layouts byte for byte.

Release 2.0 is the 1.2 GHz grade: release 1.3's function at 833 ps in
release 1.3's slot, with `c_ready` registered at the pin. Its lane's figures
come from the lane's whole sign-off (run 32, [record](runs/028_grade_signoff.rst),
commit fd8d26c), its top's from the top's whole sign-off with `--record`
(run 37, commit 75cd068) after the tile stage was closed (run 36,
[record](runs/031_grade_tile_stage.rst)), and the own checks from run 38
(`make grade-checks grade-extractions`,
[record](runs/032_grade_record_and_checks.rst)) on the same layouts. The
release run (run 42, commit ca83ce8, [record](runs/035_release_2_0.rst))
rebuilt the same layouts byte for byte. SRAM paths and power rest on the
register file's single typical view and are estimates. Both rate rows take
the bench's longest run of particles less its first 64 and last 8, count 81
points for each particle in it that goes to a lane, and divide by the cycles
over which the port accepted them, and by eight for a lane's share. A lane
deposits at most nine points per cycle; the lanes' queues let acceptance run
ahead of the deposits. Every release's
figures are in the [release history](doc/release_history.rst).

| Target | Limit | Release 1.3 | Release 2.0 (1.2 GHz) |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz; grade 1.2 GHz | lane setup +32.0 ps, hold +8.8 ps (FF), run 15 | lane setup +20.8 ps, hold +8.1 ps (FF), run 32 |
|  |  | top setup +50.8 ps, hold +9.7 ps, run 20 | top setup +7.2 ps, hold +5.0 ps, run 37 |
| Particles accepted under the workload, as points per cycle per lane (`bench_lane_points_per_cycle`) | at least 3 | 9.04, run 20 | 9.04, run 37 |
| Particles accepted under a tile-sorted feed, as points per cycle per lane | reported | 1.14 (whole block 9.15), run 20 | 1.14 (whole block 9.15), run 37 |
| Particle port to lane input register | at most 7 cycles | 5, every lane | 5, every particle of a stream to every lane, run 38 |
| Bank read to current port | at most 6 cycles | 5, every lane | 5, all 3,072 beats of a sustained flush of every lane, run 38 |
| Insertion delay to every flop and SRAM | at most 600 ps | 522.5 ps (SS) | 507.1 ps (SS), run 38 |
| Skew across both levels | at most 100 ps | 81.1 ps (SS) | 85.3 ps (SS), run 38 |
| Clock-pin slew | at most 60 ps | lane 33.5 ps, top 39.9 ps (TT) | lane 32.3 ps (run 32), top 28.9 ps (run 37) |
| Flat timing across the lane boundary, eight positions | no negative slack | boundary setup +211.6 ps, hold +35.2 ps; register to register +13.6 and +10.1 ps | boundary setup +130.2 ps, hold +31.4 ps; register to register +20.3 and +5.0 ps, run 38 |
| Lane port budgets, eight positions, both modes | within budget (grade 430 ps in, 600 ps out) | least margin +78.2 ps late, +10.8 ps early | least margin +96.5 ps late (`cur_valid`), +20.7 ps early, run 38 |
| SLVT share of cells | at most 25% | 0% lane, 5.6% top, 0.4% assembled | 0.0% lane, 12.8% top, 0.9% assembled, run 38 |
| Lane utilization at the floorplan | 53% | 53.5% (routed 55.5%) | 52.8% (routed 55.0%), run 38 |
| Lane outline (goal) | at most 13,100 um2; grade 13,393 um2 | 12,705 um2 | 13,392 um2, run 32 |
| Top outline (goal) | at most 134,000 um2 | 130,390 um2 | 130,390 um2, release 1.3's outline, pins and pin order (frozen check), run 37 |
| Timing in both extractions (router's SPEF, which the hand-off gives, and the sign-off's), both levels, SS and FF, both modes | no negative slack | n/a | least +1.9 ps (top, router's SPEF, SS `func`), run 38 |
| Channels between lanes | at most 10 um | 8.64 um | 2.16 um, run 38 |
| Static IR drop, lane share | 1% | 0.64% | 0.77% (3.6 mW per SRAM), run 32 |
| Static IR drop, top share | 2% | 1.50% (worst rail) | 1.65%, run 37 |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | lane 100/100% (run 32), top 100/99.2% (run 37) |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 20; top 30 and 19 (main bench alone 29 and 19) | lane 30 and 20 (main bench alone 28 and 19), run 32; top 30 and 19 (29 and 19), run 37 |
| ECO cells added, removed, moved, resized (goals) | 0, 0, 0, 0 | 0, 0, 0, 0, run 20 | n/a |
| ECO nets rerouted (goal) | 140 | 93, run 20 | n/a |
| Lane cells (planned 26,000) |  | 24,734 logic cells | 27,157 logic cells, run 32 |
| Top cells (planned 14,000) |  | 11,608 logic cells | 12,175 logic cells, run 37 |
| Spare groups | 1 to 2% of cells, 15 to 25 a group | lane 12 groups, none used; top 14 groups, 10 of 294 used | lane 12 groups, 252 spares; top 15 groups, 315 spares; none used, run 38 |
| Logic cell to nearest spare of each kind | 30 to 45 um by region (plan) | lane 24.8 and 32.6 um; top foot 59.0 um to a free AO21 | lane 33.4 um, top 40.4 um, run 38 |

## Status

Each release below was rebuilt by `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of its commit. It gave SIGNOFF PASS at every configuration with
the release bars, and every own check that the run made passed. The
[release history](doc/release_history.rst) gives each release in full.

* **Release 2.0**, the 1.2 GHz grade, is commit ca83ce8 (run 42,
  [record](runs/035_release_2_0.rst)), 183 minutes for all eight
  configurations and every own check. Its top was closed in both
  extractions (run 36), signed off with `--record` (run 37) and given every
  own check (run 38); `signoff/pending` is empty. Its RTL is frozen at
  commit 719643e: `rtl/grade_1200/` holds release 1.3's register block and
  the current port with `c_ready` registered at the pin. Its bench is
  release 1.3's with one patch that only adds runs
  (`eco/grade_1200_tb.patch`), and the testbench is locked. Two earlier
  release runs are not releases: run 39 (commit 9b9bc63,
  [record](runs/033_release_run_disk_full.rst)) filled the disk, and run 40
  (commit 7ff1044, [record](runs/034_release_run_extraction_check.rst))
  failed one own check of the grade, whose extraction check wrote into the
  whole runs' folders; both faults of the make rules are fixed.
* **Release 1.3** is commit 0261dd0 (run 21, [record](runs/018_release_1_3.rst)).
  It adds STATUS bit 10, LATE_TILE_WRITE, and ID 0x43445503 as a metal-only
  fix on ten of the top's spares, with release 1.2's lanes.
* **Release 1.2** is commit e776e4c (run 17, [record](runs/015_release_1_2.rst)).
* **Release 1.1** is commit c913b23 (run 14, [record](runs/013_release_1_1.rst)).
* **Release 1.0** is commit 6a679de (run 11, [record](runs/010_release.rst)).
* **RTL freeze** of the 1.0 GHz line is at commit 101ae0e. Later functions are
  patches in `eco/`.

![Release 2.0, the 1.2 GHz grade of run 36: eight grade lanes of nine banks beside the spine, with the foot's cells at the bottom](doc/layout_1200.png)

Release 2.0's assembled top (`make top-1200-layout-picture`, run 36) and its
lane alone in [doc/lane_1200.png](doc/lane_1200.png) (run 30). Banks are
blue and cells red.

## Open items

Of the released design:

* Release 1.3's flag is held in a spare flop that stays off the scan chains,
  so it is not scan-tested. The sign-off's mutant draw put no mutant in the
  new logic. The three faults of `signoff/cdu_eco3.toml` (old ID, flag never
  set, flag not cleared by a STATUS write) carry it, and each was seen to fail.
* With release 1.3's spares in use, 1,306 of the foot's cells are farther
  than the plan's 40 um from a free AO21 (worst 59.0 um), 484 from a free
  OAI21, 335 from a free NOR2 and 126 from a free AOI21. Group 02 has eight of
  its 21 spares in use.
* Release 1.3's route holds the nets near the patch as special nets while it
  routes the touched ones, and copies the routed wires back. Without that the
  router redrew 736 nets (run 19). The 175 nets over the rewired cells are
  left free, and 65 of them were redrawn.
* The lane's spares are unused. The trial on a copy of the lane (run 18,
  [trial record](runs/016_spare_trial.rst)) remains the only lane fix tried.
* The bottom 25 um of the top's foot has full rows, so its nearest spares
  stand just above it. Release 1.3's read-data terms had to enter through the
  hold side of the read mux, because a gate in front of the register, 20 um
  away, cost up to 140 ps.
* The spare flops cost the lane 1.0 ps of hold at FF (10.1 to 9.1 ps in the
  flow's timer, 9.2 to 8.8 ps in sign-off) and raised the top's worst
  clock-pin slew from 33.2 to 39.9 ps at a spare flop, within the 60 ps limit.
* Release 1.1's new count path is the thinnest setup margin of the ECO'd top,
  at +13.8 ps register to register in the own flat check. The top's sign-off
  setup went from +67.2 to +51.4 ps, on an old path whose nets now also feed
  the new cells ([ECO record](runs/011_eco1.rst)).
* The saturating count is seen only where the bench presets DROPPED, which
  the sign-off's mutant simulation cannot do. A wrapping count is caught by
  the project's fault `eco1_dropped_wraps` and the preset run, not by the
  mutant draw, which put no mutant in the new logic.
* The own flat check extracts its own parasitics, which are heavier than the
  sign-off's. It reads setup about 10 ps low and hold 0.9 ps high against the
  sign-off's parasitics ([record](runs/012_flat_setup.rst)).
* Release 1.1's top views are checked by reading each SDC back. The top
  Liberty of releases 1.0, 1.2 and 1.3 is compared with flat timing, but
  1.1's is not.
* The plan's clock trunk has twice the width and spacing. The kit's width
  tables allow no wire of twice the least width, and the next allowed width,
  five times, did not route clean, so the trunk carries double spacing at the
  least width ([record](runs/008_top_clock_tree.rst)).
* The clock takes about 268 ps from the pin to a lane's `clk` pin against the
  plan's 240 ps. The total insertion stays under its limit.
* The weakest margins are the lane's hold at FF (+8.8 ps in release 1.2,
  +9.2 ps before), the flat register-to-register hold (+10.1 ps), the skew
  (81.1 of 100 ps) and the insertion (522.5 of 600 ps).
* The four clock-gate mutants of the lane and the top are caught only by the
  bound rule files, which run as an extra bench. An extra bench does not count
  at a release, where the main benches alone catch lane 28 of 30 and 19 of 20,
  top 29 of 30 and 19 of 20. Mutant 93 of the top cannot be shown at the
  ports and has a proof instead ([record](runs/007_mutants.rst)).
* The register file has typical views only, so bank paths, power and drop are
  estimates.
* The sign-off's DRC checks sampled windows (36 of the lane's 128, 267 of the
  top's 1,332), not the whole die.
* Each level has one SPEF for every corner, since the platform has one set of
  extraction rules.
* The bench's two rate figures count particles accepted at the port, where
  the plan's workload figure counts deposited points. Over the bench's window
  the two differ by at most what the lanes' queues hold, which is why the
  workload reads 9.04 against the lanes' nine.
* No test patterns exist yet.

Of the 1.2 GHz grade:

* The margins are thin. The router's own extraction, which the hand-off's
  SPEF is, reads about a tenth more capacitance than the sign-off's. In it
  the stall from `tile` back into the particle port keeps +1.9 ps, the
  tile stage +7.4 ps and the drop count +6.4 ps at SS; the sign-off reads
  setup +7.2 ps on the particle inputs and hold +5.0 ps
  ([closing record](runs/031_grade_tile_stage.rst)). The tile stage's spare
  cycle stays unused.
* Fifteen clock buffers of the top ahead of the tile stage and the drop
  count are RVT, where the plan has LVT clock buffers: the ECO delays those
  registers by swapping the flavour, since a new buffer found no room in the
  foot's full rows. Skew rose from 76.5 to 85.3 ps (limit 100).
* The top repairs hold to 6 ps in `func`, but to 3 ps from the particle
  inputs and in `shift`, where 6 ps cost setup.
* At a release only the designs' main benches count. The top's main bench
  runs from the grade's own bench tree, release 1.3's with one patch that only
  adds runs, and keeps to the sign-off's most of 12 runs. Its `current_port`
  run calls the four current-port runs (sustained flush, the R1 pattern,
  `c_ready` edges, first cycle after reset) in turn, and its `clear_backlog`
  run calls clear and backlog, so `--release` now judges the port runs and
  the two port faults fail its bench check (run 35). The grade's gating rows
  still stand in the rules bench alone, which `--release` does not judge.
* The lane has 1,563 hold buffers against the plan's allowance of 1,440,
  1,220 of the ends under margin being scan inputs; it is 55.0% full once
  routed.
* The top's SLVT share is 12.8%, above the plan's 10% for the top. Its tight
  clock gates are LVT `ICGx4` rather than RVT gates, since `ICGx1` cannot be
  held within 40 ps of its registers and `ICGx8DC` needs 117 ps of enable
  setup. Every particle input carries two to five hold buffers, against the
  plan's one.
* The credit loop bound of the sustained-flush run is 16 cycles (the FIFO
  entries), the bench's reading; the plan says about 12 and every bench
  measured 13.
* DRC sampled 36 of the lane's 144 windows and 267 of the top's 1,332.
* A comment in the grade top's constraints (`flow/sdc/cdu_1200.sdc`, current
  port) still says that `c_ready` is used unregistered, which was release
  1.3's port; the constraints themselves time the registered pin. It is left
  as released, since any change to that file rebuilds the top.
* The sign-off's SPEF carries its run's date in its header, so a partial
  sign-off into a whole run's folder changes the file that
  `grade-unchanged` hashes. The own checks therefore only read the whole
  runs' parasitics (run 40's fault); `make grade-extractions` alone still
  writes them in its own folders.

## Using the repository

The design needs these installed tools: the `signoff` command (the project's
sign-off; `signoff help` explains it), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys and Verilator, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a cache folder if you
want results to survive a fresh checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: every sign-off configuration read, benches with coverage and mutants at both levels, on the ECO'd top and on release 1.3's top (with its faults), the lane through placement, equivalence, early sign-off at both levels and the floorplan check, the 1.2 GHz grade's lane through placement with its reports, both of the grade's levels through early sign-off, and the grade top's bench, coverage, mutants and current-port faults |
| `make signoff` | both levels rebuilt to GDS, release 1.1's ECO, release 1.2's spares and release 1.3's metal-only fix applied, the whole sign-off of all six configurations, and every own check on each released top; then the 1.2 GHz grade's two levels built to GDS, signed off and given every own check; one line for each (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make eco3 eco3-paths eco3-checks` | release 1.3's fix on the top's spares, to GDS, its timing before and after, and every own check on it; `make eco3-map-selftest` shows the mapping's proofs fail on a bad patch |
| `make eco1-gds eco1-paths` | release 1.1's ECO on the routed top, to its assembled GDS, and the touched paths before and after |
| `make eco2 eco2-timing eco2-checks` | release 1.2's spares in the lane and the top, to GDS and views, their timing before and after, and every own check on them |
| `make eco2-trial eco2-trial-signoff` | the trial of a metal-only fix with two of the lane's spares, and the sign-off checks that such a fix touches (not a release) |
| `make handoff` | database, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode and GDS of both levels, of release 1.1's top, of release 1.2's lane and top, of release 1.3's top and of the 1.2 GHz grade's lane and top, in `build/handoff` |
| `make bus-plan port-budgets` | the bus plan's and the port budgets' tables in doc/generated, from the routed layouts |
| `make checks` | the project's own checks on the current layouts |
| `make lane-final lane-views` | the lane to GDS, LEF, Liberty and constraints |
| `make top-gds` | the top routed and assembled with eight lanes |
| `make model-check` | the reference model's proofs and self-test |
| `make sim-sweep` | every run of both benches, releases 1.0 to 1.3, at several clock periods and `reg_clk` phases |
| `make baseline-1200` | release 1.3's routed layouts timed at 833 ps by class of path, with the tables in doc/generated |
| `make grade-extractions` | both levels of the grade timed with the router's and the sign-off's extraction at SS and FF in both modes (the own checks run `grade-extractions-check`, which only reads the sign-off's parasitics) |
| `make signoff-grade` | the grade's half of `make signoff` alone: both whole sign-offs and the grade's own checks, as a rehearsal, not a release |
| `make bus-plan-1200 port-budgets-1200` | the grade's bus plan and port budgets tables in doc/generated/grade_1200 |
| `make grade-checks grade-checks-selftest` | every own check on the 1.2 GHz grade's routed lane and top, with the grade's settings and the sign-off's netlists and parasitics, and each check failing on its bad inputs with those settings |
| `make lane-1200-dpl lane-1200-report lane-1200-early` | the 1.2 GHz grade's lane synthesized at 833 ps and placed in its slot, its reports and its early sign-off |
| `make top-1200-place top-1200-early` | the grade's top synthesized at 833 ps and placed in release 1.3's slot, and its early sign-off (reads release 1.3's routed top and the grade lane's views) |
| `make lane-1200-final lane-1200-views` | the grade's lane through its clock tree, routes, ECO stage and fill to GDS, with its abstract, Liberty of SS, TT and FF, netlist, SPEF and constraints |
| `make top-1200-final top-1200-views top-1200-classes` | the grade's top to GDS with its lanes, its views, and its routed timing by class of path |
| `make bench-1200 sim-port-1200` | the grade top's bench from its own bench tree (`make grade-1200-tree`), with coverage, mutants and faults in the sign-off, and its four current-port runs one by one in the simulator |

Release 1.1's and 1.3's patches are in `eco/`, release 1.2's spare settings
in `flow/eco2/spares.json`, and release 1.3's patch on spares in
`flow/eco3/patch.json`.

Documents: the design specification (doc/plan.rst), the interface
specification (doc/interface.rst), the design review (doc/design_review.rst),
the bus plan (doc/bus_plan.rst), the lane port budgets
(doc/port_budgets.rst), the own checks of the 1.2 GHz grade
(doc/grade_checks.rst), the integration notes (doc/integration.rst) and the
release history (doc/release_history.rst). Run records are in runs/, with one
row per run in runs/runs.rst.
