Trial of the lane at 1.2 GHz, to detailed placement
===================================================

The 1.2 GHz grade asks for release 1.3's lane at 833 ps in the chip slot of
the 1.0 grade. This trial takes the lane from synthesis to detailed placement
with the stages of ``flow/lane_1200`` (commit f9d9009), which the flow's notes
"Lane layout, 1.2 GHz trial" describe. There is no clock tree and no routing,
so every slack below is placed timing at SS with 5% OCV, 30 ps of setup
uncertainty, ideal clocks and wires estimated from the placement.

The figures come from ``make lane-1200-dpl THREADS=4`` on an empty
``build/cdu_lane_1200`` (synthesis took about half a minute and the stages
16 s), then ``make lane-1200-report``, ``lane-1200-abstract``,
``lane-1200-picture``, ``lane-1200-floorplan-cases``,
``lane-1200-outline-case`` and ``lane-1200-early THREADS=4``. A second run of
the placement stage gave the same DEF, sha256 0f2784824a295d7b...; make
rebuilt nothing after the commit. The synthesized and the stitched netlists
were also proved equal to the RTL (``make
build/cdu_lane_1200/equiv_synth/verdict.txt
build/cdu_lane_1200/equiv_stitch/verdict.txt``), the second with ``scan_en``
held at 0.

Synthesis
---------

The lane's RTL is release 1.3's, since release 1.3 changed only the top. It
was built at 833 ps from LVT and RVT cells with every flop LVT::

    cells                    26799
    standard_cells           26790
    logic_cells              26784
    standard_cell_area_um2   3804.6
    worst_slack_ps           -71.9

==============================  ======================  ======================
Figure                          Release 1.0, 1,000 ps   This trial, 833 ps
==============================  ======================  ======================
Logic cells                     24,397                  26,784
Standard-cell area (um2)        3,562                   3,805
LVT cells, area                 25.8%, 22.5%            55.4%, 66.1%
RVT cells, area                 74.2%, 77.5%            44.6%, 33.9%
SLVT cells                      0                       0
Flops                           4,312, 330 of them LVT  4,312, all LVT
Worst slack, ideal clocks       -60 ps                  -71.9 ps
Latest register path, estimate  +0.8 ps                 -0.4 ps
==============================  ======================  ======================

The logic is 26,784 cells against the planned 26,000 and the ceiling of
52,000. Synthesis also misses ``cur_data`` by 17 ps in its estimate of the
layout, but placed with ideal clocks those outputs have 164 ps to spare. The
worst slack with ideal clocks counts wires by fan-out alone and read -60 ps
for release 1.0, which placed at +57.9 ps (``build/cdu_lane/5_dpl.rpt``).

Threshold voltages
------------------

We started from the plan (flops and clock buffers LVT, logic LVT and RVT,
SLVT only where a path needs it) and tried it against the 1.0 grade's
settings and against SLVT in synthesis. Synthesis can price SLVT by its
leakage, so that it goes only where a path pays for it, and five prices were
built (tool notes "Design tools", section "Threshold voltages"). Two of them
went through the same stages as the lane:

==========================================  =========  ========  =========  =========  ==========
Synthesis at 833 ps                         Area       Outline   Placed     SLVT       Leakage,
                                            (um2)      (um)      WNS (ps)   placed     cells, TT
==========================================  =========  ========  =========  =========  ==========
1.0 settings: LVT and RVT, flops free       3,889      refused   n/a        n/a        n/a
LVT, RVT and SLVT at 0.1                    3,611      82.08     -1.6       n/a        n/a
LVT, RVT and SLVT at 0.2                    3,621      82.08     +12.6      1,154      30.0 uW
                                                                            (4.2%)
LVT and RVT, flops LVT (taken)              3,805      84.24     +24.0      0          24.6 uW
==========================================  =========  ========  =========  =========  ==========

The price is the share by which an SLVT cell counts as larger than its LVT
twin. The row at 0.1 gives its slack before repair, from an earlier form of
the placement stage. Leakage is that of the standard cells at TT; the nine
banks leak 1,160 uW either way.

Left free, synthesis made 3,908 of the 4,312 flops RVT and used 84 um2 more
logic to make up for them. That netlist needs 4,309 um2 of the outline's
budget, over the 4,257 um2 that the largest outline holds, and the floorplan
refused it. With LVT flops the same libraries fit.

SLVT in synthesis saved 184 um2 and one step of outline height, and the
placed paths came out slower, not faster. By class, the netlist without SLVT
is ahead on every arithmetic path, by 7 to 21 ps:

===================  ==================  ==================
Class                SLVT at 0.2 (ps)    LVT and RVT (ps)
===================  ==================  ==================
plane_products       +12.6               +24.0
setup_h              +12.7               +25.3
setup_g              +13.8               +26.2
setup_terms          +16.5               +37.3
bank_add_read        +25.8               +32.6
===================  ==================  ==================

Synthesis judged these netlists alike (latest register paths within 16 ps),
and timing-driven global placement, which may not use SLVT, left 834 fewer
of the 2,221 SLVT cells at the price of 0.2. The netlist without SLVT also
leaks 5.4 uW less. So the lane is built from LVT and RVT, and SLVT
is left to the repair of placed paths that miss. None missed here, so the
placed lane has no SLVT. The worst paths of the five classes above are now LVT
from end to end, so the next step in the plan's order is SLVT on them. A
trial by hand (not a flow step) swapped the cells of each class's 20 worst
paths to SLVT and timed the class again:

===================  ==========  =================
Class                Cells       Class worst (ps)
===================  ==========  =================
plane_products       273         +24.0 to +33.0
setup_h              145         +25.3 to +44.2
setup_g              56          +26.2 to +64.6
setup_terms          58          +37.3 to +70.1
bank_add_read        142         +32.6 to +60.4
===================  ==========  =================

The plane products gain least. The class has 408 endpoints, and the worst
one left unswapped stands at +33.0 ps. The clock tree is not built, so clock buffers have no Vt yet. The
21 clock gates are RVT, as the RTL's wrapper names them, as in the 1.0 grade.

The cost of the mix is area. The netlist spends 4,224 of the 4,257 um2 that
53% leaves in the largest outline, 32 um2 under it, and the lane takes the
whole slot. A netlist with SLVT at 0.2 is the fallback if the lane has to
grow: it fits one step lower for about 11 ps of placed slack and 5 uW.

Outline
-------

The width stays 158.976 um. The floorplan sizes the core as the 1.0 grade
does and grows only the height:

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Standard cells, with a tie for each bank    3,805.0
Scan twins of the 4,312 flops               314.3
Hold allowance, 720 x 2 ``BUFx2``           105.0
Counted, against a budget of 4,256.8        4,224.3
Banks, 9 x 8.36 x 33.60 um                  2,528.1
Sum                                         6,752.4
Core needed, 6,752.4 / (0.53 - 0.0043)      12,845
==========================================  ==========

At 157.248 um of width that core is 81.69 um tall, which rounds to 38 steps
of 2.16 um, 82.08 um, the most that the slot allows. The die is 158.976 x
84.240 um (13,392 um2), so four lanes and three channels of 2.16 um fill the
345.6 um below the clock band. The banks stand at y = 49.560 um, flush with
the top of the core. The floorplan's report::

    die 158.976 x 84.240 um
    core 157.248 x 82.080 um at 0.864 1.08
    areas: cells 3805.0, scan growth 314.3, hold allowance 105.0 (720 inputs), macros 2528.1 um2
    utilization 49.3 % now, 52.6 % with scan flops and hold buffers
    budget of the largest outline (157.248 x 82.080 um core): 4256.8 um2 of cells with scan growth and hold allowance, 4224.3 um2 counted here

The pins keep the 1.0 lane's order on the west edge, on M4, spread over the
taller edge:

=============================  =====  ====================
Pins, bottom to top            Count  y (um)
=============================  =====  ====================
``part_data[0]`` to ``[94]``   95     1.980 to 37.692
``part_valid``                 1      38.076
``part_credit``                1      38.460
``rst_n``                      1      38.844
``test_mode``                  1      39.228
``scan_en``                    1      39.612
``scan_in[0]`` to ``[3]``      4      39.948 to 41.100
``clk``                        1      42.108
``scan_out[0]`` to ``[3]``     4      43.116 to 43.932
``lane_ready``                 1      44.172
``cur_credit``                 1      44.460
``cur_valid``                  1      44.748
``cur_data[0]`` to ``[137]``   138    44.988 to 82.236
=============================  =====  ====================

``make lane-1200-outline-case`` grows every ``INVx1`` of the netlist to
``INVx5``, and the floorplan refuses it::

    ERROR: 53 % needs a core 85.638 um tall (13466 um2), over the largest the slot allows, 82.080 um; the netlist counts 4551 um2 of cells with scan growth and hold allowance against a budget of 4257 um2

Placement
---------

The stages put in the supply grid, swapped the 4,312 flops to scan flops and
stitched four chains of 1,078 flops after global placement. They kept the 21
clock gates, put in 1,204 taps, buffered the ports (247 buffers, and one on
``scan_en``) and 570 buffers behind the banks' tie cells. Timing-driven
global placement added 1,241 cells. Setup repair found nothing to do, since
no path missed by its own margin.

Twelve spare groups went in after the stitching, in the regions and pitches of
the design specification, section "Spare cells", taken to this outline:

=========  ============================  ==========  ======
Region     Box, x0 y0 x1 y1 (um)         Pitch (um)  Groups
=========  ============================  ==========  ======
control    0, 0, 35, 84.24               17 x 26     6
datapath   35, 0, 158.976, 49.56         41 x 22     6
=========  ============================  ==========  ======

Each group holds release 1.2's 21 RVT spares and two tie cells, 252 spares
and 24 ties in all. The spare and tie cells and the tie nets are
``dont_touch``, the 24 spare flops are not, and those hang on the ``clk`` net
with SE, SI and D tied low. The project's spare-cell check was run by hand on
a dump of ``5_dpl.odb`` with these two regions (the release 1.2 settings hold
the 1.0 outline). Every logic cell lay within the limits, 23.9 um at worst in
the control region (limit 30 um) and 33.1 um in the datapath (limit 40 um).
Its only faults were the 24 flops that are not ``dont_touch`` and their clock
pins on a net that no clock buffer drives, both as they must be before the
tree.

==============================  ==========================
Placed lane                     Value
==============================  ==========================
Cells, spares and taps apart    28,853 (27,173 logic)
Standard-cell area              4,304.0 um2
LVT                             18,516 cells, 3,305.1 um2
RVT                             10,337 cells, 998.9 um2
SLVT                            0
Spares and their ties           276
Utilization, floorplan          52.6%
Utilization, placed             53.4%
==============================  ==========================

.. image:: ../doc/trial_1200_lane.png
   :alt: The placed trial lane, nine banks in a row along the top and the logic below and west of them

The picture is this run's placed lane, drawn by ``make lane-1200-picture``
from its DEF, with the banks in green and the cells in grey. The abstract for
the top's floorplan is ``build/cdu_lane_1200/cdu_lane.lef``, 158.976 x 84.24
um, with M1 to M6 blocked over the lane, pins aside, as in the 1.0 lane's
abstract.

Placed timing by class
----------------------

The classes are those of ``checks/path_classes.tcl``, as the working tree
held it (not yet committed), run by ``make lane-1200-report`` on
``5_dpl.odb`` with the placement's wire estimates and the constraints read
with ideal clocks. Release 1.0's placed lane (``build/cdu_lane/5_dpl.odb``)
was timed the same way at 833 ps, by hand. Its line comes first, the
trial's second::

    path_classes: cdu_lane SS func: wns -109.1 ps, tns -27541.7 ps, 655 of 9506 endpoints failing
    path_classes: cdu_lane SS func: wns 24.0 ps, tns 0.0 ps, 0 of 9506 endpoints failing

===================  =========  ===================  ===================
Class                Endpoints  Release 1.0 placed   Trial placed
                                (ps, failing)        (ps)
===================  =========  ===================  ===================
plane_products       408        -109.1 (256)         +24.0
setup_h              153        -94.5 (51)           +25.3
setup_g              77         -103.1 (35)          +26.2
bank_add_read        570        -84.8 (220)          +32.6
setup_terms          1,357      -94.3 (13)           +37.3
plane_crossbar       294        -56.0 (32)           +65.7
setup_slot           261        -58.7 (42)           +73.4
fifo                 873        -17.8 (2)            +98.8
bank_beat            134        -13.8 (4)            +132.5
plane_operands       502        +55.9                +154.5
outputs              145        +109.7               +164.2
other                378        +224.0               +167.1
flush                160        +93.0                +185.8
inputs               102        +181.2               +218.3
bank_add_fwd         575        +161.4               +221.3
plane_other          408        +206.0               +266.0
clock_gates          13         +88.4                +282.9
bank_control         2,299      +258.2               +321.9
reset                77         +21.5                +395.4
bank_sram_in         720        +435.4               +501.7
===================  =========  ===================  ===================

Every class meets, against a target of -42 ps (5% of the period) before the
tree. The tightest are the G x H products into ``u_plane.product_value`` (19
cells deep), the setup's products and divide by six, and the bank's add from
the SRAM's read data, all within 24 to 33 ps. The endpoint counts are the
trial's; release 1.0's differ by a few, since its netlist differs. The port
groups keep 164 ps or more against their 500 ps budgets. Hold was not
judged, since no clock tree stands.

Checks and early sign-off
-------------------------

::

    lane_utilization: PASS floorplan 52.6 % (cells 3840, scan growth 314, hold allowance 105, banks 2528 of 12907 um2) in build/cdu_lane_1200/2_floorplan.odb, band 52 to 54 %; routed 53.4 % in build/cdu_lane_1200/5_dpl.odb
    slvt_share: cdu_lane in build/cdu_lane_1200/5_dpl.odb: 29129 cells, 0 SLVT (0.0 %), 18516 LVT, 10613 RVT
    check_floorplan: all targets met in build/cdu_lane_1200/5_dpl.odb
    case turned_bank: refused, MISS: g_bank\[0\].u_bank.u_sram.u_array is turned MY, not MX with its pins to the west
    case cut_chain: refused, MISS: chain 2 is cut after 1075 flops

The utilization check's cell figure includes the taps, and its second figure
is the placed lane, though its line says routed. The SLVT count includes the 276 spare and tie cells. The
floorplan check is the 1.0 grade's with the 24 spare flops set apart from the
chains, and it refused both of the 1.0 grade's damaged copies.

``make lane-1200-early`` ran ``signoff run signoff/cdu_lane_1200.toml --early
build/cdu_lane_1200/5_dpl.def -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 5 s
            note: only taps were judged, by the rows and by the 29129 of 29129 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 83 s
    PASS  constrained  19 of 19 items passed, 83 s
    PASS  sdc          20 of 20 items passed, 84 s
    figures: timed_endpoints=19012 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL cdu_lane_1200 (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Port budgets from the released boundary
---------------------------------------

The trial began with budgets of 500 ps in and out. Flat timing of release
1.3's boundary at 833 ps (run record "Release 1.3 at 833 ps") then showed the
top using 513.1 ps outside the lane on ``cur_valid``, the enable of the pair
station's clock gate, against 273.4 ps on the slowest input. The budgets
became 430 ps for inputs and 580 ps for outputs, the middles of the windows
that both sides allow, and then, after the plan's design review (finding
G19), 600 ps for outputs, since the gate's early clock adds up to 40 ps to
``cur_valid``'s use. ``make lane-1200-dpl lane-1200-report
lane-1200-abstract lane-1200-early THREADS=4`` was run again with each, the
first at commit 5cb74ad (placed DEF sha256 64ba91ee3de06951...) and the
second at commit 50fdbb8 (4233366bd72a1e80...), each with its budgets in the
working tree:

==================  =================  =================  =================
Class               Budgets 500 / 500  Budgets 430 / 580  Budgets 430 / 600
==================  =================  =================  =================
plane_products      +24.0              +17.8              +32.2
setup_h             +25.3              +22.1              +41.6
setup_g             +26.2              +23.2              +38.7
setup_terms         +37.3              +23.4              +50.2
bank_add_read       +32.6              +32.3              +33.7
plane_crossbar      +65.7              +46.5              +77.7
outputs (ports)     +164 or more       +88.3              +64.3
inputs (ports)      +164 or more       +273.8             +279.2
==================  =================  =================  =================

Every class still meets in both, with no SLVT: worst +17.8 ps with hold at
+12.6 ps, and then +32.2 ps with hold at +8.0 ps, both with ideal clocks. The
port budgets touch only the port paths, so the differences on the arithmetic
classes (14 ps on the plane products between the two later runs) show how
much the placement and repair move from one run to the next, not the
budgets. Synthesis reads the budgets too, so the last run's netlist is not
the first one's: 27,157 logic cells and 3,827.0 um2 of cells (LVT 54.6%, RVT
45.4%), which count 4,246.7 of the outline's 4,256.8 um2 and stand at 52.8%
at the floorplan. Placed, the lane stands at 53.8% in the last run, the abstract's pins are unchanged, and the early sign-off
passed the same five checks each time.

Not done, and weaknesses
------------------------

* No clock tree, hold repair or routing. Release 1.0's lane lost 28 ps of
  setup from placement to the detailed route in the flow's timing (run record
  "Lane layout to GDS"), so the +24.0 ps here leaves little for the tree.
  SLVT swaps on the arithmetic classes are the next step, with 9 to 38 ps
  found on their 20 worst paths.
* The netlist spends 99.2% of the largest outline's budget. Any growth of
  the lane needs SLVT in synthesis or a change of the plan's 53%.
* The placement stage's swap order (LVT and RVT, then SLVT, then sizing)
  changed nothing in this run. It was exercised only on the trial netlist
  with SLVT at 0.2, where the first pass swapped 2,323 cells.
* Each synthesis setting was built and placed once. The netlist with SLVT at
  0.1, 14 ps ahead of the one at 0.2 in synthesis's estimate, placed 15 ps
  behind it, so the comparison of mixes rests on the classes, not on one
  path.
* ``checks/path_classes.tcl`` and the leakage script ``checks/vt_mix.tcl``
  were used as the working tree held them, not committed. With ideal
  clocks the former's composition fields (launch time, cell delay and its
  share by Vt) are wrong, with launch times near 1,000 ps, so only its
  slacks and endpoints are used here.
* 1,159 of 31,722 drivers had no parasitics in the placement's SPEF: tie
  cells, the spares' open outputs and nets of no length. The stage's own
  timing without the SPEF read the same +24.0 ps.
* The spare-cell check ran by hand, with regions for this outline that are
  not committed. The SLVT check's verdict over both levels was not run, since
  the grade's top has no counts yet.
* The class table of the released lane at 833 ps from its routed layout was
  not at hand, so release 1.0's column is its placed layout, timed as above.
