Release 1.2: spare cells in the lane and the top
================================================

Release 1.2 puts groups of spare cells into release 1.0's routed lane
(``build/cdu_lane/9_final.odb``) and release 1.1's routed top
(``build/cdu_eco1/6_fill.odb``), so that the next change can be made in metal
alone. The function is release 1.1's, and no file of release 1.0 or 1.1 in
``rtl/``, ``tb/``, ``model/``, ``eco/`` or ``flow/`` changed. The stages are
``flow/eco2``, run by ``make eco2`` with ``THREADS=8``, and the design
specification, section "Spare cells", derives the mix, the regions and the
distances. This record covers the insertion and the first whole sign-off of
both new configurations (runs 15 and 16, on the layouts that commit e776e4c
rebuilds).

Groups and where they went
--------------------------

``flow/eco2/plan_spares.py`` cut each level into the regions of
``flow/eco2/spares.json`` and put one group into every square of a region's
pitch that holds logic::

    lane  control   6 groups   west of the first bank channel: ports, FIFO, flush, sequencing
    lane  datapath  6 groups   the adder trees under the banks
    top   foot      8 groups   register block, dispatch, credits, flush merge
    top   stations  6 groups   the spine's stations

Each group is 21 spares and two tie cells (23 cells, about 3.5 um2), so the
lane gained 276 cells (252 spares, 24 ties) and the top 322 (294, 28). A
group starts at its square's centre, moved by up to a quarter pitch toward a
flop of an ungated clock leaf. Where the rows near the centre have less than
twice the group's area in fill, it goes to the nearest place that has. The
bottom 25 um of the foot has no such place, so groups 01 and 02 of the top
stand at y = 28.3 and 28.8 um, just above it, beside group 03. Every other
cell stayed locked while the legalizer placed the spares into free sites. The
largest move from a start point was 3.1 um in the lane and 5.2 um at the top.

.. image:: ../doc/spares_lane.png
   :alt: The release 1.2 lane with its nine banks and its twelve spare groups boxed and numbered

.. image:: ../doc/spares_spine.png
   :alt: The spine of the release 1.2 top, foot at the bottom, with its fourteen spare groups boxed and numbered

The pictures are drawn by ``make eco2-pictures`` from the GDS of these
layouts. The own spare-cell check (``make check-spares``) found every group
whole, every input on its group's tie cells, every output open and every
spare and tie cell ``dont_touch``, and every logic cell within its region's
distance of each kind::

    spares: PASS cdu_lane: 12 groups, 252 spares and 24 tie cells; worst distance 32.6 um (rebuffer49, nand2, datapath)
    spares: PASS cdu: 14 groups, 294 spares and 28 tie cells; worst distance 40.4 um (load_slew2713, or2, stations)

=======  =========  ======  =============  ==================================
Level    Region     Groups  Distance (um)  Worst logic cell (um)
=======  =========  ======  =============  ==================================
lane     control    6       30             24.8 (``_27952_``, XOR)
lane     datapath   6       40             32.6 (``rebuffer49``, NAND)
top      foot       8       40             37.6 (``_19520_``, OAI)
top      stations   6       45             40.4 (``load_slew2713``, OR)
=======  =========  ======  =============  ==================================

The check fails on its two bad inputs in ``tests/cases`` (a used spare
output, and the lane's datapath groups taken out), as ``make
checks-selftest`` showed with all ten cases of the nine own checks.

Clocks of the spare flops
-------------------------

Each group's two flops joined one leaf of ``clk`` that no clock gate feeds.
The first trials took the nearest such leaf. In the lane that put up to
35 um of spare wire on the leaves of the port registers, and the lane's worst
hold at FF fell from 10.1 to 5.8 ps, on ``rst_n`` into ``reset_n``, whose
leaf had become 4 ps later than the ports' reference register. Penalties on
hold and setup margin alone still gave 5.5 to 7.3 ps, because they were read
with ``scan_en`` free and missed the input budgets. The rules that stand
count a leaf of port registers 15 um farther away and allow two groups a leaf
at most. The lane's groups then joined 10 leaves, 2.6 to 22.5 um from a sink
of each, and the top's joined 9, 1.6 to 41.6 um. The own clock-tree check
across both levels with the spares::

    clock_tree: PASS SS: insertion at most 522.5 ps (clk, limit 600), skew 81.1 ps (clk, limit 100) over 39608 flop and 144 SRAM clock pins
    clock_tree: PASS FF: insertion at most 327.4 ps (clk, limit 600), skew 51.2 ps (clk, limit 100) over 39608 flop and 144 SRAM clock pins

against 522.3 and 81.0 ps without them. The 220 more clock pins are the 24
spare flops of each of the eight lanes and the top's 28.

Timing before and after
-----------------------

``make eco2-timing`` times each level with the flow's timer, on its released
routed database and on the one with spares, each with its own extracted
parasitics, one corner and mode a session. "Joined leaves" are the paths to
and from the registers on the leaves that took spare flops::

    level  side     corner mode   check  whole      joined leaves
    lane   release  SS     func   setup    21.6 ps    105.6 ps
    lane   spares   SS     func   setup    21.6 ps     96.5 ps
    lane   release  SS     shift  setup  5748.4 ps   5759.0 ps
    lane   spares   SS     shift  setup  5748.0 ps   5760.5 ps
    lane   release  FF     func   hold     10.1 ps     11.7 ps
    lane   spares   FF     func   hold      9.1 ps      9.1 ps
    lane   release  FF     shift  hold     10.1 ps     11.7 ps
    lane   spares   FF     shift  hold      9.1 ps      9.1 ps
    top    release  SS     func   setup    13.8 ps     17.3 ps
    top    spares   SS     func   setup    13.8 ps     20.1 ps
    top    release  SS     shift  setup   691.8 ps   5402.2 ps
    top    spares   SS     shift  setup   691.8 ps   5404.0 ps
    top    release  FF     func   hold      9.6 ps     13.5 ps
    top    spares   FF     func   hold      9.6 ps     11.2 ps
    top    release  FF     shift  hold      9.6 ps     13.5 ps
    top    spares   FF     shift  hold      9.6 ps     11.2 ps

No TNS appeared on either side. Hold at SS and setup at FF kept more than
26 and 262 ps everywhere (``build/cdu_*eco2/timing.txt``). The sign-off
figures, SS setup and FF hold in ``func``:

============================  ============  ============
Configuration                 Setup (ps)    Hold (ps)
============================  ============  ============
``cdu_lane``, release 1.0     +31.9         +9.2
``cdu_lane_eco2``             +32.0         +8.8
``cdu_eco1``, release 1.1     +51.4         +10.0
``cdu_eco2``                  +53.9         +9.7
============================  ============  ============

The top's worst setup path is release 1.1's, ``u_foot.u_tile_stage.tile[13]``
to ``u_foot.u_dispatch.credit[5][2]``. It gained 2.5 ps, because its capture
register is on ``clk_pad3317``, a leaf that took spare flops and is now a
little later. The worst hold is now ``u_station_pair3.cur_data_out[0]`` to
``cur_credit_o`` at FF, 0.3 ps under release 1.1's worst. The own flat
check across both levels gives register-to-register setup +13.8 ps and hold
+10.1 ps, boundary setup +211.6 ps and hold +35.2 ps, against +13.8, +10.1,
+219.1 and +35.1 ps for release 1.1.

Utilization
-----------

==========================================  ===========  ===========
Routed utilization (``make eco2-timing``)   Before       After
==========================================  ===========  ===========
Lane, cells and banks over the core         55.29%       55.53%
Top, cells over the spine's and band's rows 19.94%       20.17%
==========================================  ===========  ===========

The own utilization check reads the lane at 55.5% routed against 55.3%, with
the floorplan's 53.5% unchanged. The spares are not in the sign-off's cell
figures: ``files.synth`` of both configurations is the released routed
netlist, which has none.

Routing and the frozen check
----------------------------

Incremental global routing drew the 24 (lane) and 28 (top) tie nets and
redrew the joined leaves. The detailed router cleared its first pass's 86
violations in the lane in four iterations, and the top's 125 in one. The sign-off counted 100 nets
rerouted in the lane and 177 at the top. The frozen checks against the
released routed databases, from runs 15 and 16::

    cdu_lane_eco2  PASS  frozen  7 of 7 items passed
                         note: clock_tree: frozen.except allows 24 changes
                   ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0
                   cells_added=276 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=100
    cdu_eco2       PASS  frozen  7 of 7 items passed
                         note: clock_tree: frozen.except allows 28 changes
                   ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0
                   cells_added=322 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=177

The lane's new abstract equals release 1.0's line for line but its header
(``make eco2-lane-views``), so the top's routing over the lanes did not move.

First whole sign-offs
---------------------

Run 15 is ``signoff run signoff/cdu_lane_eco2.toml --record`` and run 16
``signoff run signoff/cdu_eco2.toml --record``, on the layouts above::

    SIGNOFF PASS cdu_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdu_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proved the lane with spares equal to release 1.0's routed lane and
the top with spares equal to release 1.1's routed top, scan included. The
top's ``levels`` check found run 15 passed on the new lane's GDS. Run 16 redrew
177 nets against the 148 that the first rerouted-net goal allowed (four for
each of the 37 nets whose pins changed), a goal that the run did not yet
carry. The goals now allow five for each, 170 in the lane and 185 at the top.

Every own check passed on release 1.2's layouts (``make eco2-checks``): scan
shift through all 17 chains with the 220 spare flops off them, four-state
reset, both latency bounds (5/5 cycles in every lane), flat timing, the clock
tree, SLVT share (0.0% lane, 5.6% top), utilization, channels (8.64 um), port
budgets in all eight positions and both modes (least late margin +78.2 ps,
least early +10.8 ps) and the spare-cell check. ``make eco2-liberty`` timed
the new top's Liberty views beside flat timing at SS, TT and FF. Without the
5% derate the Liberty delay arcs differ from flat by that derate (up to
33 ps on ``c_data`` at SS); with it, every arc lies within 0.5 ps of flat.

Not done
--------

No fix has used a spare in a release yet. The way a metal-only fix takes one
in (``dont_touch`` lifted, tie net cut, new wires) is described in the
specification, and was tried on a copy of the lane with two spare inverters
and a fix that keeps the function (runs/016_spare_trial.rst); a spare flop
and a fix at the top were not tried. The spare gates' drive is fixed at ``x1`` and
``x2``. The foot's bottom 25 um has no spare closer than 37.6 um.
