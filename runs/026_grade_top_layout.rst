The 1.2 GHz top to GDS
======================

Run 31 takes the grade's top from the netlist through the clock tree, both
routes, an ECO stage on the routed database and fill to the GDS with the
lanes, and writes its views. The stages are ``flow/top_1200`` 6 to 11, which
the flow's notes "Top layout, 1.2 GHz grade" describe. Every run used
``THREADS=6``.

The run went through three sets of inputs:

=====  ==========  =====================================================  ==============================================
Pass   Commit      RTL                                                    Lane views
=====  ==========  =====================================================  ==============================================
1      6382573     release 1.3's (``rtl/`` with the grade's register      placed abstract, release 1.2's Liberty and GDS
                   block)
2      82f36e7     the same                                               the grade lane's routed views (grade-lane
                                                                          5696f62)
3      4857658     the grade's, with ``rtl/grade_1200/cdu_current_path``  the same
                   (main 5e39411)
=====  ==========  =====================================================  ==============================================

The figures below are pass 3's unless named. They come from ``make
top-1200-final top-1200-views top-1200-classes top-1200-layout-picture``,
the project's SLVT, spare-cell and clock-tree checks run on
``build/cdu_1200/10_final.odb`` beside the grade lane's ``9_final.odb``, and
the quick sign-off ``signoff run signoff/cdu_1200.toml --only
slack,electrical -j 6 --out build/signoff/top_1200.quick``. The sign-off's
``[files]`` now name ``10_final.def`` and ``10_final.gds``, the filled layout
after the ECO.

Clock gates
-----------

The plan keeps every gate's clock within 40 ps of its registers' mean at SS.
The 1.0 grade's tree builds a subtree below each gate, and release 1.3's
gates came 110 to 140 ps early. We build no tree below a gate: each gate is
split into copies that drive a few nearby registers straight, so the gate's
own delay is the whole gap, and each copy drives its enable from its own copy
of the enable's last cell. The wrapper's ICGx1 takes 51 ps into 5 fF at SS,
so no group of registers meets 40 ps behind it. The fastest gate, ICGx8DC,
does with up to ten of the FIFO's interleaved registers, but its enable
needs 117 ps of setup against 46 ps for the LVT ICGx4. With ICGx8DC on the
particle port's gates the ``p_valid`` enables missed by 48 to 60 ps after
the tree, and the RVT ICGx5 still came 42 ps ahead of five registers beside
it. So gates whose enable has under 300 ps placed take the LVT ICGx4 in
groups of eight, the others the RVT ICGx8DC in groups of ten::

    33 clock gates, 440 copies with 440 enable copies
    clock gates: 473, 0 more than 40 ps ahead; most ahead 39.3 ps, least enable slack 16.5 ps

=====================================  ============  ======  ==============  ===================
Gate                                   Cell          Copies  Most ahead (ps)  Least enable (ps)
=====================================  ============  ======  ==============  ===================
``u_particle_port.u_head_gate``        ICGx4, LVT    20      39.3            16.5
``u_particle_port.u_skid_gate``        ICGx4, LVT    20      33.7            16.6
``u_tile_stage.u_stage_gate``          ICGx4, LVT    15      31.7            49.4
``u_dispatch.u_dispatch_gate``         ICGx4, LVT    12      34.6            96.1
``u_current_path.u_first_gate``        ICGx8DC       15      33.2            153.0
``u_current_path.u_second_gate``       ICGx8DC       15      34.0            132.6
``u_current_path.u_merge_gate``        ICGx8DC       15      33.5            191.8
``u_current_path.g_entry[*]`` (16)     ICGx8DC       15      36.7            132.0
stations' ``u_part_gate`` (5)          ICGx8DC       10, 11  37.3            153.2
stations' ``u_cur_gate`` (5)           ICGx8DC       14      31.1            180.1
=====================================  ============  ======  ==============  ===================

Each row is SS after the route, from ``reports/10_final.gates.rpt``, which
lists every copy. The LVT gates depart from the plan's table of threshold
voltages, which keeps the gates RVT. The new port's two gates have no
``c_ready`` in their enables and keep 132 ps.

Particle port
-------------

At the mean, the head and skid registers took four to seven hold buffers a
``p_*`` path and the inputs then missed setup by 78 ps. The cause is not the
registers' place in the tree: the inputs' hold at FF is counted from the
reference register's early edge, and the derates of the two clock paths
below their last common buffer cannot be taken back for a port. That came to
42 ps at FF. The head and skid registers are now padded 24 ps short of the
other leaves, and the rest is hold buffers.

The reference is the register that the session finds nearest the mean, and
that pick depends on the timer. In pass 2 the flow's timer picked a FIFO
register with its early edge at 263.2 ps and the sign-off's timer a station
register at 253.2 ps, so hold met in the flow and missed by 9.8 ps in the
sign-off's timer. The tree and both repairs now also time the inputs' hold
from the earliest of the registers within 1 ps of the mean::

    particle port hold also from u_station_pair1.part_data_out[0]$_DFF_P_/CLK, early at FF 250.1 ps, the earliest of 180 registers within 1 ps of the mean
    mode func: 161 of 161 inputs padded, at most 5 hold buffers on a path; hold 15.6 ps (FF), setup 4.2 ps (SS)
    mode shift: 161 of 161 inputs padded, at most 5 hold buffers on a path; hold 15.6 ps (FF), setup 5671.2 ps (SS)

==========================  ===========================================
Hold buffers on a path      Inputs (161)
==========================  ===========================================
1                           1
2                           40
3                           70
4                           44
5                           6
==========================  ===========================================

The padding is 42.7 ps at FF on average. The plan expected one buffer of
about 30 ps at SS a path. The registers stand 13.6 to 33.5 ps before the mean
at SS and 5.9 to 17.6 ps at FF (``reports/10_final.particle_port.rpt``).
The ECO takes out a hold buffer where the paths through it keep their hold
without it, and found none to take out in pass 3.

After the tree (``reports/6_cts.stall.rpt``), the stall back into the port
kept +74.3 ps, the head to stage 1 +35.3 ps and the head's gate enables
+27.0 ps or more. Routed, the sign-off's timer reads the stall class at
+23.3 ps (SS) and +8.5 ps hold (FF).

Tile stage and the route
------------------------

The tile stage starts at the advanced head register and lost 12 to 14 ps
from the tree to the route. Its registers are padded 30 ps later than the
other leaves, which the stall class and dispatch pay. Setup repair may use
the LVT scan flops of drive 2 to 4, since the head register's x1 drive left
90 ps of slew on its loads, and repair on global routes aims 10 ps over.

With the grade's current port, detailed routing stopped with 6,743
violations, 6,725 of them in the foot's bottom 30 um, most of them pin access
on M2 to M4 (end-of-line keep-outs 3,028, end-of-line spacing 1,316, shorts
1,051). The port's 2 x 142 registers and 161 selects sit there under the
``c_*`` pins, beside the particle port. Every cell now keeps one site free
on each side in placement, and the route closed with no violation.

ECO
---

``9_eco.tcl`` ran on the routed database with its SPEF::

    ECO: cells added 113, removed 0, resized 95, moved 15; nets rerouted 1000

Most of the 1,000 nets were not changed: repair takes the wires off every
net that it tries, kept or not, and they are routed again. In pass 2 that
rerouting cost the tile stage 4 to 6 ps. The stage now counts those nets and
lists them in ``reports/9_eco.changes.rpt``. Hold after the ECO is padded to
3 ps over, because the sign-off's own extraction found a scan path 0.3 ps
short that the flow's read as met.

The stage was also run once more on its own output, in a scratch folder
(``build/cdu_1200/eco_again``). It ran and reported, resized 12 cells on the
tile stage and rerouted 692 nets, and setup went from -4.00 to -4.74 ps in
the flow's timer. So the ECO's setup repair does not converge on this miss,
and the miss is left to the next layout run rather than to more ECO rounds::

    ECO: cells added 0, removed 0, resized 12, moved 0; nets rerouted 692

Results
-------

The first table sets the stage's own classes beside the placed trial of run
26 (record "Trial of the top at 1.2 GHz, to detailed placement"). The second
is the plan's classes in the sign-off's timer on ``10_final.def`` with the
flow's SPEF (``make top-1200-classes``), setup at SS and hold at FF in
``func``.

==================  ============  ==========  ==========  ==========
Stage class         Placed trial  Placed,     Routed,     Routed,
                    (run 26)      pass 3      pass 3      pass 2
==================  ============  ==========  ==========  ==========
tile_stage          +46.0         +35.1       -2.5        +0.9
dispatch            +121.4        +151.7      +27.1       +83.5
stations            +151.1        +221.7      +112.0      +132.4
c_ready             +90.9         +179.8      +51.3       +40.1
current_merge       +85.5         +63.8       +3.7        +84.3
register_port       +141.7        +138.1      -4.0        +65.3
resets              +173.5        +264.4      +158.8      +217.6
others              +127.8        +97.2       +4.2        +8.9
==================  ============  ==========  ==========  ==========

These are setup slacks at SS in ps, in the flow's timer, from each stage's
``classes.rpt``. The trial had ideal clocks and release 1.2's lane Liberty.
``current_merge`` here holds ``c_valid`` and ``c_data``, whose
placed figure is the output class that G13 asks for before the route:
+63.8 ps from ``second_data[101]`` at placement, and +3.7 ps from
``taken[1]`` routed in the flow's timer, +27.5 ps in the sign-off's.

=====================  ==========  ==========  ==================================================
Plan class             SS (ps)     FF (ps)     Worst routed path
=====================  ==========  ==========  ==================================================
tile_stage             -2.4        +3.9        head register to ``tile``
registers              -3.3        +13.2       ``tile`` to the drop count
particle_port          +7.1        +13.0       ``p_data`` to the head and skid
dispatch               +27.6       +12.3
outputs                +27.5       +64.3       ``taken`` to ``c_data``
stall                  +23.3       +8.5
clock_gates            +19.9       +35.4
c_ready                +54.1       +35.8
current_fifo           +50.5       +6.5
stations               +515.1      +6.5
every other class      +82.8 or    +3.8 or
                       more        more
=====================  ==========  ==========  ==================================================

::

    path_classes: cdu SS func: wns -3.3 ps, tns -6.9 ps, 4 of 11573 endpoints failing
    path_classes: cdu FF func: wns +3.8 ps
    path_classes: cdu SS shift: wns +522.2 ps; FF shift: wns +4.8 ps
    slvt_share: cdu in build/cdu_1200/10_final.odb: 18713 cells, 2440 SLVT (13.0 %), 7481 LVT, 8792 RVT
    slvt_share: PASS SLVT 0.0 % of the lane's cells, 13.0 % of the top's, 0.9 % of the assembled 269409 (limit 25 %)
    spares: PASS cdu: 15 groups, 315 spares and 30 tie cells; worst distance 40.4 um (_17907_, or2, stations)
    clock_tree: PASS SS: insertion at most 501.9 ps (clk, limit 600), skew 75.3 ps (clk, limit 100) over 39763 flop and 144 SRAM clock pins
    clock_tree: PASS FF: insertion at most 324.3 ps (clk, limit 600), skew 51.4 ps (clk, limit 100)

The fifteenth spare group stands in the foot's bottom rows with its flops on
a leaf of the tree and every input tied. The spare check passes, so no spare
is used. Pass 1 had left the spare flops' clock pins open, because the spare
stage skipped pins of type clock; ``4_spares.tcl`` now connects them.

The quick sign-off with its own extraction::

    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        36 of 36 items passed, 85 s
    figures: period_ns=0.833 setup_slack_ns=0.008415 hold_slack_ns=0.002967

Stage times were 79 s for the tree, 112 s for the global route, 24 s for the
detailed route, 23 s for the ECO, 10 s for fill and 20 s for the six views.

.. image:: ../doc/layout_1200.png
   :alt: The assembled top of run 31, pass 3: eight grade lanes beside the spine, the foot's cells at the bottom

The picture is pass 3's GDS, drawn by ``make top-1200-layout-picture``.

What failed or went unchecked
-----------------------------

* Setup at SS misses by 3.3 ps in the sign-off's timer on the flow's SPEF,
  on 4 endpoints: the tile stage (-2.4 ps) and ``tile`` into the drop count
  (-3.3 ps), which pays the tile stage's later clock. The quick sign-off, on
  its own extraction, reads +8.4 ps. Nothing in threshold voltage, sizing or
  the tree closed both in this run, and a second stage for the tile match
  would take a spare cycle, which needs a design review.
* The particle port needs two to five hold buffers a path against the
  plan's one. The derates between the reference's and the registers' clock
  paths are the cause, and a repair that pads against another reference is
  what broke hold in pass 2.
* The head registers stand up to 33.5 ps before the mean at SS in the flow's
  measure. The sign-off's clock check, which holds port registers within
  5% or 30 ps of the mean, was not run.
* The top's SLVT share is 13.0%, above the plan's 10% for the top, within
  the limit of 25%.
* The LVT gates depart from the plan's threshold voltages for gates.
* Only the sign-off's slack and electrical checks ran in this run. The whole
  sign-off (run 32, record "First sign-off of the 1.2 GHz grade") then found
  that the tree stage named each copied enable gate after its own net, which
  the sign-off's netlist reader refuses. Commit 567b525 renames the gates;
  the top was rebuilt from its tree stage with the same timing in the flow's
  timer, and that layout passed every check of run 32 but the record row,
  equivalence, LVS, DRC, the frozen pins and drop included. The own checks
  (runs 33 and 34) took flat timing and the port budgets.
* The views were written here and read back by ``make handoff`` only later.
