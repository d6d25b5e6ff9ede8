Mestre-CDU lane port budgets
============================

The lane ``cdu_lane`` is laid out and signed off once and placed eight times,
so its constraints cannot know where it stands. Each port is therefore timed
against a budget, the part of the clock cycle that the top may use outside the
lane. Every input of the lane is captured by a register next to its pin and
every output leaves a register next to its pin (Mestre-CDU interface
specification, section "Lane ports"), so each port path crosses the lane's
edge once, between a register in the spine and a register in the lane. The
budgets count from the mean clock arrival at the lane's registers, in both
the lane's own timing and the flat timing below.

Figures from the layouts of the closing run (run 10, commit 4919c5e).

Budgets
-------

The lane's constraints set these budgets, and the figures below are read from
them for each mode.

.. include:: generated/port_budgets_values.rst

In ``func`` at SS the cycle of 1,000 ps splits as follows.

==========================  ======  ==================================================
Part of the cycle           ps      Spent on
==========================  ======  ==================================================
input, outside the lane     600     station register, inverter, spine wire to both
                                    lanes of the pair
input, inside the lane      400     port buffer, wire to the port register, setup,
                                    30 ps of uncertainty
output, inside the lane     370     clock to output, inverter, port buffer, after
                                    30 ps of uncertainty
output, outside the lane    600     spine wire, the pair station's merge gate, setup
==========================  ======  ==================================================

The outside gets the larger share because the lane's side of every port path
is short. Its port registers stand 1 to 24 um from the pins, while a pair
station drives both lanes of its pair, one on each side of the 40 um spine,
and merges their beats in a gate before its register. The station's registers
also need not take the clock exactly at the lanes' mean. The earliest arrival
and departure are 0 ps, so the lane holds for any outside path that changes
no earlier than the mean clock arrival. In ``shift`` the outside gets 40% of
the 10 ns period, in and out, as the top's own test ports do.

Flat check
----------

``make port-budgets`` times the top and all eight lanes together, with the
top's and the lane's netlists and parasitics extracted from each routed
database, the lane's once for each instance, under the top's constraints. It
runs one session for each corner and mode, SS and FF in ``func`` and in
``shift``, and never loads two corners at once. For each lane it takes the
mean clock arrival over the lane's 4,312 flops, leaving out the banks and the
clock gates as the lane's constraints do: the late mean for input setup and
output hold, the early mean for input hold and output setup.

For each group of pins the tables give what its worst pin uses of the
budget:

* For an input, its arrival at the pin after the lane's mean, latest at SS
  and earliest at FF.
* For an output, the output delay that the flat required time at the pin
  stands for. At SS that is the period plus the early mean, less the setup
  uncertainty and the required time. At FF it is the late mean plus the hold
  uncertainty, less the required time for hold.

The margin is the budget less the time used for the latest, and the time used
less the budget for the earliest, so a negative margin is a group over its
budget.
Setup is judged at SS and hold at FF. The lane's own timing adds to an input's
budget the delay of the ``BUFx4`` that drives the pin, so taking the bare pin
arrival is slightly on the safe side. The far end names the register or port
at the other end of the worst path.

.. include:: generated/port_budgets_summary.rst

What sets the figures
---------------------

The table gives each group's range over the eight positions in ``func``, and
the tables by position at the end hold every figure.

.. include:: generated/port_budgets_groups.rst

The particle word and its valid bit come from the pair station's registers,
which drive both lanes of the pair through an inverter and the wire across the
spine. They use well under their 600 ps. Pair 3's lanes have the longest way,
since pair 3's particle registers stand above its lanes' particle pins
(Mestre-CDU bus plan, section "Stations"). The current credit comes from a
single flop beside the pins. The lane reset comes from the pair station's
reset register, which also drives the synchronous reset of the station's own
registers, so its buffer tree makes it later than the data.

Of the outputs, the current beat passes the pair station's merge gate before
the station's register. The current valid bit gates all 138 merge gates of its
station, so it drives a buffer tree and uses more than any other output but
``scan_out``. The particle credit and ``lane_ready`` each go to a single flop.

The earliest figures show how far the outside stays above the lane's 0 ps. They
follow from how the station registers take the clock against the lane's mean.
Where a station launches early or captures late, the top's hold repair added
buffers until each path met its 10 ps margin, so those margins come out at a
few tens of picoseconds and no more.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
path through them is timed. ``test_mode`` is not read inside the lane.

Test ports
----------

Each of the top's 16 ``clk`` chains starts at the top flop of its share that
stands nearest the lane, which drives the lane's first ``scan_in``, and the
lane's last ``scan_out`` goes straight to the next top flop (Mestre-CDU design
specification, section "Scan"). Both test pins then cross the spine once
between registers, as the bus pins do. In an earlier stitch the top's own
``scan_in`` pins drove the lanes through the spine, after the 40% that the top
gives its test pins, and the lanes' ``scan_out`` went to a lockup latch that
took the data half a period after the launch. Both then used more than their
budget in ``shift`` at every position, and ``scan_in`` at the upper pairs in
``func`` too. The other two ``scan_in`` pins of a lane are driven by the
lane's own ``scan_out`` through a short loop in the top.

Tables by position
------------------

.. include:: generated/port_budgets_positions.rst

The 1.2 GHz grade
-----------------

The grade's lane is signed off at 833 ps with its own constraints
(``flow/sdc/cdu_lane_1200.sdc``), and its budgets are new. They were set from
release 1.3's boundary timed flat at 833 ps (Mestre-CDU design
specification, section "Lane port budgets"). An input budget must cover the
largest outside use, 273 ps (``rst_n``), and leave the largest inside use,
251 ps (``scan_in``), within the period, so it lies between 273 and 582 ps,
and the inputs take the middle, 430 ps. For the outputs ``cur_valid`` sets
the lower end. It used 513 ps outside, and the pair station's gate that it
enables may take the clock up to 40 ps before its registers, which gives
553 ps. The largest inside use, 195 ps (``cur_data``), sets the upper end at
638 ps, and the outputs take 600 ps. ``shift`` keeps 40% of its 10 ns period
in both directions, and the earliest arrival and departure stay 0 ps.

.. include:: generated/grade_1200/port_budgets_values.rst

In ``func`` at SS the cycle of 833 ps then splits as follows.

==========================  ======  ==================================================
Part of the cycle           ps      Spent on
==========================  ======  ==================================================
input, outside the lane     430     station register, inverter, spine wire to both
                                    lanes of the pair
input, inside the lane      403     port buffer, wire to the port register, setup,
                                    30 ps of uncertainty
output, inside the lane     233     clock to output, port buffer, after 30 ps of
                                    uncertainty
output, outside the lane    600     spine wire, the pair station's merge gate or
                                    clock gate, setup
==========================  ======  ==================================================

Flat check of the grade
~~~~~~~~~~~~~~~~~~~~~~~

``make port-budgets-1200`` runs the flat check above on the grade's routed
lane and top, in all eight positions, at SS and FF in both modes, with the
grade's constraints and the sign-off's netlists and parasitics of both
levels, as the grade's own checks do. It fails unless the lane's constraints
give 833 ps, 430 ps in and 600 ps out in ``func``. The tables below were
measured on the layouts of run 36, which are the lane of run 30
(``9_final.def`` cfbe112eb91a) and the top after its useful-skew ECO at
commit 2422220 (``10_final.def`` bbdc16942754).

.. include:: generated/grade_1200/port_budgets_summary.rst

Every group keeps its budget in every position and both modes. The least
late margin in ``func`` is +96.5 ps, on ``cur_valid`` of ``u_lane1``, and the
least early margin +20.7 ps, on ``scan_in`` of the same lane. In ``shift``
every late margin is at least +3,496.5 ps.

.. include:: generated/grade_1200/port_budgets_groups.rst

``cur_valid`` uses the most, 504 ps at ``u_lane1``, since it enables the
clock gate of the pair station's current registers. That is 49 ps below the
553 ps that the budget allowed for, which took the whole 40 ps of the gate
rule. ``part_data`` comes next at 283 ps, at ``u_lane0``, whose pair
station's particle registers stand low in the spine, beside the foot's
dispatch register. At FF every group's earliest use stays 21 to 57 ps above
the budget of 0 ps.

Tables by position, 1.2 GHz grade
---------------------------------

.. include:: generated/grade_1200/port_budgets_positions.rst
