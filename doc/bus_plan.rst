Mestre-CDU bus plan
===================

Two buses run in the spine of the top ``cdu``, between the foot and the eight
lanes. The particle bus carries a 95-bit word and one valid bit for each lane
up from the dispatch register at the foot, through the mid station and the
pair station of the lane's pair, into the lane's input register. The current
bus carries a 138-bit beat and its valid bit down from a lane's output
register, through the same two stations, into the merge register at the foot.
Every stretch runs from one register to the next, and every lane passes the
same stations, so all eight lanes see the same latency. Particle credits,
current credits, ``lane_ready`` and the lane resets travel beside the buses on
station flops that are never clock-gated.

Figures from the layouts of the closing run (run 10, commit 4919c5e).

Every table below is written by ``make bus-plan`` from the routed top and the
routed lane, and a rerun on other layouts writes them again. The comment at
the head of each table names the databases it was measured on.

Stations
--------

A particle stage counts the clock edges after the particle was accepted at the
port, and a current stage the edges after the bank read (Mestre-CDU design
specification, sections "Particle path" and "Current path"). A station's place
is the box around its registers in the routed top. The lanes' port registers
are taken from the routed lane and moved into each lane's place and
orientation.

.. include:: generated/bus_stations.rst

The mid station stands in the middle of the spine. Pair 0 is nearest the ports
but no nearer the mid station than pair 3, so a word for lane 0 climbs about
140 um to the mid station and comes back down. This is what equal latency
costs, and it makes pairs 0 and 3 the far pairs of every stretch below. Pairs
1 and 2 stand next to the mid station.

A lane has its particle pins in its lower half and its current pins in its
upper half (design specification, section "Lane pins"). In the layouts
measured here pairs 0 to 2 have their station registers beside the matching
pins. At pair 3 the particle registers stand above the current registers,
beside the lanes' current pins, so the particle word runs down again to the
particle pins. This shows as pair 3's longer path from the pair station to the
lanes. The cause in the placement guidance has not been traced.

Wires and layers
----------------

Each bit is traced through the routed top from its launching register, through
buffers and logic, to the register or lane pin that captures it. The wire of
every net passed is summed by layer, each net once for its stretch. A net that
serves more than one pair is listed as shared by pairs: the trunk that leaves
the mid station for all four pair stations, and the gates that merge the
pairs' beats on their way to the mid station. Cells are counted by the names
that the repair steps give them. Repair buffers are those of setup, slew and
load, and wire length repair, and hold buffers are counted apart. The first
net after a register also carries the scan connection to the next flop, and
its wire is included.

.. include:: generated/bus_wires.rst

Along the spine the buses run on the three vertical layers, M5 first, then M3
and M7, with a few percent on M2, M4 and M6. The short hops between a pair
station and its lanes' pins run mostly on M4, the lanes' pin layer, and on M6.
The top routes signals on M2 to M7 only.

Repeaters
---------

A buffer that drives a wire of length L into the next buffer takes about

.. code-block:: text

    t(L) = t0 + Rd (Cin + c L) + 0.69 r L Cin + 0.38 r c L^2

where t0, Rd and Cin are the buffer's intrinsic delay, drive (the slope of its
delay against load) and input capacitance, and r and c are the wire's
resistance and capacitance per um. The delay per length t(L) / L is least at

.. code-block:: text

    L* = sqrt((t0 + Rd Cin) / (0.38 r c))

The wire values are the platform's, which the layout flow reads for its
estimates, and the buffer's come from its Liberty at SS. The buffer is the
cell that repair placed most often on the far pairs' stretches. The last row
weighs the layers by their share of the far pairs' wire.

.. include:: generated/bus_spacing.rst

The sentence under the table gives the optimum for the far pairs' mix of
layers. The mid station stands less than 200 um from the farthest pair
station, about one optimum spacing, so one repeater a bit would serve the
longest stretch, and that stretch has hundreds of picoseconds to spare even
without one (see "Timing").

Repair placed the following buffers between the mid station and the pair
stations. A path's repair buffers include those on the shared trunk, and the
mean spacing is the mean path divided by the stages that the buffers make.
Path lengths are measured from cell to cell in x and y, so they are a lower
bound of the routed length.

.. include:: generated/bus_repeaters.rst

Pairs 1 and 2 get almost no buffer of their own, and the far pairs take
nearly all of them, spaced more closely than the delay optimum (sentences
under the table). Most were placed by setup repair, and the routed top keeps
them although every one of these stretches has hundreds of picoseconds of
setup slack. The rest come from slew and load repair and from the cut of long
nets at 100 um. They cost area, not timing.

No lane carries a feedthrough
-----------------------------

.. include:: generated/bus_feedthrough.rst

Three things keep every bus out of the lanes. The lane's abstract obstructs M1
to M6 over its whole outline, and the top routes signals on M2 to M7, so a top
net could cross a lane only on M7. The spine is wide enough for both buses,
and the router kept their wire inside it. The only top wire inside a lane's
outline is the M4 that reaches into the lanes' pin shapes, a few tens of
nanometres a pin. Finally, no lane has a path from pin to pin without a
register, so a signal meant for another lane could not pass through one
without ports that the interface does not have.

Timing
------

The stretches are timed flat: the top's and the lane's netlists, each with
parasitics extracted from its routed database, the lane's once for each of the
eight instances, under the top's constraints in ``func``. Each session loads
one corner. Setup is taken at SS and hold at FF. A path is the delay from the
launching register's clock pin to the capturing register's D pin. The capture
clock column is the capturing flop's late clock arrival less the launching
flop's early arrival, the part of a hold check that the data path has to
cover.

.. include:: generated/bus_timing.rst

Setup leaves hundreds of picoseconds on every stretch, since each one is a
single hop of the spine between registers. Hold is the closer check. Where a
capturing register takes the clock well after the launching one (capture
clock column), the data path has to cover the difference, and the top's hold
repair adds buffers until it does with its margin of 10 ps. How far apart the
registers are clocked follows from how the clock tree pads the stations
against the lanes, so the stretch with the least hold slack, named under the
table, moves when the tree does.

Valid bits, credits, ``lane_ready`` and the lane resets
-------------------------------------------------------

These signals pass the same stations on flops that are never gated. The
figures of each stretch are its total wire and buffers and its worst slack
over the four pairs.

.. include:: generated/bus_signals.rst

The current valid bit has more wire than a credit because each pair station
uses it to gate all 138 merge gates of its lane. A pair station's reset
register drives the synchronous reset of the station's own registers as well
as its two lanes' ``rst_n`` pins, through a small buffer tree.

Latency
-------

Both latency bounds are counted by the project's latency check on the
assembled netlists of the routed levels (``make check-latency``). The bus-plan
target runs that check and takes its result line, and it fails if the check
read other databases than the rest of the report.

.. include:: generated/bus_latency.rst

Each bus has five register stages, so every lane takes five cycles on the
particle path against the bound of seven and five on the current path against
six.

The 1.2 GHz grade
-----------------

The grade keeps the spine, the stations and both buses of release 1.3, in
the same slot, but its lanes are 84.24 um tall and stand at a pair pitch of
86.40 um (Mestre-CDU design specification, section "Lane outline in the
slot"). The port at the foot is the grade's own, with two beat registers and
``taken`` in place of the single port register (Mestre-CDU interface
specification, section "The 1.2 GHz grade (release 2.0)"). The tables of this section are
written by ``make bus-plan-1200``, which runs the released report with the
grade's constraints (``flow/sdc/cdu_1200.sdc``, 833 ps) and times the flat
design with the sign-off's netlists and parasitics of both levels, as the
grade's own checks do. They were measured on the layouts of run 36, which
are the lane of run 30 (``9_final.def`` cfbe112eb91a) and the top after its
useful-skew ECO at commit 2422220 (``10_final.def`` bbdc16942754).

Stations
~~~~~~~~

.. include:: generated/grade_1200/bus_stations.rst

The mid station again stands in the middle of the spine, and every lane sees
the same five stages on each bus. The port row holds 296 registers: ``first``
and ``second`` with their valid bits and the ten copies of ``taken``. At
pairs 0 to 2 both station groups stand beside their lanes' pins. At pair 3
the particle registers stand beside the lanes' particle pins, but the
current registers stand 12 to 50 um below the lanes' output registers, so
the current beat of lanes 6 and 7 runs down the spine before it is
captured. Pair 3's stretch from the lanes' pins therefore has nearly twice
the wire of the other pairs (table below).

Wires and layers
~~~~~~~~~~~~~~~~

.. include:: generated/grade_1200/bus_wires.rst

The buses keep to the spine's vertical layers as in release 1.3, M5 first,
then M7 and M3, and the hops between a pair station and its lanes run mostly
on M4 and M6.

Repeaters
~~~~~~~~~

.. include:: generated/grade_1200/bus_spacing.rst

.. include:: generated/grade_1200/bus_repeaters.rst

As in release 1.3, the far pairs take the buffers between the mid station
and the pair stations. On the particle bus they take every buffer outside
the shared trunk, and on the current bus 280 of 300, at about a third of the
optimum spacing. Every stretch keeps more than 199 ps of setup slack with
them.

Lanes and feedthroughs
~~~~~~~~~~~~~~~~~~~~~~

.. include:: generated/grade_1200/bus_feedthrough.rst

No lane carries a feedthrough. No lane pin reaches another without a
register, and the M4 inside the lanes' outlines is the reach into their pin
shapes, as in release 1.3. Unlike release 1.3, the router put three nets of
the foot on M7 over the lanes, each along the whole 84.24 um height of one
lane and 2.2 to 4.6 um inside the lane's edge on the spine. Reading the top's
DEF shows them to be the net into ``merge_data[6]`` (mid station to merge
register, over ``u_lane2``) and the nets into the output buffers of
``c_data[105]`` and ``c_data[75]`` (over ``u_lane1``). The lane's abstract
leaves M7 free, so these wires pass over the lanes, not through them. Their
coupling to the lanes' M6 was not analysed.

Timing
~~~~~~

.. include:: generated/grade_1200/bus_timing.rst

.. include:: generated/grade_1200/bus_signals.rst

At 833 ps every stretch still has at least 199.6 ps of setup at SS, and the
data stretches at least 261.0 ps. The thinnest setup is the current valid
bits from the lanes' pins into the pair stations' gates, since each is the
enable of a clock gate (Mestre-CDU lane port budgets). Hold keeps at least
32.3 ps at FF.

Latency
~~~~~~~

.. include:: generated/grade_1200/bus_latency.rst

Each bus keeps its five register stages, so every lane takes 5 cycles on the
particle path (bound 7) and 5 on the current path (bound 6). The grade's
latency check also measures a stream of 32 particles, one offered every
cycle, and a flush of all eight lanes with ``c_ready`` at 1. In the run that
wrote these tables every particle of the stream took at most 5 cycles and
all 3,072 beats of the flush took at most 5 cycles from their bank read.

What was not measured
---------------------

* The stretches were timed in ``func`` only, and not at TT. The lanes'
  boundary in ``shift`` is covered by the lane port budgets (Mestre-CDU lane
  port budgets).
* The grade's tables time the sign-off's parasitics, and the released
  tables the project's own extraction, so the two are not compared figure
  for figure.
* Crosstalk and noise were not analysed.
* Wire that a net shares between a bus bit and its scan connection is counted
  with the bus.
* ``make reports-selftest`` shows both reports failing on heavy top wires
  and on missing or changed records, and the check that no lane pin reaches
  another without a register failing on a copy of the lane whose
  ``lane_ready`` pin was moved onto the ``part_valid`` net.
* ``make reports-selftest-1200`` runs the same seven bad inputs with the
  grade's settings on the grade's layouts, and both reports failed on each.
