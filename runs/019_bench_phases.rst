Benches at any clk period and reg_clk phase
============================================

The 1.2 GHz grade runs the benches at ``+period_ns=0.833``. The top bench
placed events against edges of ``reg_clk`` in ns, which at any period but 1.0
ns moves them against the register crossing, and a correct design failed. This
record covers the fix of both benches and of release 1.1's and 1.3's bench
patches (commit 7e04eb1, in main as bbfb9e1, with the build fix of 85bc1db
below), the sweep ``make sim-sweep`` (commits 0e26579 and
797c383), and the runs that show them. No file in ``rtl/``, ``model/``,
``flow/``, ``checks/`` or ``designs/`` changed.

The failing case
----------------

The bench made ``clk`` from ``#(period_ns / 2.0)`` on the 1 ps grid, so
``+period_ns=0.833`` ran at 834 ps. Twelve periods of 834 ps are 10,008 ps, so
``clk`` slid 8 ps a ``reg_clk`` period against ``reg_clk`` and passed every
phase; edges of both clocks met, for example at 83.7 ns. Release 1.3's tree,
built from commit 1666106, in the simulator at 0.834 ns with ``+seed=8``::

    test late_tile, seed 8, clk period 0.834 ns
    late_tile: STATUS read with one particle at offsets -6 to 50: bit 9 read 0 from 7 to 8
    late_tile: TILE0 write with one particle at offsets -6 to 53: LATE_TILE_WRITE set from 7 to 7
    ERROR at 32198.7 ns, cycle 38607: LATE_TILE_WRITE set at 1 offsets, but STATUS bit 9 reads 0 at 2: a particle in part of the path does not set it

Seeds 1 to 7 and 9 passed at 0.834 and all nine at 0.833, each with the runs at
7 to 8 where 1.0 ns gives 6 to 7. ``make sim-sweep`` on the same commit (the
new ``tools/sweep.mk`` copied in, ``SWEEP_CONFIGS=cdu_eco3
SWEEP_PERIODS="0.834 0.8" SWEEP_PHASES=default``) failed all 48 runs: 42 because
the old bench prints no period in ps and no phase, and 6 on their own::

    fail: BENCH FAIL: cdu_eco3/main/period_0.8/phase_default/test=late_tile.log
        ERROR at 33238.7 ns, cycle 41548: LATE_TILE_WRITE set at 1 offsets, but STATUS bit 9 reads 0 at 3: a particle in part of the path does not set it
    fail: BENCH FAIL: cdu_eco3/main/period_0.834/phase_default/test=regrst,seed=6.log
        ERROR at 16680.7 ns, cycle 20001: watchdog: no particle or beat for 20000 cycles (accepted 0 of 0, beat 0 of 0)
    sim-sweep: 0 passed, 48 failed

(``late_tile`` at 0.8 ns and ``regrst`` at 0.834 and 0.8 ns, each in the main
and the rules bench.)

Diagnosis
---------

* ``path_offset`` and ``late_offset`` (release 1.3), ``clear_with_drop``
  (release 1.1) and the flush offsets 0 to 7 of ``r5`` released a particle a
  fixed time from the falling edge of ``reg_clk`` at which ``reg_req`` rises:
  (offset - 0.5) periods after it, or in ``r5`` offset + 0.5 periods before
  it. Which ``clk`` edge takes the request into ``clk`` depends on
  where ``clk`` falls against ``reg_clk``, so at a drifting phase the same
  offset put the particle at different cycles of the crossing from point to
  point, skipping or repeating one. The late_tile run compares the run of
  offsets at which STATUS bit 9 reads 0 with the run at which the flag is set,
  taken at other phases, and failed. At 1.0 ns the phase never moved, so every
  sweep saw the crossing at one phase only.
* ``regrst`` makes register accesses alone. At 1.0 ns it ended at cycle 19,252
  of the 20,000 that the watchdog allows without a particle or beat; at a
  shorter period the same accesses take more cycles.
* Threads waited for ``reg_clk`` edges by event and drove ``reg_rst_n``,
  ``rst_n`` and the feed from wherever a delay left them, so where edges meet
  the order against the monitors and drivers of the other clock was left to
  the simulator. ``run_rst`` asserted ``rst_n`` on a falling edge of ``clk``
  for one of its seven delays even at 1.0 ns.
* Release 1.3's sweep compared its two runs through indexes of the first
  sweep applied to the offsets of the second.

The fix
-------

* Edge ``n`` of ``clk`` is at 300 ps + floor(``n`` x P / 2), with P the
  period in whole ps: ``clk`` rises every P exactly, and the average period is
  the one asked for (833.000 ps at 0.833, printed at the end of every run). The
  lane bench does the same from 1 ps.
* ``+reg_phase_ps=N`` puts the first rising edge of ``reg_clk`` at N ps
  (default 3700, the former phase). Every run prints its period in ps and its
  phase.
* Offsets of the sweeps count ``clk`` cycles from the ``clk`` edge that takes
  the request: the bench's own model of the crossing (the request is held at
  the next rising edge of ``reg_clk`` and passes two synchronizer flops; a
  flop clocked at the same instant sees the old value). A request is raised
  only once the previous acknowledge has come back through both synchronizers,
  which the model needs. Each swept particle must be accepted at the edge where
  it was placed. At 1.0 ns and the default phase every particle sits at the
  same edge as before.
* Threads find ``reg_clk``'s edges from the grid instead of waiting for them
  as events, and every drive or sample a thread makes is moved off the edges
  of both clocks, a picosecond at a time. A particle accepted at the instant
  ``reg_ack`` rises counts as neither before nor after it.
* A register access is progress for the watchdog.
* Release 1.3's sweep now requires the flag to be set at exactly the offsets at
  which STATUS bit 9 reads 0, not only at as many; release 1.1's preset run
  requires exactly one drop on the clearing edge, where it required at least
  one.
* ``eco/eco1_tb.patch`` and ``eco/eco3_tb.patch`` are regenerated, and ``make
  eco1-tree eco3-tree`` apply them with no fuzz.

Verilator 5.046 takes ``$realtime`` as whole ns inside
``longint'($realtime * 1000.0)``, so the bench passes it through a real
variable. The out-of-line timing task keeps Verilator's C++ of the top bench
at 12.4 MB (12.0 MB before); with the helpers inlined it was 47.6 MB.

The sweep
---------

``make sim-sweep`` (run at commit 7e04eb1 with ``tools/sweep.mk`` as committed,
61 minutes at 4 jobs, one log per run in ``build/sim/sweep``) ran every bench
of the four sign-off configurations at every period and phase. The phases are
the default and ``reg_clk``'s first rising edge at 300 + round(f x period) ps
for f = 0, 0.25, 0.5, 0.75 (at 0.833 ns: 300, 508, 716 and 925 ps). At 0 and
0.5 edges of both clocks meet from the first ``reg_clk`` edge on (at 1.0 ns at
every edge), and at 0.8 ns the default phase meets too.

================  ============  =======  ======  ==============
Bench             Runs a point  Periods  Phases  Passed
================  ============  =======  ======  ==============
cdu_lane main     7             5        n/a     35 of 35
cdu_lane rules    7             5        n/a     35 of 35
cdu main          10            5        5       250 of 250
cdu rules         10            5        5       250 of 250
cdu_eco1 main     11            5        5       275 of 275
cdu_eco1 rules    10            5        5       250 of 250
cdu_eco1 preset   1             5        5       25 of 25
cdu_eco3 main     12            5        5       300 of 300
cdu_eco3 rules    11            5        5       275 of 275
cdu_eco3 preset   1             5        5       25 of 25
All                                              1,720 of 1,720
================  ============  =======  ======  ==============

Across the matrix all 50 late_tile runs read bit 9 at 0 from offset 6 to 7
and set the flag from 6 to 7, all 50 preset saturate runs put the drop at
offset 6 on the clearing edge, every saturate run read 0 at the ten offsets
-4 to 5, and ``r5``'s flush offsets 0 to 7 gave the same splits (k = 7, 7, 7,
7, 8, 8, 8, 8) in all 75 runs; release 1.3's old bench at 0.834 ns gave 7, 7,
7, 8, 8, 8, 8, 8. The failing seed 8 and seeds 2 to 9 pass at 0.834 and 0.833
ns. In Verilator, a build of release 1.3's preset bench ran saturate,
late_tile, r5 and regrst at 1.0 ns with reg_clk at 300 ps and at 0.834, 0.833
and 0.8 ns (12 runs): all passed with the same offsets.

Faults
------

========================================================  ===========================
Run                                                       Result
========================================================  ===========================
``make sim-faults`` (tb/faults wrappers)                  27 of 27 fail as listed, at
                                                          1.0 ns and the default phase,
                                                          at 0.834 ns with reg_clk at
                                                          300 ps and at 0.8 ns at 700 ps
``signoff/cdu_eco1.toml --only faults``                   2 of 2 caught
(``build/signoff/eco1.faults``)
``signoff/cdu_eco3.toml``, faults with the bench checks   3 of 3 caught
(``build/signoff/cdu_eco3.bench``)
``checks/clock_gating_faults.py``                         GATING_RESULT
========================================================  ===========================

``eco3_old_id`` fails ``match``; ``eco3_flag_never_set`` and
``eco3_flag_not_cleared`` fail ``late_tile`` in its held-path part, before the
sweep. A probe that gives the flag a view of the path one cycle late, on a copy
of release 1.3's tree, fails the new sweep at 1.0, 0.834, 0.9 and 0.8 ns with
``LATE_TILE_WRITE set from offset 5 to 6, but STATUS bit 9 reads 0 from 6 to
7``. The old bench caught it at 1.0 and 0.834 ns through a deposit on the
wrong side of the run, and at 0.9 and 0.8 ns through the run lengths, which at
0.8 ns a correct design also fails.

Coverage and mutants
--------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/NAME.bench`` for ``cdu_lane``, ``cdu``, ``cdu_eco1`` (after
``make eco1-tree``) and ``cdu_eco3`` (after ``make eco3-tree``, with
``faults``), at commit 797c383, one after the other. Every check passed.
"Before" is the README's section "Targets and results" and the record
"Surviving mutants of both levels".

==========  =====================  =====================  ====================  ====================
Level       Coverage before        Coverage after         Mutants before        Mutants after
==========  =====================  =====================  ====================  ====================
cdu_lane    100 / 100%             250/250, 147/147       30 and 20             30 and 20
cdu         100 / 99.2%            466/466, 236/238       30 and 19             30 and 19
cdu_eco1    100 / 99.2%            466/466, 237/239       30 and 19             30 and 19
cdu_eco3    100 / 99.2%            471/471, 240/242       30 and 19             30 and 19
==========  =====================  =====================  ====================  ====================

The main benches alone, which bind at a release: lane 28 of 30 and 19 of 20,
every top 29 of 30 and 19 of 20, as before (release 1.3's "29 and 19").
Coverage by the main bench alone: lane 100/100%, ``cdu`` 100/99.2%,
``cdu_eco1`` 100/98.7%, ``cdu_eco3`` 100/98.8%. The two branches missed are
``cdu_foot.sv`` lines 80 and 81, as before; the survivor is mutant 93, which
has its proof in the record "Surviving mutants of both levels". The top's ``bench_cycles`` reads 12,393
against 12,392 recorded for ``cdu``, ``cdu_eco1`` and ``cdu_eco3``, one cycle
more; the other bench figures are unchanged. The runs of each bench took, in
Verilator's simulation, 0.1 s (lane), 4.4 s (``cdu``), 5.7 s (``cdu_eco1``)
and 5.7 s (``cdu_eco3``), within the sign-off's 40 s.

Build in the sign-off's Verilator
---------------------------------

The fix first kept the ``settle`` task out of line with a Verilator pragma.
The simulator's runs and a plain Verilator build took it, but the sign-off's
own build of the top bench stopped on it (``declaration of VlCoroutine
Vbench___024root::__VnoInFunc_cdu_tb__DOT__settle_TOP ... outside of class
is not definition``), which the first release run at bbfb9e1 showed as failed
bench, coverage, mutants and gatesim at ``cdu``. Commit 85bc1db drops the
pragma and nothing else; ``signoff run --only bench`` then passed on ``cdu``
(14 of 14), ``cdu_eco1`` (15 of 15) and ``cdu_eco3`` (16 of 16), and the
release run of that commit (run 28, run record "Releases 1.0 to 1.3 rebuilt
with the fixed benches") passed all six configurations with the release bars,
coverage and mutants included. The sweep above ran with the pragma in place;
the simulator ignores it, so its runs stand for the committed bench.

Not run and open
----------------

* The sweep is not in ``make ci`` or the sign-off, which runs the benches at
  the first clock's period and the default phase only. It takes an hour at
  four jobs.
* The sweep runs in the simulator; Verilator ran only the 12 runs above at
  other periods and phases, and the sign-off's own runs at 1.0 ns.
* ``--release`` was run on the benches only within run 28, the release run.
* The sweeps rest on the bench's model of the crossing, which follows the
  register port as built, not a timing that the interface specification
  gives. A change of the crossing's latency moves the offsets, and a slower
  acknowledge than the model allows would show as particles accepted away from
  where they were placed.
* Where edges meet, the simulation gives the old value to a flop at the same
  instant; silicon may take either. Both simulators agreed with the model, but
  no bench can show the design under the other outcome.
* ``r5``'s offsets from 8 on, ``regrst`` and ``resets`` still place their
  events by particle count or in ``reg_clk`` cycles, so the ``clk`` cycle they
  meet moves with the phase; their checks judge from the times seen and hold at
  any phase, as the sweep shows.
