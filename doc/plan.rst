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
       E_a[0] = -q * D_a[0]                             signed 26 bits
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
least 256 full-scale deposits before it wraps. The host should scale ``q`` to
use its range, because the precision is about 2^-16 of full scale.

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
1                               midpoint and tile of each axis, local cell differences
2                               ``w``, window check, TILE match, credit check, dispatch register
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

Floorplan
---------

To be filled in from the first synthesis: lane outline about 160 x 79 um at
53% utilization, nine SRAMs in one row along the long edge, ports on the short
edge facing the spine. The top is about 365 x 360 um, with four lanes on each
side of a 40 um spine, 10 um channels and a 10 um clock band along the top.

Clock tree
----------

The clock enters at the top-left corner. A trunk runs along the top band to
the spine, down the spine to its middle, and splits into a balanced tree with
one tap for each pair. Clock buffers are LVT at both levels.

Power
-----

Lanes: M1 and M2 rails, M5 straps, M6 straps as supply pins. Top: M7 straps,
M8 and M9 mesh, bumps 40 um apart on each rail. The static drop budget is 1%
inside a lane and 2% in the top.
