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
runs). Lane figures are from its second whole sign-off; SRAM paths and power
rest on the register file's single typical view and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | lane setup +34.5 ps, hold +10.0 ps (FF) | lane sign-off, commit bf20de3, run 4 |
| | | top setup +64.5 ps (SS); hold misses in shift, open | top sign-off, commit 9abffca, run 6 |
| Lane points per cycle (`bench_lane_points_per_cycle`) | at least 3 | 9.04 | `cdu_tb +test=workload`, commit 599c3e3 |
| Tile-sorted feed, points per cycle per lane | reported | 1.14 (busy lane 9.15) | `cdu_tb +test=sorted`, commit 599c3e3 |
| Particle port to lane input register | at most 7 cycles | 5, every lane | own latency check on the assembled netlist, commit 9320191 |
| Bank read to current port | at most 6 cycles | 5, every lane | same run |
| Insertion delay to every flop and SRAM | at most 600 ps | 523 ps (SS) | own clock-tree check on the routed top of run 5, before commit 0f3cc0b |
| Skew across both levels | at most 100 ps | 84.2 ps (SS) | same run |
| SLVT share of cells | at most 25% | 0% lane, 4.1% top | own SLVT check |
| Lane utilization | 53% | 55.3% | lane sign-off placement figure, run 4 |
| Channels between lanes | at most 10 um | 8.64 um | own channel check on the routed top |
| Static IR drop, lane share | 1% | 0.64% | lane sign-off, run 4 |
| Static IR drop, top share | 2% | 3.77% VDD, 3.00% VSS: open | top sign-off, commit 9abffca, run 6 |
| Lane cells (planned 26,000) | | 24,397 logic cells at P = 9 | lane sign-off size figure |
| Top cells (planned 14,000) | | 11,688 | top synthesis |

## Status

The lane `cdu_lane` passes every check of its whole sign-off except `record`,
which needs a recorded run. The top has been routed and assembled with all
eight lanes, and its first whole sign-off showed the misses listed in
`signoff/pending`. The design is **not signed off** yet.

Open items (each has a row in `signoff/pending` with its figure):

- Top static drop above its 2% share.
- Top electrical: port buffers and the `scan_en` tree's slew.
- Top hold in shift mode on the two reset synchronizers' first stages.

The flow's own checks and their latest results are listed in
`doc/integration.rst`.

**RTL freeze** is declared at commit 101ae0e. Both benches reach the coverage
bar (lane 100% of lines and branches, top 100% of lines and 99.2% of
branches) and coverage runs in CI. A later change to rtl/ needs a reason from
a report, a review finding or a failing test, named in its commit.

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
