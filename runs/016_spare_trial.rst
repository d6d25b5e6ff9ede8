Trial of a metal-only fix with the lane's spares
================================================

Release 1.3 is to be a metal-only fix that uses the spares of release 1.2.
This trial takes the way such a fix would go on a copy of release 1.2's routed
lane, with an edit that keeps the function, so that the sign-off can judge it
against release 1.0's netlist. It is not a release, and no released file was
changed for it. ``make eco2-trial THREADS=8`` ran ``flow/eco2/7_trial.tcl``
on ``build/cdu_lane_eco2/5_fill.odb`` (the layouts of commit e776e4c, whose
database hashes match the generated spare table's), and ``make
eco2-trial-signoff THREADS=4`` ran the sign-off checks that such a fix
touches (run 18, commit 3a5756a).

The edit
--------

The stage takes group 04 of the lane's control region, at x = 22.3 um, y =
39.9 um, and looks for a data input of a logic cell within 20 um of the
group's first inverter, on a net with at most four pins and no port, with at
least 100 ps of setup and 30 ps of hold. It found input A1 of ``_35862_``, an
``OA211x2`` 0.4 um from the group, on net ``_13642_``. Then, in the database
alone:

1. ``spare_g04_inv_1`` and ``spare_g04_inv_2`` lost ``dont_touch`` and left
   their tie nets ``spare_g04_low_1`` and ``spare_g04_low_2``, whose
   ``dont_touch`` was lifted for that step and set again;
2. ``_13642_`` was taken off ``_35862_/A1`` and put on the first inverter;
3. new net ``trial_fix_a`` joins the two inverters, and new net
   ``trial_fix_b`` drives ``_35862_/A1`` from the second.

Incremental global route took the wires off the five nets whose pins changed,
and the detailed router drew them again with no violation. Every one of the
151,433 instances kept its master, place and orientation, and every net with
two or more pins has wires::

    input          _35862_/A1, net _13642_
    spares used    spare_g04_inv_1, spare_g04_inv_2 (0.4 um away)
    nets touched   _13642_, spare_g04_low_1, spare_g04_low_2, trial_fix_a, trial_fix_b
    cells changed  0 of 151433 (master, place, orientation)
    nets unwired   0
    setup at input 632.6 ps before, 600.3 ps after (worst of SS and FF)
    hold at input  95.5 ps before, 107.8 ps after (worst of SS and FF)
    trial: PASS only metal changed

The two inverters cost the path through that input 32 ps of setup, with its
own extraction. The stage took under two minutes.

The stage's judgement fails on its bad input, ``tests/cases/eco2_trial_moved``,
which moves the second inverter one site to the right after the edit (``make
eco2-trial-selftest``)::

    selftest trial: fails on tests/cases/eco2_trial_moved as it should: trial: FAIL 1 cells changed master, place or orientation, 151433 cells against 151433

Sign-off checks
---------------

``signoff/cdu_lane_trial.toml`` includes the lane's locked limits. Its
[frozen] table keeps ports, pins, pin order, outline, clock tree and placement
against release 1.2's routed lane, with no exception, and its goals hold cells
added, removed, moved and resized at 0 and nets rerouted at 25. ``files.synth``
is release 1.0's routed netlist. Run 18 ran nine checks, so it is no sign-off::

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  goals        6 of 6 items passed
    figures: ... setup_slack_ns=0.03195 hold_slack_ns=0.008788
    SIGNOFF PARTIAL cdu_lane_trial (not signed off): 9 passed; not run: lock, design, bench, ...

Frozen found 0 changes in every kept item, with cells added, removed, resized
and moved all 0 and 5 nets rerouted. ``equiv`` proved all 145 outputs, 4,312
registers and 1,314 macro inputs equal to release 1.0's netlist. The lane's
worst setup and hold (+31.95 and +8.79 ps) are those of ``cdu_lane_eco2``.

What it shows and what it doesn't
---------------------------------

A fix that uses spare gates of a group near its logic needs no change to any
cell, so no base layer changes, and the router draws its nets on the routed
lane without a violation. The trial used only combinational spares and kept
the function. A spare flop, a fix at the top, a fix that changes the function
(whose ``equiv`` needs the new RTL's netlist) and the lane's new views for the
top were not tried. The drc check samples windows and did not run on the
whole die.
