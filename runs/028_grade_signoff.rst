First sign-off of the 1.2 GHz grade
===================================

Run 32 is the first whole sign-off of both levels of the 1.2 GHz grade, on
the routed lane of run 30 and the routed top of run 31, every check and both
modes. The lane passed. The top passed every check but the record of its
figures, which a first run of a configuration cannot pass without
``--record``.

What was run
------------

Both levels were rebuilt in the main build folder from the committed flows
with ``THREADS=6`` (``make lane-1200-final lane-1200-views`` and ``make
top-1200-final top-1200-views``), and each gave the same DEF as the layout
helpers' runs (lane ``9_final.def`` cfbe112eb91a, top ``10_final.def``
aaf16aec6399 before the rename below). Then:

* ``signoff run signoff/cdu_lane_1200.toml -j 6`` at commit fd8d26c, from
  15:22, and again with ``--record`` from 15:35, which wrote the lane's 14
  figures to ``runs/signoff.csv`` (commit 5e39411);
* ``signoff run signoff/cdu_1200.toml -j 10``, from 16:52 to 17:37, on the
  files of commit 567b525.

A first top run, from 16:31 at commit 862e391, was stopped after it gave
ERROR at rtl, structure, crossings, equiv, power, ir and frozen. The sign-off's netlist
reader refused the routed netlist::

    final.v:63793: ERROR: Cannot add cell `\u_foot.u_current_path.g_entry[0].u_entry_gate_1.enable'
    because a signal with the same name was already created at final.v:18646

The tree stage had named each copied enable gate after its own output net.
Commit 567b525 names the gate ``u_enable``; the rerun of the top from its
tree stage gave the same timing in the flow's timer (-3.3 ps, 4 endpoints at
SS, +3.8 ps hold at FF) and a new DEF, which run 32 judged.

The top's sign-off overlapped the first hour of the release run (run 34,
record "Release line and grade from one make signoff"), so two whole
sign-offs shared the machine for 40 minutes.

Results
-------

The lane::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 596 s
    figures: ... cell_area_um2=4539.9 ... power_mw=109.01 period_ns=0.833 setup_slack_ns=0.020801 hold_slack_ns=0.008052
    SIGNOFF PASS cdu_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  frozen       4 of 4 items passed, 101 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1814 s
    PASS  drc          3 of 3 items passed, 2482 s
    PASS  faults       2 of 2 items passed, 13 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cdu_1200: run once with --record, and commit it
    figures: bench_lane_points_per_cycle=9.041 ... synth_cells=12211 ... power_mw=883.92 period_ns=0.833 setup_slack_ns=0.008415 hold_slack_ns=0.002967
    SIGNOFF FAIL cdu_1200 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

The record row stands in ``signoff/pending`` with the top's figures, so the
configuration now reads as open on that row alone. The [frozen] check held
the top to release 1.3's routed top: outline, ports, pins and pin order
passed.

=================================  ==================  ==================  ==================  ==================
Figure at 833 ps                   Lane, placed trial  Lane, run 32        Top, placed trial   Top, run 32
                                   (run 24)                                (run 26)
=================================  ==================  ==================  ==================  ==================
Setup WNS, SS func                 +32.2 (ideal)       +20.8               +46.0 (ideal)       +8.4
Hold WNS, FF func                  +8.0 (ideal)        +8.1                +13.5 (ideal)       +3.0
Setup WNS, SS shift                n/a                 +5,783.5            n/a                 +530.8
Clock skew, clock-pin slew         n/a                 27.6 ps, 32.3 ps    n/a                 65.1 ps, 28.7 ps
Logic cells, synthesized           27,157              27,157              11,749              12,175
Standard-cell area, placed         3,827 (synthesis)   4,539.9             2,108.5 (synth.)    3,445.7
Power, TT                          n/a                 109.0 mW            n/a                 883.9 mW
Static IR drop (plan's estimate)   n/a                 0.77% (0.77%)       n/a                 1.65% (1.80%)
Coverage, lines and branches       n/a                 100/100%            n/a                 100/99.2%
Mutants, all and control           n/a                 30 and 20 of 30     n/a                 30 and 19 of 20
                                                       and 20
=================================  ==================  ==================  ==================  ==================

Both levels take 3.6 mW per SRAM, the specification's 3 mW scaled to the
clock, and the lane counts 109 mW in every one of the top's eight lanes.
The drops fall under the plan's estimates of "Power and drop", the lane's
exactly on it.

``make handoff`` at commit 89b30d5 then copied every level's views, the
grade's two beside the six released ones, into ``build/handoff`` and read
each constraint file back in a fresh session with that level's netlist and
SPEF::

    handoff_sdc: PASS cdu_lane_1200_func.sdc, 1 clocks, 105 inputs, 145 outputs, worst setup 16.1 ps, worst hold 19.8 ps
    handoff_sdc: PASS cdu_1200_func.sdc, 2 clocks, 227 inputs, 212 outputs, worst setup -3.3 ps, worst hold 19.1 ps

The read-back judges that the files read cleanly, not the slack, which is
the flow's SPEF at SS (the tile stage, as in run 31).

What failed or went unchecked
-----------------------------

* The top's record row (pending, above).
* The margins are thin: the top's hold is +3.0 ps at FF and its setup
  +8.4 ps at SS in the sign-off, while the flow's own timer reads the tile
  stage at -3.3 ps on 4 endpoints (run 31). The lane's hold is +8.1 ps.
* At a release only the designs' main benches count. The top's main bench
  has the sign-off's most of 12 runs, so the four current-port runs stand in
  the rules bench (run 29), and ``--release`` would not judge them.
* DRC sampled 36 of the lane's 144 windows and 267 of the top's 1,332.
* The top's sign-off judges the lane as its views. Flat timing across both
  levels, insertion and skew, port budgets and the top Liberty are the
  project's own checks (runs 33 and 34).
