Design review
=============

The architecture was checked against the requirements before design work
started, and again in a second reading of the plan. Each finding below comes
with a concrete failing case worked through the plan. The table
keeps the case, its severity, what the design does about it, and the test or
run that covers it. Covering runs are named as ``bench:run`` for a testbench
run, ``model`` for the reference model's checks and ``flow`` or ``signoff``
for a layout or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``c_ready`` registered like the other ``c_*`` signals. With ready at
       0,1,1,0,1,0,0,1,1,1 the receiver saw beats 0,0,2,3,3,4, so one beat
       was repeated and another lost.
     - serious
     - ``c_ready`` drives the port register's load and the output FIFO's read
       in the cycle it arrives.
     - ``cdu_tb:match`` (random ``c_ready`` over a flush of eight lanes, each
       beat checked once and in order)
   * - R2
     - Register inputs sampled straight into ``clk``. The 4 ns input budget
       then fell inside the 1 ns crossing bound, and with ``reg_rst_n`` alone
       asserted a request still wrote TILE3.
     - serious
     - Register inputs are captured in ``reg_clk`` registers that the
       synchronized ``reg_rst_n`` holds, and the crossing starts from them.
     - signoff constrained and sdc at the top; ``cdu_tb:regrst``
   * - R3
     - Lane reset carried on clock-gated stations. Idle stations kept their
       gates closed at power-up, so lane resets and gated registers stayed
       unknown, and lost credits stalled the top after four particles a lane.
     - serious
     - Reset, credits and ``lane_ready`` use ungated station flops, and every
       gate's enable includes its local reset.
     - four-state reset simulation of the top; ``cdu_tb:idle``
   * - R4
     - A particle from x = 65.9 to 66.1 crosses a tile face and was dropped
       although its stencil fits in the guard, losing 8 to 14% of the current.
     - serious
     - Particles are deposited in the frame of their tile with guard points;
       see R16 for the rule that replaced ownership by the old position.
     - ``cdu_lane_tb:faces``; ``model`` conservation check
   * - R5
     - A flush written while accepted particles sat in stages 0 to 2 could
       overtake them, moving their current into the next step.
     - serious
     - The flush enters at stage 0 and ``p_ready`` stays low until accepted
       particles are dispatched. The interface specification states which
       particles a flush contains.
     - ``cdu_tb:r5`` (FLUSH written at every offset of a burst)
   * - R6
     - A flush command right behind a particle read a word before that
       particle's read-modify-write of it, clearing it too early.
     - serious
     - The flush engine starts only with the plane and read-modify-write pipes
       empty.
     - ``cdu_lane_tb:flush_behind``
   * - R7
     - A tile-sorted feed gives about 1.1 points per cycle per lane against the
       minimum of 3, which an interleaved workload hides.
     - serious
     - The interface specification states the feed order that full rate
       needs; both rates are measured.
     - ``cdu_tb:workload`` and ``cdu_tb:sorted``, both figures in the README
   * - R8
     - RVT clock buffers give 627 ps of insertion against the 600 ps limit.
     - serious
     - LVT clock buffers at both levels, about 240 ps to the lane pin and
       210 ps inside.
     - own clock-tree check on the routed design with both levels'
       parasitics: 523 ps insertion and 84.2 ps skew at SS
   * - R9
     - Only three rates exist: 3, 4.5 and 9 points per cycle. P = 3 sits on
       the minimum and other values buy hardware without rate.
     - minor
     - ``POINTS_PER_CYCLE`` is 5 or 9.
     - first synthesis of both values, recorded in runs/
   * - R10
     - Deposits never return to a word within two cycles, so forwarding would
       go untested and its mutants survive.
     - minor
     - The flush order returns to a word one and two beats later.
     - ``model`` memory-map proof counts both distances; every lane flush;
       mutants
   * - R11
     - TILE registers reset to one value made every lane match in the first
       cycle after reset.
     - minor
     - Each TILE register has a valid bit that reset clears; the lowest
       matching lane wins.
     - ``cdu_tb:match`` (no match, two matches, access right after reset)
   * - R12
     - About 440 bottom-edge pins spread over 80 um, twice the spine's width.
     - minor
     - Pins stay within the spine's width on M5 and M7 at two-track spacing.
     - the top's floorplan stage, which stops when the ports do not fit
       within the spine's width; 438 pins span 38.9 um
   * - R13
     - Hold buffers on the SRAM inputs, about 10% of the cells, were left out
       of the size, raising utilization from 54% to 55.6%.
     - minor
     - ``wmask`` tied to ones; the padding is counted in the outline.
     - own utilization check and the lane sign-off's placement figure
       (55.3% routed)
   * - R14
     - At about 2.5 W/mm2 the top's 2% drop share has no margin with bumps
       50 um apart.
     - minor
     - Bumps 40 um apart on each rail and wide M8 and M9 straps.
     - signoff ir at both levels with the bump sources: lane 0.64% of its
       1%; top 3.77% of its 2% in the first run, open
   * - R15
     - Two lanes collide on the shared current bus if the next lane is granted
       while the previous lane's last beats are in flight.
     - minor
     - The next lane is granted once the previous lane's last beat has
       reached the merge register.
     - ``cdu_tb:match`` (flush of eight lanes with random ``c_ready``)
   * - R16
     - Ownership by the old position still loses particles that end more than
       half a cell outside their tile: from u = 5.9 to 6.6 the particle moves
       only 0.7 cell, yet ``u_new >= 6.5`` and it was dropped. At 0.9 cell a
       step, about 7% of particles were lost.
     - serious
     - A particle belongs to the tile of the midpoint of its old and new
       positions, so both ends of every step under one cell lie within
       -0.5 to 6.5 and are deposited. The pusher sorts by the same rule.
     - ``cdu_tb:match`` (5.9 to 6.6 and other face crossings); ``model``
       acceptance of every step under one cell
   * - R17
     - Current credits sent to a lane after its last beat were never used or
       returned. Counted as outstanding, they starved the next lane; forgotten,
       they let a lane start its next flush early and collide on the bus.
     - serious
     - The top sends each lane exactly 384 current credits per flush, each
       backed by a free FIFO entry, so every lane ends its flush holding none
       and none are in flight.
     - ``cdu_tb:match`` (three flushes in a row with random ``c_ready``,
       every beat checked) and ``cdu_tb:workload`` (a second flush of all
       eight lanes right after the first); a lane left holding credits would
       stream before its grant and corrupt the other lane's beats
