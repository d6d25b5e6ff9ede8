Flat register-to-register setup against the lane alone
======================================================

The own flat timing check links the top and all eight lanes and reads the
worst register-to-register setup at SS in ``func`` as +21.6 ps. The lane's own
sign-off reads +31.9 ps for the same layout. We traced the gap on the 1.0
layouts, which were rebuilt for this and gave the check the same netlists and
parasitics as the release run (identical files) and the same verdict::

    flat_timing: PASS SS func: boundary setup 219.1 ps (u_lane6), hold 109.4 ps (u_lane1) over 32 worst paths
                 of 8 lanes; register to register setup 21.6 ps, hold 30.3 ps; parasitics top extracted, lanes extracted

Cause
-----

The gap comes from the parasitics that the check extracts for itself, with a
smaller share from its timer. It is not caused by the clock. The check writes
each level's SPEF with the place-and-route tool's own extractor. On the lane,
that extractor gives a median net 12% more wire capacitance than the sign-off's
extraction of the same layout with the same rules file (8.5% more in total, and
2% less resistance). Pin loads dominate the critical path, so its load rises
only 2.5%, but each of its 24 stages is 0.1 to 1.3 ps slower. The lane's worst
path, ``u_plane.operand_h[104]`` to ``u_plane.product_value[170]``, loses 9.6 ps
of data delay in this way.

The timer of the place-and-route tool also counts two inputs of one gate on the
same net as switching together, which the sign-off's timer does not. In the
lane, ``_33179_`` (OA331x1) has B2 and B3 on one net. There this adds 7.8 ps
(8.2 ps derated) to the cell, so the flat worst path turns to
``operand_h[98]`` through ``remap3305`` and ``_33179_``. The check's +21.6 ps
is that path, 1.1 ps below the sign-off's path in the same session.

The top's clock tree costs nothing. The slew at the lane's clock pin is 20.1 ps
from the top's tap buffer, against 20.9 ps from the constraints' driving cell
when the lane is timed alone. The flat common path is 262 ps longer, so the
derates open 33 ps more between launch and capture, and the reconvergence
credit (60.6 against 27.2 ps) takes back the same amount. Both sessions apply
the derates, the uncertainty and that credit. Both also leave the same 23
drivers of each lane without parasitics, and these are the only ones. The
check leaves out nothing that the sign-off applies, so it was not changed.

=======================================  =============  ==============  ==================
Lane's worst path, ``u_lane4`` in flat   Lane alone     Flat check      Flat, sign-off's
                                         (sign-off)                     SPEF and timer
=======================================  =============  ==============  ==================
launch clock at the flop                 238.2 ps       501.2 ps        504.8 ps
capture clock at the flop                200.1 ps       429.5 ps        432.8 ps
reconvergence credit                     27.2 ps        60.6 ps         61.0 ps
clock, capture less launch plus credit   -10.9 ps       -11.1 ps        -11.0 ps
slew at the lane's clock pin             20.9 ps        20.1 ps         19.7 ps
slew at the launch and capture flops     35.6, 33.8 ps  36.4, 35.1 ps   35.6, 33.8 ps
data delay, clock pin to D               896.9 ps       906.5 ps        896.9 ps
library setup time                       30.2 ps        29.7 ps         30.2 ps
slack                                    +31.9 ps       +22.7 ps        +31.9 ps
=======================================  =============  ==============  ==================

The figures come from our own sessions at SS in ``func`` on the check's views
and on the release sign-off's netlists and SPEF files of both levels. The lane
alone was timed once more in the sign-off's manner and gave its +31.9 ps
exactly. Each row below removes one difference.

=====================================================  =============
Flat session                                           Worst setup
=====================================================  =============
check as run                                           +21.6 ps
same, inputs on one net timed one by one               +22.8 ps
same, in OpenSTA                                       +22.9 ps
sign-off's SPEF files                                  +29.2 ps
sign-off's SPEF files, inputs timed one by one         +31.8 ps
sign-off's SPEF files, in OpenSTA                      +31.9 ps
lane alone, sign-off                                   +31.9 ps
=====================================================  =============

Not changed, not checked
------------------------

The check's heavier wires make it pessimistic for setup but slightly
optimistic for hold. At FF in ``func`` it reads +10.1 ps on
``u_lane3/u_setup.g_slot[2].h[46]`` to ``u_lane3/u_plane.operand_h[94]`` (SI),
where the sign-off's SPEF files give +9.2 ps, which is the lane's own sign-off
figure. The check cannot take the sign-off's parasitics, since it runs before
sign-off, so this 0.9 ps stays as a known weakness. Because the check was not
changed, its self-test was not run again. Shift mode and the FF setup figures
were read only from the check's own run.
