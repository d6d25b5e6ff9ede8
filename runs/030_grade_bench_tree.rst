Bench tree of the 1.2 GHz grade
===============================

The grade's top now has a bench tree of its own, ``build/cdu_1200_tree``,
made by ``make grade-1200-tree``. It is release 1.3's patched tree with one
more patch, ``eco/grade_1200_tb.patch``, which adds 37 lines to
``tb/cdu_tb.sv`` and removes none. The patch adds two runs and a task to go
between their parts:

==================  ==========================================================
Run                 Calls, in turn
==================  ==========================================================
``current_port``    ``run_sustained``, ``run_ready_pattern``,
                    ``run_ready_edges``, ``run_first_cycle``
``clear_backlog``   ``run_clear``, ``run_backlog``
==================  ==========================================================

Between two tasks, ``between_runs`` makes the idle check that ends a run on
its own (``check_idle_clocks``), runs the bench's ``reset_both``, and puts
``c_ready`` and its mode back to their values at time zero. Each task still
begins with its own reset, as before. No task, check or bound of release
1.3's bench changed, and the lock check passed after the patch.

With ``clear_backlog`` in place of ``clear`` and ``backlog``, the main bench
of the grade's top has room for ``current_port`` and still holds twelve
runs, so the four current-port runs (review rows G10, R1 and G11, and the
first cycle after a reset) now count at a release. We merged clear and
backlog because clear is the shortest run and both load their own case after
``reset_both``, so neither needs anything that only time zero gives. The
rules bench keeps the four runs one by one, with the grade's gating rows.

The two port faults of the grade's configuration are now judged by the
sign-off's bench check. Their build makes the grade's tree in the copy and
then plants the wrapper of ``tb/faults/cdu_fault.sv`` in ``rtl/cdu.sv``, as
before. ``make signoff`` makes the tree with the released layouts, before any
sign-off, and CI makes both patched trees in a step of their own, so
``bench-1200`` no longer waits for release 1.3's whole bench.

What was run
------------

Run 35, every command pinned to four cores (``taskset -c 0-3``, ``-j 4``),
each with its own folder under ``build/signoff``:

* ``--only lock`` (``lock_check``), after the last change to the patch.
* ``--only design,bench`` (``tb_bench``) at commit 0c80206.
* ``--only faults`` (``tb_faults``) and ``--only coverage,mutants``
  (``tb_covmut``) at commit 1287826, whose tree and configuration are those
  of 0c80206.
* Each run's time, by starting the bench that the sign-off had built
  (``bench/obj/bench``, with the command line of its ``.cmd`` file) once
  more, alone on one core.
* ``make sim-port-1200``, and ``current_port`` and ``clear_backlog`` in the
  simulator with the same file list.

Results
-------

Lock, design and bench passed, every one of the twelve runs with BENCH
PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 127 s

=================================  ======  ========
Run                                Time    Cycles
=================================  ======  ========
workload                           0.23 s  12,712
sorted                             0.12 s  10,311
match, seed 2                      0.22 s  18,618
r5                                 0.69 s  61,451
rst, seed 4                        0.51 s  24,224
regrst, seed 6                     0.44 s  22,928
resets, seed 7, random start       1.90 s  155,149
idle, random start                 0.19 s  9,566
clear_backlog                      0.46 s  29,842
saturate                           0.27 s  21,511
late_tile                          0.48 s  41,139
current_port                       0.40 s  32,676
All twelve                         5.91 s
=================================  ======  ========

The sign-off's own figure for the runs together is 6.4 s
(``rtl_simulation_s``), against the limit of 40 s. An earlier timing of the
same runs gave 8.1 s for the twelve. Alone, clear took 0.04 s, backlog 0.39 s
and the four port runs 0.12 to 0.21 s each. The figures of the workload
and sorted runs are those of run 32.

Both port faults fail the bench check::

    port_beat_and_gap: caught by bench:run/test=current_port: BENCH FAIL: 12 errors, first shown above, after: ERROR at 918.7 ns, cycle 1103: lane 0: 1 cycles without a beat between its beats 0 and 1 with c_ready high
    port_last_beat_again: caught by bench:run/test=workload: BENCH FAIL: 12 errors, first shown above, after: ERROR at 7299.9 ns, cycle 8764: beat 3072 beyond the 3072 expected: 00003ffe00000000000000000000000000000000
    PASS  faults       2 of 2 items passed, 344 s

The first is caught by ``current_port`` alone. The second fails ten of the
twelve runs, ``current_port`` among them with ``beat shown with every
expected beat taken (384)``, the text that the fault's ``says`` asks for.

=====================================  ====================  ====================
Figure                                 Run 32                Run 35
=====================================  ====================  ====================
Lines                                  100% (482 of 482)     100% (482 of 482)
Branches                               99.2% (248 of 250)    99.2% (248 of 250)
Lines and branches, main bench alone   100% and 98.8%        100% and 98.8%
Mutants, all                           30 of 30              30 of 30
Mutants, control                       19 of 20              19 of 20
Mutants, main bench alone              29 and 19             29 and 19
=====================================  ====================  ====================

::

    PASS  coverage     3 of 3 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1309 s
            note: survivor 93 (control): rtl/cdu_lane_bank.sv:72: u_lane0.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lane0.g_bank[6].u_bank.read_valid

The bars are 26 of 30 and 14 of 20. The branches missed are
``cdu_foot.sv`` lines 80 and 81, and the survivor is mutant 93, as in run 32.
The mutant that the main bench misses is 21 (``issue`` stuck at 1 in the
enable of a lane's setup clock gate), which only the rules bench's clear run
catches. ``clear_backlog`` caught mutant 12, a FIFO push stuck at 1.

``make sim-port-1200`` passed its four runs, and ``current_port`` and
``clear_backlog`` passed in the simulator as well.

The patch's check for removed lines was seen to fail on a copy of the patch
that also removes the ``first_cycle`` case line, and it counts one removed
line in ``eco1_tb.patch`` and two in ``eco3_tb.patch``.

What failed or went unchecked
-----------------------------

* Nothing failed.
* Within a combined run, a task draws other random values than when it runs
  alone, although it starts from the same seed. In ``clear_backlog``, clear
  accepted its particles 90 to 185 cycles after ``rst_n`` ended, against 102
  to 186 alone. The sustained and ready-pattern lines of ``current_port`` are
  the same as those of the runs alone. We did not trace which draw moved.
* The gatesim check, which repeats every run on the synthesized and the final
  netlist, was not run, because this build folder has no layouts. The two new
  runs have not yet passed on a netlist.
* The faults check now takes 344 s instead of 17 s, because each fault
  builds and runs the main bench. Neither ``make ci`` nor ``make signoff``
  was run. Their new steps were read with ``make -n`` only.
* ``make sim-sweep`` was not run with the new runs.
* The grade's gating rows (G14) still stand in the rules bench only, which
  ``--release`` does not judge.
