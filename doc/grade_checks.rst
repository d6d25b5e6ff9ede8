Own checks of the 1.2 GHz grade
===============================

The grade runs the project's own checks of release 1.3 on its routed lane
and top: scan shift through every chain, the four-state reset, both latency
bounds on the assembled netlist, flat timing across both levels in all eight
lane positions, insertion and skew, the SLVT share, lane utilization,
channels, spare cells, the lane port budgets and the top's Liberty against
flat timing. The checks are the released scripts. What changes is what they
are given: the grade's constraints, floorplan and spare regions, its pair
pitch and port budgets, and the sign-off's own netlists and parasitics.

``make grade-checks`` does the whole run. It shows the layouts to the checks
in ``build/grade_view``, under the names that they read, as release 1.3's
view does: the lane's build folder whole, whose latest stage is
``9_final``, and the top's ``10_final`` database, DEF, netlist, SPEF and GDS
as ``8_drt`` and ``9_final.gds``. Each check then runs into a log of its own
in ``build/checks_grade``, and ``summary.txt`` keeps one verdict line for
each. ``make signoff`` runs the same list, ``GRADE_OWN_CHECKS``, with
``grade_check_settings``, and gives its own sign-off folders of both levels
as ``GRADE_SIGNOFF_LANE`` and ``GRADE_SIGNOFF_TOP``. The first entry,
``grade-views``, checks those folders and fails the run if they do not show
the layouts under test.

Settings
--------

Every released check keeps its verdicts and figures. The grade's judges are
options that the released runs leave unset.

=====================  ===========================================================================
Check                  What the grade gives it
=====================  ===========================================================================
Scan shift, reset      nothing: chains and netlists come from the grade's databases
Latency                ``LATENCY_SUSTAINED=1``, a stream of particles and a flush of all eight
                       lanes beside the released measurement (below)
Flat timing            ``flow/sdc/cdu_1200.sdc`` (833 ps), the sign-off's netlists and parasitics
Clock tree             the sign-off's netlists and parasitics, limits of 600 and 100 ps as before
SLVT share             nothing, the limit stays 25% of each level and of the assembled design
Lane utilization       the grade's floorplan database and ``flow/lane_1200/floorplan_settings.tcl``
Channels               ``CHANNELS_PITCH=86.40``: every step between stacked lanes must be the pair
                       pitch, beside the released limit of 10 um
Spare cells            ``checks/spares_1200.json``: regions of the grade's lane, 12 lane and 15
                       top groups
Port budgets           ``flow/sdc/cdu_lane_1200.sdc`` and ``cdu_1200.sdc``, and ``REPORT_BUDGETS``:
                       the lane's constraints must give 833 ps, 430 ps in and 600 ps out in ``func``
Top Liberty            the top's ``cdu.lef`` and ``cdu_ss/tt/ff.lib`` from ``build/cdu_1200``
=====================  ===========================================================================

The budget check guards against a quiet mistake. ``REPORT_LANE_SDC`` falls
back to the 1.0 grade's lane constraints, and with those the grade's boundary
would be judged against 600 ps in and pass.

Parasitics
----------

Four checks time parasitics: flat timing, the clock tree, the port budgets
and the flat side of the Liberty comparison. For the released tops they
extract their own from the databases. For the grade they read the sign-off's:
the netlist that the sign-off exported for each level (``layout/final.v``)
and the SPEF that it extracted (``parasitics/SS.spef``), so that their names
agree. Every verdict line names the folder they came from.

``make grade-parasitics`` gets them from the sign-off's slack check alone
(``signoff run ... --only slack``), into ``build/signoff/grade_lane`` and
``grade_top``, and runs a level again only when its DEF or configuration has
changed. The platform has one set of extraction rules, so the sign-off's
SS, TT and FF files are equal and SS serves every corner. ``grade-views``
fails if they differ, and if the die, component count or net count of the
exported DEF is not that of the DEF shown in the view.

Latency of a sustained flush
----------------------------

The released measurement stays as it was: one particle to each lane in turn,
then a flush of each lane alone, with the first and the worst beat of each.
Review row G12 asks for every beat of a sustained flush, so the grade's run
adds two sequences with ``c_ready`` held high:

* a stream of 32 particles, four for each lane and the lanes in turn, one
  offered every cycle. Each particle is paired with the next arrival at its
  own lane, since a lane takes its particles in order.
* one FLUSH of all eight lanes (mask ``0xFF``). Each beat names its lane
  (``c_data[139:137]``) and its place in the lane's order (component, z,
  x0 and y0), so it is paired with exactly its own bank read, even where one
  lane's beats leave while the next lane reads. A beat out of order, a beat
  more than 384 or a read without a beat stops the bench.

The bounds are the plan's, at most 7 cycles from the particle port to the
lane's input register and at most 6 from a bank read to the current port,
for every particle and every beat. For example, with a port that moves a beat
only every other cycle (case ``grade_latency_half_rate_port``), lane 0's first
beat still leaves after 5 cycles, but its beat 18 leaves after 23.

Spare regions
-------------

The lane grew to 158.976 x 84.24 um with the same margins, so its core runs
from 1.08 to 83.16 um in y. The banks stand along the top of the core and are
33.60 um tall, so their bottom edge is at 83.16 - 33.60 = 49.56 um. The
regions follow the lane flow's own rule for placing the groups:

=======  =========  ===============================  ===========  ================  ======  ========
Level    Region     Box, x0 y0 x1 y1 (um)            Pitch (um)   Squares           Groups  Distance
=======  =========  ===============================  ===========  ================  ======  ========
lane     control    0, 0, 35, 84.24                  17 x 26      17.50 x 28.08     6       30 um
lane     datapath   35, 0, 158.976, 49.56            41 x 22      41.33 x 24.78     6       40 um
top      foot       161.136, 0, 201.15, 102          20 x 25.5    as release 1.2    8 + 1   40 um
top      stations   161.136, 102, 201.15, 347.76     40 x 41      as release 1.2    6       45 um
=======  =========  ===============================  ===========  ================  ======  ========

The distances are the specification's. They still hold with the taller
squares: a cell in a corner of a control square lies 8.75 + 14.04 um from its
centre, and 25.8 um with the 3 um spread of a group after legalization, and a
datapath cell 20.66 + 12.39 + 3 = 36.1 um. The top keeps release 1.3's
outline and spine, so its regions are release 1.2's. Its fifteenth group
stands in the foot's bottom rows, inside the foot region, so the settings
hold the count of groups as well: 12 in the lane and 15 at the top.

Bad inputs
----------

``make grade-checks-selftest`` runs the released checks' eleven cases with
the grade's settings on the grade's layouts, then the cases below, each of
which must fail with the message in its ``expect`` file.

=================================  =============  ==========================================================
Case                               Check          Bad input
=================================  =============  ==========================================================
grade_latency_half_rate_port       latency        ``c_ready`` and ``c_valid`` gated by a flop that opens them
                                                  every other cycle, so beats queue behind the port
grade_channels_pair_off_pitch      channels       pair 2 lifted by 1.08 um, half a row step, so both
                                                  channels stay under 10 um but the steps are 87.48 and
                                                  85.32 um
grade_spares_foot_bottom_removed   spare cells    the top's lowest group taken out, which the distances
                                                  alone may not show
grade_port_budgets_release_inputs  port budgets   the lane's input budget in ``func`` set back to 600 ps
checks_sessions_garbled_figure     flat timing    a session log whose register setup reads ``-nan``
=================================  =============  ==========================================================

The results of both runs on the grade's routed layouts are in the run record
"Own checks of the 1.2 GHz grade".
