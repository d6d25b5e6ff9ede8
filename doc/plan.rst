Mestre-CDU design specification
===============================

Mestre-CDU deposits particle currents onto the grid for one group of eight
tiles. A particle enters at the foot of the spine, where the top converts its
coordinates and sends it up the spine to the lane that owns its tile. That lane
adds the particle's 81 Esirkepov current values into its copy of the tile. A
flush streams every selected lane's tile out through the spine and the current
port, and clears it. The design is built in ASAP7 and closes at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
specification (doc/interface.rst). This document fixes the levels, the
arithmetic, the memory map, the pipelines, the floorplan, the clock and the
power grid.

Levels and names
----------------

==========================  ==========  ======================  =======================
Level                       Module      Instances               Sign-off configuration
==========================  ==========  ======================  =======================
Lane (hardened partition)   cdu_lane    u_lane0 to u_lane7      signoff/cdu_lane.toml
Top                         cdu         one                     signoff/cdu.toml
==========================  ==========  ======================  =======================

The lane is laid out once and placed eight times. Pair k holds ``u_lane{2k}``
on the left of the spine (mirrored, MY) and ``u_lane{2k+1}`` on the right (R0).
Pair 0 sits at the bottom, nearest the ports, and pair 3 at the top.

Library cells are reached only through three wrappers: ``cdu_sram`` (the
128x64 two-port register file ``fakeregfile_128x64``), ``cdu_clock_gate``
(``ICGx1_ASAP7_75t_R``) and ``cdu_sync`` (two-flop synchronizer). The kit's
behavioural model of the register file has other port names than its LEF and
Liberty, so the project keeps its own model in ``rtl/fakeregfile_128x64.sv``.

Geometry of a particle
----------------------

All three axes are handled alike. Global coordinates are unsigned fixed point
in cell units with 10 integer bits and 14 fraction bits. Tile ``t`` on an axis
covers global cells ``6t`` to ``6t+5``.

Tile of a particle
~~~~~~~~~~~~~~~~~~

A particle belongs to the tile that holds the midpoint of its old and new
positions. On each axis::

    mid  = (old + new) >> 1                 24 bits, the sum taken in 25 bits
    tile = (mid[23:14] * 683) >> 12         equals floor(mid[23:14] / 6) for all 1024 cells

Using the midpoint rather than the old position means that both ends of every
step shorter than one cell lie within half a cell of the tile, so no such
particle is lost at a tile face. The pusher must sort particles by the same
rule.

Local frame and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each position ``p`` (old, new) the top forms the shifted local coordinate
in units of 2^-14 cell::

    w_p = coord_p + 2^13 - tile * 6 * 2^14          signed, 26 bits

``w_p / 2^14`` is ``v = u + 0.5``, where ``u`` is the position in the tile's
frame. The particle is accepted when, on every axis,

* ``0 <= w_old < 7 * 2^14`` and ``0 <= w_new < 7 * 2^14``, that is
  ``-0.5 <= u < 6.5`` at both ends, and
* the grid-point indices ``i_p = w_p >> 14`` differ by at most one.

With the tile taken from the midpoint, the second condition implies the first:
each end's index is then the midpoint's local cell or one above it, so it lies
within 0 to 6. The top therefore checks only the step.

Every step shorter than one cell on each axis passes this check, and so do
some longer steps whose point indices differ by one (for example 1.5 to 3.4 in
local units); they are deposited like any other. A particle that fails the
check, or whose tile matches no valid TILE register, is dropped and counted
(see the interface specification). The lane receives, for each axis and position, the point index
``i_p`` (3 bits, 0 to 6) and the fraction ``f_p = w_p[13:4]`` (10 bits).

Grid point ``i`` (0 to 7) of a tile is the centre of local cell ``i - 1``, so
points 0 and 7 are the guard. A particle near a face deposits into the guard,
and the host adds the guards of neighbouring tiles.

Shape vectors and window
~~~~~~~~~~~~~~~~~~~~~~~~

On each axis the stencil window starts at ``b = min(i_old, i_new, 5)`` and
covers points ``b``, ``b+1`` and ``b+2``, which always lie within 0 to 7. With
``d_p = i_p - b`` (0 or 1 for an accepted particle), the shape vector of
position ``p`` has three unsigned 11-bit entries in units of 2^-10::

    S_p[d_p]     = 1024 - f_p
    S_p[d_p + 1] = f_p
    S_p[k]       = 0 otherwise

Arithmetic of the deposit
~~~~~~~~~~~~~~~~~~~~~~~~~

Every value below is an integer, and the RTL and the reference model compute
the same integers. ``>>>`` is an arithmetic shift (floor division by a power of
two). ``q`` is the particle's signed 16-bit charge.

1. Differences and charge-scaled prefix sums, for each axis ``a``::

       D_a[k] = S1_a[k] - S0_a[k]                       k = 0, 1, 2; signed 12 bits
       E_a[0] = -q * D_a[0]                             signed 27 bits
       E_a[1] = -q * (D_a[0] + D_a[1])
       G_a[k] = (E_a[k] * 2796203 + 2^23) >>> 24         k = 0, 1; signed 24 bits
       G_a[2] = 0

   ``2796203 / 2^24`` is 1/6 to within 2^-25. ``G_a[2]`` is zero because the
   three differences of an axis always sum to zero, so the current beyond the
   window's second plane vanishes.

2. Cross terms, for each component ``a`` with the two other axes ``B`` and
   ``C`` taken in the order x, y, z (Jx uses y and z, Jy uses x and z, Jz uses
   x and y)::

       T_a[m][n] = S1_B[m] * (2*S1_C[n] + S0_C[n]) + S0_B[m] * (S1_C[n] + 2*S0_C[n])
                                                        unsigned 23 bits, at most 6 * 2^20
       H_a[m][n] = (T_a[m][n] + 64) >> 7                unsigned 16 bits, at most 49152

3. Increment of each point, for component ``a`` at window index ``k`` on its
   own axis and ``(m, n)`` on the other two::

       J = (G_a[k] * H_a[m][n] + 2^14) >>> 15           signed 25 bits, sign-extended to 32

   The increment is added to the point's 32-bit sum, which wraps. Because each
   increment is a fixed integer, the sums are exact in any order.

   The point that receives it has coordinates ``b_a + k`` on axis ``a``,
   ``b_B + m`` on axis ``B`` and ``b_C + n`` on axis ``C``.

One unit of a sum is 2^-8 of one unit of ``q``, so a point holds the sum of at
least 255 full-scale deposits before it wraps, and at least 256 for any charge
other than -32768. The host should scale ``q`` to use its range, because the
precision is about 2^-16 of full scale.

This is the Esirkepov scheme with the division by six folded into ``G`` and
the prefix sum along each component's own axis folded into ``E``: the cross
term does not depend on that axis, so ``sum over i <= k of -q D[i] T / 6``
equals ``E[k] T / 6``.

Charge conservation
~~~~~~~~~~~~~~~~~~~

With exact rational arithmetic on the quantized shape vectors, the unrounded
current ``E[k] T / (6 * 2^22)``, in units of one sum LSB, has at every point a
divergence of exactly ``-q (P1 - P0) / 2^22``, where ``P = Sx Sy Sz`` is the
particle's density in units of 2^-30. The reference model checks
this identity exactly for every particle, and checks that the rounded integer
currents meet it to within the rounding bound. Each rounded increment lies
within ``1/2 + (|E|/12 + (1/2 + |E|/(3 * 2^24)) H) / 2^15`` LSB of its exact
value, and the divergence at a point takes at most six increments, so the
residual is at most 525.5 LSB at full-scale charge. The largest residual seen
over the generated cases is 170.4 LSB. The fixed-point rounding is the only
source of error.

The lane
--------

Ports
~~~~~

The lane's ports are specified in the interface specification, section
"Lane ports". ``part_data`` is 95 bits and ``cur_data`` is 138 bits.

Pipeline
~~~~~~~~

At ``POINTS_PER_CYCLE`` = 9 a lane writes one 3x3 plane per cycle: the three
planes of Jx along x, then the three of Jy along y, then the three of Jz along
z. That is 81 points in nine cycles. With ``POINTS_PER_CYCLE`` = 5 a plane
takes two cycles, the first writing the points with ``3m + n`` from 0 to 4 and
the second those from 5 to 8.

==========  ===========================================================================
Stage       Work
==========  ===========================================================================
input       port register, four-entry particle FIFO, credit return
setup       shape vectors, window bases, ``G``, ``T`` and ``H`` of the next particle,
            overlapped with the current particle's planes
plane       products ``G * H``, rounding, bank and word of each point, crossbar to the banks
read        SRAM read of the word
add         forwarding select and 32-bit add into one half of the word
write       SRAM write of the word
==========  ===========================================================================

Multipliers and adders of the setup and plane stages are pipelined so that no
multiplier and adder share one cycle. Consecutive particles never stall the
plane stage, whatever their cells (see "Memory map").

Memory map
~~~~~~~~~~

Point ``(x, y, z)``, each 0 to 7, of component ``c`` (0 Jx, 1 Jy, 2 Jz) lives
in::

    bank = 3 * ((x + z) mod 3) + ((y + z) mod 3)            0 to 8
    n    = 9z + 3 * floor(x / 3) + floor(y / 3)             0 to 71
    slot = 72c + n                                          0 to 215
    word = slot >> 1,  half = slot & 1                      words 0 to 107

Half 0 is bits 31:0 of the word and half 1 is bits 63:32.

Proof. In an xy plane (fixed z) three consecutive x values take all three
residues of ``x + z`` and three consecutive y values all three of ``y + z``,
so the nine points fall in nine banks. In an xz plane (fixed y) the three z
values give three residues of ``y + z``, and for each z the three x values
give three residues of ``x + z``. The yz plane follows in the same way with x
fixed. A 2x2 block in xy at one z gives two residues on each term, so four
banks. Two points in one bank differ by a multiple of 3 in ``x + z`` and in
``y + z``, so ``n`` tells them apart, and ``n`` stays below 72. The reference
model repeats this proof exhaustively (``model/memory_map.py``), and also
checks that no two deposits of one particle, or of two consecutive
particles, reach one word within three cycles.

Read-modify-write and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has its own pipe. Let an operation present its read address in the
bank's address register during cycle ``t``.

* At the edge that ends cycle ``t`` the SRAM samples the read address. Its
  word appears about 220 ps into cycle ``t + 1``.
* In cycle ``t + 1`` the add stage takes the newest copy of the word: the
  write register (operation ``t - 1``, distance one) if its word matches, else
  the second write register (operation ``t - 2``, distance two, written by the
  array at the same edge as this read) if its word matches, else the SRAM's
  read data. It adds the increment into the addressed half (or clears it, for
  a flush) and loads the write register at the edge that ends ``t + 1``.
* In cycle ``t + 2`` the write register drives the SRAM write port, and the
  array takes the word at the edge that ends ``t + 2``. The second write
  register holds the same word in cycle ``t + 3``.

The project's SRAM model returns the old word when a read and a write meet on
one word at one edge. The design does not rely on it, since that case is
covered by the distance-two forwarding. Every write is a full word, so
``wmask_in`` is tied to ones.

Deposits never return to a word within three cycles, so they need no
forwarding. The flush does, by its order (below), at distances one and two.

Flush and clear
~~~~~~~~~~~~~~~

A flush is a command in the lane's particle stream. The flush engine starts
when the command reaches the head of the FIFO and the setup, plane and
read-modify-write pipes are empty, because a flush read must not pass an
earlier particle's read of the same word. A particle leaves the FIFO, and its
credit returns, when the setup stage takes it, so a lane holds four queued
words and one particle in setup. It sends 384 beats, one per current
credit. Each beat reads one 2x2 block of one component at one z from four
banks, sends the four newest values, and writes each word back with that half
cleared through the same pipe. The beats come in this order (innermost last)::

    component c = 0, 1, 2
      z  = 0 .. 7
        x0 = 0, 2, 4, 6
          y0 = 0, 2, 4, 6

Two points of one bank share a word when their ``n`` differ by one and the
lower ``n`` is even. In this order that happens one beat later 372 times and
two beats later 204 times in each lane's flush (for example y = 0 and 3 at one
x, or (x, y) = (2, 6) and (5, 0) at even z), and otherwise no sooner than five
beats later, so both forwarding distances are reached. The command leaves the FIFO, and the next particle may start, once
the last beat's write-back is in the write register.

After reset the lane writes zero to words 0 to 107 of every bank (108 cycles)
before it raises ``lane_ready``.

Sizing parameter
~~~~~~~~~~~~~~~~

``POINTS_PER_CYCLE`` is 5 or 9. Values from 5 to 8 all give two cycles a
plane and values of 3 or 4 give three, so other values buy hardware without
rate. It is chosen after the first synthesis of both values, to bring the lane
nearest to 26,000 cells (runs/).

The top
-------

Particle path
~~~~~~~~~~~~~

==============================  ===============================================================
Stage (edge after acceptance)   Work
==============================  ===============================================================
0                               ``p_*`` port register and two-entry skid buffer
1                               midpoint and tile of each axis, local cell differences, window
                                check
2                               ``w``, TILE match, credit check, dispatch register
3                               mid-spine station
4                               pair station, beside the pair's ports
5                               lane input register
==============================  ===============================================================

Current path
~~~~~~~~~~~~

================================  ===========================================================
Stage (edge after the bank read)  Work
================================  ===========================================================
1                                 lane output register
2                                 pair station
3                                 mid-spine station
4                                 merge register at the foot
5                                 ``c_*`` port register (from the merge register when the
                                  output FIFO is empty)
================================  ===========================================================

Every pair passes the same stations, so all lanes see the same latency: five
cycles on the particle path against the bound of seven, and five on the current
path against six.

The top keeps a particle credit counter for each lane (four after reset, one
for each FIFO entry). Credits, ``lane_ready`` and the lane reset travel on
station flops that are never clock-gated.

Current credits and the lane grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top grants one lane at a time, in lane order among the lanes of the flush
mask. It sends the granted lane exactly 384 current credits for each flush,
one per cycle at most, each backed by an entry of the 16-entry output FIFO
that no other beat or credit holds. It then stops. The next lane is granted
when the granted lane's last beat has reached the merge register. At that
moment every credit sent has come back as a beat, so no lane holds or receives
a credit outside its own grant, and two lanes never drive the current bus at
once. The credit loop is about 12 cycles, which the 16 entries cover, so a
granted lane streams one beat per cycle while ``c_ready`` is high.

Registers
~~~~~~~~~

The registers live in ``cdu_registers`` at the foot, in ``clk``, and are read
through the register port's read-data register. Their map and fields are in
the interface specification, section Registers. Release 1.1 changed two of
them. DROPPED stops at 0xFFFFFFFF instead of wrapping to 0: the count keeps
its value when it is all ones, a write still loads it with the drop of that
edge, so a drop at the clearing edge reads 1. ID reads 0x43445502 (0x43445501
in release 1.0). The change was made as an ECO on release 1.0's routed top
(integration notes, section Release 1.1), so the RTL of release 1.0 stays as
it was and the change is kept as a patch.

Floorplan
---------

The lane is laid out once and placed eight times, in two columns of four
beside a spine that holds the foot, the stations, both buses and the clock
trunk. Every size below follows from the synthesized lane and from the kit's
grids.

Lane outline
~~~~~~~~~~~~

The lane's floorplan stage sizes the outline from the synthesized netlist. It
adds to the cell area the growth of every flop into its scan twin, two
``BUFx2`` of hold padding on each of the 720 driven bank inputs, and the nine
banks. The core is then sized for 53% utilization once the taps have taken
their share, one 0.108 x 0.27 um tap every 25 um of row or 0.43%. The figures
are those of the routed lane (commit bf20de3, floorplan report). The first
synthesis (commit e7c94d9) had 3,553 um2 of cells and leads to the same
outline.

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Standard cells of the synthesized netlist   3,562
Scan twins of the 4,312 flops               314
Hold padding, 720 x 2 ``BUFx2``             105
Banks, 9 x 8.36 x 33.60 um                  2,528
Sum                                         6,510
Core needed, 6,510 / (0.53 - 0.0043)        12,384
==========================================  ==========

The core is twice as wide as tall, so that four lanes stack beside the
spine::

    width    sqrt(2 x 12,384) = 157.4 um    ->  364 x 0.432 um = 157.248 um
    height   12,384 / 157.248 = 78.75 um    ->   36 x 2.16 um  =  77.760 um
    die      157.248 + 2 x 0.864 = 158.976 um wide
             77.760 + 2 x 1.08   =  79.920 um tall

The width step of 0.432 um is 8 sites, 12 M3 pitches and 9 M5 pitches. The
height step of 2.16 um is 8 rows and 45 M4 pitches. The margins are 16 sites
at the sides and 4 rows at top and bottom. A copy that the top mirrors
therefore stays on the site, row and track grids.

=============================================  ===========  ==========================================
Stage                                          Utilization  Run
=============================================  ===========  ==========================================
Floorplan, cells as synthesized                50.1%        routed lane, commit bf20de3
Floorplan, with scan twins and hold padding    53.5%        same run
Routed and filled                              55.3%        lane sign-off, second run (commit bf20de3)
=============================================  ===========  ==========================================

The routed lane holds 27,892 placed cells with 4,199 um2 of standard cells
(fill and taps aside), against the 3,981 um2 that the outline counts. The
difference is the clock tree, the port buffers and timing repair. Its 1,202
hold buffers stay within the 1,440 of the allowance (routed lane, commit
bf20de3).

Banks
~~~~~

The nine banks stand in one row at y = 45.240 um, flush with the top of the
core (45.240 + 33.600 = 78.840 um). Bank k sits at x = 34.512 + 14.4 k um,
so the east bank ends 40 nm short of the core's edge. Every bank is mirrored
about x (MX). Its pins then face west into a channel of 6.04 um, and its two
clock pins of 25 fF each lie at its lower end next to the logic. A bank and
its channel make a pitch of 8.36 + 6.04 = 14.4 um, three pitches of the M5
straps, so every bank sits alike on the supply grid. A channel carries about
145 signals of its bank on 167 M3 and 125 M5 tracks.

Each bank has a halo of 6.04 um at the sides and 1.08 um above and below, and
a placement blockage covers its channel down to the halo. Rows are cut around
the halos, and no row piece is shorter than 14 um, since a short row beside a
macro would get no tap. A 50 nm M5 obstruction covers the pins' own M5 track
along each bank's pin edge. It cleared the 37 M4 violations of the first
route, where vias dropped onto a pin landed too near the bank's supply stripes
(run record "Lane layout to GDS", first lane layout, commit c0d62bb). The
logic fills the band of 43.08 um below the banks and the 27.6 um west of the
first channel, where the ports are.

.. image:: lane.png
   :alt: The routed lane, with its nine banks in a row along the top and the logic below and west of them

The picture shows the routed lane of run 10 as placed at R0, with its pin edge
on the left, the banks in blue and the logic cells in red (drawn by
``make plan-picture``).

Lane pins
~~~~~~~~~

Every signal pin is a 0.192 x 0.024 um shape on M4 at the west edge, which
faces the spine in both orientations of the lane. Particles enter below the
middle, where the setup and plane logic lies, and currents leave above it,
beside the banks. The places below are those of the lane's abstract (routed
lane, commit bf20de3).

=============================  =====  =========  ====================
Pins, bottom to top            Count  Direction  y (um)
=============================  =====  =========  ====================
``part_data[0]`` to ``[94]``   95     in         1.980 to 35.724
``part_valid``                 1      in         36.060
``part_credit``                1      out        36.444
``rst_n``                      1      in         36.780
``test_mode``                  1      in         37.164
``scan_en``                    1      in         37.500
``scan_in[0]`` to ``[3]``      4      in         37.884 to 38.940
``clk``                        1      in         39.948
``scan_out[0]`` to ``[3]``     4      out        40.956 to 41.724
``lane_ready``                 1      out        41.964
``cur_credit``                 1      in         42.252
``cur_valid``                  1      out        42.492
``cur_data[0]`` to ``[137]``   138    out        42.732 to 77.916
=============================  =====  =========  ====================

VDD and VSS are the lane's M6 straps, 15 for each rail, across its whole
width. The abstract blocks M1 to M6 over the whole lane, pins aside, so the
top crosses a lane only on M7 and above.

Top outline
~~~~~~~~~~~

The top's floorplan stage derives the die from the lane (routed top, commit
0f3cc0b)::

    spine       40 um rounded up to whole sites       741 x 0.054  =  40.014 um
    width       2 x 2.160 + 2 x 158.976 + 40.014                   = 362.286 um
    pair pitch  79.920 + 10 um rounded down to 2.16   41 x 2.16    =  88.560 um
    channel     88.560 - 79.920                                    =   8.640 um
    lanes' top  2.160 + 3 x 88.560 + 79.920                        = 347.760 um
    clock band  10 um rounded down to rows            37 x 0.27    =   9.990 um
    height      347.760 + 9.990 + 2.160                            = 359.910 um

The pairs stand on a grid of 2.16 um, the common multiple of the rows and the
M4 pitch, so that every lane's M4 pins land on the top's tracks. The channel
is what is left of 10 um after that rounding. The margin is 2.160 um on every
side.

======  ==================  ==================  =========  ========================
Pair    Left lane, MY       Right lane, R0      y (um)     Lanes' ``clk`` pins, y
======  ==================  ==================  =========  ========================
0       u_lane0, x 2.160    u_lane1, x 201.150  2.160      42.108
1       u_lane2, x 2.160    u_lane3, x 201.150  90.720     130.668
2       u_lane4, x 2.160    u_lane5, x 201.150  179.280    219.228
3       u_lane6, x 2.160    u_lane7, x 201.150  267.840    307.788
======  ==================  ==================  =========  ========================

The spine runs from x = 161.136 to 201.150 um, between the pin edges of the
two columns, and the clock band from y = 347.760 to 357.750 um. Rows exist
only in the spine and the band, 1,317 of them with 15,344 um2 once they are
cut around the lanes. The channels are too short for taps and get none. The
routed top fills its rows to 19.2% (2,948 um2 of cells, routed top, commit
0f3cc0b). The project's channel check measured 8.64 um between every two
stacked lanes against its limit of 10 um (routed top built before commit
0f3cc0b).

The foot and the stations are placed by guidance, not by fences. After a
first global placement the registers of each owner are moved, in their
order, into a band of the spine's height, held there while the other cells
are placed around them, and freed afterwards. Fences were tried first and
doubled the wire length, and cells left outside them landed on the lanes.
The bands below are those of the routed top (commit 0f3cc0b).

=====================  =========  ====================================
Owner                  Registers  y in the spine (um)
=====================  =========  ====================================
``u_foot``             3,675      2.2 to 102.1
``u_station_pair0``    245        4.0 to 79.9, beside pair 0's pins
``u_station_pair1``    245        92.6 to 168.5, beside pair 1's pins
``u_station_mid``      269        159.8 to 189.8
``u_station_pair2``    245        181.9 to 254.8, beside pair 2's pins
``u_station_pair3``    245        269.7 to 345.6, beside pair 3's pins
=====================  =========  ====================================

Top pins
~~~~~~~~

Every port but ``clk`` sits on the bottom edge within the spine's width, on
every other track of M5 and of M7, 249 pins on M5 and 189 on M7. Each group
enters under the foot logic that takes it. ``clk`` is on M7 at the top edge,
at x = 3.216 um. The supply pins are the M9 straps. The places below are those
of the routed top (commit 0f3cc0b).

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Pins, left to right
     - Count
     - x (um)
   * - ``p_valid``, ``p_ready``, then ``p_data`` with the old and new bits of
       each coordinate side by side, then ``q``
     - 162
     - 161.676 to 176.016
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - 176.076 to 176.272
   * - ``scan_in`` and ``scan_out`` 0 to 15, in pairs
     - 32
     - 176.364 to 179.088
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr``, then ``reg_wdata`` and ``reg_rdata`` in pairs
     - 77
     - 179.216 to 185.964
   * - ``scan_in[16]``, ``scan_out[16]``
     - 2
     - 186.060 and 186.156
   * - ``c_ready``, ``c_valid``, ``c_data``
     - 162
     - 186.252 to 200.592

Clock tree
----------

Clock buffers are LVT at both levels. The lane's tree is balanced inside the
lane and reaches the lane's registers about 220 ps after its ``clk`` pin at
SS. The top's trunk brings the clock from the top-left corner to each pair's
lane pins and pads the top's own registers to the lanes' registers.

Lane tree
~~~~~~~~~

The lane's tree is built of LVT buffers, ``BUFx16f`` at the root and
``BUFx4`` to ``BUFx12f`` below it, with its skew bounded to 30 ps, since the
port registers must stay near the mean arrival. Its wires are estimated as M5
and routed on M4 and M5. The banks' clock pins are taken off before the tree
is built. Each bank is then hung, behind a ``BUFx8`` of its own, on the net
that feeds its registers' clock gate, so that it takes the clock before its
registers. With the banks unmirrored and on leaves of their own they were
clocked 13 to 29 ps after the registers' mean and needed about 3,100 hold
buffers (run record "Lane layout to GDS").

=================================================  ==================================  ==========================================
Figure, SS unless named                            Value                               Run
=================================================  ==================================  ==========================================
Registers' mean arrival (the lane's latency)       219 ps                              lane sign-off, second run (commit bf20de3)
Skew over the registers                            27 ps                               same run
Port registers from the mean                       at most 7.7 ps, 242 registers       same run
Clock slew at the registers, TT                    31 ps (limit 60 ps)                 same run
Banks' clock pins, late arrival                    178 to 209 ps, against a mean       measured for this document on the routed
                                                   of 220 ps                           lane (commit bf20de3), extracted wires
Clock-tree path in the lane's Liberty view         154 to 233 ps at a sharp edge       routed lane, SS view
Clock buffers                                      193 in the tree, 9 for the banks    routed lane
=================================================  ==================================  ==========================================

Banks 0 and 1, the two nearest the port logic, take the clock 33 to 42 ps
before the registers' mean, and banks 2 to 8 take it 11 to 16 ps before it.
Each bank stays inside the window that the tree stage enforces, never after
the mean and never more than a third of a cycle before it. Hold takes 1,202
buffers (routed lane).

Top trunk and leaves
~~~~~~~~~~~~~~~~~~~~

The clock enters on M7 at the top-left corner. Five trunk buffers
(``BUFx16f`` LVT) lead from the pin to the middle of the spine, one 2 um from
the pin, one midway along the band, one at the spine, one 89 um down the
spine and one at its middle (y = 175 um). They stand about 88 um apart. The
band is routed on M6 and the descent on M7. The middle drives a branch
buffer midway between pairs 0 and 1 (y = 86 um), one midway between pairs 2
and 3 (y = 264 um), each 88 um away, and a side buffer for the mid station
and the foot. Each branch buffer drives two taps at the height of its pairs'
lane ``clk`` pins, 44 um above and below it. A tap drives its two lanes'
``clk`` pins directly, on M6 about 20 um to each side, and its pair station
through a station buffer. The mid station and the foot have buffers of their
own on the side branch. The 18 trunk buffers are fixed and kept out of
repair.

The tree builder then builds the leaf trees under the station and foot
buffers, under every clock gate, and for ``reg_clk`` (379 buffers). The top's
registers are padded to the lanes' registers. The target is the lanes' ``clk``
pin arrival plus the middle of the lane's Liberty clock-tree path,
(154 + 233) / 2 = 193.5 ps, which came to 477 ps on the global routes. The
padding took 227 ``BUFx4`` LVT buffers (routed top, commit 0f3cc0b).

The trunk's nets carry a rule of double width and double spacing. In the
routed top the four nets from the root buffer to the middle (351 um on M6 and
M7) carry no such rule, and the router wrote the nets below the middle, which
carry it, at the least width (as taper). The routed trunk is therefore at
minimum width throughout. The figures below come from routed tops whose trunk
was built by the same stage.

=================================================  ====================================  ==============================================
Figure, SS                                         Value                                 Run
=================================================  ====================================  ==============================================
``clk`` pin to a lane's ``clk`` pin, late          about 270 ps (planned 240 ps)         routed top, commit 0f3cc0b, flow's timing
Insertion to every flop and bank clock pin         439 to 523 ps (limit 600 ps)          own clock-tree check, routed top built before
                                                                                         commit 0f3cc0b with the routed lane of bf20de3
Skew across both levels                            84.2 ps (limit 100 ps)                same run
Top's own registers                                451 to 508 ps                         same run
Each lane's sinks                                  spread of 79 ps, earliest 439 to      same run
                                                   444 ps over the eight places
``reg_clk``, 78 flops                              64 to 67 ps, skew 2.6 ps              same run
=================================================  ====================================  ==============================================

Clock budget
~~~~~~~~~~~~

The insertion from the ``clk`` pin to the latest sink adds up as follows::

    clk pin to lane clk pin                      about 270 ps    planned 240 ps
    lane clk pin to a lane register              154 to 233 ps   planned 210 ps
    sum                                          about 424 to 503 ps
    measured, earliest and latest sink           439 to 523 ps   limit 600 ps

The latest sink is 77 ps under the limit. The skew of 84.2 ps leaves 16 ps to
its limit, and almost all of it is the lanes' own spread. The top's registers
lie inside the lanes' range, and the eight places differ by only 5 ps at
their earliest sinks, so about 79 ps of the skew comes from inside a lane,
where the banks are clocked early on purpose. The clock-tree check has not
been repeated on the routed top of commit 0f3cc0b.

Power
-----

Each rail's static drop is split into 1% inside a lane and 2% at the top, 3%
in all. The sign-off states the drop against 0.7 V, so the shares are 7 mV in
a lane and 14 mV at the top.

Lane grid
~~~~~~~~~

M1 and M2 rails of 0.018 um follow the rows. M5 straps of 0.12 um run in
pairs every 4.8 um, starting 1 um inside the first bank, so that each bank
gets two pairs across its M4 supply stripes with vias where they cross. M6
straps of 0.288 um run in pairs every 5.4 um, 15 for each rail, and are the
lane's supply pins, which the top joins from M7. The vias between M5 and M6
keep the kit's cut spacing.

==============================================  ==========================  ==========================================
Figure                                          Value                       Run
==============================================  ==========================  ==========================================
Static drop, VDD (limit 1%)                     0.637%, 4.46 mV at bank 2   lane sign-off, second run (commit bf20de3)
Static drop, VSS (limit 1%)                     0.644%, 4.51 mV at bank 8   same run
Power, TT, basic bench run                      90.0 mW                     same run
of it, the nine banks                           76.8 mW                     same run
of it, sequential, combinational and clock      5.4, 5.6 and 2.2 mW         same run
==============================================  ==========================  ==========================================

The drop is computed with ideal supplies on the lane's 15 M6 pin shapes of
each rail. The specification's figure for a bank is 3 mW. The sign-off counts
the register file's Liberty power together with that figure, 8.5 mW a bank,
so the banks' share of the power and of the drop is an estimate.

Top grid
~~~~~~~~

The top repeats the lane's rails and its M5 and M6 straps wherever there are
rows, that is in the spine and the band, with M5 pairs every 5.4 um. M7 straps
of 0.544 um run in pairs every 5.4 um over the whole die and cross every
lane's M6 pins. M8 and M9 straps of 1.6 um run in pairs every 10 um and form
the main mesh, whose M9 straps are the top's supply pins. The cut pitches of
the vias above M6 come from the kit's spacing rules, 0.078 um from M6 to M7,
0.080 um from M7 to M8 and 0.114 um from M8 to M9. Each lane is joined by 435
to 450 M6 to M7 vias on each rail (450 on VDD of the mirrored lanes, 435 on
the others, routed top, commit 0f3cc0b).

Bumps
~~~~~

Bump sites lie on a 20 um grid, 17 x 17 of them from (17.16, 20) to
(337.16, 340) um, with VDD and VSS alternating along rows and columns. Bumps
of one rail are therefore 40 um apart along a row or a column, 145 on VDD and
144 on VSS. The drop analysis models each bump as three feed points, 6 um
apart, on each of the two nearest M9 straps of its rail, 870 points on VDD and
864 on VSS. The top's grid stage writes both lists, and the sign-off's power
configuration holds the same feed points.

The top's static drop has not been signed off. It is part of the top's whole
sign-off, which is being run now.

Test and clock gating
---------------------

Both levels use full scan with muxed scan flops, and every clock gate is an
integrated gate whose test enable is ``scan_en``. Scan shift runs at 10 ns in
the ``shift`` mode of both constraint sets, with ``scan_en`` and
``test_mode`` at 1.

Scan
~~~~

Once the supply grid stands, every ``DFFHQN`` becomes the ``SDFH`` of the
same drive and threshold voltage, with SE on ``scan_en``. ``SDFH`` has only
QN, so each flop inverts the shifted data, and the patterns have to allow for
it. The chains are stitched after the first global placement, by location.

In the lane the 4,312 flops are cut into four bands of equal count from the
bottom up. Chain i runs east through the lower half of its band and back west
through the upper half, from ``scan_in[i]`` to ``scan_out[i]``, so that it
starts and ends near the ports. Each chain holds 1,078 flops (routed lane,
commit bf20de3).

At the top, chain c (0 to 15) starts at the flop of its share of the top's
``clk`` flops that stands nearest the lane's scan inputs, takes lane chains
2(c mod 2) and 2(c mod 2) + 1 of ``u_lane{c/2}`` from that flop, and goes on
through the rest of its share. A flop next to the lane drives the lane's
``scan_in``, and the lane's ``scan_out`` goes straight to a flop, so both test
pins keep the lane's budget of 40% of the shift period (Mestre-CDU lane port
budgets). The shares are drawn by height, so that the highest flops follow the
highest lanes, and within a share the flops of one clock gate follow each
other. No chain ends on the first stage of a synchronizer. Chain 16 holds the
78 ``reg_clk`` flops.

========  ===========  ===============================================  ======
Chain     Clock        Elements in order                                Flops
========  ===========  ===============================================  ======
0         ``clk``      one top flop, two lane chains, 298 top flops     2,455
1 to 15   ``clk``      one top flop, two lane chains, 300 top flops     2,457
16        ``reg_clk``  78 register-port flops                           78
all                                                                     39,388
========  ===========  ===============================================  ======

The 39,388 flops are the top's 4,892 and the lanes' 8 x 4,312. The project's
scan-shift check shifts all 17 chains through their flops on the routed
databases of both levels (``make check-scan``).

Clock gates
~~~~~~~~~~~

Every gate is an ``ICGx1`` reached through ``cdu_clock_gate``, with its test
enable on ``scan_en``, so that every flop shifts with the gates open. In the
lane and in the stations every gate's enable includes the local reset, so that
gated registers see their reset (design review, finding R3). Credits,
``lane_ready`` and the lane resets travel on station flops that are never
gated.

==============================================  =====
Gate in the lane                                Count
==============================================  =====
Particle queue entries                          4
Particle register                               1
Setup pipe                                      1
Setup slots                                     3
Plane stage                                     1
Flush engine                                    1
Output register                                 1
Banks, one in each bank's pipe                  9
all                                             21
==============================================  =====

The top has 32 gates (routed top, commit 0f3cc0b), 16 on the output FIFO's
entries, one each on the merge register, the current port, the dispatch
register, the particle port's head and skid registers and the tile stage, and
two in each station, one for each bus.

A gate held open only clocks registers whose loads are qualified by an
ungated valid bit, so no output changes. Such faults are caught by the
clock-gating rules below, which the testbench checks at every gate. No test
patterns have been generated and no fault coverage has been measured at
either level.

Gating conditions
~~~~~~~~~~~~~~~~~

A gate passes the clock edge that ends a cycle when its group's condition
below holds during that cycle. The conditions use the owner's own signal
names, and "reset" means the owner's synchronous reset (``reset_n``, or
``reset_out_n`` in a station) is low. The gate's test enable is ``scan_en``,
which opens every gate while it is 1. In functional mode, with ``scan_en`` at
0, a gated clock never pulses at the end of a cycle where its condition is
false.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - Owner
     - Clock runs when
   * - Queue entry i
     - ``cdu_lane_fifo``
     - ``push`` with ``write_pointer`` equal to i, or reset
   * - Particle register
     - ``cdu_lane_setup``
     - the setup takes the head particle (``pop``), or reset
   * - Setup pipe
     - ``cdu_lane_setup``
     - a row issues (``issue``) or the operand registers hold one
       (``term_valid``), or reset
   * - Setup slot a
     - ``cdu_lane_setup``
     - a row of component a lands (``product_valid`` with ``product_slot``
       equal to a), or reset
   * - Plane stage
     - ``cdu_lane_plane``
     - a plane or a flush beat issues (``deposit_issue``, ``beat_issue``), or
       the operands move on to the products (``operand_valid``), or reset
   * - Flush engine
     - ``cdu_lane_flush``
     - ``start``, ``running`` or ``draining``, or reset
   * - Output register
     - ``cdu_lane``
     - a beat leaves the flush pipe (``beat_valid``), or reset
   * - Bank pipe
     - ``cdu_lane_bank``
     - an operation is presented or in any stage (``op_valid``,
       ``read_valid``, ``add_valid``, ``write_valid``), or reset
   * - Output FIFO entry k
     - ``cdu_current_path``
     - a beat is in the merge register (``merge_valid``) and k is the write
       position
   * - Merge register
     - ``cdu_current_path``
     - a beat is on the current bus (``bus_valid``)
   * - Current port register
     - ``cdu_current_path``
     - the port is free (``c_valid`` low or ``c_ready`` high) and a beat
       waits in the merge register or the FIFO
   * - Dispatch register
     - ``cdu_dispatch``
     - a particle or a flush command is dispatched
   * - Particle port head
     - ``cdu_particle_port``
     - the head is empty or moves on, and a word comes from the skid register
       or the port
   * - Particle port skid
     - ``cdu_particle_port``
     - the port takes a word while the head holds one that does not move on
   * - Tile stage
     - ``cdu_tile_stage``
     - a word enters the stage (``in_valid`` with ``in_ready``)
   * - Station particle bus
     - ``cdu_station``
     - a particle word enters or leaves (``part_valid_in``,
       ``part_valid_out``), or reset
   * - Station current bus
     - ``cdu_station``
     - a beat enters or leaves (``cur_valid_in``, ``cur_valid_out``), or
       reset

It follows that an idle design clocks no gated register at all. A lane is
idle when ``lane_ready`` is high and no word or credit arrives, and the top is
idle when STATUS reads 0x2ff (every lane ready, no flush busy, the port
register, skid buffer and stage 1 empty), ``p_valid`` is low, ``c_valid`` is
low and the last particle accepted has had time to pass the dispatch
register and the stations (six cycles).

Spare cells
-----------

From release 1.2 both levels carry groups of spare cells, so that a late fix
can be made in metal alone. They were put into the released routed databases,
release 1.0's lane and release 1.1's top, by the stages in ``flow/eco2``, and
the function is release 1.1's. Every spare and tie cell is marked
``dont_touch`` in the database, and the hand-off constraints of release 1.2
repeat the mark. The groups of each level, with their places and clock leaves,
are listed in the generated table "Spare cells of release 1.2".

Mix
~~~

A fix is most likely in control logic, so the mix follows the cells that the
control logic uses and those of release 1.1's functional ECO, the one fix this
block has had. That ECO added 174 cells: 55 AND-OR and OR-AND gates, 52
inverters, 39 AND gates, 14 OR gates, 7 AOI and OAI gates, 4 NAND and NOR
gates and 3 XOR and XNOR gates. The control logic of both levels (the lane's
port, FIFO, flush and sequencing logic west of the banks, and the top's foot
and stations) is 15 to 25% inverters, 21 to 24% AND-OR gates and 22 to 35%
flip-flops, with buffers in the top's long spine. Every group holds the same
21 spares and two tie cells, about 3.5 um2 of cells.

==========  ========================  =====  ===========================================
Kind        Cell                      Count  Use in a fix
==========  ========================  =====  ===========================================
inverter    ``INVx1_ASAP7_75t_R``     4      polarity, and the cone's many inverters
buffer      ``BUFx2_ASAP7_75t_R``     2      fan-out, or hold delay
NAND, NOR   ``NAND2x1``, ``NOR2x1``   2 + 2  any function, two levels deep
AND, OR     ``AND2x2``, ``OR2x2``     2 + 1  enables and conditions, synchronous resets
XOR, XNOR   ``XOR2x1``, ``XNOR2x1``   1 + 1  counters, compares and parity
AND-OR      ``AO21x1``, ``OA21x2``    1 + 1  muxes and the cone's AND-OR terms
AOI, OAI    ``AOI21x1``, ``OAI21x1``  1 + 1  the same, inverted
flip-flop   ``SDFHx1_ASAP7_75t_R``    2      a new state bit
tie         ``TIELOx1_ASAP7_75t_R``   2      holds the group's inputs low
==========  ========================  =====  ===========================================

All cells are RVT, the design's most common threshold voltage, since a metal
fix can't change it. The design's flip-flops are all ``SDFH`` (``x1`` to
``x4``), with no asynchronous reset; a register with a reset gets it through
its D logic. So the spare flops are ``SDFHx1``, and a spare flop with a reset
takes one of the group's AND gates ahead of D. Each tie cell holds 21 of the
group's 42 inputs (the flops' D, SI and SE among them), and every output is
left open.

Regions and distances
~~~~~~~~~~~~~~~~~~~~~

Each level is cut into regions, and each region into squares of about its
pitch. Every square that holds logic gets one group near its centre, so that
no logic cell lies more than about half a pitch each way from a group. The
control regions have the finer pitch. The distance that the spare-cell check
holds is Manhattan, from a logic cell's centre to the nearest spare of each
kind, and it allows for the spread of a group's cells after legalization
(about 3 um) on top of the half pitch. Clock-tree cells, taps, fill and the
spares themselves are not logic cells.

=======  =========  ============================  ===========  ======  ============
Level    Region     Box, x0 y0 x1 y1 (um)         Pitch (um)   Groups  Distance (um)
=======  =========  ============================  ===========  ======  ============
lane     control    0, 0, 35, 79.92               17 x 26      6       30
lane     datapath   35, 0, 158.976, 45.5          41 x 22      6       40
top      foot       161.136, 0, 201.15, 102       20 x 25.5    8       40
top      stations   161.136, 102, 201.15, 347.76  40 x 41      6       45
=======  =========  ============================  ===========  ======  ============

The lane's control region is the strip west of the first bank channel, with
the port registers, the particle FIFO, the flush and the sequencing of the
setup stage. Its datapath region is the band of adder trees under the banks.
The top's foot holds the register block, dispatch, the current credits and
the flush merge, and the stations take the rest of the spine.

A group's place is the centre of its square, moved by up to a quarter pitch
toward the nearest flop on an ungated clock leaf, which its own flops will
join. It needs room: twice its area in fill within a window of 10 um by eight
rows. The bottom 25 um of the foot has no such room anywhere, since its rows
are full, so its two lowest groups stand just above it, at y = 28 um. The
cells at the foot's bottom edge are then up to 38 um from a spare, and the
foot's distance is 40 um rather than the 30 um of the lane's control region.
The stations' 45 um is half of each pitch plus the spread.

=======  ======  ===============  ==========================  =============================
Level    Groups  Spares and ties  Routed cells without them   Share
=======  ======  ===============  ==========================  =============================
lane     12      252 + 24         27,892                      1.0%
top      14      294 + 28         16,736                      1.9%
=======  ======  ===============  ==========================  =============================

The routed cell counts are release 1.0's lane and release 1.1's top (fill,
decap and taps aside). The spares count in the routed utilization, and in no
cell figure that is held against the planned 26,000 and 14,000 cells.

Clocks and scan
~~~~~~~~~~~~~~~

Every spare flop is clocked now, from a leaf of ``clk`` that no clock gate
feeds. A fix that uses a spare flop then needs no clock buffer and no gate's
enable, and the insertion and skew with the spares in place are already
judged by the project's clock-tree check. Tied clock pins were not chosen:
in a trial on the lane, the timing set-up check that the lane's view scripts
run reported all 24 spare flops as unclocked registers, which stops those
scripts.

The two flops of a group join one leaf. A leaf's latency grows by about 0.1 ps
for each um of spare wire, so the leaves are chosen by distance with a
penalty: a leaf that clocks a register at the ports counts 15 um farther away,
since the port registers hold the least hold margin against the ports'
budgets, and a leaf with less than 15 ps of hold or 50 ps of setup at its
registers counts 4 um farther for each ps short. No leaf takes more than two
groups. With these rules the lane's worst hold at FF in ``func`` went from
10.1 to 9.1 ps (``make eco2-timing``), against 5.5 to 5.9 ps in trials that
took the nearest leaf.

The spare flops stay off the scan chains, with SE, SI and D tied low. The
project's scan check counts them apart, as flops whose inputs are tied and
whose output is open, and finds every other flop on a chain.

Taking a spare into use
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix on release 1.2 starts from its routed database
(``build/cdu_lane_eco2/5_fill.odb`` or ``build/cdu_eco2/5_fill.odb``) and
changes only connections:

1. For each spare that the fix uses, lift ``dont_touch`` from the cell, then
   take its inputs off the group's tie nets (``dont_touch`` is lifted from a
   tie net while one of its pins leaves it, and set again). A spare flop keeps
   its clock pin on its leaf; its SE and SI stay tied, so it stays off the
   chains.
2. Connect the spares' pins to the nets of the fix, and make new nets for
   their outputs. No cell is added, removed, moved or resized, and fill stays.
3. Incremental global route with the wires of every net whose pins changed
   taken away (the fixed nets and the tie nets), detailed route, parasitics
   and GDS, as the spare stages do.
4. Sign off with a configuration whose [frozen] table keeps ports, pins, pin
   order, outline, clock tree, placement and base layers against release
   1.2's routed database, with cells added, removed, moved and resized held
   at 0.

``make eco2-trial`` runs these steps on a copy of the lane with a fix that
keeps the function: two inverters of group 04 go in series in front of one
input of a control gate (``flow/eco2/7_trial.tcl``). It is a trial of the
way, not a release, and ``make eco2-trial-signoff`` judges it with the
sign-off checks that such a fix touches (``signoff/cdu_lane_trial.toml``).

Release 1.3: the late TILE write flag
-------------------------------------

Release 1.3 adds STATUS bit 10, LATE_TILE_WRITE, and reads 0x43445503 at ID
(interface specification, section "Registers"). It is built on release 1.2's
routed top from spares of the foot's groups, with only metal and vias
changed. The function is written as patches on release 1.1's tree
(``eco/eco3_*.patch``), whose resynthesized netlist is what the sign-off's
equivalence check proves the fix against.

We wrote the patch by hand as gates of the spare kinds (``flow/eco3/patch.json``),
because the resynthesized cone uses cells that no group holds.
``flow/eco3/map_spares.py`` then places each gate on the nearest free spare of
its kind, and feeds each gate input from a routed net that the SAT solver
proves equal to the term it needs. It proves the patched next state of the
three changed registers equal to the resynthesized netlist's, and screens the
next state of every other register by random simulation. With ``flag`` the
state of the flag, ``write`` a register write and ``read`` a register read:

==============  =======  =====  =============================================
Gate            Spare    Group  Function
==============  =======  =====  =============================================
flag            SDFH     02     the flag's register, on its ungated leaf
keep_n          OAI21    02     ``~(reset_n & ~(write & STATUS address))``
tile_write_n    NAND2    02     ``~(write & TILE address)``
set_n           AO21     02     ``~(TILE write & particle in stage 0 or 1)``
flag_next       AOI21    02     ``(flag | set) & ~clear``, the flop's D
status_flag     NOR2     02     ``STATUS address & flag``
status_read     AND2     02     ``read & STATUS address & flag``
hold_10         AO21     04     hold term of read data bit 10, or status_read
id_read         NOR2     02     ``read & ID address``
hold_0          AO21     01     hold term of read data bit 0, or id_read
==============  =======  =====  =============================================

The flag's flop has no reset, so its clear is synchronous through D, as
every register behind the reset synchronizer is. Its scan pins stay tied, so
it stays off the chains and the flag is not scan-tested.

The read-data registers of bits 0 and 10 take their new terms through the
hold side of the cell before them. A first mapping put an OR and an XOR in
front of their D pins, and the register-read path, which already had only
83 and 117 ps of setup at SS, then missed by 58 and 21 ps in the flow's
timing: the gates sit 20 um or more above the registers, since the foot's
bottom rows hold no group. The cell before each register is
``(read_n & Q) | mux`` in some form. Its hold term arrives about 500 ps
early, so a spare AO21 now computes ``hold | term`` and drives both inputs
of that term, and the critical mux input keeps its path. ``map_spares.py``
proves the result in the same way.

The 1.2 GHz grade
-----------------

The chip's faster bin needs Mestre-CDU at 1.2 GHz, 833 ps at SS (0.63 V,
100 C). The grade keeps release 1.3's function at the ports and registers (ID
reads 0x43445503), meets every target of the 1.0 GHz grade at the new clock,
and fits the same slot in the chip floorplan: the top's outline of 362.286 x
359.910 um, its pins and its pin order are release 1.3's, so that integration
can place either grade. It will be release 2.0, a new implementation of both
levels from RTL. The 1.0 GHz line (releases 1.0 to 1.3) stays buildable as it
is, and the grade's sources, constraints and layout scripts are files of
their own (see "Sources of the grade" below).

The grade's limits are the 1.0 GHz grade's with ``clk`` at 833 ps in
``func`` (10 ns in ``shift``, ``reg_clk`` 10 ns), the register-port crossings
and the reset inputs bounded by one ``clk`` period (833 ps), 3.6 mW per SRAM
and the top's outline goal of 134,000 um2. The configurations are
``signoff/cdu_lane_1200.toml`` and ``signoff/cdu_1200.toml``. The outline goal
alone would pass a larger die, so the top's configuration also holds its
outline, ports, pins and pin order to release 1.3's routed top (its [frozen]
table), and the top's floorplan stage stops on any difference. Insertion delay
and skew keep their limits in picoseconds, 600 ps and 100 ps, and the port
budgets of the top keep theirs: 500 ps outside the block for particles and
450 ps for currents. At 833 ps that leaves 303 ps inside the top on the
particle inputs and 353 ps on ``c_ready``, against 470 and 520 ps at 1.0 GHz.

Where release 1.3 stands at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.3 as it was signed off (release 1.2's lane and release
1.3's top) under the grade's constraints, with the sign-off's own parasitics
and in the sign-off's timer, which reads the released figures to the tenth at
1.0 GHz. Nothing in the layouts was changed. The run record "Release 1.3 at
833 ps" has the sessions, and ``make baseline-1200`` writes the full tables
(``doc/generated/baseline_1200_*.rst``).

=====  =====  ======  =====  ==========  ==========  ============
Level  Mode   Corner  Check  Failing     WNS (ps)    At 1.0 GHz
=====  =====  ======  =====  ==========  ==========  ============
lane   func   SS      setup  829         -135.1      +31.9
lane   func   FF      hold   0           +8.7        +8.7
top    func   SS      setup  491         -116.2      +50.8
top    func   FF      hold   0           +9.5        +9.5
=====  =====  ======  =====  ==========  ==========  ============

In ``shift`` both levels keep their margins (setup +5,786 and +522 ps, hold
+8.0 and +9.5 ps). No hold endpoint moved by more than 0.5 ps, since no path
of either level is a multicycle path and every path between ``clk`` and
``reg_clk`` is a bounded crossing without a hold check.

The failing endpoints fall into the classes below, sorted by start and end
point (``checks/path_classes.tcl`` holds the patterns). The gain is what a
class must win to reach 0 ps at SS after routing.

=====  ==================  =============================================  =======  =====  =====================
Level  Class               Paths                                          Failing  Gain   Worst path
=====  ==================  =============================================  =======  =====  =====================
lane   plane_products      ``G`` times ``H`` and the memory map           247      135.1  20 stages, 10 ps wire
lane   setup_h             cross-term products ``T``                      65       134.1  16 stages
lane   setup_terms         shape vectors, operand select, sequencing      24       124.9  15 stages
lane   setup_g             charge times difference, then one sixth        40       115.8  16 stages
lane   plane_crossbar      rounding and crossbar into the read stage      83       105.8  14 stages
lane   bank_add_fwd        forwarded word and increment through the add   195      104.1  18 stages
lane   bank_add_read       SRAM read data through the add                 88       90.2   240 ps in the SRAM
lane   setup_slot          row sum, rounding, slot registers              58       88.9   17 stages
lane   plane_operands      slot select and grid points                    18       57.5
lane   clock_gates         enables of the clock gates                     1        40.1
lane   reset, bank_beat,   reset fan-out, read data to the output         10       33.0
       fifo                register, port registers and FIFO
top    dispatch            TILE match, credits, dispatch register         103      116.2  12 stages
top    clock_gates         enables of the clock gates                     4        113.6  gate clocked 110 ps early
top    register_port       register accesses into the foot                15       113.0  63 ps of hold buffers
top    stall               stall back to the tile stage and port          2        111.1  67 ps of hold buffers
top    register_read       address decode and read mux                    21       102.2  all RVT
top    tile_stage          midpoint, tile and window check                31       98.1   820 ps of cells
top    particle_port       ``p_data`` and ``p_valid`` to the head         271      93.2   198 ps of hold buffers
top    c_ready_gate        ``c_ready`` to the port register's gate        1        63.0   gate clocked 140 ps early
top    registers,          drop count and flags, grant and credits        8        42.1
       current_grant
top    c_ready             ``c_ready`` to the port register, FIFO read    35       27.1   5 stages
=====  ==================  =============================================  =======  =====  =====================

Every other class meets 833 ps. The spine's stretches between stations keep
at least +112.8 ps, the stations +356.5 ps, the current merge +492.6 ps, the
resets +148.2 ps and the crossings +522.0 ps, and the lane's paths into the
SRAM pins +328.5 ps. So the buses need nothing: the fight at 833 ps is in
the lane's arithmetic and the foot.

The lane's classes are logic depth, 15 to 20 stages with almost no wire, and
their worst paths already run on 46 to 86% LVT. Threshold voltage alone does
not close them: swapping every cell of every failing path to SLVT leaves the
plane products at -99.5 ps and the setup products at -57 to -76 ps. The top's
foot classes behave alike (dispatch -19.6 ps and the tile stage -77.9 ps with
every path swapped to SLVT), while LVT alone closes the register read, the
grant and ``c_ready``'s data paths.

Fixes by class
~~~~~~~~~~~~~~

Each class gets the cheapest fix that its paths allow, in this order:
threshold voltage, then sizing, then placement and the clock tree, and a
pipeline change only where these cannot reach. The trial netlists of both
levels, placed at 833 ps, show where each class stands once the fix is in
(run records "Trial of the lane at 1.2 GHz, to detailed placement" and "Trial
of the top at 1.2 GHz, to detailed placement"). Their slacks are placed
timing with ideal clocks. From placement to detailed route the 1.0 lane lost
28 ps and the top's ``c_ready`` class 114 ps, so placed slack is only a
first reading.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Class
     - Fix
     - Trial, placed (ps)
   * - Lane arithmetic: plane products, operands and crossbar, setup products, terms and slot
     - Synthesis for 833 ps with LVT flops, which maps the adders and multipliers for the clock (265 um2 more cells than the 1.0 grade's, inside the outline's budget). SLVT by repair is the reserve.
     - +32.2 to +148.3
   * - Lane bank add: forwarding and read data
     - The same. The banks keep taking the clock 11 to 42 ps before the registers' mean.
     - +33.7 or more
   * - Lane clock gates, reset, output beat, FIFO
     - LVT
     - +118.2 or more
   * - Top foot: dispatch, tile stage, register port, stall, register read, registers, grant
     - Synthesis for 833 ps with LVT flops, and SLVT by repair on placed paths that miss (346 SLVT cells on the tile stage).
     - +46.0 (tile stage) to +141.7
   * - Top and lane clock gates, and the pair stations' gates on ``cur_valid``
     - The tree keeps each gate's clock within 40 ps of its registers' mean (release 1.3: up to 140 ps before it), so that its enable is not timed against an early clock.
     - not seen with ideal clocks: the enables' placed slack less 40 ps must stay positive
   * - Top particle port
     - The head and skid registers take the clock early by the hold shortfall of the 0 ps earliest input at FF, in place of hold buffers (see "Sizing, placement and the clock tree").
     - +127.8 (no hold padding yet)
   * - ``c_ready`` and its gate
     - ``c_ready`` is registered at the pin, and the port shows one of two output registers (see "The current port"). This changes the current port's structure, not its cycle count.
     - +90.9 for the 1.0 structure's data paths; the new one leaves one flop on ``c_ready``
   * - Lane port budgets
     - 430 ps in and 600 ps out (see "Lane port budgets" below)
     - +64.3 (outputs)

Both trial levels meet 833 ps at placement: the lane by +32.2 ps and the top
by +46.0 ps, against the goal of -42 ps before the clock tree. Those margins
must carry the tree and the routes, and the lane's is thin: with release
1.0's loss of 28 ps from placement to route, the lane's arithmetic would end
near +4 ps, and an earlier placement of the same netlist stood at +17.8 ps,
which would end near -10 ps. The SLVT reserve is therefore expected to be
spent on those classes. Swapping the cells of each class's 20 worst paths gained 9 to
38 ps with 56 to 273 cells a class, about 700 cells or 2.4% of the lane's,
well inside the 10% that the plan allows. The classes that the trials cannot
judge yet depend on the tree: the gates' enables and the particle port's hold
padding. Each gets its fix in the tree stage of the next implementation step,
and the routed grade is judged by the sign-off.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The 1.0 grade built its flops mostly from RVT (the lane had 330 LVT flops of
4,312) and its logic from LVT and RVT, and kept SLVT out of the lane. At
833 ps the flops carry a larger share of each cycle, so the grade builds every
flop from LVT, in both levels. In the lane that also saves area: left free,
synthesis at 833 ps made 3,908 flops RVT and spent 84 um2 of logic to make up
for them, which no longer fits the lane's outline (below).

=================  ==========================  ===========================  ==============================
Cells              Lane                        Top                          Reason
=================  ==========================  ===========================  ==============================
Flops              LVT                         LVT                          clock to output and setup
                                                                            on every path
Clock buffers      LVT                         LVT                          insertion limit, as in 1.0
Clock gates        RVT (the wrapper's cell)    RVT (the wrapper's cell)     unchanged
Logic              LVT and RVT, by synthesis   LVT and RVT, by synthesis
SLVT               only by setup repair on     only by setup repair on      leakage and drop; SLVT in
                   a placed path that misses   a placed path that misses    synthesis placed slower
SLVT share         at most 10% (trial: 0%)     at most 10% (trial: 4.0%)    limit 25% of cells
=================  ==========================  ===========================  ==============================

SLVT was tried in synthesis, priced by its leakage, and at both levels the
placed netlist came out slower than the one built from LVT and RVT alone (by
7 to 21 ps on every arithmetic class of the lane, and by 27 ps on the top's
tile stage), because synthesis spent it on paths that its wire estimate
misjudged. Setup repair on the placed design may use SLVT, but only while a
path still misses, and swaps threshold voltage before it sizes, since the
lane's area is nearly spent. Given the choice it spends both on margin, which
is why it is not left free.

Leakage stays small beside the switching power. The placed trial lane's cells
leak 24.6 uW at TT against 1,160 uW for its nine banks, and the top's LVT
flops add about 53 uW at SS over the 1.0 grade's mostly RVT ones.

Sizing, placement and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sizing comes after threshold swaps in repair, for the lane's area (below). The
floorplans are the 1.0 grade's, grown in height where the slot allows: the
lane keeps its single row of banks along the top of its core and its pins on
the west edge in the same order, and the top keeps its spine, foot, stations
and pins. The stations follow the lanes' new pin heights.

The clock tree keeps the 1.0 grade's structure and limits in picoseconds:
insertion at most 600 ps to every flop and SRAM, and skew at most 100 ps
across both levels (release 1.3: 522.5 and 81.1 ps). The lanes are 4.32 um
taller, which lengthens the lane's own tree by a few picoseconds, and the
pair pitch falls from 88.56 to 86.40 um, which shortens the trunk below the
middle of the spine by a little more. The budget is therefore unchanged.

Two classes depend on the tree. The first is the clock gates. The tree builder
puts a gate at the root of its own subtree, so the gate takes the clock
earlier than its registers by the subtree's delay: 110 to 140 ps in release
1.3's top, where a gate's enable then met 833 ps by -113.6 ps, and ``c_ready``
into the current port's gate by -63.0 ps. The grade's top tree builds each
gated subtree shallow enough that the gate's clock arrives within 40 ps of
its registers' mean. With ideal clocks the placed trial times each enable
against its gate at the registers' time, so its slack less 40 ps, less the
loss to the route, must stay positive. A gate that drives more registers than
one shallow subtree can take is split, and each copy gets its own copy of the
enable logic, so that the enable's loads do not grow. Where an enable still
falls short, it is computed a cycle earlier from state that predicts it. The
pair stations' gates on the current bus, whose enable is the lanes'
``cur_valid``, follow the same rule. The lane's gates keep the 1.0 grade's
tree, because each bank hangs on the net that feeds its pipe's gate and takes
the clock early through it, and the lane's enables pass with LVT alone
(+6.3 ps in release 1.2's routed lane at 833 ps, +256.2 ps placed in the
trial).

The second is the particle port. Its inputs may change 0 ps after the mean
clock arrival, against which the input budget counts. In release 1.3 the head
register took the clock 30 ps after that reference at FF (296.8 against
266.4 ps), so a ``p_data`` bit fell 16 ps short of its hold check before
padding. The repair then put up to six buffers on such paths (198 ps at SS),
far more than that shortfall, and the padded path ended 37 ps above its check
at FF, while its setup at 833 ps missed by 93.2 ps. So the grade does two
things. The head and skid registers take the clock at the reference, not
after it: that is at most 30 ps earlier at FF than in release 1.3, and it
stays inside the skew window, since release 1.3's top registers took the
clock at 451 to 508 ps against a latest sink of 522.5 ps and a skew limit of
100 ps. And the tree stage reports the padding on every ``p_*`` path in each
mode and corner, with the reference it was repaired against, so that a
repair pass that pads against another reference is found and removed. At
most one buffer a path is expected, about 30 ps at SS against the inputs'
+127.8 ps. The registers that the head and skid feed take their hold padding
instead: the coordinates and charge go from the head to stage 1 register to
register, and those 160 paths have most of a cycle of setup to give, at the
cost of about 160 small buffers in the foot.

Hold is judged at FF with the same 8 ps of uncertainty. LVT flops have a
shorter clock to output than RVT ones, so hold margins between flops shrink
and hold repair will add buffers. The lane's outline counts two ``BUFx2`` for
each driven bank input (720 inputs, 105 um2), and the 1.0 lane used 1,202 hold
buffers in all. That allowance is kept, and the routed trial must show
whether LVT flops raise the count beyond it.

Lane outline in the slot
~~~~~~~~~~~~~~~~~~~~~~~~

The top's width is two margins of 2.160 um, two lanes and the 40.014 um
spine, so with the spine and margins unchanged the lane stays 158.976 um
wide. Height is where the slot has room. Between the bottom margin (2.160 um)
and the clock band (347.760 um) stand four lanes and three channels::

    height available     347.760 - 2.160                       = 345.600 um = 160 x 2.16 um
    lanes and channels   4 x L + 3 x C <= 345.600, L and C in steps of 2.16 um
    C = 2.16 um          L <= (345.600 - 6.480) / 4 = 84.78   ->  L = 84.240 um (39 steps)
    C = 0                L <= 345.600 / 4          = 86.40    ->  L = 86.400 um (40 steps)

Lanes and channels stand on the 2.16 um grid, so that every lane's M4 pins
land on the top's tracks, as in the 1.0 grade. Abutted lanes (no channel)
would allow 86.40 um. We keep one step of 2.16 um between stacked lanes, so
that the lanes' outlines never touch and the top's checks of channels and
lane spacing keep a gap to measure. That gives the largest lane at 158.976 x
84.240 um (13,392 um2), with channels of 2.16 um against the limit of 10 um
and the pair pitch at 86.40 um. The lanes' top edge falls at 345.600 um, and
the 2.16 um left under the clock band hold rows of the spine's width, as the channels do not. The lane's
outline goal in its configuration is 13,393 um2.

The core keeps the 1.0 grade's margins (0.864 um at the sides, 1.080 um at
top and bottom), so it measures 157.248 x 82.080 um, 12,907 um2. The
floorplan counts cells as before: the synthesized standard cells, the growth
of every flop into its scan twin, two ``BUFx2`` of hold padding for each of
the 720 driven bank inputs, and the nine banks, at 53% once the taps have
taken their 0.43%::

    counted at 53%          12,907 x (0.53 - 0.0043)     = 6,785 um2
    banks                   9 x 8.36 x 33.60             = 2,528 um2
    budget for cells        scan growth and hold included = 4,257 um2

The 1.0 grade's lane counts 3,981 um2 (3,562 um2 of cells, 314 of scan
growth and 105 of hold), so the largest outline leaves the grade 276 um2 more,
about 7.7% of the 1.0 grade's synthesized cells. The 1.0 grade's own outline
holds 3,900 um2 at exactly 53%, 81 um2 less than its lane counts, which is
why that lane stands at 53.5% (inside the check's band of one point). So the
grade closes by threshold swaps before sizing: timing-driven sizing at 800 ps
took 23% more area elsewhere, which would put the lane at 57% even in the
largest outline.

The trial lane spends 4,247 of the 4,257 um2 (3,827 um2 of cells), 10 um2
under the budget, at 52.8% at the floorplan and 53.8% placed. The grade
carries release 1.2's spare cells from its first layout: 12 groups in the lane
(252 spares and 24 tie cells, about 42 um2) and 15 at the top, the 14 of the
specification's section "Spare cells" and one more in the foot's bottom rows.
As in release 1.2 they are placed after the floorplan has sized the core, so
they count in the placed figure (53.8% with them) and not in the floorplan's
53%. Hold buffers beyond the allowance of 1,440 count the same way. Neither
moves the floorplan's figure, which the utilization check judges, but both
fill the core, where release 1.0's lane was 55.3% full once routed. Should
the lane need more, two reserves are known: the abutted outline of 86.40 um holds 179 um2 more at
53%, and a netlist with SLVT priced into synthesis fits one height step lower
for about 11 ps of placed slack.

Latency
~~~~~~~

The bounds are the 1.0 grade's in cycles, so they are 17% shorter in time:
particle port to the farthest lane's input register at most 7 cycles, and
bank read to current port at most 6. The 1.0 grade uses 5 and 5, and the
trials add no stage, so the grade starts at 5 and 5 as well.

==============  =========  =====  =======================================================
Path            Cycles     Bound  Spare cycles go to
==============  =========  =====  =======================================================
particle        5          7      the foot's tile stage, split between the cell index
                                  and the TILE match, if the routed top misses there
current         5          6      the lane's read-modify-write pipe or the spine, if a
                                  routed level misses there; ``c_ready`` needs none
==============  =========  =====  =======================================================

The current port's new structure (below) keeps the current path at 5 cycles,
since a beat that reaches an empty port is shown at the next edge, as it is
now. Neither spare is planned to be used: the tile stage meets at placement
with SLVT on its worst paths (+46.0 ps). A stage added anywhere changes the
pipeline, so it would get the design review of the requirements before its
RTL is written, and both latency bounds are counted again on the assembled
netlist.

The current port
~~~~~~~~~~~~~~~~

In the 1.0 grade ``c_ready`` loads the port register and reads the output
FIFO in the cycle it arrives (design review, finding R1), and at 833 ps that
leaves it 353 ps: release 1.3 misses by 27.1 ps on those paths and by 63.0 ps
into the port register's clock gate, and release 1.0 lost 114 ps on the class
between placement and route. So the grade registers ``c_ready`` at the pin
instead. A flop ``taken`` holds ``c_valid & c_ready`` of the last cycle, and
the port keeps two registers, ``first`` and ``second``, each with a valid bit.
``c_valid`` and ``c_data`` leave a 2:1 mux of the two, selected by
``taken``. Let ``shown`` be the register that the mux selects, and ``next``
the next beat: the FIFO's head, else the merge register's beat, else none.
At each edge:

===========================  ===============================  ===================================
Before the edge              ``first`` takes                  ``second`` takes
===========================  ===============================  ===================================
``shown`` holds a beat,      the shown beat                   ``next``, which is consumed
and ``taken`` is set or
``second`` is empty
``shown`` holds a beat,      the shown beat                   its own beat (holds)
``taken`` is clear and
``second`` holds a beat
``shown`` holds none         ``next``, which is consumed      nothing (empty)
===========================  ===============================  ===================================

A beat of the merge register that is not consumed is written to the FIFO, as
now. Every update depends on flopped state only, so ``c_ready``'s cone ends
at ``taken``. If the receiver took the beat, the port shows ``second``, which
holds the beat after it; if not, it shows ``first``, which holds the same
beat, so ``c_valid`` and ``c_data`` stay as they were (R1). After the last beat
of a flush both valid bits fall, because ``next`` is none, so no beat is
shown twice. With a beat on the port, beats arriving every cycle and
``c_ready`` at 0,1,1,0,1,0,0,1,1,1, the receiver takes beats 0 to 5, once
each and in order, and with ``c_ready`` high a lane's 384 beats leave one a
cycle, each one edge after the merge register, so the current path stays at
5 cycles. The port holds up to two beats beside the
16-entry FIFO, so the credit loop of about 12 cycles stays covered.

``taken`` drives the 161 mux selects of ``c_valid`` and ``c_data``, which
must reach the pins within the 353 ps that the 450 ps budget leaves inside.
So ``taken`` is built as ten copies, each with D = ``c_valid & c_ready``,
each placed beside and driving the selects of about 16 pins, and ``c_ready``
fans out to those ten flops alone. The new output class is timed at placement
before the grade's RTL is frozen, and after routing.

The valid bits and ``taken`` are ungated. ``first`` and ``second`` replace
the port register's clock gate with two gates of their own, whose enables
hold no ``c_ready``:

==============================  ===========================================================
Gate                            Enabled when
==============================  ===========================================================
``first``'s data                ``taken``, or ``shown`` holds none and ``next`` holds a beat
``second``'s data               ``shown`` holds a beat, ``taken`` is set or ``second`` is
                                empty, and ``next`` holds a beat
==============================  ===========================================================

This changes the current port's RTL (``cdu_current_path``), so the grade
keeps that module as a file of its own under ``rtl/grade_1200/`` (see
"Sources of the grade"). The top bench judges it with its runs of random
``c_ready`` over flushes of every lane, each beat checked once and in order,
and it must also run ``c_ready`` low from reset, toggling every cycle, high
after a flush's last beat, low on that beat and then high, a sustained flush
with ``c_ready`` high that takes no more than 384 cycles after the first beat
plus the credit loop, and a transfer in the first cycle after reset. The
bench's gating rules take the two new gates' rows.

Power and drop
~~~~~~~~~~~~~~

Switching power scales with the clock, so the grade's power is about 1.2
times the 1.0 grade's. The lane drew 90.0 mW at TT in the bench run that the
lane's sign-off uses, 76.8 mW of it in the banks (3 mW each by the
specification, 3.6 mW at 1.2 GHz). Leakage grows with the LVT flops by well
under 1 mW per level. The static drop scales with the current:

=========  ===========================  ==========================  ==========
Level      1.0 GHz (sign-off)           1.2 GHz, estimate (x 1.2)   Limit
=========  ===========================  ==========================  ==========
Lane       0.644% (VSS), 0.637% (VDD)   about 0.77%                 1%
Top        1.50% (worst rail)           about 1.80%                 2%
=========  ===========================  ==========================  ==========

The top's estimate leaves 0.2 points. The grid and bumps stay as they are.
Should the drop exceed its share, the M8 and M9 straps can widen, since the
bumps sit at the same 40 um pitch and the slot is unchanged.

Sources of the grade
~~~~~~~~~~~~~~~~~~~~

The grade synthesizes release 1.3's function. Release 1.3 differs from
``rtl/`` in one module, ``cdu_registers``, which releases 1.1 and 1.3
changed as patches (``eco/``). The grade keeps that module as a whole file,
``rtl/grade_1200/cdu_registers.sv``, and reads every other module from
``rtl/`` but the current path, whose port the grade changes (see "The current
port") and which will stand as ``rtl/grade_1200/cdu_current_path.sv``. Any module that the grade changes for timing follows the same rule:
a whole, readable file of its own name under ``rtl/grade_1200/``, one module
a file and one statement a line, with SRAMs, clock gates and synchronizers
still behind their wrappers, and the grade's file lists
(``designs/cdu_lane_1200.json``, ``designs/cdu_1200.json`` and the flows'
make includes) name it in place of the ``rtl/`` file. Files in ``rtl/`` never
change for the grade, so the 1.0 grade rebuilds as released.

The grade's constraints are ``flow/sdc/cdu_lane_1200.sdc`` and
``flow/sdc/cdu_1200.sdc``, and its layout scripts ``flow/lane_1200/`` and
``flow/top_1200/``, which began as copies of the 1.0 grade's stages 2 to 5.
The benches are release 1.3's, fixed to hold at any clock period and phase
(run record "Benches at any clk period and reg_clk phase").

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's port budgets count from the mean clock arrival at the lane's
registers, as in the 1.0 grade (Mestre-CDU lane port budgets). At 1.0 GHz
the outside had 600 ps in each direction. At 833 ps we timed release 1.3's
boundary flat, with both levels' parasitics, and took for each group the
worst of the eight positions:

================  =========  =============  =============  ==================
Pins              Direction  Outside (ps)   Inside (ps)    Left of 833 (ps)
================  =========  =============  =============  ==================
``rst_n``         in         273.4          237.6          +322.0
``scan_in``       in         248.9          251.5          +332.6
``part_data``     in         203.2          237.8          +392.0
``cur_credit``    in         152.6          224.4          +456.0
``part_valid``    in         123.9          225.7          +483.4
``cur_valid``     out        513.1          167.6          +152.3
``scan_out``      out        248.4          183.6          +401.0
``cur_data``      out        159.1          195.3          +478.6
``lane_ready``    out        94.6           167.5          +570.9
``part_credit``   out        91.8           158.3          +582.9
================  =========  =============  =============  ==================

``scan_en`` and ``test_mode`` are held constant in ``func`` and carry no
path there. The inside figures are the lane's own timing and include the
30 ps of uncertainty and the capturing check, and the outside figures are
flat timing with the sign-off's parasitics and derates.

An input budget holds if it is at least the largest outside use (273 ps) and
at most the period less the largest inside use (582 ps), so the inputs get
the middle, 430 ps. For outputs the table gives 513 to 638 ps, but
``cur_valid``'s figure leaves out the early clock of the gate it feeds (below),
which the plan's gate rule limits to 40 ps, so the window is 553 to 638 ps and
the outputs get 600 ps, 47 ps above ``cur_valid``'s outside use and 38 ps
below the period less the largest inside use. ``shift`` keeps 40% of its
period.

``cur_valid`` needs the most outside because it reaches a clock gate: the
pair station's gate on the current bus, whose enable it is. The flat check's
worst boundary path is that one, ``u_lane6/cur_valid`` into the gate of
``u_station_pair3``, at +55.8 ps in the project's own flat timing, about
100 ps less than the per-group figures add up to. The difference is the gate's
early clock (see "Sizing, placement and the clock tree"): the budgets count
from the registers' mean, and the gate takes the clock well before it. With
the gate held within 40 ps of its registers, ``cur_valid`` uses about 553 ps
outside against the budget of 600. The flat check on the grade's routed
layouts confirms every group in all eight positions, at SS and FF, before the
budgets are signed off.

Where the grade stands
~~~~~~~~~~~~~~~~~~~~~~

Both levels are routed to GDS with their views (run records "Layout of the
1.2 GHz lane, to GDS and views" and "The 1.2 GHz top to GDS"). The top's
tile stage and drop count, which the router's own extraction read 2 to 3 ps
short, were closed on the routed top by useful skew (run record "The 1.2 GHz
top's tile stage, closed in both extractions"), and both extractions now
show no negative slack at both levels. The sign-off asked for no RTL change,
so the grade's RTL is frozen at commit 719643e:
``rtl/grade_1200/cdu_registers.sv`` and ``rtl/grade_1200/cdu_current_path.sv``,
with every other module read from ``rtl/``. A later change to
``rtl/grade_1200/`` needs a reason from a report, a review or a failing test.
Release 2.0 is the grade at commit ca83ce8, whose release run (run 42, run
record "Release 2.0") gave SIGNOFF PASS at all eight configurations with
every own check passing.

The layouts depart from this plan in five places:

* The lane uses 1,563 hold buffers against the allowance of 1,440. Of the
  ends under the 10 ps margin, 1,220 are scan inputs, where an LVT flop's
  ``QN`` drives the next flop's ``SI`` directly. The routed lane is 55.0%
  full.
* The top's tight clock gates (particle port, tile stage, dispatch) are LVT
  ``ICGx4``, since ``ICGx1`` cannot be held within 40 ps of its registers and
  the RVT ``ICGx8DC`` needs 117 ps of enable setup. The others are RVT
  ``ICGx8DC``. The top's SLVT share is 12.8% (run 38), above the 10%
  expected here.
* Every particle input carries two to five hold buffers, not one. The
  derates between the reference register's clock path and the capturing
  registers' paths take the difference.
* Fifteen clock buffers ahead of the tile stage's gates and the drop count
  are RVT, not LVT, which delays those registers' clocks by about 7 ps each.
  The top's ECO swaps them on the routed database, where a new buffer found
  no room in the foot's full rows.
* The top repairs hold to 6 ps over its bar in ``func`` (3 ps from the
  particle inputs and in ``shift``), since the router's extraction, which
  the flow repairs against, reads short paths slower than the sign-off's.

The thinnest margins are the stall from ``tile`` back into the particle port
(+1.9 ps in the router's extraction) and the particle inputs (+7.2 ps in the
sign-off). On ``tile[9]`` the paths in and out hold 12 ps together in the
router's extraction, so a skew gives neither more than 6 ps. The tile
stage's spare cycle (see "Latency") stays unused; it is the next step if the
stage must gain more.
