Top clock tree: leaf slew and the trunk rule
============================================

Run 9 rebuilt the top from its clock-tree stage at commit 023cfd6 and judged
it with ``--only clocks,slack,electrical,routing`` and the own clock and flat
timing checks. The lane was not rebuilt (layout of commit bb2ff2e).

Clock-pin slew at TT
--------------------

Run 8 read 64.5 ps of slew at 222 of 4,908 top clock pins against 60 ps, all
in the foot. The tree builder drove each of the foot's leaves (37 to 47 clock
pins over 35 to 45 um of wire) with a BUFx12f. Padding then delayed each leaf
towards the lanes' register arrival by inserting BUFx4 cells between that
buffer and the registers, one a round, so that the last BUFx4 of a chain drove
the whole leaf::

    clk_pad3225   67.1 ps  loads 46  drv clk_pad3224 BUFx4_ASAP7_75t_L  wire 37.7 um
    clk_pad3217   66.5 ps  loads 47  drv clk_pad3216 BUFx4_ASAP7_75t_L  wire 38.7 um

A leaf's pad now takes the cell of the leaf's own buffer, so the leaf keeps
the drive that the tree builder gave it. Padding ahead of the leaf's buffer
was tried first: it delayed every branch that shares that buffer's input and
left the station registers 140 ps late (skew 163 ps, insertion 620.6 ps at
SS), so it was dropped. The worst top clock pin now reads 29.6 ps at TT, half
the limit, and the leaves' arrivals at placement span 493 to 550 ps, against
479 to 634 ps before.

Trunk rule
----------

The trunk's rule of double width and spacing was lost in two places. The
stage collected the trunk's nets from the handles that ``insert_buffer``
returned, but that command leaves the loads on the named net and puts its new
net ahead of the buffer, so the five nets from the clock pin to the middle of
the spine never got the rule. They are now taken from the trunk buffers' pins
(13 nets). Second, the kit's width tables allow 18, 90 and 162 nm on M2 and
M3, 24 and 120 nm on M4 and M5, and 32 and 160 nm on M6 and M7, but no wire
of twice the least width. The router drew every segment of such a rule at the
least width and without its spacing, as taper::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least
    width and are written as taper, without the rule's spacing ...
    [INFO DRT-9922] 1069 um of the wire of nets with a non-default rule are written as TAPER.

The next allowed width, five times the least, was routed as a trial. Detailed
routing then took 407 s instead of 7 and ended with one violation after 64
rounds, and the extra capacitance made the pin-to-lane-clk delay 18 ps longer.
The rule is therefore double spacing at the least width, which the router
keeps everywhere but at the pins (16 um of taper). Twice the width stays open
with this cause.

Results
-------

===========================================  ===============  ===============
Figure                                       Run 8            Run 9
===========================================  ===============  ===============
clock-pin slew at TT (sign-off, top)         64.5 ps          29.6 ps
insertion across both levels (own check)     527.6 ps         522.0 ps
skew across both levels, SS (own check)      85.1 ps          81.9 ps
skew across both levels, FF (own check)      n/a              51.6 ps
clock pin to lane ``clk``, SS                274 ps           267 ps
port skew, SS (sign-off)                     25.4 ps          23.6 ps
setup slack, SS (sign-off)                   +55.1 ps         +55.0 ps
hold slack, FF (sign-off)                    +12.0 ps         +10.4 ps
flat register-to-register hold, FF           +10.1 ps         +10.1 ps
flat boundary setup, SS                      +76.7 ps         +70.8 ps
trunk wire written as taper                  1069 um          16 um
===========================================  ===============  ===============

Hold at FF shrinks by 1.6 ps and the flat boundary setup by 5.9 ps. The pin
to lane ``clk`` delay stays above the plan's 240 ps, which the plan's total of
470 ps absorbs (522 ps measured against the 600 ps limit).
