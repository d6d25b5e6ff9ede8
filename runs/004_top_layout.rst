Top layout to the assembled GDS
===============================

The top was taken from its synthesized netlist, with the lane's abstract and
timing views, to an assembled GDS holding all eight lanes
(``make top-gds``, 4 threads, about a minute for every stage together).
Setup is at SS and hold over SS and FF, in ``func``, with 5% derates and the
specification's uncertainty.

============  ===========  ==========  ==========  ======================
Stage         Utilization  Setup WNS   Hold WNS    Note
============  ===========  ==========  ==========  ======================
4_gpl         17.8%        +130 ps     ideal
5_dpl         17.6%        +81 ps      ideal       placement target met
6_cts         19.0%        +29 ps      +1.4 ps
7_grt         19.1%        +25 ps      +10.5 ps    no gcell edge short
8_drt         19.1%        +46.7 ps    +11.4 ps    0 router violations
============  ===========  ==========  ==========  ======================

Utilization counts the top's cells over the rows of the spine and the clock
band. At placement the worst path is inside the foot, from the stage-0 head
register to ``u_tile_stage.tile`` (+81 ps, about 810 ps of logic at SS). The
paths across the lane boundary have room: station to lane port +478 ps setup
and +213 ps hold, lane port to station +314 ps and +177 ps, and ``c_ready``
+247 ps and +85 ps. After routing they read +445/+42, +184/+63 and +133/+14.

Two decisions came from these runs. Fences for the stations doubled the wire
length and left about 200 cells on top of the lanes, so the stations are
guided instead: the placer's own positions are moved into each station's box
and the rest is placed again around them. Repair of the global routes
buffered about 2,500 nets that it judged to run over the lanes, though none
does, which crowded the foot, so the global-route stage does no such repair;
slew and load are repaired before it.

The project's own checks on this layout (run on the routed top before the
lockup nets were renamed): insertion 523 ps and skew 84.2 ps across both
levels at SS, channels 8.64 um, both latency bounds at 5 cycles for every
lane, flat timing across the lane boundary at least +78.8 ps setup and
+41.7 ps hold in all eight positions.
