# Mestre-CDU

Mestre-CDU is the current deposition subsystem of a particle-in-cell
accelerator, in ASAP7 at 1.0 GHz. Eight hardened deposition lanes (`cdu_lane`,
nine 128x64 two-port SRAMs each) stand in four mirrored pairs beside a spine.
The top (`cdu`) converts each particle's coordinates, sends it up the spine to
the lane that owns its tile, and merges the lanes' tiles on a flush. A lane
adds a particle's 81 Esirkepov current values into its tile in nine cycles.
About 240,000 cells are placed in all.

![Assembled layout: eight lanes with nine banks each, beside the spine](doc/layout.png)

The picture is the assembled layout of the closing run, the routed top with
its eight lanes merged, drawn by `make readme-picture`. Banks are blue, logic
cells red, decaps and fillers grey, and the M1 to M3 wiring is pale. The kit's
register file has no layout, so each bank is drawn as its LEF outline.

## Targets and results

Release 1.0's figures come from the closing run, `make signoff` on a clean
checkout of commit 4919c5e (run 10 in runs/runs.rst, record
runs/009_closing_run.rst), which the release run (run 11, commit 6a679de)
repeated, unless the row names another run. Release 1.1 changed only the top,
by an ECO (runs/011_eco1.rst). Its column gives the ECO'd top's figures from
run 13 (`signoff run signoff/cdu_eco1.toml` and the own checks on the layout
of commit c913b23); a dash marks a figure that the ECO cannot change and that
was not measured again. SRAM paths and power rest on the register file's
single typical view and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Where |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +31.9 ps, hold +9.2 ps (FF) | lane unchanged | lane sign-off |
| | | top setup +67.2 ps, hold +10.0 ps, both modes, all corners | top setup +51.4 ps, hold +10.0 ps | top sign-off |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | 9.04 | `cdu_tb +test=workload`, top sign-off |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted` |
| Particle port to lane input register | at most 7 cycles | 5, every lane | 5, every lane | own latency check on the assembled netlist |
| Bank read to current port | at most 6 cycles | 5, every lane | 5, every lane | same |
| Insertion delay to every flop and SRAM | at most 600 ps | 522.3 ps (SS) | 522.3 ps (SS) | own clock-tree check, both levels' parasitics |
| Skew across both levels | at most 100 ps | 81.0 ps (SS) | 81.0 ps (SS) | same |
| Clock-pin slew | at most 60 ps | lane 33.5 ps, top 33.1 ps (TT) | top 33.2 ps (TT) | sign-off clocks |
| Flat timing across the lane boundary, eight positions | no negative slack | boundary setup +219.1 ps (SS), hold +35.1 ps (FF); register to register +21.6 and +10.1 ps | boundary +219.1 and +35.1 ps; register to register +13.8 and +10.1 ps | own flat timing check |
| Lane port budgets, eight positions, both modes | within budget | every group within budget, least margin +78.5 ps late (SS), +10.9 ps early (FF) | - | `make port-budgets`, layouts of run 10 |
| SLVT share of cells | at most 25% | 0% lane, 5.4% top, 0.4% assembled | 5.7% top, 0.4% assembled | own SLVT check |
| Lane utilization at the floorplan | 53% | 53.5% (routed 55.3%) | lane unchanged | own utilization check |
| Lane outline (goal) | at most 13,100 um2 | 12,705 um2 | lane unchanged | lane sign-off goals |
| Top outline (goal) | at most 134,000 um2 | 130,390 um2 | 130,390 um2 | top sign-off goals |
| Channels between lanes | at most 10 um | 8.64 um | unchanged (frozen outline and placement) | own channel check, run 10 |
| Static IR drop, lane share | 1% | 0.64% | lane unchanged | lane sign-off |
| Static IR drop, top share | 2% | 1.50% (worst rail) | 1.50% (worst rail) | top sign-off |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | top 100/99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 20, top 30 and 19 | top 30 and 19 | sign-off mutants |
| ECO cells added, removed, moved, resized (goals) | 180, 104, 0, 0 | | 174, 104, 0, 0 | ECO sign-off frozen and goals |
| ECO nets rerouted (goal) | at most 1,600 | | 1,476 | same |
| Lane cells (planned 26,000) | | 24,397 logic cells at P = 9 | lane unchanged | lane sign-off size figure |
| Top cells (planned 14,000) | | 11,644 logic cells | 11,726 logic cells (resynthesized) | top sign-off size figure |

## Status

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
* Release 1.1's top views are checked by reading each SDC back; only release
  1.0's top Liberty is compared with flat timing. The picture is release
  1.0's layout.
* The plan's clock trunk has twice the width and spacing. The kit's width
  tables allow no wire of twice the least width, and the next allowed width,
  five times, did not route clean, so the trunk carries double spacing at the
  least width (runs/008_top_clock_tree.rst).
* The clock takes about 268 ps from the pin to a lane's `clk` pin against the plan's
  240 ps; the total insertion stays under its limit.
* The weakest margins are the lane's hold at FF (+9.2 ps), the flat
  register-to-register hold (+10.1 ps), the skew (81.0 of 100 ps) and the
  insertion (522.3 of 600 ps).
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
| `make ci` | the test command: benches with coverage and mutants at both levels and on the ECO'd top, the lane through placement, equivalence, early sign-off at both levels and the floorplan check |
| `make signoff` | both levels rebuilt to GDS and the ECO applied, the whole sign-off of the lane, the top and the ECO'd top, and every own check on both tops, with one line for each (about an hour; `SIGNOFF_FLAGS=--record` or `--release`) |
| `make eco1-gds eco1-paths` | release 1.1's ECO on the routed top, to its assembled GDS, and the touched paths before and after |
| `make handoff` | database, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode and GDS of both levels and of release 1.1's top, in `build/handoff` |
| `make bus-plan port-budgets` | the bus plan's and the port budgets' tables in doc/generated, from the routed layouts |
| `make checks` | the project's own checks on the current layouts |
| `make lane-final lane-views` | the lane to GDS, LEF, Liberty and constraints |
| `make top-gds` | the top routed and assembled with eight lanes |
| `make model-check` | the reference model's proofs and self-test |

The ECO's patches are in `eco/`. Documents: the design specification (doc/plan.rst), the interface
specification (doc/interface.rst), the design review (doc/design_review.rst),
the bus plan (doc/bus_plan.rst), the lane port budgets
(doc/port_budgets.rst) and the integration notes (doc/integration.rst). Run
records are in runs/.
