Releases 1.0 to 1.3 rebuilt with the fixed benches
===================================================

The benches of releases 1.0 to 1.3 were fixed to hold at any clock period and
``reg_clk`` phase (run record "Benches at any clk period and reg_clk phase"),
which touched ``tb/`` and the bench patches in ``eco/`` and nothing that a
layout flow reads. Run 28 rebuilt the released line from a clean checkout to
show that the six released configurations still sign off with those benches
and that their layouts did not move.

What was run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 85bc1db with an empty build folder, from 06:07 to 08:03, beside other
runs for most of it. It rebuilt releases 1.0 to 1.3 to GDS, ran the whole
sign-off of each configuration with the release bars, and every own check on
each released top.

A first attempt at commit bbfb9e1 was stopped at the top's configuration:
the fixed top bench did not build in the sign-off's Verilator, which stopped
on the out-of-line ``settle`` task (``declaration of VlCoroutine ...
outside of class is not definition``), so bench, coverage, mutants, gatesim,
power, drop, goals and record failed at ``cdu``. Commit 85bc1db inlines the
task again; the top bench and those of releases 1.1 and 1.3 then built and
passed there.

The stopped attempt left one process behind, which wrote three files into
``build/signoff/cdu_eco1`` of the new build folder at 06:07 and 06:08
(``drc.traceback``, ``faults/`` and ``report.json``). The sign-off refuses an
output folder holding files it did not write, so run 28 gave ``cdu_eco1``
an ERROR and went on. That configuration was then run alone in the same
checkout and build folder, with the same command that ``make signoff`` gives
it, into its emptied folder: ``signoff run signoff/cdu_eco1.toml -j 10
--release --out build/signoff/cdu_eco1``, from 07:59.

Results
-------

::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF ERROR: .../signoff/cdu_eco1 holds files that signoff did not write; give another --out
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    cdu_eco3: SIGNOFF PASS cdu_eco3: 32 passed; not applicable: antenna, rebuilt
    release 1.0 check-flat: flat_timing: PASS ... register setup 21.6 ps (SS func); register hold 10.1 ps (FF func)
    release 1.1 check-clock: clock_tree: PASS 2 of 2 sessions passed; worst insertion 522.3 ps (SS clk); skew 81.0 ps (SS clk)
    release 1.3 port-budgets: port_budgets: PASS 384 port-group figures over 8 positions, 2 corners and 2 modes
    release 1.3 eco3-liberty: liberty_arcs: PASS release 1.3's top Liberty timed beside flat timing at SS, TT and FF

Release 1.1's configuration, run alone::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.051403 hold_slack_ns=0.010008 ...
    SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt

Every one of the 38 own checks passed on the layouts of releases 1.0, 1.1,
1.2 and 1.3 (8, 8, 11 and 11 of them), with the same figures as run 21.

The layouts equal those of run 21 byte for byte: the lane with spares
``5_fill.odb`` c821c0929a28, the top with spares 0cc1772c8341, release 1.3's
``5_splice.odb`` 19f5770ae601 and DEF edd4cecfb4c0. The lane's
``9_final.odb`` (ed5a4f3aa8cb), the top's ``8_drt.odb`` (e45ebb09330f) and
release 1.1's ``6_fill.odb`` (b5e8080c448d) also equal those of the working
build, which was built from the commits before the benches changed.

What was not run
----------------

``make signoff`` gave no single PASS line for all six configurations in one
go: ``cdu_eco1`` passed in a run of its own, for the reason above. ``make
handoff`` was not run. DRC sampled 267 of the top's 1,332 windows, as before.
The benches' coverage and mutant figures are in the bench record.
