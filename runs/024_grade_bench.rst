Current-port runs of the 1.2 GHz grade's bench
==============================================

The 1.2 GHz grade registers ``c_ready`` at the pin and shows one of two
output registers (design specification, section "The 1.2 GHz grade",
subsection "The current port"). This record covers the bench runs and checks
that the grade needs before the testbench is locked, and run 29, which ran
them on every bench of releases 1.0 to 1.3 and on the grade's top. No file in
``rtl/``, ``model/``, ``flow/`` or ``designs/`` changed. The comments of
release 1.3's bench patch now say that a held particle waits in stage 1's
register, not at stage 2, and so does one failure message.

The runs were written from the interface specification (section "Flush" and
the table "Resets") and the plan's next-state and gate tables. The port's RTL
(``rtl/grade_1200/cdu_current_path.sv``) was read only to find the two gate
enables for the bad-input run below.

New runs
--------

Each run flushes empty tiles, so every beat is known from its lane and its
place in the flush, and is checked once and in order. While a run is on, a
beat shown after every expected beat has been taken fails at once, whether
``c_ready`` is high or low.

=================  ============================================================  ==========
Run                What it checks                                                Review
=================  ============================================================  ==========
``sustained``      ``c_ready`` high over a flush of each lane alone, of all      G10
                   eight and of lanes 1, 3, 4 and 6. A lane's 384 beats leave
                   on consecutive cycles, and a lane's first beat follows the
                   last of the lane before within the credit loop (16 cycles,
                   the FIFO entries that cover it), so n lanes take at most
                   n x 384 + (n - 1) x 16 cycles from first beat to last
``ready_pattern``  ``c_ready`` at 0,1,1,0,1,0,0,1,1,1 with a beat on the port    R1, G10
                   and beats arriving every cycle, at each lane's first beat
                   and again at its beat 100: exactly the next six beats are
                   taken, and a beat is shown in each of the ten cycles
``ready_edges``    ``c_ready`` low from reset until the port and FIFO are full,  G11
                   toggling every cycle over all lanes, random and then high
                   from the flush's last beat on, and high then low for 8
                   cycles on the last beat. Nothing is shown in the 64 cycles
                   after each flush's last beat
``first_cycle``    ``c_ready`` high from the first cycle after each reset        interface
                   (``rst_n`` alone, ``reg_rst_n`` alone, both), each reset but  "Resets"
                   the first meeting a flush whose beats wait at the port with
                   ``c_ready`` low
=================  ============================================================  ==========

For ``sustained`` we read "384 cycles after the first beat plus the credit
loop" per lane: a lane's stream has no gap, and only the change of lane may
cost the credit loop. The plan calls the loop about 12 cycles. Every bench
measured 13 cycles from a lane's last beat to the next lane's first (12 empty
cycles), for example::

    sustained: mask ff, 3072 beats in 3156 cycles from the first (limit 3184), each lane's first beat at most 13 cycles after the last of the lane before

For ``first_cycle`` our reading of the interface specification is this. A
beat cannot transfer in the first cycle after ``rst_n``, because ``c_valid``
is 0 until after the reset ends and the reset empties the port and the FIFO.
So the run holds ``c_ready`` high from that cycle on, requires that no beat
is shown until a flush started after the reset sends one (a stale beat from
the flush that the reset cut fails), and requires the first beat of that
flush to be taken at the first edge that shows it, with every other beat
following once and in order. ``reg_rst_n`` alone leaves the ``clk`` domain, so
the flush it meets must end exactly, with ``c_ready`` high from the first
cycle after it.

The gating rules take the grade's port under ``CDU_GRADE_1200`` (19 gates:
merge register, ``first``, ``second`` and the 16 FIFO entries). The two new
rows are the plan's gate table, written from the owner's signals (``taken[0]``,
the valid bits, ``fifo_empty`` and ``merge_valid``), with no ``c_ready``.
Implicit nets are turned off around the row, because Verilator made an
undriven net of a name missing from the RTL, which would leave the row
silent, where the simulator stops on it.

Each new check on a bad input
-----------------------------

==========================================  =============================================  ==================================
Bad input                                   Run that catches it                            First message
==========================================  =============================================  ==================================
fault 11, one register refilled only when   ``sustained`` (also ``ready_pattern``)         lane 0: 1 cycles without a beat
empty (beat and gap, G10)                                                                  between its beats 0 and 1
fault 12, the flush's last beat shown       ``ready_edges`` (and every run with a flush)   beat shown with every expected
again two cycles later (G11)                                                               beat taken (384)
fault 13, ``c_ready`` registered (R1)       ``ready_pattern``                              ready pattern at lane 0's first
                                                                                           beat: beats 0 0 2 3 3 4 taken
fault 14, last beat before ``rst_n``        ``first_cycle``                                beat shown with every expected
shown again after ``rst_n`` ends                                                           beat taken (0)
``first`` gate enabled by                   rules bench, ``workload`` and ``match``        current path ... 1 pulsed with its
``first_load | c_ready`` (copy of the                                                      condition false
grade's RTL)
``second`` gate enabled by                  the same                                       ... 2 pulsed with its condition
``second_load | c_ready``                                                                  false
first or second pulsed in every state       ``make sim-gating-selftest``                   10 and 23 of 10 and 23 pulses
where the gate table disables it
==========================================  =============================================  ==================================

Faults 11 to 14 are wrappers in ``tb/faults/cdu_fault.sv`` around the real
top. ``make sim-faults`` passed 31 of 31 on release 1.0 (the 27 faults from
before, every one still failing as listed, and the four new ones), and all
four also fail their run on the grade's top in the simulator. The gate
enables were damaged in copies in ``build/try/gating_bad``, and the rules
bench ran on them at 0.833 ns. The faults with the grade's RTL ran after it
had landed on main.

Faults 11 and 12 are project faults of ``signoff/cdu_1200.toml``
(``port_beat_and_gap`` and ``port_last_beat_again``). The build renames
``rtl/cdu.sv``'s top to ``cdu_true`` in the copy and appends the wrapper with
its fault set, so it needs no port file. The sign-off's bench check runs the
main bench alone, which already has the twelve runs it allows, so the fault
is judged by ``make sim-port-1200`` (the four runs on the grade's file list)
and the message of the run that catches it. A first form with ``fails =
"coverage"`` was not caught, because a failed rules-bench run makes coverage
an error, not a failure::

    fail port_beat_and_gap: no item of coverage went from pass to fail (error run: run test=sustained of cdu_tb does not pass ...)

Sweep
-----

``make sim-sweep SWEEP_PERIODS="1.0 0.833 0.8" SWEEP_PHASES="default 0 0.5"
SWEEP_JOBS=4`` at commit 4678778, with the grade's stand-in port
(``rtl/cdu_current_path.sv``), took 25 minutes. ``SWEEP_ADDED_RUNS`` gave the
four runs to every main and rules bench. The grade's configuration was swept
again after the merge of main (commit 862e391), on its own port, in 9
minutes.

=================  ============  ==================  ================
Bench              Runs a point  Stand-in, 4678778   Grade's port
=================  ============  ==================  ================
cdu_lane main      7             21 of 21
cdu_lane rules     7             21 of 21
cdu main           10 + 4        126 of 126
cdu rules          10 + 4        126 of 126
cdu_eco1 main      11 + 4        135 of 135
cdu_eco1 rules     10 + 4        126 of 126
cdu_eco1 preset    1             9 of 9
cdu_eco3 main      12 + 4        144 of 144
cdu_eco3 rules     11 + 4        135 of 135
cdu_eco3 preset    1             9 of 9
cdu_1200 main      12 + 4        144 of 144          144 of 144
cdu_1200 rules     15            0 of 135            135 of 135
cdu_1200 preset    1             0 of 9              9 of 9
All                              996 of 1,140        288 of 288
=================  ============  ==================  ================

The 144 failures of the first sweep are the grade's rules and preset
benches, which do not build on the stand-in port (``taken is not declared``).
That is expected: the rows bind only to the grade's port.

Sign-off
--------

``signoff run signoff/cdu_1200.toml --only design,bench,coverage,mutants -j 4
--out build/signoff/cdu_1200.bench`` on the stand-in port (commit af206c1)
failed coverage, as above::

    ERROR coverage     1 of 2 items passed, 256 s
            error run: the bench does not build: %Error: build/cdu_eco3/tree/tb/cdu_top_rules.sv:38:21: Illegal bit or array select ...
    PASS  mutants      2 of 2 items passed, 937 s

A copy of the configuration without ``CDU_GRADE_1200`` passed bench,
coverage (471 of 471 lines, 240 of 242 branches) and mutants (30 of 30, 19
of 20). ``make bench-1200`` after the merge, on the grade's port, took 20.1
minutes at four jobs::

    PASS  coverage     3 of 3 items passed, 850 s
    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  faults       2 of 2 items passed, 17 s
    SIGNOFF PARTIAL cdu_1200 (not signed off): 6 passed

=====================  ========================  ===========================
Figure                 Stand-in port             Grade's port
=====================  ========================  ===========================
Lines                  471 of 471                482 of 482
Branches               240 of 242                248 of 250 (99.2%)
Main bench alone       100% and 98.8%            100% and 98.8%
Mutants, all           30 of 30                  30 of 30
Mutants, control       19 of 20                  19 of 20
Main bench alone       29 of 30 and 19 of 20     29 of 30 and 19 of 20
=====================  ========================  ===========================

The two branches missed are ``cdu_foot.sv`` lines 80 and 81, and the survivor
is mutant 93 in ``cdu_lane_bank.sv``, both as in run 27. Three mutants fell in
the grade's port, and old runs caught each. In Verilator's runs the four new
runs pass on the grade's port with the gating rows bound.

Open items
----------

* The main bench of ``designs/cdu_1200.json`` has the twelve runs that the
  sign-off allows (``fail bench/runs: 14 runs (at most 12)`` with two more),
  so the new runs stand in the rules bench only and ``designs/cdu_1200.json``
  is unchanged. At a release only the main bench counts for coverage and
  mutants, and the bench check never runs the rules bench, so with ``--release``
  the sign-off judges neither the new runs nor the gate rows. The project
  faults and ``make sim-port-1200`` run them, outside that bar.
* The wrapper faults break the port at the pins, around the real top. They
  show that the runs catch each broken behaviour, not that every broken
  implementation inside ``cdu_current_path`` is caught.
* The credit-loop bound of 16 cycles is our reading of the FIFO's 16 entries,
  not a figure that the specification gives. The plan gives "about 12".
* The gating rows were tested against the plan's next-state table only in
  ``make sim-gating-selftest``, on a module that carries the row's names.
  The released benches do not compile them.
* ``make bench-1200`` is not yet a CI step, and ``--release`` was not run.
  The sweep ran in the simulator alone. Verilator ran the new runs only at
  0.833 ns and the default phase, within the sign-off.
