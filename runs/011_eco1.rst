Release 1.1: functional ECO on the routed top
=============================================

Release 1.1 makes DROPPED stop at 0xFFFFFFFF and ID read 0x43445502. The
change was made as an ECO on release 1.0's routed top (``build/cdu/8_drt.odb``,
rebuilt from commit 4310e39 with ``THREADS=8``; its routed DEF and SPEF have the
same hashes as the release run's). Release 1.0's RTL, constraints and layout
scripts did not change. The RTL, bench and model changes are the patches in
``eco/``, and the stages are ``flow/eco1``, run by ``make eco1-gds``.

The patch's cone
----------------

The patched top was synthesized with release 1.0's script and settings, and
one added bound (below). ``flow/eco1/patch_cones.py`` then compared the
next-state function of every register with the routed netlist's. All 4,892
registers keep their names. Random simulation found no change outside the
listed registers, and the solver showed that 34 of them changed:
``u_foot.u_registers.dropped[31:0]`` and
``u_foot.u_register_port.read_data[1:0]``, whose read multiplexer carries the
two changed bits of ID.

The fan-in cone of each changed register was copied from the new netlist. A
net of the cone that the solver proved equal to a routed net, or to its
complement, was taken from the routed top instead, so the drop decision and
the tile comparators were not copied again::

    changed registers     34
    cells copied          137
    inverters added       37
    nets reused           118 (proved equal to a routed net)
    proofs                267 solver calls, 118 of 203 candidates equal, 13 undecided in 10 s

A candidate that the solver did not settle within 10 s counts as different,
so its gate is copied. This can only make the patch larger. The patch stage
then reconnected the 34 registers' data inputs, kept the hold buffers in front
of them, and removed the 104 cells of the old count and ID logic that were
left with no loads. That is 174 cells added and 104 removed.

Placement
---------

Fill was taken out, each new cell started at the mean of the pins that it
joins, and every other cell was locked while the legalizer placed the new
ones. They went to the foot of the spine, between x = 177.0 and 198.8 um and
y = 12.4 and 74.0 um, next to the registers and comparators that they connect
to. The largest move from a start point was 12.8 um, because the foot's rows
are full. No release 1.0 cell moved. Fill came back in the same places
everywhere except under the new cells.

Timing
------

Only the new cells were open to repair. Every other cell and net was marked
untouchable, so repair could size and swap the threshold voltage of new cells
and add buffers on new nets, but nothing else.

============================================================  ==============
Attempt (flow's timer, SS, ``func``, after routing)           Worst setup
============================================================  ==============
1.0's synthesis constraints, no repair                        -254.7 ps
same, new cells repaired at placement                         -75.6 ps
count registers bound to 700 ps in synthesis, no repair       -66.3 ps
same, repaired with 150 ps setup margin                       -4.7 ps
same, repaired with 220 ps setup margin                       +13.8 ps
============================================================  ==============

In the first attempt the new count logic was a ripple of twelve gates behind
the drop decision. The drop decision arrives late (it comes from the tile
comparators), and the count registers take the clock about 60 ps before the
tile stage. Synthesis had seen neither, so ``flow/eco1/synth.sdc`` bounds the
paths into the count registers to 700 ps for synthesis only. The routed paths
were still about 120 ps slower than the placement estimate, because the new
cells sit in full rows and reach far pins. Repair at placement therefore uses
a 220 ps margin. It changed the threshold voltage of 119 new cells and the
size of 5, and added no buffer.

``make eco1-paths`` times release 1.0's routed top and the ECO'd top with the
flow's timer, each with its own extracted parasitics. It times the whole top
and the paths into the 34 changed registers::

    release  SS  func   setup  whole    47.9 ps  touched   62.0 ps
    release  FF  func   hold   whole     9.6 ps  touched   22.6 ps
    eco      SS  func   setup  whole    13.8 ps  touched   13.8 ps
    eco      SS  shift  setup  whole   691.8 ps  touched 5271.7 ps
    eco      FF  func   hold   whole     9.6 ps  touched   22.6 ps
    eco      FF  shift  hold   whole     9.6 ps  touched   22.6 ps

The sign-off times the ECO'd top at +51.4 ps setup (SS, ``func``) and +10.0 ps
hold (FF), against +67.2 and +10.0 ps for release 1.0. The sign-off's worst
setup path, ``u_foot.u_tile_stage.tile[13]`` to ``u_foot.u_dispatch.credit[5][2]``,
is not a new path. It lost slack because nets reused by the patch now drive
the new cells too. The own flat check reads +13.8 ps register to register on
the ECO'd layout, which is the new count path.

Routing
-------

The 372 nets whose pins changed lost their wires and were routed again by
incremental global routing and the detailed router. The router cleared all
2,467 violations of its first pass in four iterations. The sign-off counts
1,476 nets rerouted, because the router also moves neighbouring wires.

Sign-off of the ECO'd top
-------------------------

Run 13 is ``signoff run signoff/cdu_eco1.toml --record`` on the layout of
commit c913b23. It passed (31 checks, with antenna and rebuilt not applicable,
and record written). The frozen check against release 1.0's routed top::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 104 changes
    ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0
    cells_added=174 cells_removed=104 cells_resized=0 cells_moved=0 nets_rerouted=1476

``equiv`` proved the ECO'd netlist equal to the resynthesized one. The bench
passed its eleven runs. Coverage was 100% of lines and 99.2% of branches.
Mutants scored 30 of 30 and 19 of 20, the survivor being mutant 93, which has
its proof in the mutants record. Both faults of the ECO were caught. The
wrapping count failed the preset run, and the old ID failed
``test=match,seed=2``. The own checks passed on the ECO'd layout (scan shift
through all 17 chains, four-state reset, both latency bounds 5/5, flat
timing, insertion 522.3 ps and skew 81.0 ps).

Which runs preset the count
---------------------------

Only ``make eco1-sim-preset`` (the simulator) and the second extra bench of
``signoff/cdu_eco1.toml`` preset DROPPED. They force the count of the RTL to
0xFFFFFFFB and check the stop at 0xFFFFFFFF, drops holding it, a clear at
0xFFFFFFFF and a drop on the clearing edge. The main bench's
``test=saturate`` run does not preset the count. It checks counting from 0, a
clear and a drop on each edge around a write, on the RTL and on the netlists.
The mutants check simulates a flattened copy where the preset has nothing to
bind to, so a wrapping count is caught by the fault ``eco1_dropped_wraps``
and not by the mutant draw, which put no mutant in the new DROPPED logic.

Hand-off and what was not done
------------------------------

``make handoff`` built the ECO'd top's views beside release 1.0's, and each
of its mode SDCs read back cleanly in a fresh session::

    handoff_sdc: PASS cdu_eco1_func.sdc, 2 clocks, 227 inputs, 212 outputs, worst setup 22.7 ps, worst hold 33.5 ps
    handoff_sdc: PASS cdu_eco1_shift.sdc, 2 clocks, 227 inputs, 212 outputs, worst setup 691.8 ps, worst hold 33.5 ps

Its Liberty views were not compared with flat timing, as release 1.0's are.
The SLVT check, run by hand on the ECO'd top (``make check-slvt`` on the
ECO's view folder), reads 5.7% of the top's cells against 5.4% before::

    slvt_share: PASS SLVT 0.0 % of the lane's cells, 5.7 % of the top's, 0.4 % of the assembled 239872 (limit 25 %)

The utilization and channel checks were not run on the ECO'd top, whose
outline, lanes and cell places the frozen check holds.
