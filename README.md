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

The table gives release 1.3, which is release 1.2's lanes and release 1.2's
top changed in metal alone. The top's figures come from run 20 (`signoff run
signoff/cdu_eco3.toml` on the checks that the route moves, commit 0764499),
from run 19 for coverage, mutants and IR drop, since run 20 has the same cells
and places, and from `make eco3-checks` on run 20's layout. The lane's figures come from
run 15, the sign-off of release 1.2's lane, and from `make eco2-checks` on its
layout. The release run (run 21, commit 0261dd0) rebuilt the same layouts byte
for byte. SRAM paths and power rest on the register file's single typical view
and are estimates. Every release's figures are in the
[release history](doc/release_history.rst).

| Target | Limit | Release 1.3 | Where |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +32.0 ps, hold +8.8 ps (FF) | lane sign-off, run 15 |
|  |  | top setup +50.8 ps, hold +9.7 ps | top sign-off, run 20 |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | `cdu_tb +test=workload`, top sign-off, run 20 |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted`, run 20 |
| Particle port to lane input register | at most 7 cycles | 5, every lane | own latency check on the assembled netlist, `make eco3-checks` |
| Bank read to current port | at most 6 cycles | 5, every lane | same |
| Insertion delay to every flop and SRAM | at most 600 ps | 522.5 ps (SS) | own clock-tree check, both levels' parasitics, `make eco3-checks` |
| Skew across both levels | at most 100 ps | 81.1 ps (SS) | same |
| Clock-pin slew | at most 60 ps | lane 33.5 ps (TT), top 39.9 ps (TT, a spare flop) | sign-off clocks, lane run 15, top run 20 |
| Flat timing across the lane boundary, eight positions | no negative slack | boundary setup +211.6 ps (SS), hold +35.2 ps (FF); register to register +13.6 and +10.1 ps | own flat timing check, `make eco3-checks` |
| Lane port budgets, eight positions, both modes | within budget | every group within budget, least margin +78.2 ps late, +10.8 ps early | `make eco3-checks` |
| SLVT share of cells | at most 25% | 0% lane, 5.6% top, 0.4% assembled | own SLVT check, `make eco3-checks` |
| Lane utilization at the floorplan | 53% | 53.5% (routed 55.5% with spares) | own utilization check on run 15's lane, `make eco2-checks` |
| Lane outline (goal) | at most 13,100 um2 | 12,705 um2 | lane sign-off goals, run 15 |
| Top outline (goal) | at most 134,000 um2 | 130,390 um2 | top sign-off goals, run 20 |
| Channels between lanes | at most 10 um | 8.64 um | own channel check, `make eco3-checks` |
| Static IR drop, lane share | 1% | 0.64% | lane sign-off, run 15 |
| Static IR drop, top share | 2% | 1.50% (worst rail) | top sign-off, run 19 |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | sign-off coverage, lane run 15, top run 19 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 20; top 30 and 19 (main bench alone 29 and 19), none in the new logic | sign-off mutants, lane run 15, top run 19 |
| ECO cells added, removed, moved, resized (goals) | 0, 0, 0, 0 | 0, 0, 0, 0 | top sign-off frozen and goals, run 20 |
| ECO nets rerouted (goal) | 140 | 93 | same |
| Lane cells (planned 26,000) |  | 24,734 logic cells of release 1.0's routed netlist, spares not counted | lane sign-off size figure, run 15 |
| Top cells (planned 14,000) |  | 11,608 logic cells (resynthesized patched RTL) | top sign-off size figure, run 20 |
| Spare groups | 1 to 2% of cells, 15 to 25 a group | lane 12 groups, 252 spares and 24 ties (1.0%), none used; top 14 groups, 294 and 28 (1.9%), 10 used (8 of group 02, 1 each of 01 and 04), 284 free | own spare-cell check, `make eco3-checks` |
| Logic cell to nearest spare of each kind | 30 to 45 um by region (plan) | lane 24.8 um (control) and 32.6 um (datapath); top foot 59.0 um to a free AO21 (use alone; plan 40) | same, lane figures from `make eco2-checks` on run 15's layout |

## Status

Each release below was rebuilt by `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of its commit. It gave SIGNOFF PASS at every configuration with
the release bars, and every own check that the run made passed. The
[release history](doc/release_history.rst) gives each release in full.

* **Release 1.3** is commit 0261dd0 (run 21, [record](runs/018_release_1_3.rst)).
  It adds STATUS bit 10, LATE_TILE_WRITE, and ID 0x43445503 as a metal-only
  fix on ten of the top's spares, with release 1.2's lanes.
* **Release 1.2** is commit e776e4c (run 17, [record](runs/015_release_1_2.rst)).
  It adds spare cells to the lane and the top for later metal-only fixes.
* **Release 1.1** is commit c913b23 (run 14, [record](runs/013_release_1_1.rst)).
  DROPPED stops at 0xFFFFFFFF and ID reads 0x43445502, by an ECO on the routed
  top.
* **Release 1.0** is commit 6a679de (run 11, [record](runs/010_release.rst)).
  Both levels are signed off at their targets.
* **RTL freeze** is at commit 101ae0e. The frozen RTL in `rtl/` has not
  changed since, and later functions are patches in `eco/`.
* **Benches fixed.** The benches of releases 1.0 to 1.3 now hold at any clock
  period and `reg_clk` phase ([record](runs/019_bench_phases.rst), run 27,
  `make sim-sweep`). Commit 85bc1db rebuilt the released line from a clean
  checkout with them (run 28, [record](runs/023_release_benches.rst)): every
  configuration gave SIGNOFF PASS with the release bars, five in `make
  signoff` and `cdu_eco1` in a run of its own, since an aborted attempt had
  left files in its folder; every own check passed and the layouts equal run
  21's byte for byte. No layout or released RTL changed.
* **1.2 GHz grade** (release 2.0) has its plan and placed trials of both
  levels at 833 ps, below.

## The 1.2 GHz grade

Release 2.0 will be Mestre-CDU at 1.2 GHz (833 ps at SS) with release 1.3's
function, in release 1.3's slot: the same outline, pins and pin order, every
1.0 GHz target met at the new clock. Its plan is the design specification's
section "The 1.2 GHz grade", and the design review keeps its 19 findings (G1
to G19). The limits are in `signoff/cdu_lane_1200.limits.toml` and
`signoff/cdu_1200.limits.toml`, the configurations in
`signoff/cdu_lane_1200.toml` and `signoff/cdu_1200.toml`. Nothing is routed
yet: the figures below are release 1.3 timed at 833 ps (run 22,
[record](runs/020_baseline_833.rst)) and the grade's trial netlists placed
with ideal clocks (runs 24 and 26, [lane](runs/021_trial_1200_lane.rst),
[top](runs/022_trial_1200_top.rst)).

| Figure at 833 ps, SS | Lane | Top |
|---|---|---|
| Release 1.3, routed, sign-off parasitics | setup -135.1 ps (829 endpoints), hold +8.7 ps (FF) | setup -116.2 ps (491 endpoints), hold +9.5 ps (FF) |
| Trial, placed (goal -42 ps before the clock tree) | +32.2 ps, every class met | +46.0 ps, every class met |
| Logic cells, synthesized (planned 26,000 and 14,000) | 27,157 | 11,749 |
| Standard-cell area, synthesized | 3,827 um2 | 2,108.5 um2 |
| Threshold voltages, placed | LVT 66.2%, RVT 33.8%, SLVT 0% | LVT 45.7%, RVT 50.3%, SLVT 4.0% |
| Outline | 158.976 x 84.240 um (13,392 um2, goal 13,393), the largest in the slot | 362.286 x 359.910 um, release 1.3's, pins compared |
| Utilization | 52.8% at the floorplan (budget 4,257 um2, 4,247 used), 53.8% placed | rows 17.4% |
| Lane port budgets | 430 ps in, 600 ps out | |
| Early sign-off | 5 passed | 5 passed |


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
* No test patterns exist yet.

Of the 1.2 GHz grade:

* No clock tree, route or sign-off has been run at either level; the trials'
  slacks are placed timing with ideal clocks. Release 1.0's lane lost 28 ps
  and its top's `c_ready` class 114 ps between placement and route, so the
  lane's SLVT reserve is expected to be spent.
* The current port's new structure (a registered `c_ready` and two output
  registers) and the particle port's clocking are planned, not built: the
  trial top is release 1.3's RTL.
* The lane's netlist spends 4,247 of the 4,257 um2 that 53% leaves in the
  largest outline; spares and hold buffers beyond the allowance come on top.
* The trial top is timed with release 1.2's lane Liberty at 1.0 GHz, so no
  path into or out of the lanes was timed at 833 ps with the grade's lane.
  The early sign-off of the top therefore judged no lane paths.
* The top's [frozen] table (release 1.3's outline, ports, pins and pin order)
  has not been run, since it needs the grade's lane views; the top's
  floorplan stage compares every pin with release 1.3's meanwhile.
* The gates' enables and the particle port's hold padding depend on the
  clock tree and are judged only after it.

## Using the repository

The design needs these installed tools: the `signoff` command (the project's
sign-off; `signoff help` explains it), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys and Verilator, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a cache folder if you
want results to survive a fresh checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: every sign-off configuration read, benches with coverage and mutants at both levels, on the ECO'd top and on release 1.3's top (with its faults), the lane through placement, equivalence, early sign-off at both levels and the floorplan check, and the 1.2 GHz grade's lane through placement with its reports and both of the grade's levels through early sign-off |
| `make signoff` | both levels rebuilt to GDS, release 1.1's ECO, release 1.2's spares and release 1.3's metal-only fix applied, the whole sign-off of all six configurations, and every own check on each released top, with one line for each (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make eco3 eco3-paths eco3-checks` | release 1.3's fix on the top's spares, to GDS, its timing before and after, and every own check on it; `make eco3-map-selftest` shows the mapping's proofs fail on a bad patch |
| `make eco1-gds eco1-paths` | release 1.1's ECO on the routed top, to its assembled GDS, and the touched paths before and after |
| `make eco2 eco2-timing eco2-checks` | release 1.2's spares in the lane and the top, to GDS and views, their timing before and after, and every own check on them |
| `make eco2-trial eco2-trial-signoff` | the trial of a metal-only fix with two of the lane's spares, and the sign-off checks that such a fix touches (not a release) |
| `make handoff` | database, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode and GDS of both levels, of release 1.1's top, of release 1.2's lane and top and of release 1.3's top, in `build/handoff` |
| `make bus-plan port-budgets` | the bus plan's and the port budgets' tables in doc/generated, from the routed layouts |
| `make checks` | the project's own checks on the current layouts |
| `make lane-final lane-views` | the lane to GDS, LEF, Liberty and constraints |
| `make top-gds` | the top routed and assembled with eight lanes |
| `make model-check` | the reference model's proofs and self-test |
| `make sim-sweep` | every run of both benches, releases 1.0 to 1.3, at several clock periods and `reg_clk` phases |
| `make baseline-1200` | release 1.3's routed layouts timed at 833 ps by class of path, with the tables in doc/generated |
| `make grade-checks grade-checks-selftest` | every own check on the 1.2 GHz grade's routed lane and top, with the grade's settings and the sign-off's netlists and parasitics, and each check failing on its bad inputs with those settings |
| `make lane-1200-dpl lane-1200-report lane-1200-early` | the 1.2 GHz grade's lane synthesized at 833 ps and placed in its slot, its reports and its early sign-off |
| `make top-1200-place top-1200-early` | the grade's top synthesized at 833 ps and placed in release 1.3's slot, and its early sign-off (reads release 1.3's routed top and release 1.2's lane views) |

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
