The 1.2 GHz top's record, and every own check on the closed layouts
===================================================================

Run 37 is the whole sign-off of the grade's top on the layout of run 36,
with ``--record``: SIGNOFF PASS, and its 17 figures are the top's row of
``runs/signoff.csv``. Run 38 is every own check of the grade, the timing in
both extractions, the hand-off and the documents' tables, on the same
layouts: all pass.

What was run
------------

At commit 75cd068, on the lane of run 30 (``9_final.def`` cfbe112eb91a) and
the top of run 36 (``10_final.def`` bbdc16942754):

* run 37, ``signoff run signoff/cdu_1200.toml --record -j 8``, from 22:55 to
  23:46, with an empty ``signoff/pending``;
* run 38, beside it, ``make grade-checks`` (7 minutes, ``CHECK_THREADS=4``),
  ``make grade-extractions`` (3 minutes), ``make handoff`` (6 minutes) and
  ``make bus-plan-1200 port-budgets-1200`` (9 minutes).

The local CI run of commit c0ebf6a shared the machine with the end of run 37.

Run 37
------

::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed, 977 s
    PASS  coverage     3 of 3 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  mutants      2 of 2 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 2652 s
            note: the deck ran on 267 of the die's 1332 windows; --seed draws others
    PASS  faults       2 of 2 items passed, 325 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3453.3 ... power_mw=883.93 period_ns=0.833 setup_slack_ns=0.007167 hold_slack_ns=0.004971 ...
    SIGNOFF PASS cdu_1200: 31 passed; not applicable: antenna, rebuilt, record

==============================  =======================  =======================
Figure                          Run 32                   Run 37
==============================  =======================  =======================
Setup WNS, SS ``func``          +8.4 ps (``p_data[119]``) +7.2 ps (``p_data[149]``)
Hold WNS, FF                    +3.0 ps                  +5.0 ps (a scan input of
                                                         ``u_station_pair0``)
IR drop, worst rail             1.65%                    1.65% (VSS, 11.6 mV)
Clock skew, clock-pin slew      65.1 ps, 28.7 ps         80.4 ps, 28.9 ps
Placed cell area                3,445.7 um2              3,453.3 um2
Power, TT                       883.9 mW                 883.9 mW
Coverage, lines and branches    100/99.2%                100/99.2% (main bench
                                                         alone 100/98.8%)
Mutants caught                  30 and 19                30 and 19 (main bench
                                                         alone 29 and 19)
==============================  =======================  =======================

Both port faults are now judged by the bench check on the main bench, and
each failed it::

    port_beat_and_gap caught by bench:run/test=current_port: ... lane 0: 1 cycles without a beat
    port_last_beat_again caught by bench:run/test=workload: ... beat 3072 beyond the 3072 expected

The skew grew by 15 ps, since run 36 delays the tile stage's and the drop
count's registers on purpose.

Run 38
------

::

    grade check-scan: scan_shift: PASS 17 chains, 39541 flops (longest chain 2467), ... 0 of 514033 flop checks and 0 of 547622 scan_out checks wrong
    grade check-reset: reset_xprop: PASS 0 unknown of 10438 samples ...
    grade check-latency: latency: PASS particle port to lane input register at most 5 cycles (bound 7), bank read to current port at most 5 cycles (bound 6); ... sustained stream of 32 particles at most 5 cycles, every beat of a flush of all eight lanes (3072 beats) at most 5 cycles
    grade check-flat: flat_timing: PASS 4 of 4 sessions passed; worst boundary setup 130.2 ps (SS func u_lane1); boundary hold 31.4 ps (FF func u_lane1); register setup 20.3 ps (SS func); register hold 5.0 ps (FF func)
    grade check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 507.1 ps (SS clk); skew 85.3 ps (SS clk)
    grade check-slvt: slvt_share: PASS SLVT 0.0 % of the lane's cells, 12.8 % of the top's, 0.9 % of the assembled 269514 (limit 25 %)
    grade check-util: lane_utilization: PASS floorplan 52.8 % ...; routed 55.0 %
    grade check-channels: channels: PASS widest channel 2.16 um ... pair pitch 86.40 um
    grade check-spares: spares: PASS cdu_lane, cdu
    grade port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    grade grade-liberty: liberty_arcs: PASS the grade's top Liberty of build/cdu_1200 timed beside flat timing at SS, TT and FF
    grade grade-unchanged: grade_layouts: PASS the 12 layout, view and parasitics files are those that grade-views hashed
    grade-checks: PASS every own check of the grade

    extractions: PASS 16 sessions without negative slack; least 1.9 ps (cdu, router's extraction, SS func)

    handoff_sdc: PASS cdu_lane_1200_func.sdc, 1 clocks, 105 inputs, 145 outputs, worst setup 16.1 ps, worst hold 19.8 ps
    handoff_sdc: PASS cdu_lane_1200_shift.sdc, 1 clocks, 105 inputs, 145 outputs, worst setup 9276.8 ps, worst hold 35.9 ps
    handoff_sdc: PASS cdu_1200_func.sdc, 2 clocks, 227 inputs, 212 outputs, worst setup 1.9 ps, worst hold 19.3 ps
    handoff_sdc: PASS cdu_1200_shift.sdc, 2 clocks, 227 inputs, 212 outputs, worst setup 522.2 ps, worst hold 22.8 ps

``grade-extractions`` by level, extraction, corner and mode (worst slack,
ps):

========  ===========  =========  ==========  =========  ==========
Level     Extraction   SS func    SS shift    FF func    FF shift
========  ===========  =========  ==========  =========  ==========
lane      router's     +16.1      +5,802.4    +9.7       +5.2
lane      sign-off's   +20.8      +5,803.6    +8.3       +5.1
top       router's     +1.9       +522.2      +5.8       +4.8
top       sign-off's   +10.6      +530.8      +5.0       +4.5
========  ===========  =========  ==========  =========  ==========

The hand-off's SPEF of each level is the router's own extraction, written by
the flow's final stage; each SDC read back with it in a fresh session shows
no negative slack. The bus plan now finds at least +199.6 ps of setup on
every stretch and +32.3 ps of hold, and the port budgets keep +96.5 ps late
and +20.7 ps early in every position.

What failed or went unchecked
-----------------------------

* ``grade-extractions`` joined the own checks after ``make grade-checks`` had
  started, so it ran on its own; the release run runs it with the others.
* DRC is sampled: 267 of the top's 1,332 windows.
* The top's thinnest figure is the stall from ``tile`` into the particle
  port, +1.9 ps in the router's extraction; the hand-off's read-back shows
  the same path.
* Run 37 overlapped the local CI run for its last 20 minutes, which only
  changed its time.
