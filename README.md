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

The figures come from the closing run, `make signoff` on a clean checkout of
commit 4919c5e (run 10 in runs/runs.rst, record runs/009_closing_run.rst),
which the release run (run 11, commit 6a679de) repeated, unless the row names
another run. SRAM paths and power rest on the register
file's single typical view and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +31.9 ps, hold +9.2 ps (FF) | lane sign-off, run 10 |
| | | top setup +67.2 ps, hold +10.0 ps, both modes, all corners | top sign-off, run 10 |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | `cdu_tb +test=workload`, top sign-off, run 10 |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted`, run 10 |
| Particle port to lane input register | at most 7 cycles | 5, every lane | own latency check on the assembled netlist, run 10 |
| Bank read to current port | at most 6 cycles | 5, every lane | same |
| Insertion delay to every flop and SRAM | at most 600 ps | 522.3 ps (SS) | own clock-tree check, both levels' parasitics, run 10 |
| Skew across both levels | at most 100 ps | 81.0 ps (SS) | same |
| Clock-pin slew | at most 60 ps | lane 33.5 ps, top 33.1 ps (TT) | sign-off clocks, run 10 |
| Flat timing across the lane boundary, eight positions | no negative slack | boundary setup +219.1 ps (SS), hold +35.1 ps (FF); register to register +21.6 and +10.1 ps | own flat timing check, run 10 |
| Lane port budgets, eight positions, both modes | within budget | every group within budget, least margin +78.5 ps late (SS), +10.9 ps early (FF) | `make port-budgets`, layouts of run 10 |
| SLVT share of cells | at most 25% | 0% lane, 5.4% top, 0.4% assembled | own SLVT check, run 10 |
| Lane utilization at the floorplan | 53% | 53.5% (routed 55.3%) | own utilization check, run 10 |
| Lane outline (goal) | at most 13,100 um2 | 12,705 um2 | lane sign-off goals, run 10 |
| Top outline (goal) | at most 134,000 um2 | 130,390 um2 | top sign-off goals, run 10 |
| Channels between lanes | at most 10 um | 8.64 um | own channel check, run 10 |
| Static IR drop, lane share | 1% | 0.64% | lane sign-off, run 10 |
| Static IR drop, top share | 2% | 1.50% (worst rail) | top sign-off, run 10 |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | sign-off coverage, run 10 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 20, top 30 and 19 | sign-off mutants, run 10 |
| Lane cells (planned 26,000) | | 24,397 logic cells at P = 9 | lane sign-off size figure |
| Top cells (planned 14,000) | | 11,644 logic cells | top sign-off size figure |

## Status

**Release 1.0 is commit 6a679de.** `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of that commit rebuilt both levels to GDS and gave
**SIGNOFF PASS** at `cdu_lane` and at `cdu` with the release bars, and every
own check passed on the same layouts (scan shift, four-state reset, both
latency bounds, flat timing, insertion and skew, SLVT share, utilization,
channels). That is run 11 (runs/010_release.rst); the figures above come from
the closing run (run 10, commit 4919c5e), whose layouts and figures run 11
repeated. `signoff/pending` is empty, so the subsystem is signed off at its
targets, with the open items below.

**RTL freeze** is declared at commit 101ae0e and the RTL has not changed
since. Both benches reach the coverage bar, and benches, coverage and mutants
run in CI.

Open items and known weaknesses:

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
| `make ci` | the test command: benches with coverage and mutants at both levels, the lane through placement, equivalence, early sign-off at both levels and the floorplan check |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off of the lane and then of the top, and every own check, with one line for each (about an hour; `SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | database, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode and GDS of both levels, in `build/handoff` |
| `make bus-plan port-budgets` | the bus plan's and the port budgets' tables in doc/generated, from the routed layouts |
| `make checks` | the project's own checks on the current layouts |
| `make lane-final lane-views` | the lane to GDS, LEF, Liberty and constraints |
| `make top-gds` | the top routed and assembled with eight lanes |
| `make model-check` | the reference model's proofs and self-test |

Documents: the design specification (doc/plan.rst), the interface
specification (doc/interface.rst), the design review (doc/design_review.rst),
the bus plan (doc/bus_plan.rst), the lane port budgets
(doc/port_budgets.rst) and the integration notes (doc/integration.rst). Run
records are in runs/.
