Trial of the top at 1.2 GHz, to detailed placement
===================================================

The 1.2 GHz grade asks for release 1.3's top at 833 ps in release 1.3's slot,
beside lanes that may grow to 84.24 um in height. This trial takes the top from
synthesis to detailed placement with the stages of ``flow/top_1200``
(commits 2a311fc and 0880d46), which the flow's notes "Top layout, 1.2 GHz
trial" describe. It has no clock tree and no routing, so every
slack below is placed timing at SS with 5% OCV and the uncertainties of
``flow/sdc/cdu_1200.sdc``, with ideal clocks and wires estimated from the
placement.

The figures come from ``make top-1200-place THREADS=4`` on an empty
``build/cdu_1200`` at commit f716e8c (28 s for synthesis and all stages), then
``make top-1200-pins-selftest``, ``make top-1200-picture`` and ``make
top-1200-early THREADS=4``. The placed DEF has sha256 5f31426d...; an earlier
run of the same scripts gave the same bytes.

Two stand-ins were used, because the grade's lane is not laid out yet. The
lane's abstract is release 1.2's, stretched at run time to 84.24 um with its
blockages (``build/cdu_1200/stand_in/cdu_lane.lef``, never committed), and the
lanes are timed by release 1.2's routed Liberty
(``build/eco2_view/cdu_lane/cdu_lane_ss.lib``), a lane closed at 1.0 GHz.

Synthesis
---------

Release 1.3's RTL (``rtl/`` with ``rtl/grade_1200/cdu_registers.sv``) was
built at 833 ps by the shared synthesis rule, with the lane as a black box::

    cells                    11793
    logic_cells              11749
    registers                4893
    standard_cell_area_um2   2108.5
    worst_slack_ps           -20.2
    estimate                 ... the clock of 833 ps is missed by 12 ps, by an estimate of the layout

==============  ==================  ====================
Vt              Cells               Area (um2)
==============  ==================  ====================
LVT             5,938 (50.4%)       1,523.2 (72.2%)
RVT             5,847 (49.6%)       585.2 (27.8%)
SLVT            0                   0
==============  ==================  ====================

The 4,893 flops are all LVT, which is why LVT holds most of the area. The
logic is 11,749 cells against today's 11,608 (release 1.3 resynthesized), the
planned 14,000 and the ceiling of 28,000. The missing 20 ps at synthesis are
the tile stage: all nine failing endpoints among the 20 worst paths are its
``tile`` and index registers, reached from ``u_foot.u_particle_port.head_data``
through the midpoint adder and the multiply by 683. Synthesis times them with
wires by fan-out alone.

Threshold voltages
------------------

We started from the plan (flops LVT, logic LVT and RVT, SLVT only where a
path needs it) and tried it against two other mixes through the same stages.
Each row is a whole run to ``5_dpl``, with setup repair free to use SLVT in
all three:

=======================================  =========  =========  =========  =========  =========  =============
Synthesis                                Synthesis  Placed     Tile       c_ready    Current    SLVT cells,
                                         WNS (ps)   WNS (ps)   stage      (ps)       merge      placed
                                                               (ps)                  (ps)
=======================================  =========  =========  =========  =========  =========  =============
1.0 settings: flops and logic LVT, RVT   -30.3      +24.7      +24.7      +100.6     +80.9      498 (3.6%)
Flops LVT, logic LVT, RVT and SLVT       -15.2      +31.7      +31.7      +111.7     +45.0      514 (3.7%)
Flops LVT, logic LVT and RVT (taken)     -20.2      +58.2      +58.2      +71.1      +103.9     392 (2.9%)
=======================================  =========  =========  =========  =========  =========  =============

LVT flops are worth about 34 ps on the tile stage against the 1.0 grade's
settings (mostly RVT flops), and they cost about 53 uW more leakage at SS
(10.8 nW a flop, the library's mean over states). With SLVT allowed in
synthesis, it put 657 SLVT cells (5.5%) into the netlist, 155 of them in the
current merge and 87 in dispatch, by its own wire estimate. Repair on the
placed top then had less to work with, and the tile stage ended 27 ps worse.
Left to setup repair, SLVT goes where the placed paths miss: 319 of the 392
SLVT cells are on tile-stage paths, and only 8 on the ``c_ready`` cone. The
mix that stands is the plan's, confirmed.

========  ===============  ===============
Vt        Placed cells     Area (um2)
========  ===============  ===============
LVT       6,001 (43.8%)    1,894.8 (71.6%)
RVT       7,297 (53.3%)    708.5 (26.8%)
SLVT      392 (2.9%)       41.4 (1.6%)
========  ===============  ===============

These count every placed standard cell but taps and spares: 13,690 cells, of
which 11,751 are logic cells, 1,938 buffers (418 of them at the ports) and one
tie. SLVT is 2.9% of the cells, well under the 25% limit.

Floorplan
---------

The die is 362.286 x 359.910 um, with the spine from x = 161.136 to
201.150 um and the clock band from y = 347.760 to 357.750 um. From the lane's
height of 84.24 um the floorplan derived::

    lane 158.976 x 84.240 um from build/cdu_1200/stand_in/cdu_lane.lef
    pair pitch 86.400 um (channel limit 92.880, slot limit 86.400), channels 2.160 um, lanes' top 345.600 um

The slot, not the channel, sets the pitch. The lanes stand at y = 2.16,
88.56, 174.96 and 261.36 um, left ones mirrored at x = 2.160 and right ones at
x = 201.150 um. The station guides follow the lanes' pins:

===================  =========  ===================
Owner                Registers  Band in the spine
===================  =========  ===================
``u_foot``           3,676      2.16 to 102.33 um
``u_station_pair0``  245        4.05 to 80.19 um
``u_station_pair1``  245        90.45 to 166.59 um
``u_station_mid``    269        159.84 to 190.08 um
``u_station_pair2``  245        176.85 to 252.99 um
``u_station_pair3``  245        263.25 to 339.39 um
===================  =========  ===================

.. image:: ../doc/trial_1200_top.png
   :alt: The placed trial top, eight lanes of 84.24 um with 2.16 um channels beside the spine, the foot's cells at the bottom and the spare groups boxed

The picture is this run's placed top, drawn by ``make top-1200-picture``
from its DEF. Lanes are grey, flops dark blue, RVT logic red, LVT green and
SLVT orange, and the spare groups are boxed in cyan. The output FIFO's entry
flops form the dense block in the upper half of the foot (y = 57 to 100 um),
and the particle port, tile stage and register block crowd its bottom 25 um,
where most of the SLVT cells are. Each pair station's registers stand at
the height of its lanes' pins.

The rows hold 15,987 um2, against 15,344 um2 in release 1.0's placement,
because the lanes now end 2.16 um below the band and no longer cut its rows.
Cells fill them to 17.8% after global placement and 17.4% after detailed
placement (2,786 um2). A trial global route on the placed cells ended with no
gcell edge short of tracks.

Pins
----

The floorplan compared every signal pin and the die area with release 1.3's
routed top, and the grid stage every pin with the supplies::

    439 pins and the die area as in build/cdu_eco3/9_eco.def
    441 pins and the die area as in build/cdu_eco3/9_eco.def

``clk`` is on M7 at x = 3.216 um on the top edge, as in release 1.3. The
self-test gave the floorplan a copy of the reference with ``c_ready`` and
``c_valid`` swapped, and the stage stopped on exactly those two pins::

    c_ready: ... + FIXED ( 186252 42 ) N against ... + FIXED ( 186348 42 ) N
    c_valid: ... + FIXED ( 186348 42 ) N against ... + FIXED ( 186252 42 ) N
    pins self-test: PASS, the floorplan refused the reference with c_ready and c_valid swapped

Scan, clock gates and spares
----------------------------

All 4,893 flops became LVT ``SDFH`` and were stitched into the seventeen
chains: 4,815 ``clk`` flops with the lanes' chains in chains 0 to 15 (at most
301 top flops each) and the 78 ``reg_clk`` flops in chain 16. The 32 clock
gates of the RTL stayed. Fifteen spare groups were added after stitching,
315 spares and 30 tie cells, in release 1.2's mix:

===========  ============  ==================  ==========================
Groups       Region        Start (um)          Note
===========  ============  ==================  ==========================
01 to 08     foot          x 166 to 191,       two columns by four rows
                           y 13 to 88
09 to 14     stations      x 181.1,            one a 41 um square
                           y 122 to 327
15           foot, bottom  x 190.3, y 4.2      beside the register block
===========  ============  ==================  ==========================

After legalization every logic cell of the foot's bottom 25 um lies within
24.0 um of a spare of each kind (release 1.3: 59.0 um to a free AO21), the
rest of the foot within 27.2 um and the stations within 40.7 um, so no cell
is beyond its region's 40 or 45 um (``reports/5_dpl.spares.rpt``).

Placed timing by class
----------------------

No endpoint misses setup. WNS is +58.2 ps and TNS 0 against the target of
about -42 ps. Worst hold with ideal clocks is +13.3 ps, before any hold
repair.

================  =========  ========  ========  ===========================================================
Class             Endpoints  WNS (ps)  TNS (ps)  Worst path
================  =========  ========  ========  ===========================================================
Tile stage        121        +58.2     0         ``head_data[9]`` to ``u_tile_stage.index_old[1]``
Dispatch          137        +101.3    0         ``u_tile_stage.tile[23]`` to ``u_dispatch.credit[6][1]``
Stations, spine   2,116      +187.1    0         ``u_lane3/cur_valid`` to ``u_station_pair1.cur_data_out``
``c_ready``       38         +71.1     0         ``c_ready`` to ``u_current_path.read_wrap``
Current merge     2,594      +103.9    0         ``u_register_port.access_write_data[1]`` to ``grant_final``
Register port     545        +109.7    0         ``u_tile_stage.tile[14]`` to ``u_registers.dropped[29]``
Resets            91         +170.1    0         ``u_reset_sync.q`` to ``u_current_path.grant_lane[1]``
Others            5,258      +106.6    0         ``u_station_pair2.cur_data_out[72]`` to ``scan_out[15]``
================  =========  ========  ========  ===========================================================

=====================  ========
Stretch                WNS (ps)
=====================  ========
Foot to mid station    +329.2
Mid to pair station    +316.9
Pair station to lane   +459.3
Lane to pair station   +187.1
Pair to mid station    +220.6
Mid station to foot    +479.4
=====================  ========

Every class meets at placement, so no fix is needed for it now. Two classes
carry the risk into the clock tree and routing:

* ``c_ready`` has 71 ps. In release 1.0 this class lost 114 ps from placement
  to routing (+247 to +133 ps, run record "Top layout to the assembled GDS"),
  and the same loss
  here would leave it at about -43 ps. The cone climbs from the pin at
  y = 0 to the read pointer at y = 60 to 68 um, under the output FIFO's
  2,272 entry flops (y = 57 to 100 um). The first fixes are placement and
  Vt: guide the read pointer, the port register and their cone into the
  bottom rows next to the pin, as the stations are guided, and let repair
  give the cone SLVT after the tree. The trial below shows that guiding does
  not pay, so the fixes that stand are repair of the cone after the tree
  and, if that is not enough, the current path's spare cycle (5 of 6): a
  registered ``c_ready`` with a skid entry at the port would end the class.
  That is a pipeline change and needs a design review.
* The tile stage has 58 ps, with 319 SLVT cells already on it. In release
  1.0 it had +81 ps at placement, and the routed top's worst setup was
  +46.7 ps in the flow and +67.2 ps at sign-off. More SLVT and sizing
  are left, and the particle path's two spare cycles (5 of 7) would allow a
  second stage if the tree takes more, again after a review.

The spine's stretches keep 187 ps or more, far above the 86 ps estimated.

Guiding the FIFO's read side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried the placement fix for ``c_ready`` on a scratch copy of
``4_gpl.tcl`` (not kept in the flow), from this run's database after the scan
swap. The 178 registers of the FIFO's read side and the port
(``port_data``, ``read_position``, ``read_wrap``, ``write_position``,
``write_wrap``, ``c_valid``, ``released``) were moved into the bottom rows
before the second global placement, as the station registers are:

=======================================  ========  ========  ========  ========  ========
Read side                                c_ready   Tile      Current   Register  WNS
                                         (ps)      stage     merge     port      (ps)
                                                   (ps)      (ps)      (ps)
=======================================  ========  ========  ========  ========  ========
Where the placer put it (this run)       +71.1     +58.2     +103.9    +109.7    +58.2
Bottom 8 um, across the spine            +89.3     +28.0     +83.6     +99.3     +28.0
Bottom 16 um, under the ``c_*`` pins     +79.4     +40.9     +45.1     +72.8     +40.9
=======================================  ========  ========  ========  ========  ========

``c_ready`` gained 8 to 18 ps, but the tile stage lost 17 to 30 ps and the
current merge up to 59 ps. The bottom rows are shared by the particle port,
the tile stage and the register block, and the read side's 142 port
registers still have to reach the FIFO's 2,272 entries above them.

Early sign-off
--------------

``signoff run signoff/cdu_1200.toml --early build/cdu_1200/5_dpl.def -j 4
--out build/signoff/cdu_1200.early`` (64 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
            note: only taps were judged, by the rows and by the 14035 of 14035 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 61 s
    PASS  constrained  12 of 12 items passed, 61 s
            note: there is no Liberty yet for cdu_lane (build/cdu_lane_1200/cdu_lane_ss.lib), so its paths, unconstrained endpoints and unclocked registers were not judged
    PASS  sdc          23 of 23 items passed, 61 s
    figures: exceptions=14 excepted_endpoints=300 max_delays_ns=0.833
    SIGNOFF PARTIAL cdu_1200 (not signed off): 5 passed; not run: design, bench, ...

Placement with the grade's lane
-------------------------------

Once the grade's lane had its placed abstract (run record "Trial of the lane
at 1.2 GHz, to detailed placement"), ``make top-1200-place top-1200-picture
top-1200-early THREADS=4`` was run again at commit 16e2db9. The flow took the
lane's LEF (``build/cdu_lane_1200/cdu_lane.lef``, 158.976 x 84.240 um, pins
in the 1.0 order on the west edge at new heights) in place of the stand-in,
and nothing else changed. The lanes were still timed by release 1.2's
Liberty. The floorplan derived the same pitch::

    pair pitch 86.400 um (channel limit 92.880, slot limit 86.400), channels 2.160 um, lanes' top 345.600 um

=================  ==========  =================  =================
Class              Endpoints   Stand-in (ps)      Grade's lane (ps)
=================  ==========  =================  =================
tile_stage         121         +58.2              +46.0
dispatch           137         +101.3             +121.4
stations           2,120       +187.1             +151.1
c_ready            38          +71.1              +90.9
current_merge      2,585       +103.9             +85.5
register_port      545         +109.7             +141.7
resets             96          +170.1             +173.5
others             5,258       +106.6             +127.8
=================  ==========  =================  =================

Worst setup is +46.0 ps with no failing endpoint, and worst hold +13.5 ps,
both with ideal clocks. Repair placed 551 SLVT cells (4.0% of 13,693), 346 of
them on tile-stage paths, against 392 with the stand-in. Cells fill the rows
to 17.4% (2,786 of 15,987 um2). Every spare region keeps every kind within
its limit (foot bottom 22.6 um at worst, foot 28.9 um, stations 40.5 um
against 45). The early sign-off passed the same five checks. The picture in
``doc/trial_1200_top.png`` is this run's. The placed DEF has sha256
e7e980f5e133403f...

The project's SLVT check then read both placed trials together (``make
run-slvt`` on ``build/cdu_1200/5_dpl.odb`` and ``build/cdu_lane_1200/5_dpl.odb``,
the lane of run 24)::

    slvt_share: cdu in build/cdu_1200/5_dpl.odb: 14038 cells, 551 SLVT (3.9 %), 6260 LVT, 7227 RVT
    slvt_share: cdu_lane in build/cdu_lane_1200/5_dpl.odb: 29550 cells, 0 SLVT (0.0 %), 19382 LVT, 10168 RVT
    slvt_share: PASS SLVT 0.0 % of the lane's cells, 3.9 % of the top's, 0.2 % of the assembled 250438 (limit 25 %)

The check counts the spare and tie cells, which the flow's 4.0% leaves out.

What failed or went unchecked
-----------------------------

* No clock tree, hold repair or routing was run, so every slack above is
  ideal-clock placed timing. The ``c_ready`` and tile-stage risks above are
  estimates from release 1.0's losses, not measurements.
* The lane is release 1.2's abstract stretched to 84.24 um and release 1.2's
  Liberty at 1.0 GHz. The lane's own timing at 833 ps, its real pins and its
  real height are not in these figures. The early sign-off did not judge the
  paths into and out of the lanes, since the grade's lane has no Liberty yet.
* ``checks/path_classes.tcl``, which appeared uncommitted during the trial,
  needs extracted parasitics, which a placed top has none of. It was not run,
  and the classes here are the stage's own report. No baseline of the
  released top by class at 833 ps was committed during the trial, so none is
  compared.
* Setup repair rebuilt 24 cones of logic. No equivalence check was run on the
  placed netlist, and the scan chains were not shifted.
* Leakage and power were not analysed. The 53 uW for the LVT flops is a
  library figure, and the SLVT share is the flow's count, not the project's
  SLVT check.
* The spare reach is the stage's own report, not the project's spare-cell
  check. The spare flops' clock pins are on ``clk`` at the root and will get
  their leaf from the tree.
