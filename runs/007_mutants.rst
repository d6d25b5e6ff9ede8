Surviving mutants of both levels
================================

The mutants check of the final sign-offs passed at both levels but left seven
survivors, three in the lane and four at the top. Each now has a better test,
or a proof where no test at the ports can show it. The RTL is unchanged.

The rules that watch the clock gates are bound into the design's modules,
which the sign-off does not allow in the design's own bench. A first run with
them there failed its ``design`` check, which counted every ``bind`` as the
bench reaching inside the design (11 places at the lane and 16 at the top).
They therefore run in a second bench of the same top, an
``[[extra_bench]]`` in each sign-off configuration, which adds
``tb/cdu_clock_gating_rules.sv``, ``tb/cdu_lane_rules.sv`` and at the top
``tb/cdu_top_rules.sv`` to the bench and defines ``CDU_RULES``. The new tests
of the top (mutants 12 and 95) are in the design's own bench.

Both levels were re-run with
``signoff run signoff/cdu_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants/lane``
and the same for ``signoff/cdu.toml`` into ``build/mutants/top``, on commit
e721580 with these changes not yet committed. The draw is unchanged, so the
mutant numbers are those of the earlier runs. An extra bench counts for the
mutants check but not at a release, so the table gives both figures.

=======  =============  ===========  =====================  =====================
Level    Draw           Before       After, both benches    After, own bench only
=======  =============  ===========  =====================  =====================
lane     all modules    28 of 30     30 of 30               28 of 30
lane     control logic  19 of 20     20 of 20               19 of 20
top      all modules    28 of 30     30 of 30               29 of 30
top      control logic  18 of 20     19 of 20               19 of 20
=======  =============  ===========  =====================  =====================

"Before" is the final sign-off of each level (``build/signoff/cdu_lane`` and
``build/signoff/cdu``). The one survivor after is 93 at the top, which is
proved unobservable below. ``design``, ``bench``, ``coverage`` and ``mutants``
pass at both levels. Coverage is as before (lane 250 of 250 lines and 147 of
147 branches, top 466 of 466 lines and 236 of 238 branches, the same two
branches of ``cdu_foot.sv``), by the design's own bench alone too.

The same runs pass in the team's simulator (``make sim-lane sim-top
SIM_OUT=build/mutants/sim``, 7 of 7 and 10 of 10, with the rules), and the
fault runs of ``make sim-faults`` still pass with the new files (27 of 27).

Clock gates held open (7, 13, 104 in the lane, 21 at the top)
-------------------------------------------------------------

Mutant 7 holds the test enable of bank 2's gate at 1, 13 holds bank 1's
enable at 1, 104 holds the plane stage's gate open outside reset and 21 holds
the setup pipe's gate open in lane 7. Each gate only clocks registers whose
loads are qualified by an ungated valid bit, so the extra edges change no
output. Only the clock activity shows them.

The design specification now gives, per gated group, the condition under
which its clock runs (section "Gating conditions"), and
``tb/cdu_clock_gating_rules.sv`` checks it in two ways. A rule bound into each
owner module checks every gate's output against that condition, taken from the
owner's signals rather than the gate's enable pin, from the end of the first
reset on. A second rule on every ``ICGx1`` cell fails if the cell's output
pulses while the testbench declares the design idle, which it does for the
last 100 cycles of every lane run and for 64 cycles at the end of every top
run, after STATUS has read 0x2ff.

The sign-off simulates its mutants on one flattened netlist, with no module
hierarchy and no internal names, so only the cell rule takes part there. In
the extra bench it caught all four, for example::

    7,all,caught,cdu_lane_tb.test=empty_flush,rtl/cdu_clock_gate.sv:9: g_bank[0].u_bank.u_gate.test_enable ...
    %Error: cdu_clock_gating_rules.sv:51: Assertion failed in cdu_lane_tb.dut.g_bank[2].u_bank.u_gate.u_icg.u_idle_rule:
            clock gating: gated clock pulsed while the design is idle

The rules bound into the owner modules were checked on planted faults with
``checks/clock_gating_faults.py``. It plants twelve gates held open (enable
or test enable at 1, seven in the lane and five at the top), builds each
level's bench with the rules in Verilator and runs one test. All twelve stop
on their group's rule, and both levels pass with no fault::

    pass bank_test_enable: stopped: bank pipe 0 pulsed with its condition false, in cdu_lane_tb.dut.g_bank[0]...
    pass setup_pipe: stopped: setup (0 particle register, 1 pipe, 2 to 4 slots) 1 pulsed with its condition false, ...
    clock gating faults: 14 passed, 0 failed

Queue entry loaded without a push (12, top)
-------------------------------------------

The mutant loads entry 1 of lane 7's particle queue in every cycle with the
write pointer at 1. That entry is only at risk while it holds a word that
has not left, with the pointer back at 1, and the queue only stays full like
that behind a flush command that waits at its head for the pipes to empty.
The r5 run fills each lane's queue at four alignments, but the mutant
survived it, so in none of them did lane 7's command wait in entry 1 of a
full queue before its flush started.

The new run ``+test=backlog`` does so for every lane and entry. For each lane
and entry it sends twelve charge-free particles to keep the lane busy, with a
pad so that the command lands in that entry, writes FLUSH with nothing
presented until ``p_ready`` falls, and then queues four more words behind the
command. The workload then closes the run with one flush, whose sums must
still come out exactly. With the mutant, lane 7's command is overwritten by
the particle behind it and its flush never starts (sign-off's own build of
this bench, ``+signoff_mutant=12``)::

    ERROR at 38144.8 ns, cycle 38144: watchdog: no particle or beat for 20000 cycles
          (accepted 480 of 480, beat 11136 of 11520)

The sign-off's mutant run records it as caught by ``test=backlog`` of the
design's own bench. The cell rule in the extra bench catches it too, in the
runs that end with lane 7's write pointer at 1 (``idle``, for one).

Held write of the register port (95, top)
-----------------------------------------

The mutant sets ``held_write`` to 1 once a request has been held over one
edge of ``reg_clk``. Normally the ``clk`` side samples the payload within
three ``clk`` cycles of the request, long before that edge. During ``rst_n``
the ``clk`` side keeps sampling and only performs the access after the reset,
so a read raised during ``rst_n`` that waits over a ``reg_clk`` edge is
performed as a write. The interface specification allows that access
(section "Where requests meet": held, and performed once after ``rst_n``
ends).

The ``regrst`` run now ends with two such reads, of CONTROL and of TILE5,
each raised four cycles into ``rst_n`` with ``reg_wdata`` all ones and
``rst_n`` held for three more ``reg_clk`` edges. Each must read the value
after reset and leave the register as it was. With the mutant, the read of
CONTROL writes ENABLE::

    95,control,caught,"test=regrst,seed=6",rtl/cdu_register_port.sv:55: u_foot.u_register_port.held_write ...
    ERROR at 18608.8 ns, cycle 18609: p_ready high while CONTROL.ENABLE is 0

Bank read_valid without its reset (93, top)
-------------------------------------------

Without its reset, ``read_valid`` of lane 0's bank 6 follows ``op_valid``
through ``rst_n``. In every reset cycle but the first the lane presents a
clear of word 0, so the bank leaves reset with one extra clear of word 0 in
its pipe, which writes zero to word 0 ahead of the real clear.
In the first reset cycle the bank may also start a stale read, which only
refreshes its read register. Nothing reads word 0 during the clear, and the
read register is refreshed before any operation uses it, so no port shows
the mutant. No test can catch it, so it has a proof instead.

``checks/bank_read_reset.py`` builds a copy of the lane whose bank 6 runs the
real bank and the mutated bank side by side with the same inputs
(``checks/bank_read_reset.sv``). The lane is driven by the real bank, and the
model asserts that the copy agrees with it wherever the lane takes the bank's
outputs: ``idle`` whenever the lane is out of reset and either done clearing
or holding a word at the head of its queue, and each point's select and value
whenever the output register is clocked. If that holds in every cycle, a lane
built with the mutated bank behaves exactly as the real one.

The model starts from zeros, as the sign-off's own proofs do, with ``rst_n``
low for the first 16 cycles and for at least 16 whenever it falls (the
specification's minimum), at any time, and ``scan_en`` at 0. The setup's
outputs, the plane's products and the queue's data are free inputs, which
can only add behaviour. The plane's sequencing and routing, the bank pipes,
the clear, the queue's count and the flush engine are the RTL's. Each clock
gate is replaced by the enable of the registers behind it, and the register
file is the project's model. The proof is by induction over four cycles,
with invariants that say where the two copies may differ (valid bits for
three cycles after a reset, word 0 until the real clear writes it, and
registers that the lane does not take). SymbiYosys proves the invariants
together with the comparison::

    bank_read_reset: prove: 4 clock gates absorbed into the enables of 97 registers
    SBY [proof_prove] summary: successful proof by k-induction.
      prove: PASS

The first induction attempt failed on a case the invariants had left out, a
new reset starting in the first cycle after the last one ended, where the
copy's extra clear reaches its add stage inside the new reset. The
invariants were widened for it, and nothing in the comparison changed.

Without the invariants the same induction fails at once, so they carry the
proof. To show that the cases the proof is about do happen, the script runs
one bounded search for each, in the model without the invariants, and
reports the first cycle that reaches it. Cover statements in the solver did
not get past cycle 60 in 17 minutes, so each case is asserted never to
happen and the bounded run's failure gives the cycle. The search for word 0
apart did not get past cycle 135 in 16 minutes when left free, so it fixes
the reset request at cycle 135 and sends no flush, which only narrows the
search::

    reach0: the copy's valid bits apart from the real bank's reached in cycle 1
    reach1: a beat from bank 6 reached in cycle 137
    reach2: a reset after the first clear reached in cycle 126
    reach3: a nonzero sum in a beat after the first clear reached in cycle 137
    reach4: word 0 of the copy apart from the real bank's reached in cycle 155
    bank_read_reset: PASS change read_reset, tasks prove,reach

As a check on the model, dropping the copy's distance-one forwarding, which
the lane does show, fails the comparison of a beat (``bank_read_reset.sv``
line 106) at cycle 138 of a bounded run::

      bmc: FAIL, first failing assertion in cycle 138
    bank_read_reset: FAIL change no_forwarding, tasks bmc
    SBY [proof_bmc] summary: failed assertion ... checks/bank_read_reset.sv:106.23-106.111 step 138

The proof covers bank 6 of one lane. Every bank and lane is the same module,
so it stands for the mutant in ``u_lane0``.

Not covered
-----------

* Mutants 7, 13, 104 and 21 are caught only in the extra bench, which does
  not count at a release. There the lane stays at 28 of 30 and 19 of 20 and
  the top reaches 29 of 30 and 19 of 20, all above the bars. No test at the
  ports can show these four, since each only adds clock edges.
* The cell rule only looks at the idle window at the end of each run, not at
  every cycle, and the rules bound into the owner modules do not run on the
  sign-off's flattened mutant netlists.
* Gate-level simulation runs the design's own bench, so the rules are not
  checked on the synthesized or final netlists. Gate-level simulation was not
  run here.
* The output register's rule is bound into the flush engine and reaches the
  gate as ``u_output_gate`` upward, because the fault runs replace
  ``cdu_lane`` with a wrapper.
* The proof for mutant 93 cuts the setup and the plane's products, so it says nothing
  about them, and it takes the clock gates as ideal enables.
