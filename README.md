# Mestre-CDU

Mestre-CDU is the current deposition subsystem of a particle-in-cell
accelerator, in ASAP7 at 1.0 GHz. Eight hardened deposition lanes (`cdu_lane`,
nine 128x64 two-port SRAMs each) stand in four mirrored pairs beside a spine.
The top (`cdu`) converts each particle's coordinates, sends it up the spine to
the lane that owns its tile, and merges the lanes' tiles on a flush. A lane
adds a particle's 81 Esirkepov current values into its tile in nine cycles.
About 240,000 cells are placed in all.

![Release 1.2: eight lanes with nine banks each beside the spine, with the spare groups boxed in cyan](doc/layout.png)

Release 1.3 changed only wires and spare connections in the foot, which a
picture at this scale does not show, so the picture is still release 1.2's
assembled layout, the routed top with its eight
lanes merged, from the layouts of run 17, drawn by `make eco2-pictures`.
Banks are blue, logic cells red, decaps and fillers grey, and the M1 to M3
wiring is pale. The spare-cell groups are boxed in cyan: 12 in each lane and
14 in the spine. The kit's register file has no layout, so each bank is drawn
as its LEF outline.

## Targets and results

Release 1.0's figures come from the closing run, `make signoff` on a clean
checkout of commit 4919c5e (run 10 in runs/runs.rst, record
runs/009_closing_run.rst), which the release run (run 11, commit 6a679de)
repeated, unless the row names another run. Release 1.1 changed only the top,
by an ECO (runs/011_eco1.rst). Its column gives the ECO'd top's figures from
run 13 (`signoff run signoff/cdu_eco1.toml` and the own checks on the layout
of commit c913b23); a dash marks a figure that the ECO cannot change and that
was not measured again. Release 1.2 added spare cells to both levels
(runs/014_spares.rst). Its column comes from runs 15 and 16, the whole
sign-offs of `cdu_lane_eco2` and `cdu_eco2`, and `make eco2-checks` on the
same layouts, which the release run (run 17, commit e776e4c) rebuilt with the
same hashes. Release 1.3 changed only metal of the top (runs/017_eco3.rst).
Its column comes from run 20 (`signoff run signoff/cdu_eco3.toml` on the
checks that the route moves, commit 0764499), from run 19 for coverage,
mutants and drop (the same cells and places), and from `make eco3-checks` on
run 20's layout; the release run (run 21, commit 0261dd0) rebuilt the same layouts byte for byte. "Lane of 1.2" means
release 1.2's lane, unchanged. SRAM paths and power rest on the register file's single typical
view and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Where |
|---|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +31.9 ps, hold +9.2 ps (FF) | lane unchanged | lane setup +32.0 ps, hold +8.8 ps (FF) | lane of 1.2 | lane sign-off |
|  |  | top setup +67.2 ps, hold +10.0 ps, both modes, all corners | top setup +51.4 ps, hold +10.0 ps | top setup +53.9 ps, hold +9.7 ps | top setup +50.8 ps, hold +9.7 ps | top sign-off |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | 9.04 | 9.04 | 9.04 | `cdu_tb +test=workload`, top sign-off |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | 1.14 (busy lane 9.15) | 1.14 (busy lane 9.15) | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted` |
| Particle port to lane input register | at most 7 cycles | 5, every lane | 5, every lane | 5, every lane | 5, every lane | own latency check on the assembled netlist |
| Bank read to current port | at most 6 cycles | 5, every lane | 5, every lane | 5, every lane | 5, every lane | same |
| Insertion delay to every flop and SRAM | at most 600 ps | 522.3 ps (SS) | 522.3 ps (SS) | 522.5 ps (SS), spare flops included | 522.5 ps (SS) | own clock-tree check, both levels' parasitics |
| Skew across both levels | at most 100 ps | 81.0 ps (SS) | 81.0 ps (SS) | 81.1 ps (SS) | 81.1 ps (SS) | same |
| Clock-pin slew | at most 60 ps | lane 33.5 ps, top 33.1 ps (TT) | top 33.2 ps (TT) | lane 33.5 ps, top 39.9 ps (TT, a spare flop) | top 39.9 ps (TT, a spare flop) | sign-off clocks |
| Flat timing across the lane boundary, eight positions | no negative slack | boundary setup +219.1 ps (SS), hold +35.1 ps (FF); register to register +21.6 and +10.1 ps | boundary +219.1 and +35.1 ps; register to register +13.8 and +10.1 ps | boundary +211.6 and +35.2 ps; register to register +13.8 and +10.1 ps | boundary +211.6 and +35.2 ps; register to register +13.6 and +10.1 ps | own flat timing check |
| Lane port budgets, eight positions, both modes | within budget | every group within budget, least margin +78.5 ps late (SS), +10.9 ps early (FF) | - | every group within budget, least margin +78.2 ps late, +10.8 ps early | every group within budget, least margin +78.2 ps late, +10.8 ps early | `make port-budgets` (1.0, layouts of run 10), `make eco2-checks` (1.2) |
| SLVT share of cells | at most 25% | 0% lane, 5.4% top, 0.4% assembled | 5.7% top, 0.4% assembled | 0% lane, 5.6% top, 0.4% assembled | 0% lane, 5.6% top, 0.4% assembled | own SLVT check |
| Lane utilization at the floorplan | 53% | 53.5% (routed 55.3%) | lane unchanged | 53.5% (routed 55.5% with spares) | lane of 1.2 | own utilization check |
| Lane outline (goal) | at most 13,100 um2 | 12,705 um2 | lane unchanged | 12,705 um2 | lane of 1.2 | lane sign-off goals |
| Top outline (goal) | at most 134,000 um2 | 130,390 um2 | 130,390 um2 | 130,390 um2 | 130,390 um2 | top sign-off goals |
| Channels between lanes | at most 10 um | 8.64 um | unchanged (frozen outline and placement) | 8.64 um | 8.64 um | own channel check (1.0 run 10, 1.2 `make eco2-checks`) |
| Static IR drop, lane share | 1% | 0.64% | lane unchanged | 0.64% | lane of 1.2 | lane sign-off |
| Static IR drop, top share | 2% | 1.50% (worst rail) | 1.50% (worst rail) | 1.50% (worst rail) | 1.50% (worst rail) | top sign-off |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | top 100/99.2% | lane 100/100%, top 100/99.2% | top 100/99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 20, top 30 and 19 | top 30 and 19 | lane 30 and 20, top 30 and 19 | top 30 and 19 (main bench alone 29 and 19), none in the new logic | sign-off mutants |
| ECO cells added, removed, moved, resized (goals) | 1.1: 180, 104, 0, 0; 1.2: lane 276, top 322, then 0, 0, 0; 1.3: 0, 0, 0, 0 |  | 174, 104, 0, 0 | lane 276, 0, 0, 0; top 322, 0, 0, 0 | 0, 0, 0, 0 | ECO sign-off frozen and goals |
| ECO nets rerouted (goal) | 1.1: at most 1,600; 1.2: lane 170, top 185; 1.3: 140 |  | 1,476 | lane 100, top 177 | 93 | same |
| Lane cells (planned 26,000) |  | 24,397 logic cells at P = 9 | lane unchanged | 24,734 logic cells of release 1.0's routed netlist, spares not counted | lane of 1.2 | lane sign-off size figure |
| Top cells (planned 14,000) |  | 11,644 logic cells | 11,726 logic cells (resynthesized) | 11,941 logic cells of release 1.1's routed netlist, spares not counted | 11,608 logic cells (resynthesized patched RTL) | top sign-off size figure |
| Spare groups (release 1.2) | 1 to 2% of cells, 15 to 25 a group | | | lane 12 groups, 252 spares and 24 ties (1.0%); top 14 groups, 294 and 28 (1.9%) | top: 10 used (8 of group 02, 1 each of 01 and 04), 284 free | own spare-cell check |
| Logic cell to nearest spare of each kind | 30 to 45 um by region (plan) | | | worst 24.8, 32.6, 37.6 and 40.4 um | top foot 59.0 um to a free AO21 (use alone; plan 40) | same |

## Status

**Release 1.3 is commit 0261dd0.** It adds STATUS bit 10,
LATE_TILE_WRITE, which a TILE write sets while the particle path is not empty
and a STATUS write or `rst_n` clears, and ID 0x43445503, as a metal-only fix
on release 1.2's routed top with release 1.2's lanes. The function is in
patches on release 1.1's tree (`eco/eco3_*.patch`), the stages are
`flow/eco3` (`make eco3`), and the design specification's section "Release
1.3: the late TILE write flag" describes the mapping. Ten spares of the foot's
groups carry the patch (eight of group 02, the AO21 of groups 01 and 04), on
ten routed nets that the SAT solver proved equal to the terms they feed; the
flag's flop is a spare scan flop on its ungated leaf, with its scan pins still
tied. No cell was added, removed, moved or resized, base layers and fill are
unchanged, and 93 nets were rerouted (goal 140). No file of releases 1.0 to
1.2 in `rtl/`, `tb/`, `model/`, `eco/` or `flow/` changed, and `make`
rebuilds releases 1.0 to 1.2 with the same hashes. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 0261dd0 gave **SIGNOFF PASS**
at all six configurations (`cdu_lane`, `cdu`, `cdu_eco1`, `cdu_lane_eco2`,
`cdu_eco2`, `cdu_eco3`) with the release bars, and every own check passed on
each released top, release 1.3's included (run 21, 136 minutes). Later
commits change only documents, records and the rule that draws the foot picture.
The fix is recorded in runs/017_eco3.rst and the release in
runs/018_release_1_3.rst.

**Release 1.2 is commit e776e4c.** It adds spare cells to both levels, as an
ECO on release 1.0's routed lane and release 1.1's routed top, for a later
metal-only fix: 12 groups in the lane (252 spares, 24 tie cells) and 14 at the
top (294 spares, 28 tie cells), each of 21 spares (inverters, buffers, NAND,
NOR, AND, OR, XOR, XNOR, AND-OR, AOI, OAI and two scan flops) and two tie
cells. The spare flops are clocked from ungated leaves now and stay off the
scan chains. The function is release 1.1's, the stages are `flow/eco2` (`make
eco2`), the design specification's section "Spare cells" derives the mix and
the distances, and doc/generated/spares.rst lists every group. No file of
release 1.0 or 1.1 in `rtl/`, `tb/`, `model/`, `eco/` or `flow/` changed, and
`make` rebuilds both earlier releases with the same hashes. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of e776e4c gave **SIGNOFF PASS**
at `cdu_lane`, `cdu`, `cdu_eco1`, `cdu_lane_eco2` and `cdu_eco2` with the
release bars, and every own check passed on each released top: all eight on
1.0's and 1.1's layouts, and on 1.2's also the spare-cell check, the port
budgets and the new top's Liberty against flat timing. That is run 17
(runs/015_release_1_2.rst, 104 minutes); the insertion is recorded in
runs/014_spares.rst. Later commits add documents, records and the trial of a
metal-only fix (`make eco2-trial`, runs/016_spare_trial.rst), whose stage,
make targets and configuration are new; no rule, stage or configuration that
`make signoff` runs changed.

**Release 1.1 is commit c913b23.** It changes two registers of the
top as an ECO on release 1.0's routed top: DROPPED stops at 0xFFFFFFFF
instead of wrapping, and ID reads 0x43445502. The RTL, bench and model
changes are patches in `eco/`, applied to a copy of the tree in the build
folder, and the ECO's stages are `flow/eco1` (`make eco1-gds`). Release 1.0's
RTL, constraints and layout scripts are unchanged, and `make` rebuilds its
databases with the same hashes. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of c913b23 gave **SIGNOFF PASS** at `cdu_lane`, `cdu` and
`cdu_eco1` with the release bars, and every own check passed on release 1.0's
layouts and, for scan shift, four-state reset, both latency bounds, flat
timing and the clock tree, on the ECO'd top. That is run 14
(runs/013_release_1_1.rst, 56 minutes); the ECO itself is recorded in
runs/011_eco1.rst. Later commits change only documents, records and the
hand-off and CI rules.

**Release 1.0 is commit 6a679de.** `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of that commit rebuilt both levels to GDS and gave
**SIGNOFF PASS** at `cdu_lane` and at `cdu` with the release bars, and every
own check passed on the same layouts (scan shift, four-state reset, both
latency bounds, flat timing, insertion and skew, SLVT share, utilization,
channels). That is run 11 (runs/010_release.rst); the figures above come from
the closing run (run 10, commit 4919c5e), whose layouts and figures run 11
repeated. `signoff/pending` is empty, so the subsystem is signed off at its
targets, with the open items below.

**RTL freeze** is declared at commit 101ae0e and the RTL in `rtl/` has not
changed since; release 1.1's change is the patch in `eco/`. Both benches reach the coverage bar, and benches, coverage and mutants
run in CI.

Open items and known weaknesses:

* Release 1.3's flag is held in a spare flop that stays off the scan chains,
  so it is not scan-tested. The sign-off's mutant draw put no mutant in the
  new logic; the three faults of `signoff/cdu_eco3.toml` (old ID, flag never
  set, flag not cleared by a STATUS write) carry it, each seen to fail.
* With release 1.3's spares in use, 1,306 of the foot's cells are farther
  than the plan's 40 um from a free AO21 (worst 59.0 um), 484 from a free
  OAI21, 335 from a free NOR2 and 126 from a free AOI21. Group 02 has eight of
  its 21 spares in use.
* Release 1.3's route holds the nets near the patch as special nets while it
  routes the touched ones, and copies the routed wires back; without that the
  router redrew 736 nets (run 19). The 175 nets over the rewired cells are
  left free, and 65 of them were redrawn.
* The lane's spares are unused. The trial on a copy of the lane (run 18,
  runs/016_spare_trial.rst) remains the only lane fix tried.
* The bottom 25 um of the top's foot has full rows, so its nearest spares
  stand just above it; release 1.3's read-data terms had to enter through the
  hold side of the read mux because a gate in front of the register, 20 um
  away, cost up to 140 ps.
* The spare flops cost the lane 1.0 ps of hold at FF (10.1 to 9.1 ps in the
  flow's timer; sign-off 9.2 to 8.8 ps) and raised the top's worst clock-pin
  slew from 33.2 to 39.9 ps at a spare flop, within the 60 ps limit.
* Release 1.1's new count path is the thinnest setup margin of the ECO'd top:
  +13.8 ps register to register in the own flat check. The top's sign-off
  setup went from +67.2 to +51.4 ps, on an old path whose nets now also feed
  the new cells (runs/011_eco1.rst).
* The saturating count is seen only where the bench presets DROPPED, which
  the sign-off's mutant simulation cannot do, so a wrapping count is caught by
  the project's fault `eco1_dropped_wraps` and the preset run, not by the
  mutant draw, which put no mutant in the new logic.
* The own flat check extracts its own parasitics, which are heavier than the
  sign-off's: it reads setup about 10 ps low and hold 0.9 ps high against
  the sign-off's parasitics (runs/012_flat_setup.rst).
* Release 1.1's top views are checked by reading each SDC back; the top
  Liberty of releases 1.0, 1.2 and 1.3 is compared with flat timing, 1.1's is
  not.
* The plan's clock trunk has twice the width and spacing. The kit's width
  tables allow no wire of twice the least width, and the next allowed width,
  five times, did not route clean, so the trunk carries double spacing at the
  least width (runs/008_top_clock_tree.rst).
* The clock takes about 268 ps from the pin to a lane's `clk` pin against the plan's
  240 ps; the total insertion stays under its limit.
* The weakest margins are the lane's hold at FF (+8.8 ps in release 1.2,
  +9.2 ps before), the flat register-to-register hold (+10.1 ps), the skew
  (81.1 of 100 ps) and the insertion (522.5 of 600 ps).
* The four clock-gate mutants of the lane and the top are caught only by the
  bound rule files, which run as an extra bench; an extra bench does not count
  at a release, where the main benches alone catch lane 28 of 30 and 19 of 20,
  top 29 of 30 and 19 of 20. Mutant 93 of the top can't be shown at the ports
  and has a proof instead (runs/007_mutants.rst).
* The register file has typical views only, so bank paths, power and drop are
  estimates. The sign-off's DRC checks sampled windows (36 of the lane's 128,
  267 of the top's 1,332), not the whole die. Each level has one SPEF for every corner, since the platform
  has one set of extraction rules. No test patterns exist yet.

## Using the repository

The design needs these installed tools: the `signoff` command (the project's
sign-off; `signoff help` explains it), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys and Verilator, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a cache folder if you
want results to survive a fresh checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: every sign-off configuration read, benches with coverage and mutants at both levels, on the ECO'd top and on release 1.3's top (with its faults), the lane through placement, equivalence, early sign-off at both levels and the floorplan check |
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

Release 1.1's and 1.3's patches are in `eco/`, release 1.2's spare settings in `flow/eco2/spares.json`, and release 1.3's patch on spares in `flow/eco3/patch.json`. Documents: the design specification (doc/plan.rst), the interface
specification (doc/interface.rst), the design review (doc/design_review.rst),
the bus plan (doc/bus_plan.rst), the lane port budgets
(doc/port_budgets.rst) and the integration notes (doc/integration.rst). Run
records are in runs/.
