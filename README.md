# Mestre-CDU

Mestre-CDU is the current deposition subsystem of a particle-in-cell
accelerator, in ASAP7 at 1.0 GHz. Eight hardened deposition lanes (`cdu_lane`,
nine 128x64 two-port SRAMs each) stand in four mirrored pairs beside a spine.
The top (`cdu`) converts each particle's coordinates, sends it up the spine to
the lane that owns its tile, and merges the lanes' tiles on a flush. A lane
adds a particle's 81 Esirkepov current values into its tile in nine cycles.
About 240,000 cells are placed in all.

![Routed top: eight lanes beside the spine, clock band along the top](doc/layout.png)

The picture is the routed top with the lanes as abstracts, drawn by
`make readme-picture` (flow/top/picture.tcl).

## Targets and results

Each figure names the commit and run that gave it (runs/runs.rst lists the
runs). The layouts of both levels are those of commit bb2ff2e. SRAM paths and
power rest on the register file's single typical view and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +31.9 ps, hold +9.2 ps (FF) | lane sign-off, run 7 |
| | | top setup +55.1 ps, hold +12.0 ps, both modes, all corners | top sign-off, run 8 |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | `cdu_tb +test=workload`, top sign-off, run 8 |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted`, run 8 |
| Particle port to lane input register | at most 7 cycles | 5, every lane | own latency check on the assembled netlist, bb2ff2e |
| Bank read to current port | at most 6 cycles | 5, every lane | same |
| Insertion delay to every flop and SRAM | at most 600 ps | 527.6 ps (SS) | own clock-tree check, both levels' parasitics, bb2ff2e |
| Skew across both levels | at most 100 ps | 85.1 ps (SS) | same |
| Flat timing across the lane boundary, eight positions | no negative slack | setup +76.7 ps (SS), hold +37.1 ps (FF) | own flat timing check, bb2ff2e |
| SLVT share of cells | at most 25% | 0% lane, 5.9% top, 0.4% assembled | own SLVT check, bb2ff2e |
| Lane utilization | 53% | 55.3% | lane sign-off placement figure, run 7 |
| Channels between lanes | at most 10 um | 8.64 um | own channel check, bb2ff2e |
| Static IR drop, lane share | 1% | 0.64% | lane sign-off, run 7 |
| Static IR drop, top share | 2% | 1.50% (worst rail) | top sign-off, run 8 |
| Coverage, lines and branches | 90% | lane 100/100%, top 100/99.2% | sign-off coverage, runs 7 and 8 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 28 and 18 | sign-off mutants |
| Lane cells (planned 26,000) | | 24,397 logic cells at P = 9 | lane sign-off size figure |
| Top cells (planned 14,000) | | 11,680 | top sign-off size figure |

## Status

The lane `cdu_lane` gives **SIGNOFF PASS** (run 7). The top `cdu` passes 28 checks of its whole sign-off (run 8), including levels, DRC, LVS, IR drop, slack in both modes at every corner, equivalence and crossings, and fails one: clock-pin slew at TT is 64.5 ps on 222 of 4,908 top clock pins against the 60 ps limit. The subsystem is therefore **not signed off** yet.

Open items stand in `signoff/pending` with their figures. Every project
check that the sign-off does not make (scan shift, four-state reset, both
latency bounds, flat timing, insertion and skew, SLVT share, utilization,
channels) passes on the final layouts; `doc/integration.rst` lists them.

**RTL freeze** is declared at commit 101ae0e. Both benches reach the coverage
bar and coverage runs in CI. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit.

Known weaknesses: seven mutants survive (three in the lane, four at the top),
each a clock-gate enable held open or a change that legal stimulus cannot
show; they are listed in the run records. The sign-off's DRC samples windows,
so rules were not checked over the whole die. No test patterns exist yet.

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
| `make` | both levels through placement |
| `make lane-final lane-views` | the lane to GDS, LEF and Liberty for SS, TT and FF |
| `make top-gds` | the top routed and assembled with eight lanes |
| `make model-check` | the reference model's proofs and self-test |
| `signoff run signoff/cdu_lane.toml` | the lane's whole sign-off (then `signoff/cdu.toml`) |

Documents: the design specification (doc/plan.rst), the interface
specification (doc/interface.rst), the design review (doc/design_review.rst)
and the integration notes (doc/integration.rst). Run records are in runs/.
