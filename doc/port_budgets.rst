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
