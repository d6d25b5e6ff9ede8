Layout of the 1.2 GHz lane, to GDS and views
============================================

Run 30 takes the grade's lane from the placed trial (run 24, run record
"Trial of the lane at 1.2 GHz, to detailed placement") through the clock
tree, global and detailed route, an ECO on the routed lane, fill, GDS and the
views that the top reads. The stages are those of ``flow/lane_1200`` that the
flow's notes "Lane layout, 1.2 GHz grade" describe, and the placement was not
run again, so synthesis and stages 2 to 5 are run 24's (placed DEF sha256
4233366bd72a1e80...).

Everything ran with ``THREADS=6``, one make at a time: ``make lane-1200-final
lane-1200-views`` and then ``make lane-1200-routed-report
lane-1200-routed-cases lane-1200-routed-picture``. The run had two passes. The
first (commit d1b4397) gave the views that the top's layout took first. The
second (commit 5696f62) changed only how repair spends SLVT and hold buffers,
and its views replaced the first ones. A make at commit b526002 rebuilt
nothing after the second pass.

========================  ==========  ====================================
Stage                     Time (s)    Result
========================  ==========  ====================================
``6_cts``                 8           195 clock buffers, 9 bank buffers
``7_grt``                 13          no overflow on real capacity
``8_drt``                 15          0 router violations
``9_eco``                 9           82 cells added, 166 nets routed again
``9_final``               4           fillers, SPEF, DEF, netlist
GDS and views             about 60    each view in a session of its own
========================  ==========  ====================================

What the first pass showed
--------------------------

The first pass met timing, with +13.5 ps of setup at SS and +12.2 ps of hold
at FF, but it spent the reserves that the plan keeps for trouble. Setup
repair at global route found two endpoints 4.8 ps short, which swaps between
LVT and RVT could not mend, and the SLVT step, run as a whole pass, swapped
2,287 cells to SLVT (7.1%) and left +9.5 ps. The plan expected about 700.
Hold buffers reached 2,919 against the lane's allowance of 1,440: 1,953 at
the tree, 447 more at global route and 519 more in the ECO.

The hold buffers' log lines told the cause. Each repair also padded ends that
met the 10 ps margin narrowly, up to 0.6% of the area a stage, and the tree
stage padded on the placement's wire estimate, which global route moved by up
to 8 ps. So many ends were padded twice. Without any hold repair, the routed
lane has about 1,350 ends under the 10 ps margin. Of these, 1,220 are scan
inputs (a ``QN`` straight into the next flop's ``SI``, where the LVT flops'
short clock to output leaves 0 to 10 ps) and about 100 are data inputs, the
worst of them the port registers behind the lane's inputs. That is the floor
for this margin, at one buffer an end.

Fix
---

Three changes went into the second pass, each tried first by running the
stages from the tree on into a scratch folder from run 24's placement:

* The SLVT step changes a few cells at a time and times each. At global route
  that reached +9.6 ps with 5 SLVT cells, where the whole pass used 2,397.
* Hold repair pads only the ends that miss the margin.
* The tree stage repairs only hold checks that fail, and the 10 ps margin
  starts at global route.

The tool's own options for the first two stand in ``tools/``, and the
routes' margin is unchanged.

The scratch runs below all had the new SLVT step, and count the hold
buffers that each stage added:

=================================  ===========  ===========  ===============
Hold repair, scratch runs          Tree         Routes       ECO, total
=================================  ===========  ===========  ===============
First pass's scheme                1,953        450          512, 2,915
Tree at 0 ps                       821          1,192        528, 2,541
Tree at 10 ps, ends that miss      1,484        97           20, 1,601
Tree at 0 ps, ends that miss       340          1,141        82, 1,563
=================================  ===========  ===========  ===============

The last row is the second pass. The third row ended with +11.9 ps of setup,
the last with +15.6 ps.

Results
-------

The routed report of the second pass::

    path_classes: cdu_lane SS func: wns 15.6 ps, tns 0.0 ps, 0 of 9506 endpoints failing
    path_classes: cdu_lane FF func: wns 9.6 ps, tns 0.0 ps, 0 of 9506 endpoints failing
    slvt_share: cdu_lane in build/cdu_lane_1200/9_final.odb: 31337 cells, 4 SLVT (0.0 %), 18116 LVT, 13217 RVT
    lane_utilization: PASS floorplan 52.8 % (cells 3863, scan growth 314, hold allowance 105, banks 2528 of 12907 um2) in build/cdu_lane_1200/2_floorplan.odb, band 52 to 54 %; routed 55.0 % in build/cdu_lane_1200/9_final.odb
    spares: PASS cdu_lane: 12 groups, 252 spares and 24 tie cells; worst distance 33.4 um (rebuffer69, oa21, datapath)
    check_floorplan: all targets met in build/cdu_lane_1200/9_final.odb
    9_final: hold buffers 1563 of the allowance of 1440

and the ECO's own report::

    9_eco before: setup SS wns +15.6 ps tns 0.0 ps, 0 endpoints failing
    9_eco before: hold FF wns +2.5 ps, 0 endpoints failing
    9_eco changes: 0 cells swapped in threshold voltage, 1 resized, 82 added, 0 removed, 1 moved, 166 nets routed again
    9_eco router violations 0
    9_eco after: hold FF wns +9.6 ps, 0 endpoints failing

===============================  ==================  ==================  ==================
Figure                           Placed trial,       Run 30, first pass  Run 30
                                 run 24
===============================  ==================  ==================  ==================
Setup WNS at SS                  +32.2 ps            +13.5 ps            +15.6 ps
Setup TNS at SS                  0                   0                   0
Hold WNS at FF                   +8.0 ps (ideal      +12.2 ps            +9.6 ps
                                 clocks)
SLVT cells                       0                   2,287 (7.1%)        4 (0.0%)
Hold buffers (allowance 1,440)   none                2,919               1,563
Utilization, floorplan           52.8%               52.8%               52.8%
Utilization, placed or routed    53.8%               55.9%               55.0%
Spare groups                     12, unused          12                  12, unused
Quick sign-off setup, hold       not run             +19.5, +12.1 ps     +20.8, +8.1 ps
===============================  ==================  ==================  ==================

Every class meets at SS and FF. Beside the placed trial (run 24, ideal
clocks), the arithmetic classes lost 17 to 40 ps of setup to the tree and the
routes, the plane products 16.6 ps. The clock gates' enables and the ports
lost more, since ideal clocks do not see the gates' early clock or the ports'
reference register:

.. include:: ../doc/generated/lane_1200_routed_classes.rst

The worst path is still a G x H product into ``u_plane.product_value``. The
bank read path gained, since the banks take the clock 15.9 to 29.0 ps before
the registers' mean (214.2 ps at SS), well inside the window of a third of
the period (277.7 ps). The latest register takes the clock at 248.3 ps at SS,
against the limit of 600 ps.

The clock gates keep the 1.0 grade's tree. Each takes the clock 93.8 to
147.9 ps before its registers' mean on the routed lane, the plane's gate
most, and their enables keep +101.4 to +283.2 ps at SS, so each still passes
with the plan's 40 ps taken off. The full lists are
``reports/routed/tree.rpt`` (routed) and ``6_cts_tree.rpt`` (the tree's
estimate). Every spare flop sits on an ungated leaf, and the spare-cell
check with this outline's regions finds all 12 groups complete and unused.

.. image:: ../doc/lane_1200.png
   :alt: The routed 1.2 GHz lane, nine banks in a row along the top and the logic below and west of them

The picture is run 30's routed lane, drawn by ``make
lane-1200-routed-picture`` from its GDS, with the banks in blue and the
cells' diffusion in red.

Global route left 38 gcell edges over the capacity less the 25% adjustment,
by 39 tracks in all, along the banks' lower edge and west of the first
channel, and each of them had free tracks. Detailed route ended clean in 15 s.

The ECO stage was also run by hand on its own output, into a scratch
folder. It padded the one end left under the margin (1 buffer, 2 nets routed
again). Run once more on that, it found nothing to repair, changed nothing and
wrote its report in 10 s::

    9_eco changes: 0 cells swapped in threshold voltage, 0 resized, 0 added, 0 removed, 0 moved, 0 nets routed again
    9_eco router violations 0
    9_eco after: hold FF wns +10.1 ps, 0 endpoints failing

``make lane-1200-routed-cases`` showed both new checks failing on a bad
input::

    case gated_spare: refused, ERROR: spare flop spare_g01_dff_1 is behind the clock gate u_plane.u_gate.u_icg
    case placed_spares: refused, cdu_lane: spare_g01_dff_1 is not dont_touch

Quick sign-off
--------------

``signoff run signoff/cdu_lane_1200.toml --only slack,electrical -j 6 --out
build/signoff/lane_1200.quick`` on the second pass::

    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        36 of 36 items passed, 128 s
    figures: period_ns=0.833 setup_slack_ns=0.020801 hold_slack_ns=0.008052
    SIGNOFF PARTIAL cdu_lane_1200 (not signed off): 2 passed

The sign-off reads setup 5.2 ps better than the flow and hold 1.6 ps worse.
The first pass had passed the same two checks with +19.5 and +12.1 ps.

The views
---------

The top's configuration reads ``cdu_lane.lef``, ``9_final.gds`` and the three
Liberty files from ``build/cdu_lane_1200/``, and ``flow/top_1200.mk`` now
takes the abstract and the SS and FF Liberty from there once they exist. The
placed lane's abstract (``5_abstract.tcl``, ``make lane-1200-abstract``) is
gone, because ``cdu_lane.lef`` is now the routed lane's, with the same
outline of 158.976 x 84.24 um and the same 252 pins.

Not done, and weaknesses
------------------------

* The hold buffers exceed the allowance of 1,440 by 123, so the routed lane
  stands at 55.0%. The floorplan's 52.8% does not see them. Scan paths take
  most of them, and with LVT flops that is near the floor for a 10 ps margin.
  A margin of 6 ps, the most that the top's flat timing was seen to lose,
  would leave about 1,050 ends to pad. We kept 10 ps.
* The whole sign-off was not run, nor DRC, LVS, drop or the routed netlist's
  equivalence. The quick sign-off ran slack and electrical only.
* Flat timing of the boundary and the port budgets of all ten groups in all
  eight positions need the grade's routed top and were not run. The project's
  clock-tree check was not run.
* The flow's timing by class covers ``func`` only, and ``shift`` only through
  the sign-off's slack check.
* The scratch runs of the hold schemes were made once each, from one
  placement, and their folders are not kept.
* 275 of 33,795 drivers had no parasitics in the final SPEF (tie cells,
  spares' open outputs).
* ``runs/runs.rst`` has no row for run 30 yet.
