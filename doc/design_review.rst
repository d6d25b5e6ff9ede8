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

The 1.2 GHz grade
-----------------

The grade's plan (design specification, section "The 1.2 GHz grade") was read
against the requirements and the released design's figures before its trial
layouts, and again after its first draft, each time by a reviewer with no part
in it. G1 to G3 come from the first reading, G4 to G9 from the draft, and
G10 to G19 from a reading of the changes that G4 to G9 brought (the current
port, the particle port's clock, the clock gates and the lane port budgets).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The benches made ``clk`` from half periods rounded to 1 ps, so
       ``+period_ns=0.833`` ran at 834 ps. Twelve such periods are 10,008 ps,
       so ``clk`` slid 8 ps against ``reg_clk`` every register period, edges of
       both clocks met (at 83.7 ns), and the late TILE write sweeps, which
       release a particle a fixed time after a ``reg_clk`` edge and compare
       run lengths taken at different phases, could fail a correct design. At
       1.0 GHz the phase never moved, so the register crossing was tested at
       one phase only.
     - serious
     - The benches make ``clk`` exact on average at any period, take a
       ``reg_clk`` phase setting that every run reports, never drive or sample
       at an edge of either clock, and count their sweeps' offsets in ``clk``
       cycles from the edge that takes the synchronized request.
     - the sweep of every run of both benches at several periods and phases
       (run record "Benches at any clk period and reg_clk phase"); every project
       fault of releases 1.0 to 1.3 still failing; the release run of the six
       released configurations
   * - G2
     - The slot fixes the top, so the lane can grow only within its site. At
       53% the 1.0 grade's lane had no counted area to spare, and sizing for
       800 ps took 23% more area elsewhere, which would put the lane near 57
       to 60%.
     - serious
     - The plan derives the largest lane in the slot (158.976 x 84.240 um,
       channels of 2.16 um) and its budget of 4,257 um2 at 53%, builds the
       lane from LVT and RVT with LVT flops, and closes by threshold swaps
       before sizing. The lane's outline goal is 13,393 um2.
     - trial lane at 833 ps: 4,247 of 4,257 um2, 52.8% at the floorplan
       (run record "Trial of the lane at 1.2 GHz, to detailed placement");
       own utilization check and floorplan check in CI
   * - G3
     - ``c_ready`` (input delay 450 ps) keeps 353 ps inside the top at 833 ps
       against 520 ps at 1.0 GHz; the first top layout's +133 ps becomes
       about -34 ps. A plain register breaks R1, and a skid stage would take
       the current path's only spare cycle.
     - minor
     - ``c_ready`` is its own class in the plan; G4 settles its fix.
     - release 1.3 at 833 ps: -27.1 ps on its data paths, -63.0 ps into the
       port register's gate (run record "Release 1.3 at 833 ps"); see G4
   * - G4
     - The draft closed ``c_ready`` only through 40 ps of useful skew: +90.9 ps
       placed less the 114 ps that the class lost to routing in release 1.0
       is -23 ps, and the delayed registers also launch the port register's
       gate enable and the credit paths. Its reserve, a skid entry, left
       ``c_ready`` on that gate's enable, the -63.0 ps class.
     - serious
     - ``c_ready`` is registered at the pin in one ungated flop that holds
       whether the beat on show was taken, and the port shows one of two
       registers (the beat on show, the next beat) through a mux selected by
       that flop. Every update uses flopped state only; a beat that reaches
       an empty port is shown at the next edge, so the path stays at 5
       cycles.
     - top bench runs with random ``c_ready`` over flushes of every lane, each
       beat checked once and in order, on the grade's RTL; the latency check
       on the grade's assembled netlist; the grade's routed timing
   * - G5
     - Keeping the particle port's registers at the mean arrival is what
       release 1.3 already did, and its ``p_data`` paths still carried 198 ps
       of hold buffers; with them back, +127.8 ps placed becomes -70.2 ps on
       271 endpoints.
     - serious
     - The head and skid registers take the clock early by the FF hold
       shortfall of the 0 ps earliest input, in place of hold buffers; the
       inputs' setup pays it and the tile stage, which starts at the head
       register, gains it.
     - the grade's tree stage report of the particle port's hold at FF and
       setup at SS after repair, with any hold buffer left on its paths; the
       grade's sign-off
   * - G6
     - The lane port budgets came from six of the pin groups, and the
       per-group uses did not reproduce the flat boundary's +55.8 ps: they add
       up to about 152 ps for ``cur_valid``.
     - serious
     - All ten groups with paths in ``func`` are tabulated. The flat worst
       path is ``cur_valid`` into the pair station's clock gate, whose early
       clock the per-group figures do not see; the plan's gate rule
       (every gate within 40 ps of its registers) brings it to about
       553 ps, and G19 sets the output budget at 600 ps.
     - flat timing and the port-budget check of every group in all eight
       positions on the grade's routed layouts, at SS and FF
   * - G7
     - The goal of -42 ps before the clock tree does not allow for the route:
       the lane's +17.8 ps placed less release 1.0's loss of 28 ps is about
       -10 ps, so the SLVT reserve will be spent, not kept.
     - minor
     - The plan expects the SLVT reserve to be spent on the lane's
       arithmetic (about 700 cells, 2.4%, against its own cap of 10%) and
       judges the gates' enables at their placed slack less 40 ps.
     - the grade's routed lane: slack by class and the SLVT check
   * - G8
     - The top's outline goal of 134,000 um2 would pass a 365 x 365 um die,
       so it does not hold the slot, and no check of pins and pin order
       against release 1.3 was named.
     - minor
     - The top's configuration freezes release 1.3's outline, ports, pins
       and pin order ([frozen] against its routed DEF), and the top's
       floorplan stops on any pin or outline that differs.
     - ``make top-1200-pins-selftest`` (a copy with two pins swapped is
       refused); the frozen check of the grade's sign-off
   * - G9
     - The draft's area figures were wrong (the 1.0 outline had no room to
       spare at 53%, and 23% more area gives 57% in the new outline), and it
       left out the spare cells, about 42 um2 in the lane, against 33 um2 of
       budget left.
     - minor
     - Figures corrected. The spares are placed after the floorplan has
       sized the core, as in release 1.2, and count in the placed figure
       (53.8%), as do hold buffers beyond the allowance; the abutted outline
       (179 um2 more) stays in reserve.
     - the grade lane's utilization report at the floorplan and placed, and
       the CI floorplan check
   * - G10
     - The draft's current port refilled its second register only from
       itself or from the FIFO when that register had been on show, so once
       empty it never refilled: with ``c_ready`` high the port alternated
       beat and gap, and 384 beats took 781 cycles.
     - serious
     - The port is given as a next-state table: the second register takes
       the next beat when ``taken`` is set or it is empty.
     - top bench: a sustained flush with ``c_ready`` high within 384 cycles
       after the first beat plus the credit loop; the ready pattern of R1 as
       a directed run
   * - G11
     - The first register kept a copy of each beat after it was taken, so
       after a flush's last beat the port showed it again once ``taken``
       fell.
     - serious
     - Both valid bits fall when no next beat exists; valid bits and
       ``taken`` are ungated and update at every edge.
     - top bench: ``c_ready`` high after a flush's last beat, and low on that
       beat and then high, with nothing after the 384th beat
   * - G12
     - The second register had no way from the merge register, so every beat
       after the first went through the FIFO and took 6 cycles, the bound,
       leaving no spare.
     - serious
     - The next beat is the FIFO's head, else the merge register's beat.
     - the latency check on the grade's assembled netlist for every beat of a
       sustained flush, not only the first
   * - G13
     - The new outputs pass a 161-load select net from one flop, the fan-out
       that defined the old ``c_ready`` class.
     - serious
     - ``taken`` is ten flops, each driving the selects of about 16 pins, and
       the output class is timed at placement before the RTL is frozen.
     - the grade's placed and routed timing of ``c_valid`` and ``c_data``
   * - G14
     - The gating rules kept the 1.0 port register's row, whose enable holds
       ``c_ready``, and had no rows for the two new registers.
     - minor
     - The plan gives both new gates' rows, with no ``c_ready`` in either.
     - the bench's gating rules on the grade's RTL
   * - G15
     - The draft advanced the particle port's registers by the whole of
       release 1.3's padding (198 ps at SS), which would break the 100 ps
       skew limit and cost the inputs as much setup as the buffers.
     - serious
     - Measured: the head register took the clock 30 ps after the input
       reference at FF and fell 16 ps short before padding, so the 198 ps
       are over-padding. The registers take the clock at the reference (at
       most 30 ps earlier, inside the skew window), and the tree stage
       reports each ``p_*`` path's padding and the reference it was repaired
       against.
     - the grade's tree stage report; the own clock-tree check of insertion
       and skew
   * - G16
     - Paths that start at the advanced registers lose hold and paths that
       end there lose setup, and the draft booked only the tile stage's gain.
     - minor
     - The 160 register-to-register paths from the head to stage 1 take the
       padding, with most of a cycle of setup to give; the stall class and the
       head's gate enables are reported after the tree.
     - the grade's tree stage report, hold at FF in both modes
   * - G17
     - The gate rule alone did not close the top's gates: -113.6 ps with the
       gate 110 ps early is -43.6 ps at 40 ps early, and splitting a gate
       multiplies its enable's loads.
     - serious
     - Each enable's placed slack less 40 ps and the route's loss must stay
       positive; a split gate gets its own copy of the enable logic; an enable
       still short is computed a cycle earlier from state that predicts it.
     - the grade's per-gate report after the tree: gate arrival against its
       registers' mean and enable slack at SS
   * - G18
     - In the lane each bank hangs on the net that feeds its pipe's gate, so
       the gate rule would pull the banks' early clock later and raise hold
       padding on their inputs.
     - minor
     - The rule is the top's. The lane keeps the 1.0 grade's tree, and its
       enables pass with LVT.
     - the lane's tree report of bank arrivals and its hold-buffer count
   * - G19
     - The output budget's window took ``cur_valid`` at 513 ps, leaving out
       the station gate's early clock, which the gate rule allows up to 40 ps;
       with it the window is 553 to 638 ps and 580 ps left 27 ps outside.
     - minor
     - The output budget is 600 ps: 47 ps outside and 38 ps inside.
     - flat timing and the port-budget check of every group in all eight
       positions on the grade's routed layouts
