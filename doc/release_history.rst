Mestre-CDU release history
==========================

This document keeps the targets and results of every release of Mestre-CDU
side by side, and the status of each release, newest first. The README shows
the current release alone.

Targets and results by release
------------------------------

Release 1.0's figures come from the closing run, ``make signoff`` on a clean
checkout of commit 4919c5e (run 10 of the runs table, record `Closing run of
both levels <../runs/009_closing_run.rst>`_), which the release run (run 11,
commit 6a679de) repeated, unless the row names another run.

Release 1.1 changed only the top, by an ECO (record `Release 1.1: functional
ECO on the routed top <../runs/011_eco1.rst>`_). Its column gives the ECO'd
top's figures from run 13 (``signoff run signoff/cdu_eco1.toml`` and the own
checks on the layout of commit c913b23). A dash marks a figure that the ECO
cannot change and that was not measured again.

Release 1.2 added spare cells to both levels (record `Release 1.2: spare cells
in the lane and the top <../runs/014_spares.rst>`_). Its column comes from
runs 15 and 16, the whole sign-offs of ``cdu_lane_eco2`` and ``cdu_eco2``, and
``make eco2-checks`` on the same layouts, which the release run (run 17,
commit e776e4c) rebuilt with the same hashes.

Release 1.3 changed only metal of the top (record `Release 1.3: the late TILE
write flag on the top's spares <../runs/017_eco3.rst>`_). Its column comes
from run 20 (``signoff run signoff/cdu_eco3.toml`` on the checks that the
route moves, commit 0764499), from run 19 for coverage, mutants and drop,
since the cells and places are the same, and from ``make eco3-checks`` on run
20's layout. The release run (run 21, commit 0261dd0) rebuilt the same layouts
byte for byte. "Lane of 1.2" means release 1.2's lane, unchanged.

SRAM paths and power rest on the register file's single typical view and are
estimates.

Both rate rows, in this table and in section "Release 2.0", take the bench's
longest run of particles less its first 64 and last 8, count 81 points for
each particle in it that goes to a lane, and divide by the cycles over which
the port accepted them, and by eight for a lane's share. A lane deposits at
most nine points per cycle; the lanes' queues let acceptance run ahead of the
deposits.

Release 2.0, the 1.2 GHz grade, is a new layout of both levels at another
clock, so its targets and results are in a table of their own in section
"Release 2.0" below; the README puts them beside release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 14 10 15 13 15 15 18

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Where
   * - Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty
     - 1.0 GHz
     - lane setup +31.9 ps, hold +9.2 ps (FF)
     - lane unchanged
     - lane setup +32.0 ps, hold +8.8 ps (FF)
     - lane of 1.2
     - lane sign-off
   * -
     -
     - top setup +67.2 ps, hold +10.0 ps, both modes, all corners
     - top setup +51.4 ps, hold +10.0 ps
     - top setup +53.9 ps, hold +9.7 ps
     - top setup +50.8 ps, hold +9.7 ps
     - top sign-off
   * - Particles accepted under the workload, as points per cycle per lane
       (``bench_lane_points_per_cycle``)
     - at least 3
     - 9.04
     - 9.04
     - 9.04
     - 9.04
     - ``cdu_tb +test=workload``, top sign-off
   * - Particles accepted under a tile-sorted feed, as points per cycle per
       lane
     - reported
     - 1.14 (whole block 9.15)
     - 1.14 (whole block 9.15)
     - 1.14 (whole block 9.15)
     - 1.14 (whole block 9.15)
     - ``cdu_tb +test=sorted``
   * - Particle port to lane input register
     - at most 7 cycles
     - 5, every lane
     - 5, every lane
     - 5, every lane
     - 5, every lane
     - own latency check on the assembled netlist
   * - Bank read to current port
     - at most 6 cycles
     - 5, every lane
     - 5, every lane
     - 5, every lane
     - 5, every lane
     - same
   * - Insertion delay to every flop and SRAM
     - at most 600 ps
     - 522.3 ps (SS)
     - 522.3 ps (SS)
     - 522.5 ps (SS), spare flops included
     - 522.5 ps (SS)
     - own clock-tree check, both levels' parasitics
   * - Skew across both levels
     - at most 100 ps
     - 81.0 ps (SS)
     - 81.0 ps (SS)
     - 81.1 ps (SS)
     - 81.1 ps (SS)
     - same
   * - Clock-pin slew
     - at most 60 ps
     - lane 33.5 ps, top 33.1 ps (TT)
     - top 33.2 ps (TT)
     - lane 33.5 ps, top 39.9 ps (TT, a spare flop)
     - top 39.9 ps (TT, a spare flop)
     - sign-off clocks
   * - Flat timing across the lane boundary, eight positions
     - no negative slack
     - boundary setup +219.1 ps (SS), hold +35.1 ps (FF); register to register +21.6 and +10.1 ps
     - boundary +219.1 and +35.1 ps; register to register +13.8 and +10.1 ps
     - boundary +211.6 and +35.2 ps; register to register +13.8 and +10.1 ps
     - boundary +211.6 and +35.2 ps; register to register +13.6 and +10.1 ps
     - own flat timing check
   * - Lane port budgets, eight positions, both modes
     - within budget
     - every group within budget, least margin +78.5 ps late (SS), +10.9 ps early (FF)
     - -
     - every group within budget, least margin +78.2 ps late, +10.8 ps early
     - every group within budget, least margin +78.2 ps late, +10.8 ps early
     - ``make port-budgets`` (1.0, layouts of run 10), ``make eco2-checks`` (1.2)
   * - SLVT share of cells
     - at most 25%
     - 0% lane, 5.4% top, 0.4% assembled
     - 5.7% top, 0.4% assembled
     - 0% lane, 5.6% top, 0.4% assembled
     - 0% lane, 5.6% top, 0.4% assembled
     - own SLVT check
   * - Lane utilization at the floorplan
     - 53%
     - 53.5% (routed 55.3%)
     - lane unchanged
     - 53.5% (routed 55.5% with spares)
     - lane of 1.2
     - own utilization check
   * - Lane outline (goal)
     - at most 13,100 um2
     - 12,705 um2
     - lane unchanged
     - 12,705 um2
     - lane of 1.2
     - lane sign-off goals
   * - Top outline (goal)
     - at most 134,000 um2
     - 130,390 um2
     - 130,390 um2
     - 130,390 um2
     - 130,390 um2
     - top sign-off goals
   * - Channels between lanes
     - at most 10 um
     - 8.64 um
     - unchanged (frozen outline and placement)
     - 8.64 um
     - 8.64 um
     - own channel check (1.0 run 10, 1.2 ``make eco2-checks``)
   * - Static IR drop, lane share
     - 1%
     - 0.64%
     - lane unchanged
     - 0.64%
     - lane of 1.2
     - lane sign-off
   * - Static IR drop, top share
     - 2%
     - 1.50% (worst rail)
     - 1.50% (worst rail)
     - 1.50% (worst rail)
     - 1.50% (worst rail)
     - top sign-off
   * - Coverage, lines and branches
     - 90%
     - lane 100/100%, top 100/99.2%
     - top 100/99.2%
     - lane 100/100%, top 100/99.2%
     - top 100/99.2%
     - sign-off coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - lane 30 and 20, top 30 and 19
     - top 30 and 19
     - lane 30 and 20, top 30 and 19
     - top 30 and 19 (main bench alone 29 and 19), none in the new logic
     - sign-off mutants
   * - ECO cells added, removed, moved, resized (goals)
     - 1.1: 180, 104, 0, 0; 1.2: lane 276, top 322, then 0, 0, 0; 1.3: 0, 0, 0, 0
     -
     - 174, 104, 0, 0
     - lane 276, 0, 0, 0; top 322, 0, 0, 0
     - 0, 0, 0, 0
     - ECO sign-off frozen and goals
   * - ECO nets rerouted (goal)
     - 1.1: at most 1,600; 1.2: lane 170, top 185; 1.3: 140
     -
     - 1,476
     - lane 100, top 177
     - 93
     - same
   * - Lane cells (planned 26,000)
     -
     - 24,397 logic cells at P = 9
     - lane unchanged
     - 24,734 logic cells of release 1.0's routed netlist, spares not counted
     - lane of 1.2
     - lane sign-off size figure
   * - Top cells (planned 14,000)
     -
     - 11,644 logic cells
     - 11,726 logic cells (resynthesized)
     - 11,941 logic cells of release 1.1's routed netlist, spares not counted
     - 11,608 logic cells (resynthesized patched RTL)
     - top sign-off size figure
   * - Spare groups (release 1.2)
     - 1 to 2% of cells, 15 to 25 a group
     -
     -
     - lane 12 groups, 252 spares and 24 ties (1.0%); top 14 groups, 294 and 28 (1.9%)
     - top: 10 used (8 of group 02, 1 each of 01 and 04), 284 free
     - own spare-cell check
   * - Logic cell to nearest spare of each kind
     - 30 to 45 um by region (plan)
     -
     -
     - worst 24.8, 32.6, 37.6 and 40.4 um
     - top foot 59.0 um to a free AO21 (use alone; plan 40)
     - same

Release 2.0
-----------

Release 2.0 is commit ca83ce8, the 1.2 GHz grade: release 1.3's function
rebuilt from RTL for ``clk`` at 833 ps, in release 1.3's slot, with the same
outline, pins and pin order. Its RTL is frozen at commit 719643e:
``rtl/grade_1200/`` holds release 1.3's register block and the current port
with ``c_ready`` registered at the pin, and the lanes are new layouts of
158.976 x 84.240 um. The design specification's section "The 1.2 GHz grade"
is its plan and records where the layout departs from it, and the design
review keeps its findings G1 to G19. Its bench is release 1.3's patched tree
plus ``eco/grade_1200_tb.patch``, which only adds runs (``current_port`` and
``clear_backlog``, run 35). The top was closed on its routed database by an
ECO stage that swaps 15 clock buffers ahead of the tile stage and the drop
count to RVT for useful skew and repairs hold to 6 ps in ``func`` (3 ps from
the particle inputs and in ``shift``), run 36. No file of releases 1.0 to 1.3
in ``rtl/``, ``tb/``, ``model/``, ``eco/`` or ``flow/`` that they build from
changed, and ``make`` rebuilds them with the same hashes.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ca83ce8 gave
SIGNOFF PASS at all eight configurations, the six released ones and
``cdu_lane_1200`` and ``cdu_1200``, with the release bars, and every own check
passed on each released top and on the grade (run 42, 183
minutes). The closure is recorded in `The top's tile stage closed at its
cause <../runs/031_grade_tile_stage.rst>`_, the record row and own checks in
`The grade's record and own checks <../runs/032_grade_record_and_checks.rst>`_
and the release in `Release 2.0 <../runs/035_release_2_0.rst>`_. Two
earlier release runs are not releases: run 39 (commit 9b9bc63) filled the
disk, and run 40 (commit 7ff1044) failed one own check of the grade, since
the extraction check wrote into the whole runs' folders (record `Release run
of the 1.2 GHz grade, failed by the extraction check's order
<../runs/034_release_run_extraction_check.rst>`_).

Its figures come from the lane's whole sign-off (run 32, commit fd8d26c), the
top's whole sign-off with ``--record`` (run 37, commit 75cd068), the own
checks and both extractions (run 38) on the same layouts, which the release
run (run 42) rebuilt byte for byte and signed off again with the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Target
     - Limit
     - Release 2.0 (1.2 GHz)
     - Where
   * - Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty
     - 1.2 GHz
     - lane setup +20.8 ps, hold +8.1 ps (FF); top setup +7.2 ps, hold +5.0 ps
     - lane sign-off (run 32), top sign-off (run 37)
   * - Particles accepted under the workload, as points per cycle per lane
       (``bench_lane_points_per_cycle``)
     - at least 3
     - 9.04
     - top sign-off (run 37)
   * - Particles accepted under a tile-sorted feed, as points per cycle per
       lane
     - reported
     - 1.14 (whole block 9.15)
     - same
   * - Particle port to lane input register
     - at most 7 cycles
     - 5, every particle of a stream to every lane
     - own latency check (run 38)
   * - Bank read to current port
     - at most 6 cycles
     - 5, all 3,072 beats of a sustained flush of every lane
     - same
   * - Insertion delay to every flop and SRAM
     - at most 600 ps
     - 507.1 ps (SS)
     - own clock-tree check (run 38)
   * - Skew across both levels
     - at most 100 ps
     - 85.3 ps (SS)
     - same
   * - Clock-pin slew
     - at most 60 ps
     - lane 32.3 ps, top 28.9 ps
     - sign-off clocks (runs 32, 37)
   * - Flat timing across the lane boundary, eight positions
     - no negative slack
     - boundary setup +130.2 ps, hold +31.4 ps; register to register +20.3 and +5.0 ps
     - own flat timing check (run 38)
   * - Lane port budgets, eight positions, both modes
     - 430 ps in, 600 ps out
     - least margin +96.5 ps late (``cur_valid``), +20.7 ps early
     - own budget check (run 38)
   * - Timing in both extractions, both levels, SS and FF, both modes
     - no negative slack
     - least +1.9 ps (top, router's SPEF, SS ``func``)
     - ``make grade-extractions`` (run 38)
   * - SLVT share of cells
     - at most 25%
     - 0.0% lane, 12.8% top, 0.9% assembled
     - own SLVT check (run 38)
   * - Lane utilization at the floorplan
     - 53%
     - 52.8% (routed 55.0%)
     - own utilization check (run 38)
   * - Lane outline (goal)
     - at most 13,393 um2
     - 13,392 um2
     - lane sign-off goals (run 32)
   * - Top outline (goal)
     - at most 134,000 um2
     - 130,390 um2, release 1.3's outline, pins and pin order
     - top sign-off goals and frozen check (run 37)
   * - Channels between lanes
     - at most 10 um
     - 2.16 um
     - own channel check (run 38)
   * - Static IR drop
     - lane 1%, top 2%
     - lane 0.77%, top 1.65%
     - sign-off (runs 32, 37)
   * - Coverage, lines and branches
     - 90%
     - lane 100/100%, top 100/99.2%
     - sign-off (runs 32, 37)
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - lane 30 and 20 (main bench alone 28 and 19); top 30 and 19 (29 and 19)
     - sign-off (runs 32, 37)
   * - Lane and top cells (planned 26,000 and 14,000)
     -
     - 27,157 and 12,175 logic cells
     - sign-off size figures (runs 32, 37)
   * - Spare groups
     - 1 to 2% of cells, 15 to 25 a group
     - lane 12 groups, 252 spares; top 15 groups, 315 spares; none used
     - own spare-cell check (run 38)

Release 1.3
-----------

Release 1.3 is commit 0261dd0. It adds STATUS bit 10, LATE_TILE_WRITE, which
a TILE write sets while the particle path is not empty and a STATUS write or
``rst_n`` clears, and ID 0x43445503, as a metal-only fix on release 1.2's
routed top with release 1.2's lanes. The function is in patches on release
1.1's tree (``eco/eco3_*.patch``), the stages are ``flow/eco3`` (``make
eco3``), and the design specification's section "Release 1.3: the late TILE
write flag" describes the mapping.

Ten spares of the foot's groups carry the patch (eight of group 02, the AO21
of groups 01 and 04), on ten routed nets that the SAT solver proved equal to
the terms they feed. The flag's flop is a spare scan flop on its ungated leaf,
with its scan pins still tied. No cell was added, removed, moved or resized,
base layers and fill are unchanged, and 93 nets were rerouted (goal 140). No
file of releases 1.0 to 1.2 in ``rtl/``, ``tb/``, ``model/``, ``eco/`` or
``flow/`` changed, and ``make`` rebuilds releases 1.0 to 1.2 with the same
hashes.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 0261dd0 gave
SIGNOFF PASS at all six configurations (``cdu_lane``, ``cdu``, ``cdu_eco1``,
``cdu_lane_eco2``, ``cdu_eco2``, ``cdu_eco3``) with the release bars, and every
own check passed on each released top, release 1.3's included (run 21, 136
minutes). The commits after it and before the work on the 1.2 GHz grade
change only documents, records and the rule that draws the foot picture. The
fix is recorded in `Release 1.3: the late TILE write flag on the top's spares
<../runs/017_eco3.rst>`_ and the release in `Release 1.3
<../runs/018_release_1_3.rst>`_.

Release 1.2
-----------

Release 1.2 is commit e776e4c. It adds spare cells to both levels, as an ECO
on release 1.0's routed lane and release 1.1's routed top, for a later
metal-only fix. The lane has 12 groups (252 spares, 24 tie cells) and the top
14 (294 spares, 28 tie cells). Each group holds 21 spares (inverters, buffers,
NAND, NOR, AND, OR, XOR, XNOR, AND-OR, AOI, OAI and two scan flops) and two tie
cells. The spare flops are clocked from ungated leaves and stay off the scan
chains. The function is release 1.1's, and the stages are ``flow/eco2``
(``make eco2``). The design specification's section "Spare cells" derives the
mix and the distances, and the generated table `Spare cells of release 1.2
<generated/spares.rst>`_ lists every group. No file of release 1.0 or 1.1 in
``rtl/``, ``tb/``, ``model/``, ``eco/`` or ``flow/`` changed, and ``make``
rebuilds both earlier releases with the same hashes.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of e776e4c gave
SIGNOFF PASS at ``cdu_lane``, ``cdu``, ``cdu_eco1``, ``cdu_lane_eco2`` and
``cdu_eco2`` with the release bars, and every own check passed on each
released top. All eight ran on 1.0's and 1.1's layouts, and on 1.2's also the
spare-cell check, the port budgets and the new top's Liberty against flat
timing. That is run 17 (record `Release 1.2 <../runs/015_release_1_2.rst>`_,
104 minutes), and the insertion is recorded in `Release 1.2: spare cells in
the lane and the top <../runs/014_spares.rst>`_. Before the work on release
1.3, later commits added documents, records and the trial of a metal-only fix
(``make eco2-trial``, record `Trial of a metal-only fix with the lane's spares
<../runs/016_spare_trial.rst>`_), whose stage, make targets and configuration
are new. No rule, stage or configuration that ``make signoff`` runs changed.

Release 1.1
-----------

Release 1.1 is commit c913b23. It changes two registers of the top as an ECO
on release 1.0's routed top. DROPPED stops at 0xFFFFFFFF instead of wrapping,
and ID reads 0x43445502. The RTL, bench and model changes are patches in
``eco/``, applied to a copy of the tree in the build folder, and the ECO's
stages are ``flow/eco1`` (``make eco1-gds``). Release 1.0's RTL, constraints
and layout scripts are unchanged, and ``make`` rebuilds its databases with
the same hashes.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of c913b23 gave
SIGNOFF PASS at ``cdu_lane``, ``cdu`` and ``cdu_eco1`` with the release bars.
Every own check passed on release 1.0's layouts, and on the ECO'd top those of
scan shift, four-state reset, both latency bounds, flat timing and the clock
tree. That is run 14 (record `Release 1.1 <../runs/013_release_1_1.rst>`_, 56
minutes), and the ECO itself is recorded in `Release 1.1: functional ECO on
the routed top <../runs/011_eco1.rst>`_. Before the work on release 1.2, later
commits changed only documents, records and the hand-off and CI rules.

Release 1.0
-----------

Release 1.0 is commit 6a679de. ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of that commit rebuilt both levels to GDS and gave SIGNOFF PASS
at ``cdu_lane`` and at ``cdu`` with the release bars, and every own check
passed on the same layouts (scan shift, four-state reset, both latency bounds,
flat timing, insertion and skew, SLVT share, utilization, channels). That is
run 11 (record `Release 1.0 <../runs/010_release.rst>`_). Its figures in the
table come from the closing run (run 10, commit 4919c5e), whose layouts and
figures run 11 repeated. ``signoff/pending`` is empty, so the subsystem is
signed off at its targets, with the open items that the README lists.

RTL freeze
----------

The RTL freeze is declared at commit 101ae0e. The functions of releases 1.1
and 1.3 are patches in ``eco/``, and no file of the frozen RTL in ``rtl/`` has
changed since. Both benches reach the coverage bar, and benches, coverage and mutants
run in CI.
