Own checks of the 1.2 GHz grade
===============================

Run 33: every own check of release 1.3 now runs on the grade's routed lane
and top with the grade's settings, by ``make grade-checks`` (see "Own checks of the
1.2 GHz grade" for what each check is given). On the grade's routed layouts
all thirteen entries pass: the views, ten checks, the top's Liberty against
flat timing and the final check that no layout changed during the run. The
released checks give the same verdicts and figures as before.

What was run
------------

The checks were written against a stand-in first, the grade's routed lane
beside release 1.3's routed top, and then run on the grade's top once it was
routed. The figures below are those of ``make grade-checks`` at commit
b895430, which equal those of the first run on the same layouts. All runs
were pinned to cores 12 to 14 with three threads (``CHECK_CPUS=12-14
CHECK_THREADS=3``). The sign-off's slack check ran with ``-j 3``.

=====================  ===============================================  ============
Layout                 File                                             sha256
=====================  ===============================================  ============
grade lane (5696f62)   ``build/cdu_lane_1200/9_final.odb``              7a25d521ce5a
                       ``build/cdu_lane_1200/9_final.def``              cfbe112eb91a
grade top (4857658)    ``build/cdu_1200/10_final.odb``                  ff10e5d371a9
                       ``build/cdu_1200/10_final.def``                  aaf16aec6399
lane, sign-off         ``build/signoff/grade_lane/parasitics/SS.spef``  90676137c9d5
top, sign-off          ``build/signoff/grade_top/parasitics/SS.spef``   11a8f3a77e1e
=====================  ===============================================  ============

The top is the grade's RTL, with the two-register current port of
``rtl/grade_1200/cdu_current_path.sv``. The sign-off's slack check read the
lane at +19.5 ps setup and +12.1 ps hold, and the top at +8.4 ps and
+3.0 ps::

    lane  figures: period_ns=0.833 setup_slack_ns=0.019523 hold_slack_ns=0.012087
    top   figures: period_ns=0.833 setup_slack_ns=0.008415 hold_slack_ns=0.002967

This branch's ``signoff/cdu_1200.toml`` still names the placed trial's
``8_drt.def``, so the top's slack check read a copy of the top branch's
configuration, which names ``10_final.def`` and is otherwise the same
(``GRADE_TOP_CONFIG=build/checks_grade/cdu_1200.toml``). Once both branches
are in main, the default configuration serves.

Results
-------

The stand-in's failures are release 1.3's top at the grade's settings: its
register paths miss 833 ps, its lanes stand at 88.56 um, it has 14 spare
groups, and the grade's settings list none of the ten spares that its fix
took into use.

=================  ==================================================  ====================================================
Check              Stand-in (release 1.3's top, grade lane)            Grade
=================  ==================================================  ====================================================
Scan shift         PASS, 17 chains, 39,388 flops                       PASS, 17 chains, 39,541 flops, 0 wrong
Reset from all-X   PASS, 0 unknown of 10,438 samples                   PASS, 0 unknown of 10,438 samples
Latency            PASS, 5 and 5 cycles, every particle of the stream  PASS, 5 and 5 cycles, every particle of the stream
                   and every beat of the flush of all lanes at 5       and all 3,072 beats of the flush of all lanes at 5
Flat timing        FAIL, register setup -125.6 ps (SS ``func``)        PASS, boundary setup +130.3 ps, hold +31.4 ps;
                                                                       register setup +14.7 ps, hold +3.0 ps
Clock tree         PASS, 506.8 ps and 66.0 ps                          PASS, insertion 498.4 ps, skew 76.5 ps (SS)
SLVT share         PASS, lane 0.0%, top 5.6%                           PASS, lane 0.0%, top 13.0%, assembled 0.9%
Lane utilization   PASS, 52.8% at the floorplan, routed 55.0%          PASS, 52.8% at the floorplan, routed 55.0%
Channels           FAIL, 8.64 um, pitch 88.56 um, not 86.40 um         PASS, 2.16 um, every step 86.40 um
Spare cells        FAIL, top 14 groups and 10 spares in use            PASS, lane 12 groups (worst 33.4 um), top 15
                                                                       (worst 40.4 um, stations, limit 45 um)
Port budgets       PASS, late margin +124.2 ps, early +24.7 ps         PASS, late margin +96.6 ps (``cur_valid``),
                                                                       early +20.7 ps (``scan_in``)
Top Liberty        PASS, release 1.3's views                           PASS, SS, TT and FF
=================  ==================================================  ====================================================

Some lines of the grade's logs::

    flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 130.3 ps (SS func u_lane1); boundary hold
      31.4 ps (FF func u_lane1); register setup 14.7 ps (SS func); register hold 3.0 ps (FF func)
    clock_tree: PASS 2 of 2 sessions passed; worst insertion 498.4 ps (SS clk); skew 76.5 ps (SS clk)
    latency: ... sustained stream of 32 particles at most 5 cycles, every beat of a flush of all eight lanes
      (3072 beats) at most 5 cycles (lane 0 beat 0), first beats at most 5
    channels: PASS widest channel 2.16 um (u_lane0 to u_lane2), narrowest 2.16 um, limit 10 um, ...; pair pitch 86.40 um
    grade_layouts: PASS the 12 layout, view and parasitics files are those that grade-views hashed

The port budgets were read as 833 ps, 430 ps in and 600 ps out in ``func``,
and all 384 group figures held, in all eight positions, both modes, at SS and
FF. The least late margin is ``cur_valid`` of ``u_lane1``, which uses 503.4 ps
outside against the plan's estimate of about 553 ps.

Two earlier builds of the grade's top were checked on the way, since the top
was still being rebuilt. The top of 72a0135 (release 1.3's RTL with the
grade's register block) passed every check, with flat register hold +4.9 ps
and skew 87.9 ps. An intermediate rebuild between 72a0135 and 4857658 failed
flat timing on register-to-register hold at FF by 0.3 ps. That run gave the
reason for the last entry of the list: a check that reads a layout while it
is being written cannot be trusted, so ``grade-views`` now hashes the layouts
and the sign-off's views, and ``grade-unchanged`` fails the run if any of
them changed.

Bad inputs
----------

``make grade-checks-selftest`` on the grade's layouts: the released checks'
eleven cases all failed as they should with the grade's settings, and so did
the five new ones::

    selftest latency: fails on tests/cases/grade_latency_half_rate_port as it should: ... every beat of a flush
      of all eight lanes (3072 beats) at most 25 cycles (lane 0 beat 20), first beats at most 14
    selftest channels: fails on tests/cases/grade_channels_pair_off_pitch as it should: ... u_lane2 to u_lane4
      stand 87.480 um apart, not the pair pitch of 86.40 um
    selftest spares: fails on tests/cases/grade_spares_foot_bottom_removed as it should: spares: FAIL cdu:
      region foot: 3 logic cells are farther than 40 um from a spare (xnor2 3), worst 40.4 um (input5561,
      xnor2); cdu: 14 spare groups where the settings give 15
    selftest port_budgets: fails on tests/cases/grade_port_budgets_release_inputs as it should: the lane's
      constraints give in_max = 600 ps in func, the run expects 430 ps
    selftest flat_timing: fails on tests/cases/checks_sessions_garbled_figure as it should: ... figures that
      cannot be read: SS_func register_setup_ps '-nan'

On the stand-in, the two cases that change the top's spares did not fail as
expected, because the stand-in's own spare faults lead the verdict. On the
top of 72a0135 the missing group failed on its count alone. On the top of
4857658 three foot cells also lose their XNOR2 within 40 um, so the case's
message now allows a distance fault ahead of the count. The pair off its
pitch (channels of 1.08 and 3.24 um) and the 600 ps input budget pass the
released judges. The half-rate port also fails the released latency check,
on the worst beat of a flush of one lane.

Writing the last case showed that the timing sessions' verdict passed a
figure of ``-nan``, which compares as neither worse nor better. It now fails
on any figure that is not a finite number.

Released checks
---------------

The ten own checks of release 1.3 were run again with release 1.3's settings
on ``build/eco3_view``, into a folder of their own. Every log and every
generated port-budget table equals the release run's line for line, once the
work folder's name is replaced. ``make checks-selftest`` on release 1.0's
layouts passed all eleven cases. The SLVT case now leaves dont_touch cells
alone, which changes nothing on release 1.0's lane and lets it build its bad
input from a lane with spares.

Not run or not checked
----------------------

* ``make eco3-liberty`` was not run again. It writes release 1.3's top views
  into the view folder of the main build, which this run could only read. Its
  recipe and scripts did not change.
* The Liberty comparison has no tolerance, as for release 1.3: it fails only
  on a missing arc. On the grade's top its largest difference is 37.3 ps
  (``c_data[0]`` minimum delay at SS, Liberty against flat).
* The static IR drop is the sign-off's own check and was not run here.
* The latency check counts cycles in zero-delay simulation of the netlists.
  It holds ``c_ready`` high, as the bounds are defined, so stalls by the
  receiver are left to the top bench.
* The spare regions of the lane equal those of the lane's routed report
  (``flow/lane_1200/spares.json``), but are kept in a second file, which also
  holds the top's regions and both group counts.
