Mestre-CDU integration notes
============================

Mestre-CDU is integrated as one hard block, the top ``cdu``, of 362.286 x
359.910 um in ASAP7. Inside it stand eight copies of the hardened lane
``cdu_lane``, in four pairs on either side of a spine 40.014 um wide, the left
lane of each pair mirrored. The spine holds the foot logic, the stations of
both buses and the clock trunk. The block takes ``clk`` at its top-left corner
and every other signal on its bottom edge within the spine's width, and it is
fed from a bump array over its whole area. Its behaviour at every port is
given in the Mestre-CDU interface specification, and the derivation of its
sizes, clock and grid in the Mestre-CDU design specification, sections
"Floorplan", "Clock tree", "Power" and "Test and clock gating".

Figures name the run they come from. The views of both levels come from the
routed layouts of commit 4919c5e. The whole sign-off of both levels and every
own check were run on those layouts by ``make signoff`` (the closing run, run
10), and both levels give SIGNOFF PASS (section "Status").

Views
-----

The repository's Makefile includes the lane's and the top's layout rules, so
every target below is made from the top of the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - View
     - Lane
     - Top
     - Target
   * - Database
     - ``build/cdu_lane/9_final.odb``
     - ``build/cdu/8_drt.odb``
     - ``make lane-final``, ``make top-route``
   * - Abstract (LEF)
     - ``build/cdu_lane/cdu_lane.lef``, M1 to M6 blocked over the whole
       lane, signal pins on M4, supply pins on M6
     - ``build/cdu/cdu.lef``, M1 to M9 blocked over the whole block, signal
       pins on M5 and M7, supply pins on M9
     - ``make lane-views``, ``make top-views``
   * - Timing (Liberty), SS, TT and FF
     - ``build/cdu_lane/cdu_lane_ss.lib``, ``_tt.lib`` and ``_ff.lib``, each
       written in a session with its corner alone and without driving cells
     - ``build/cdu/cdu_ss.lib``, ``_tt.lib`` and ``_ff.lib``, written alike,
       with the lanes' views of the same corner
     - ``make lane-views``, ``make top-views``
   * - Synthesized netlist
     - ``build/cdu_lane/1_synth.v``
     - ``build/cdu/1_synth.v``, lanes as black boxes
     - ``make synth-lane``, ``make synth-top``
   * - Routed netlist
     - ``build/cdu_lane/9_final.v``
     - ``build/cdu/8_drt.v``
     - ``make lane-final``, ``make top-route``
   * - Layout (DEF)
     - ``build/cdu_lane/9_final.def``
     - ``build/cdu/8_drt.def``
     - ``make lane-final``, ``make top-route``
   * - Parasitics (SPEF)
     - ``build/cdu_lane/8_drt.spef``
     - ``build/cdu/8_drt.spef``
     - ``make lane-final``, ``make top-route``
   * - Constraints (SDC)
     - ``flow/sdc/cdu_lane.sdc``, and resolved for each mode in
       ``build/cdu_lane/cdu_lane_func.sdc`` and ``_shift.sdc``
     - ``flow/sdc/cdu.sdc``, and resolved for each mode in
       ``build/cdu/cdu_func.sdc`` and ``_shift.sdc``
     - in the sources, ``make lane-views``, ``make top-views``
   * - Layout (GDS)
     - ``build/cdu_lane/9_final.gds``
     - ``build/cdu/9_final.gds``, with all eight lanes merged
     - ``make lane-final``, ``make top-gds``
   * - Bumps and feed points
     - none
     - ``build/cdu/bumps.csv`` and ``build/cdu/power_sources.toml``
     - ``make top-pdn``
   * - Scan chains
     - ``build/cdu_lane/4_stitch_chains.rpt``
     - ``build/cdu/scan_chains.tsv``
     - ``make lane-stitch``, ``make top-stitch``

The kit's register file ``fakeregfile_128x64`` has no layout, so its cells are
empty in both GDS files. Its single typical Liberty view serves every corner,
and the lane's constraints derate it by 10% where the cells get 5%. The
platform has one set of extraction rules, so each level has one SPEF, and it
serves SS, TT and FF alike. Both constraint files in the sources choose their
mode from ``SIGNOFF_MODE`` (``func`` by default, or ``shift``), and both set
their port delays against the mean clock arrival at the registers through a
script of the project's sign-off installation. The resolved files in the
build folders need neither, as described under "Hand-off".

Release 1.1
-----------

Release 1.1 changes two registers of the top and nothing at its boundary.
DROPPED stops at 0xFFFFFFFF, and ID reads 0x43445502 (interface
specification, section Registers). The change was made as an ECO on release
1.0's routed top, and the sign-off's frozen check holds the ports, pins, pin
order, outline, clock tree and the place of every kept cell to release 1.0's
(runs/011_eco1.rst). The lane did not change, so its views serve both
releases.

======================================  ==========================================
Step                                    Command and result
======================================  ==========================================
Patched RTL, bench and model            ``make eco1-tree`` (``build/cdu_eco1/tree``)
Synthesis of the patched top            ``make eco1-synth``
Cone, placement, route, fill, SPEF      ``make eco1-gds`` (``build/cdu_eco1``)
Assembled GDS                           ``build/cdu_eco1/9_final.gds``
Routed DEF, netlist and parasitics      ``9_eco.def``, ``9_eco.v``, ``9_eco.spef``
Touched paths before and after          ``make eco1-paths`` (``paths.txt``)
Sign-off                                ``signoff/cdu_eco1.toml``
======================================  ==========================================

No port path runs through the new cells.
Its worst setup slack at SS in ``func`` is +51.4 ps (run 13), against
+67.2 ps for release 1.0. ``make handoff`` writes the ECO'd top's views beside
release 1.0's, as ``cdu_eco1/cdu_eco1.*`` (database, LEF, Liberty for SS, TT
and FF, netlist, SPEF, SDC of each mode and the assembled GDS), and reads its
SDC of each mode back in a fresh session. The LEF and Liberty keep the
module name ``cdu``. Release 1.1's top Liberty was not compared with flat
timing.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and changes nothing at either
boundary. The lane's abstract is release 1.0's line for line, so the top's
routing over the lanes stands. Its function is release 1.1's. The lane holds
12 groups and the top 14, each of 21 spares and two tie cells (design
specification, section "Spare cells"; every group is in the generated table
"Spare cells of release 1.2"). The spare flops are clocked from ungated leaves
and are on no scan chain, so the chains and their lengths are release 1.1's.

======================================  ==============================================
Step                                    Command and result
======================================  ==============================================
Insertion, route, fill, SPEF            ``make eco2`` (``build/cdu_lane_eco2``, ``build/cdu_eco2``)
Lane views read by the top              ``make eco2-lane-views`` (``build/eco2_view/cdu_lane``)
Timing before and after                 ``make eco2-timing`` (``timing.txt`` of each level)
Own checks on both levels               ``make eco2-checks``
Sign-off                                ``signoff/cdu_lane_eco2.toml``, ``signoff/cdu_eco2.toml``
======================================  ==============================================

``make handoff`` writes release 1.2's views beside the earlier ones, as
``cdu_lane_eco2/cdu_lane_eco2.*`` and ``cdu_eco2/cdu_eco2.*``. Their mode
SDCs end with ``set_dont_touch`` on every spare and tie cell and on the tie
nets (``flow/eco2/spares_dont_touch.sdc``), and the databases carry the same
mark. A tool that reads the netlist alone must be told to leave the cells
named ``spare_g*`` alone. The top's Liberty of release 1.2 is compared with
flat timing by ``make eco2-liberty``: with 5% on the delay arcs every arc lies
within 0.5 ps of flat timing at SS, TT and FF.

Release 1.3
-----------

Release 1.3 adds STATUS bit 10, LATE_TILE_WRITE, and ID 0x43445503 to the top
(interface specification, section "Registers") by changing only metal and
vias of release 1.2's routed top. Ports, pins, outline, cells, places, fill
and clock tree are release 1.2's, and the lanes are release 1.2's lanes. Ten
of the top's spares are in use, all in the foot, and the rest are as release
1.2 left them. The flag's flop is a spare flop on no scan chain, so the
chains are release 1.2's and the flag is not scan-tested.

======================================  ==============================================
Step                                    Command and result
======================================  ==============================================
Patch on spares and its proofs          ``make eco3-map`` (``build/cdu_eco3/mapping.txt``)
Connect, route, splice, SPEF, GDS       ``make eco3`` (``build/cdu_eco3``)
Timing before and after                 ``make eco3-paths`` (``build/cdu_eco3/paths.txt``)
Own checks                              ``make eco3-checks``
Sign-off                                ``signoff/cdu_eco3.toml``
======================================  ==============================================

``make handoff`` writes release 1.3's top views as ``cdu_eco3/cdu_eco3.*``,
beside release 1.2's lane views. Their mode SDCs end with ``set_dont_touch``
on the spare and tie cells that the fix left unused and on the tie nets
(``build/cdu_eco3/spares_dont_touch.sdc``, written from the fix's list of used
spares), so the ten used spares are treated like any other cell. The top's
Liberty of release 1.3 is compared with flat timing by ``make eco3-liberty``.

The 1.2 GHz grade (release 2.0)
-------------------------------

The 1.2 GHz grade is release 1.3's function rebuilt from RTL for ``clk`` at
833 ps, in release 1.3's slot. Both levels are new layouts. The lanes are
158.976 x 84.240 um at a pair pitch of 86.40 um, with channels of 2.16 um,
and the top keeps its outline, spine, stations and pins. It is release
2.0, commit ca83ce8, whose release run is run 42 (section "Closing
figures").

What a user sees differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports, fields, registers, the flush order and ID (0x43445503) are release
1.3's. Four things differ, and the Mestre-CDU interface specification gives
them cycle by cycle in section "The 1.2 GHz grade (release 2.0)".

=================================  ===================================  ===================================
Item                               Release 1.3                          1.2 GHz grade
=================================  ===================================  ===================================
``clk`` in ``func``                1,000 ps                             833 ps
``c_ready``                        used in the cycle it arrives         registered at the pin (``taken``),
                                                                        about 353 ps inside the block
``c_valid``, ``c_data``            from the port register               from one of two port registers,
                                                                        selected by ``taken``
FLUSH.busy, STATUS bit 8           falls at the edge that takes the     falls one ``clk`` cycle later
                                   flush's last beat
=================================  ===================================  ===================================

The handshake is release 1.3's. A beat is transferred at a rising edge with
``c_valid`` and ``c_ready`` both 1, and the beat is held while ``c_ready`` is
0. While ``c_valid`` is 0, ``c_data`` may show an older beat for a cycle after
the flush's last one. Because busy falls a cycle later, a FLUSH write
performed in the cycle right after the edge that takes the last beat is
ignored in the grade. A host that polls BUSY before it writes FLUSH sees no
difference.

The latency is unchanged in cycles and 17% shorter in time. On the grade's
assembled netlist the project's latency check counts 5 cycles from the
particle port to every lane's input register (bound 7) and 5 cycles from a
bank read to the current port (bound 6), for every particle of a stream of
32 and every one of the 3,072 beats of a flush of all eight lanes (run 33,
and again by ``make bus-plan-1200`` on the layouts of run 32).

Slot, outline and pins
~~~~~~~~~~~~~~~~~~~~~~

The top is 362.286 x 359.910 um, with release 1.3's ports, pins, pin layers
and pin order, so that the chip can place either grade in the same slot.
The sign-off holds the top to release 1.3's routed top
(``build/cdu_eco3/9_eco.def``) in its [frozen] check on outline, ports, pins
and pin order, and the top's floorplan stage stops on any difference. The
check passed in run 32, and the PINS section of the grade's ``10_final.def``
on the layouts of run 32 equals that of release 1.3's ``9_eco.def`` line for
line. The section "Pins" below therefore holds for the grade, except for
the time that the port budgets leave inside the block. At 833 ps the
particle port's 500 ps outside leaves 303 ps inside, and the current port's
450 ps leaves 353 ps. The bump sites and the grid are the 1.0 grade's.

Clock entry and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the same pin, on M7 at the top-left corner, and the tree
keeps the 1.0 grade's structure: the clock band, the trunk down the spine and
one tap for each pair. The limits are unchanged in picoseconds. Each of the
top's clock gates is split into copies that drive a few registers directly,
so that a gate takes the clock at most 40 ps before its registers (39.3 ps
at most in run 31). The particle port's head and skid registers take the
clock early, in place of most of their hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - Run
   * - Insertion, every flop and SRAM clock pin (limit 600 ps)
     - at most 507.1 ps at SS
     - run 38, own clock-tree check with the sign-off's parasitics
   * - Skew across both levels (limit 100 ps)
     - 85.3 ps at SS, of which about 15 ps is the tile stage's and drop
       count's useful skew (run 36)
     - run 38
   * - Clock-pin slew at TT (limit 60 ps)
     - lane 32.3 ps, top 28.9 ps
     - runs 32 and 37, sign-off
   * - Head and skid registers of the particle port
     - 13.6 to 33.5 ps before the top's registers' mean at SS
     - run 31, tree stage's report

Views
~~~~~

Both levels are built from the top of the repository:

================================  ===================================================
Step                              Command and result
================================  ===================================================
Lane to GDS and views             ``make lane-1200-final lane-1200-views``
                                  (``build/cdu_lane_1200``)
Top to GDS and views              ``make top-1200-final top-1200-views``
                                  (``build/cdu_1200``)
Hand-off                          ``make handoff`` (``build/handoff/cdu_lane_1200``
                                  and ``build/handoff/cdu_1200``)
Sign-off                          ``signoff/cdu_lane_1200.toml``,
                                  ``signoff/cdu_1200.toml``
Own checks                        ``make grade-checks``
Bus plan and port budgets         ``make bus-plan-1200 port-budgets-1200``
================================  ===================================================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Lane (``build/cdu_lane_1200``)
     - Top (``build/cdu_1200``)
   * - Database
     - ``9_final.odb``
     - ``10_final.odb``
   * - Abstract (LEF)
     - ``cdu_lane.lef``
     - ``cdu.lef``
   * - Timing (Liberty), SS, TT and FF
     - ``cdu_lane_ss.lib``, ``_tt.lib`` and ``_ff.lib``
     - ``cdu_ss.lib``, ``_tt.lib`` and ``_ff.lib``, with the grade lane's views
   * - Routed netlist
     - ``9_final.v``
     - ``10_final.v``
   * - Layout (DEF)
     - ``9_final.def``
     - ``10_final.def``, after the ECO stage and fill
   * - Parasitics (SPEF)
     - ``9_final.spef``
     - ``10_final.spef``
   * - Constraints (SDC)
     - ``flow/sdc/cdu_lane_1200.sdc``, resolved in ``cdu_lane_func.sdc`` and
       ``_shift.sdc``
     - ``flow/sdc/cdu_1200.sdc``, resolved in ``cdu_func.sdc`` and
       ``_shift.sdc``
   * - Layout (GDS)
     - ``9_final.gds``
     - ``10_final.gds``, with all eight lanes merged

``make handoff`` copies these beside the released views as
``cdu_lane_1200.*`` and ``cdu_1200.*``, and reads each mode's constraints back
in a fresh session as for the other levels. The LEF and Liberty keep the
module names ``cdu_lane`` and ``cdu``, as the released views do.

Each SPEF is the router's own extraction, written by the flow's final stage
(``9_final`` of the lane, ``10_final`` of the top) with the platform's
extraction rules, and it serves SS, TT and FF. The sign-off extracts the
exported layout again with its own tool, and the grade's own checks, bus
plan and port budgets time those files. The two extractions differ: the
router's gives the top's nets about a tenth more capacitance. With it the
top's worst setup at SS is +1.9 ps (the stall from ``tile`` into the
particle port), and with the sign-off's +10.6 ps in the same timer (run 38,
``make grade-extractions``). Each SDC read back with the hand-off's SPEF
shows no negative slack.

Closing figures
~~~~~~~~~~~~~~~

The top was closed by useful skew on its routed database (run 36), signed
off with ``--record`` (run 37) and given every own check (run 38). The
release runs rebuilt both levels from a clean checkout to the same
layouts. Run 39 filled the disk before it reached the grade's sign-offs. Run
40 gave SIGNOFF PASS at both levels, but the project's extraction check
reran a partial sign-off into the whole runs' folders, so one own check
failed; with that fixed, the grade's half alone (run 41) passed every
check. Run 42, on commit ca83ce8, gave SIGNOFF PASS at all eight
configurations and passed every own check in one invocation, and is
release 2.0.

===============================  ====================================  ====================================
Figure                           Lane                                  Top
===============================  ====================================  ====================================
Sign-off verdict                 SIGNOFF PASS, runs 32, 34, 40 to 42   SIGNOFF PASS, runs 37, 40 to 42
Setup WNS, SS ``func``           +20.8 ps                              +7.2 ps
Hold WNS, FF                     +8.1 ps                               +5.0 ps
Setup WNS, SS ``shift``          +5,783.5 ps                           +530.8 ps
Own checks                       every one PASS, runs 38, 41, 42       every one PASS, runs 38, 41, 42
===============================  ====================================  ====================================

Hand-off
--------

``make handoff`` makes every view of both levels that is out of date, copies
them into ``build/handoff/cdu_lane/`` and ``build/handoff/cdu/`` under the
level's name, and lists each file with its size in
``build/handoff/manifest.txt``. It stops when a view is missing or empty.

==============================================  ==========================================
File (``LEVEL`` is ``cdu_lane`` or ``cdu``)     Content
==============================================  ==========================================
``LEVEL.odb``                                   database of the routed and filled level
``LEVEL.lef``                                   abstract
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing views
``LEVEL.v``                                     routed netlist
``LEVEL.spef``                                  parasitics, for every corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         constraints of each mode
``LEVEL.gds``                                   layout, the top's with all eight lanes
==============================================  ==========================================

The top's timing views are written as the lane's are. Each corner has a
session of its own, in which the lanes are read by their view of that corner,
the ports get no driving cell, and ``scan_en`` is freed so that the scan
ports keep their arcs.

The hand-off constraints are written by the timer, one session for each mode,
after the source file has been read on the routed level with its parasitics
at SS, TT and FF together. The mean clock arrival is thereby resolved into a
reference register on every port delay, the one nearest the mean at all three
corners, as below.

==========  ===========  ===========================================================
Level       Clock        Reference pin
==========  ===========  ===========================================================
cdu_lane    ``clk``      ``cur_data[119]$_DFF_P_/CLK``
cdu         ``clk``      ``u_foot.u_current_path.g_entry[8].stored[100]$_DFF_P_/CLK``
cdu         ``reg_clk``  ``u_foot.u_register_port.held_write_data[26]$_DFFE_PP_/CLK``
==========  ===========  ===========================================================

The files keep the ports' ``BUFx4_ASAP7_75t_R`` drivers, the 5 fF loads, the
derates and the case analysis of their mode. They name no library, so they
can be read at any corner. ``make handoff`` reads each one back in a fresh
session of the open timer, with the hand-off netlist, abstracts, SS Liberty
and SPEF and without the sign-off installation. The check fails on a
``source`` line, on a call of the mean-arrival script, on any warning while
the file is read, and on a loaded net without parasitics. When the check was
written, it failed given ``flow/sdc/cdu_lane.sdc`` itself, on the source line,
and given the lane's SPEF with one net taken out, on that net's seven loads.
Those two trials were not repeated on the closing views.

The figures here and in the next section come from ``make handoff`` at commit
4919c5e, on the layouts of the closing run. The slacks are those of the fresh
session at SS.

======================  ===================  ==================  ==========================
File                    Worst setup, SS      Worst hold, SS      Drivers without parasitics
======================  ===================  ==================  ==========================
``cdu_lane_func.sdc``   22.9 ps              30.3 ps             23
``cdu_lane_shift.sdc``  9,108.9 ps           50.1 ps             23
``cdu_func.sdc``        48.0 ps              33.5 ps             9
``cdu_shift.sdc``       691.9 ps             33.5 ps             9
======================  ===================  ==================  ==========================

None of those drivers has a load, since the check fails on any that has one.
Among them are unused carry outputs of adder cells at both levels and, in the
lane, five inverters that repair left without a load.

Two things in the timing views need care at the chip level. The delay arcs of
both levels' views carry no derate, while their checks already hold the 5%
of the constraints. The chip's timer must therefore derate the block's delay
arcs by 5% as it does its cells, and leave the checks alone. The model writer
also leaves out exceptions that end on a pin, so the top's views give
``rst_n`` and ``reg_rst_n`` a setup and hold check against their clocks. In
the block's own constraints both are asynchronous, with their wire into the
synchronizer bounded to 1 ns and no hold check, and the chip should constrain
them the same way. ``c_data[142]`` to ``c_data[159]`` are tied to zero and
have no arc.

Top timing view against flat timing
-----------------------------------

``make handoff`` also times five port arcs of the top twice at each corner,
from the top's Liberty view as a single cell and flat from both levels'
hand-off netlists and parasitics, the lane's once for each of its eight
places. Each corner and side has a session of its own. Both sides use the
same probe constraints, with ports driven without slew and meeting the clock
edge at the pin, 5 fF on outputs, propagated clocks and the case analysis of
``func``. The flat side carries the constraints' derates. A check then reads
as the time before the edge at the clock pin, and a delay as the time after
it. The full table, TT included, is written to
``build/handoff/checks/liberty_arcs.txt``.

=========================================  ======  =========  =========  ==========  =====================
Arc                                        Corner  Liberty    Flat       Difference  With 5% on delay arcs
=========================================  ======  =========  =========  ==========  =====================
``p_data[0]`` setup to ``clk``             SS      -126.6 ps  -126.6 ps  0.0 ps      0.0 ps
``c_ready`` setup to ``clk``               SS      -48.5 ps   -48.5 ps   0.0 ps      0.0 ps
``clk`` to ``c_data[0]``, latest           SS      669.4 ps   702.4 ps   -33.0 ps    +0.5 ps
``reg_wdata[0]`` setup to ``reg_clk``      SS      76.0 ps    76.0 ps    0.0 ps      0.0 ps
``reg_clk`` to ``reg_rdata[0]``, latest    SS      219.3 ps   230.1 ps   -10.8 ps    +0.1 ps
``p_data[0]`` hold to ``clk``              FF      208.3 ps   208.3 ps   0.0 ps      0.0 ps
``c_ready`` hold to ``clk``                FF      205.2 ps   205.2 ps   0.0 ps      0.0 ps
``clk`` to ``c_data[0]``, earliest         FF      364.6 ps   346.6 ps   +18.0 ps    -0.2 ps
``reg_wdata[0]`` hold to ``reg_clk``       FF      1.6 ps     1.6 ps     0.0 ps      0.0 ps
``reg_clk`` to ``reg_rdata[0]``, earliest  FF      105.2 ps   100.0 ps   +5.2 ps     0.0 ps
=========================================  ======  =========  =========  ==========  =====================

The checks agree exactly, to the table's 0.1 ps, at every corner. The delay
arcs differ by the 5% derate that the view leaves out of them, and with 5% on
cell delays the Liberty side lands within 0.5 ps of flat. On an earlier lane
layout the lane's views were seen to behave in the same way. Its SS view,
written once more outside the flow with the derates removed, kept its delay
arcs and changed its checks. That trial was not repeated on the closing lane.
These five ports start or end at the foot's registers, so no lane lies on
their paths, and the comparison tests the top's model, not the lanes' views.
Paths through the lanes are covered by the flat timing check under "Own
checks".

Pins
----

Every port but ``clk`` lies on the bottom edge of the top, within the spine's
width, alternately on every other M5 and M7 track (249 pins on M5, 189 on
M7). ``clk`` is on M7 at the top edge, at x = 3.216 um. The supply pins are
the M9 straps, 1.5 um wide, one of each rail every 5 um. The places are those
of the routed top of commit 4919c5e, and the order within each group is given
in the design specification, section "Floorplan".

Budgets count from the mean clock arrival at the top's registers. The
earliest arrival and departure are 0 ps on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. In ``shift`` every port of
``clk`` gets 40% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Pins
     - x (um)
     - Clock
     - Latest, ``func``
   * - ``p_valid``, ``p_ready``, ``p_data[159:0]``
     - 161.676 to 176.016
     - ``clk``
     - 500 ps in and out
   * - ``rst_n``
     - 176.076
     - none
     - wire into its synchronizer bounded to 1 ns
   * - ``test_mode``, ``scan_en``
     - 176.172 and 176.272
     - ``clk``
     - 400 ps, held constant in each mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 176.364 to 179.088
     - ``clk``
     - 400 ps
   * - ``reg_clk`` (the clock), ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_ack``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``
     - 179.216 to 185.964
     - ``reg_clk``
     - 4 ns, 40% of 10 ns, with ``reg_rst_n`` bounded to 1 ns like ``rst_n``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 186.060 and 186.156
     - ``reg_clk``
     - 4 ns
   * - ``c_ready``, ``c_valid``, ``c_data[159:0]``
     - 186.252 to 200.592
     - ``clk``
     - 450 ps in and out
   * - ``clk``
     - 3.216, top edge
     - 
     - 

``c_ready`` is used in the cycle it arrives, unregistered, so its 450 ps
input budget leaves it about 520 ps inside the block. ``c_data[142]`` to
``c_data[159]`` are reserved and tied to zero. The lanes' pins face the
spine, on M4 at each lane's west edge, and their places are listed in the
design specification, section "Floorplan".

Clock entry and insertion
-------------------------

``clk`` enters on M7 at the top-left corner and runs along the clock band at
the top of the block to the spine, down the spine to its middle, and from
there through a balanced split to one tap for each pair. Each tap drives its
two lanes' ``clk`` pins and its pair station, and the mid station and the
foot have branches of their own. All clock buffers are LVT. The top's own
registers are padded to the lanes' registers, whose clock runs 155 to 236 ps
inside a lane by the lane's SS Liberty view at a sharp edge. On the closing
layouts the padding aimed at 503 ps after the pin at SS, by the clock-tree
stage's estimate of the wires, and took 165 buffers. A leaf's pad buffer takes
the cell of the leaf's own buffer, so that the leaf keeps the drive the tree
builder gave it (run record "Top clock tree: leaf slew and the trunk rule",
section "Clock-pin slew at TT").

=================================================  ==============================  ==============================================
Figure, SS unless named                            Value                           Run
=================================================  ==============================  ==============================================
``clk`` pin to a lane's ``clk`` pin, late          268 ps (planned 240 ps)         routed top of commit 4919c5e, flow's timing
                                                                                   after detailed routing
Insertion, every flop and bank clock pin           at most 522.3 ps (limit         closing run (run 10, commit 4919c5e), own
                                                   600 ps)                         clock-tree check
Skew across both levels                            81.0 ps (limit 100 ps)          same run
Insertion and skew across both levels, FF          at most 327.6 ps, skew 51.4 ps  same run
Top's registers' mean arrival                      445 ps                          top sign-off, closing run
Top's port registers from that mean                at most 25.2 ps (limit 50 ps),  same run
                                                   528 registers
Top's clock-pin slew, TT                           33.1 ps (limit 60 ps), 4,892    same run
                                                   pins
Lane's registers' mean after its ``clk`` pin       221 ps                          lane sign-off, closing run
Lane's clock-pin slew, TT                          33.5 ps (limit 60 ps)           same run
``reg_clk``, mean arrival                          61.0 ps, port registers within  top sign-off, closing run
                                                   1.2 ps of it
=================================================  ==============================  ==============================================

``reg_clk`` enters on the bottom edge at x = 179.216 um. It is asynchronous to
``clk`` and runs at 10 ns.

The trunk's 13 nets carry a rule of double spacing at the least width. The
kit's width tables allow no wire of twice the least width, and the next
allowed width, five times the least, did not route clean in a trial (run
record "Top clock tree: leaf slew and the trunk rule", section "Trunk rule").
The router keeps the rule's spacing everywhere but at the pins, where 17 um of
the trunk's wire is written as taper (closing layouts, ``make top-route``).
The delay from the ``clk`` pin to a lane's ``clk`` pin stays above the plan's
240 ps, and the insertion still meets its limit with 78 ps to spare.

Power and bumps
---------------

Bump sites lie on a 20 um grid over the whole block, 17 x 17 of them from
(17.16, 20) to (337.16, 340) um, with VDD and VSS alternating along rows and
columns. Bumps of one rail are 40 um apart along a row or a column, 145 on VDD
and 144 on VSS. Each bump feeds the M9 straps of its rail that run within
8 um of its centre, four under a VDD bump and three under a VSS bump, and the
drop analysis models it as three points 6 um apart on each, 1,740 points on
VDD and 1,296 on VSS. Under M9 lie M8 straps of 1.6 um, M7 straps of 0.544 um
over the whole block, and M5 and M6 straps with M1 and M2 rails in the spine
and the band. The M7 straps join each lane's M6 supply pins with 885 vias a
rail. These figures are those of the top's grid stage on the closing layouts
(``make top-pdn``), and the grid is described in the design specification,
section "Power".

Each rail's static drop is split into 1% inside a lane and 2% at the top. In
the closing run both levels pass their share.

=======================  ===================================  ====================================
Figure                   Lane                                 Top
=======================  ===================================  ====================================
Static drop, VDD         0.64%, 4.46 mV (limit 1%)            1.31%, 9.18 mV (limit 2%)
Static drop, VSS         0.64%, 4.51 mV (limit 1%)            1.50%, 10.5 mV (limit 2%)
Power, TT                90.1 mW on the basic bench run       726.6 mW on the workload run
Of it                    76.9 mW in the nine banks            720.7 mW in the eight lanes, each
                                                              counted at its own run's 90.1 mW
=======================  ===================================  ====================================

The drop is static, with ideal supplies at the lane's M6 pins and at the top's
feed points. The banks' share rests on the register file's Liberty power and
the specification's 3 mW a bank, and is an estimate, and so is every figure
that contains it.

Bus plan
--------

Both buses run in the spine, from register to register, and every lane sees
the same stations. The particle bus runs from the dispatch register at the
foot through the mid station and the pair station into the lane's input
register, and the current bus runs back the same way into the merge register
and the ``c_*`` port register. The Mestre-CDU bus plan gives each station's place and stage,
the layers and repeaters of each stretch, the timing of every stretch at SS and
FF including the valid bits, credits, ``lane_ready`` and the lane resets, and
the reason no lane carries a feedthrough. Its tables are written by ``make
bus-plan`` from the routed layouts, and they were written from the closing
layouts. In the closing run every lane takes 5 cycles from the particle port
to its input register (bound 7) and 5 from the bank read to the current port
(bound 6), counted on the assembled netlist by the own latency check.
The Mestre-CDU bus plan gives the same tables for the grade's top in section
"The 1.2 GHz grade", written by ``make bus-plan-1200``.

Lane port budgets
-----------------

The lane's own configuration gives every input and every output 600 ps at the
latest and 0 ps at the earliest in ``func``, and 40% of the 10 ns period in
``shift``, both counted from the mean clock arrival at the lane's registers.
One budget serves every port in all eight places, because every input is
captured by a register near its pin and every output leaves a register
(interface specification, section "Lane ports"). The Mestre-CDU lane port
budgets derive the split and confirm it by flat timing of the top with all
eight lanes, with extracted parasitics at both levels, at SS and FF in both
modes, with a table for each position (``make port-budgets``, written from the
closing layouts). Every port group keeps its budget at every position.
The 1.2 GHz grade's lane takes 430 ps in and 600 ps out in ``func`` at
833 ps, derived and checked in all eight positions in the Mestre-CDU lane
port budgets, section "The 1.2 GHz grade" (``make port-budgets-1200``).

Resets and the register port
----------------------------

The reset and register-port rules are those of the Mestre-CDU interface
specification, sections "Clocks and resets", "Resets", "Register handshake"
and "Where requests meet". ``rst_n`` and ``reg_rst_n`` are active low and
asynchronous at the pins, and each passes a two-flop synchronizer at the foot
on its own clock. ``rst_n`` must be held for at least 16 cycles of ``clk`` and
``reg_rst_n`` for at least 4 cycles of ``reg_clk``. In ``shift``
``test_mode`` bypasses both synchronizers, and the tester drives each reset as
a timed input of its clock.

Each lane's ``rst_n`` is synchronous. It comes up the spine through three
register stages, at the foot, the mid station and the pair station, on flops
that are never gated. The lane's port register leaves reset with the pin
(interface specification, section "Lane ports"). After ``rst_n`` each lane
clears its banks, and ``lane_ready`` then shows in STATUS at the edge that the
interface specification gives (section "Resets").

``reg_clk`` is asynchronous to ``clk``. An access is a four-phase handshake on
``reg_clk``, whose length the interface specification bounds (section
"Register handshake"). The request and the acknowledge cross through
two-flop synchronizers, and the payload and the read data are held while the
other side samples them, with their wires bounded to one ``clk`` period in the
top's constraints.

Scan chains
-----------

The block has 17 chains, 0 to 15 on ``clk`` and 16 on ``reg_clk``. They shift
at 10 ns with ``scan_en`` and ``test_mode`` at 1, and every flop inverts the
shifted data, since the scan flop ``SDFH`` has only QN. Chain c (0 to 15) runs
from ``scan_in[c]`` to the top flop of its share that stands nearest the lane,
then through chains 2(c mod 2) and 2(c mod 2) + 1 of ``u_lane{c/2}``, 1,078
flops each, and then through 298 (chain 0) or 300 more of the top's flops to
``scan_out[c]``. A flop beside the lane drives the lane's ``scan_in``, and the
lane's ``scan_out`` goes straight into a flop, so both test pins keep the
lane's budget of 40% of the shift period (Mestre-CDU lane port budgets,
section "Test ports"). The chains have no lockup latches. The top's flops are
clocked with the lanes' registers, and hold in ``shift`` passes at every
corner in the closing run. Chain 16 holds the 78 ``reg_clk`` flops of the
register port. The stitching is described in the design specification,
section "Scan".

===========  ===========  ======  =========================================
Chains       Clock        Flops   Run
===========  ===========  ======  =========================================
0            ``clk``      2,455   ``make top-stitch``, commit 4919c5e
1 to 15      ``clk``      2,457   same run
16           ``reg_clk``  78      same run
all                       39,388  4,892 in the top, 8 x 4,312 in the lanes
===========  ===========  ======  =========================================

The order of every chain is listed in the chain files named under "Views".
The project's scan-shift check shifted all 17 chains through their 39,388
flops in 34,398 shift cycles without an error, on the routed databases of
both levels (closing run, run 10, commit 4919c5e). Every clock gate opens on
``scan_en``. The lane's ``test_mode`` pin is not read inside the lane and is
kept so that its pins match the top's. No test patterns have been generated.

Own checks
----------

The project's own checks run beside the sign-off. Each is a make target, and
``make checks`` runs them all in about a minute and a half. ``make signoff``
runs every one of them after the sign-off of both levels, on the same
layouts. The results below are those of the closing run (run 10, commit
4919c5e), and every check passes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Check
     - Target
     - Result
   * - Latency
     - ``check-latency``
     - particle 5 cycles (bound 7), current 5 (bound 6), every lane
   * - Scan shift
     - ``check-scan``
     - 17 chains, 39,388 flops, no error in 34,398 shift cycles
   * - Four-state reset
     - ``check-reset``
     - no unknown value in 10,438 samples over 400 ``clk`` and 38
       ``reg_clk`` cycles, all eight lanes ready
   * - Flat timing
     - ``check-flat``
     - boundary setup at least 219.1 ps (SS), hold at least 35.1 ps (FF),
       register to register 21.6 ps setup (SS) and 10.1 ps hold (FF), in
       both modes
   * - Clock tree
     - ``check-clock``
     - insertion at most 522.3 ps (limit 600 ps) and skew 81.0 ps (limit
       100 ps) at SS, 327.6 ps and 51.4 ps at FF
   * - SLVT share
     - ``check-slvt``
     - 0% of the lane's cells, 5.4% of the top's, 0.4% of the 239,802
       assembled (limit 25%)
   * - Lane utilization
     - ``check-util``
     - 53.5% at the floorplan (band 52 to 54%), 55.3% routed
   * - Channels
     - ``check-channels``
     - 8.64 um between every two stacked lanes (limit 10 um)

Sign-off
--------

``make signoff`` rebuilds both levels to GDS, runs the whole sign-off of the
lane and then of the top, and then every own check. The closing run made it
from a clean checkout of commit 4919c5e and without the release bars.

==================================  ===============================  ===============================
Figure                              Lane                             Top
==================================  ===============================  ===============================
Verdict                             SIGNOFF PASS, 27 checks          SIGNOFF PASS, 28 checks
Setup, SS, ``func``                 +31.9 ps                         +67.2 ps
Hold, FF, both modes                +9.2 ps                          +10.0 ps
Setup, SS, ``shift``                +5,765.8 ps                      +701.7 ps
Static drop, worst rail             0.64% (limit 1%)                 1.50% (limit 2%)
Coverage, lines                     250 of 250                       466 of 466
Coverage, branches                  147 of 147                       236 of 238
Mutants caught, own bench alone     28 of 30, control 19 of 20       29 of 30, control 19 of 20
Mutants caught, with extra bench    30 of 30, control 20 of 20       30 of 30, control 19 of 20
DRC, judged markers                 0, in 36 of 128 windows          0, in 267 of 1,332 windows
Routing, LVS, equivalence           pass                             pass
==================================  ===============================  ===============================

The top's sign-off times the lanes by their Liberty views, and the own flat
timing check covers the paths through them. The top's two uncovered branches
are both in the foot.

What is not signed off
----------------------

* The trunk's rule of twice the least width is not realizable in the kit,
  whose width tables allow no such wire (run record "Top clock tree: leaf
  slew and the trunk rule", section "Trunk rule"). The trunk carries double
  spacing at the least width instead. The sign-off's routing check held the
  rule's nets to the kit's spacing, not to the rule's.
* The delay from the ``clk`` pin to a lane's ``clk`` pin is 268 ps, above the
  plan's 240 ps. The insertion stays within its limit (522.3 ps against
  600 ps).
* The register file is a model with no layout and one typical timing view, so
  the bank paths, the bank power and the drop are estimates.
* The sign-off's DRC checks sampled windows, 36 of the lane's 128 and 267 of
  the top's 1,332, about a fifth of the top's die. Markers in rules that the
  kit's stock blocks break too are not judged (11 rules in the lane, 14 at
  the top). No GDS was checked over its whole area in the closing run.
* No test patterns have been generated and no fault coverage has been
  measured.
* Each level has one SPEF, because the platform has one set of extraction
  rules, and it serves SS, TT and FF alike.
* Mutants 7, 13 and 104 of the lane and 21 of the top, clock gates held open,
  are caught only by the extra bench with the clock-gating rules, which does
  not count at a release. Mutant 93 of the top is caught by neither bench and
  is proved unobservable instead (run record "Surviving mutants of both
  levels").
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device, and at the top it did not look
  inside the lanes.
* Equivalence was checked with ``scan_en`` at 0 and without the scan outputs.
  The scan path is covered by the own scan-shift check. In the lane's check
  of the RTL against the netlist, 401 of 14,391 compare points rest on 20,000
  random cycles rather than a proof.

Status
------

Both levels give SIGNOFF PASS in the closing run (run 10, commit 4919c5e),
the lane with 27 checks and the top with 28, and every own check passes on
the same layouts. Release 1.0 is commit 6a679de: a clean checkout of it,
rebuilt and signed off with the release bars, passed at both levels (lane 29
checks, top 30, with ``lock`` and ``record``) and in every own check (run 11).
The items under "What is not signed off" remain open.
