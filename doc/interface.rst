Mestre-CDU interface specification
==================================

This document specifies what is seen at the ports and registers of the top
``cdu`` and of the lane ``cdu_lane``. It is written to verify from: every
field, order, reset and collision that a testbench can observe is given here.
The arithmetic of a deposit and the memory map are in the design
specification.

Clocks and resets
-----------------

==========  ==========  =========================================  ==========================
Clock       Port        Period                                     Note
==========  ==========  =========================================  ==========================
clk         clk         1.0 ns in ``func``, 10 ns in ``shift``     enters at top-left corner
reg_clk     reg_clk     10 ns                                      asynchronous to ``clk``
==========  ==========  =========================================  ==========================

``rst_n`` (active low) resets the ``clk`` domain and ``reg_rst_n`` (active low)
resets the ``reg_clk`` domain. Both are asynchronous at the pins. Each passes
a two-flop synchronizer at the foot on its own clock, and every register
behind the synchronizers uses a synchronous reset. In ``shift`` mode
``test_mode`` is 1 and bypasses both synchronizers.

Top ports
---------

=================  =========  =====  ==================================================
Port               Direction  Width  Meaning
=================  =========  =====  ==================================================
clk                in         1      main clock
reg_clk            in         1      register clock
rst_n              in         1      reset of the ``clk`` domain, active low
reg_rst_n          in         1      reset of the ``reg_clk`` domain, active low
p_valid            in         1      particle word valid
p_ready            out        1      particle port ready (from a register)
p_data             in         160    particle word
c_valid            out        1      current beat valid (from the port register)
c_ready            in         1      receiver ready, used in the cycle it arrives
c_data             out        160    current beat
reg_req            in         1      register request
reg_write          in         1      1 for a write
reg_addr           in         8      word address
reg_wdata          in         32     write data
reg_ack            out        1      register acknowledge
reg_rdata          out        32     read data, valid while ``reg_ack`` is 1
scan_en            in         1      scan shift enable
test_mode          in         1      test mode
scan_in            in         17     scan chain inputs (16 in ``clk``, chain 16 in ``reg_clk``)
scan_out           out        17     scan chain outputs
=================  =========  =====  ==================================================

A transfer on the particle port happens at a rising edge of ``clk`` with
``p_valid`` and ``p_ready`` both 1, and on the current port with ``c_valid``
and ``c_ready`` both 1. The sender holds valid and data until the transfer.
``c_valid`` and ``c_data`` hold while ``c_ready`` is 0.
In the 1.2 GHz grade ``c_ready`` is registered at the pin, and the section
"The 1.2 GHz grade (release 2.0)" gives what that changes.

Particle word
~~~~~~~~~~~~~

==========  ========  ============================================================
Bits        Field     Meaning
==========  ========  ============================================================
23:0        x_old     unsigned, 10 integer and 14 fraction bits, in cell units
47:24       y_old
71:48       z_old
95:72       x_new
119:96      y_new
143:120     z_new
159:144     q         signed charge
==========  ========  ============================================================

Current beat
~~~~~~~~~~~~

A beat holds one component at a 2x2 block of grid points of one lane's tile,
with ``x0`` and ``y0`` even.

==========  ===========  ======================================================
Bits        Field        Meaning
==========  ===========  ======================================================
31:0        sum00        sum at (x0, y0, z)
63:32       sum10        sum at (x0+1, y0, z)
95:64       sum01        sum at (x0, y0+1, z)
127:96      sum11        sum at (x0+1, y0+1, z)
129:128     component    0 Jx, 1 Jy, 2 Jz
132:130     z            grid point z, 0 to 7
134:133     y0 / 2
136:135     x0 / 2
139:137     lane         lane number, 0 to 7
140         lane_last    last beat of this lane's flush
141         flush_last   last beat of the whole flush
159:142     zero         reserved
==========  ===========  ======================================================

Grid points are those of the lane's tile (0 to 7, guard included), and the sums
are 32-bit two's complement in units of 2^-8 of ``q``.

While ``c_valid`` is 0, ``c_data`` carries no beat, and its bits 141:0 are
free. Bits 159:142 are always 0.

Deposit
~~~~~~~

A particle word accepted at the port goes to the lane whose TILE register is
valid and equals the tile of the particle's midpoint (design specification,
"Geometry of a particle"). If two or more valid TILE registers match, the
lowest-numbered lane takes it. It is dropped, and DROPPED counts it, if no
valid TILE register matches or if it fails the window check. A dropped
particle changes nothing else.

A lane's sums are the wrap-around sums of the increments of every particle
deposited since its last flush or reset, so their values do not depend on the
order of the particles.

Feed order
~~~~~~~~~~

The particle link is in order and each lane queues four particles. Full rate
(nine points per cycle per lane, eight lanes busy) needs a feed in which
consecutive particles go to different lanes, such as the eight tiles taken in
turn. A run of particles to one tile keeps only that lane busy, and the link
then carries one particle every nine cycles.

Flush
~~~~~

Writing FLUSH with a nonzero lane mask starts a flush. The top stops accepting
particles (``p_ready`` low), waits until every particle already accepted has
been dispatched or dropped, and then sends a flush command to each lane of the
mask. Each lane deposits every particle sent to it before its flush command,
then streams its tile. The beats leave the current port lane by lane in
increasing lane order, and within a lane in this order (innermost last)::

    component 0, 1, 2
      z  = 0 .. 7
        x0 = 0, 2, 4, 6
          y0 = 0, 2, 4, 6

That is 384 beats per lane. The lane's sums are zero after its last beat.
``p_ready`` returns to 1 once every flush command has been dispatched, so
particles accepted after that belong to the next step even while beats are
still leaving.

Which particles a flush contains: those accepted before the rising edge of
``reg_req`` of the FLUSH write are in the flush; those accepted after
``reg_ack`` rises are not; those accepted in between are in the flush up to
one point of their order of acceptance, and not after it.

FLUSH.busy is 1 from the write until the last beat of the flush has been
transferred at the current port. A FLUSH write while busy is 1 is
acknowledged and ignored. A FLUSH write with a zero mask is ignored.

While ``c_ready`` is 0 the current port holds its beat, and the lanes stop
once the output FIFO has no free entry. No beat is lost, repeated or
reordered, whatever the pattern of ``c_ready``.

Registers
---------

Registers are 32 bits wide at word addresses. Addresses not listed read zero
and ignore writes. Fields not listed read zero.

=======  ========  ======  ======================================================
Address  Name      Access  Fields
=======  ========  ======  ======================================================
0x00     ID        RO      0x43445503 (release 1.3)
0x01     CONTROL   RW      bit 0 ENABLE: particle port enabled (reset 0)
0x02     FLUSH     RW      bits 7:0 MASK (write starts a flush); bit 31 BUSY (RO)
0x03     STATUS    RO, W   bits 7:0 lane_ready of each lane; bit 8 flush busy;
                           bit 9 particle path empty (no accepted particle in
                           the port register, skid buffer or stage 1's
                           register, see "Particle path empty");
                           bit 10 LATE_TILE_WRITE (sticky, reset 0, release
                           1.3): a TILE register was written while bit 9 read
                           0. Any write to STATUS clears bit 10, whatever its
                           data; bits 9:0 stay read-only
0x04     DROPPED   RW      dropped-particle count, stops at 0xFFFFFFFF; any
                           write clears it
0x08+k   TILEk     RW      bits 9:0 tile x, 19:10 tile y, 29:20 tile z,
                           bit 31 VALID (reset 0), k = 0 to 7
=======  ========  ======  ======================================================

FLUSH reads back the mask of the last accepted flush in bits 7:0 (0 after
reset). ``p_ready`` is 0 while CONTROL.ENABLE is 0. A write to a TILE register
takes effect for every particle that enters the dispatch register, or is
dropped, after the edge that ends the write, including one already waiting in
stage 1's register for a particle credit. A particle that does so at that edge
goes by the old value.
The host should change TILE registers only while the particle path is empty
(STATUS bit 9). Since release 1.3, STATUS bit 10 (LATE_TILE_WRITE) shows
afterwards that a host broke that rule: it is set by a write to any TILE register that is
performed in a cycle in which STATUS bit 9 reads 0, and stays set until
``rst_n`` or a write to STATUS clears it. ``reg_rst_n`` alone leaves it, as it
leaves every register. Only one access is performed in a cycle, so a TILE
write and a STATUS write never meet. The flag only reports: whether it is set
or not, each particle goes by the TILE value that the rule above gives it.
A particle dropped at the clock edge of a DROPPED write is counted after the
clear, so DROPPED then reads 1.

DROPPED counts up by one for each dropped particle and stays at 0xFFFFFFFF
once it gets there, so a count read seldom is never mistaken for a small one.
Further drops leave it at 0xFFFFFFFF, and a write clears it as at any other
value.

Particle path empty
~~~~~~~~~~~~~~~~~~~

STATUS bit 9 covers the part of the particle path where a particle has not yet
been matched to a lane. That is stage 0 (the ``p_*`` port register and its
skid buffer) and stage 1's register, where a particle waits for its TILE match
and a particle credit. Bit 9 reads 1 when none of these holds a particle. A
particle that has passed the match sits in stage 2's dispatch register and
then goes up the spine to its lane. It no longer counts, because its lane is
chosen and a TILE write cannot change it.

An access is performed in one cycle of ``clk``, after ``reg_req`` rises and
before ``reg_ack`` rises. It reads STATUS as it stands in that cycle, and a
write takes effect at the edge that ends it. A particle
that flows freely holds bit 9 at 0 for two cycles. For example, a particle
accepted at edge N, with the path otherwise empty and a credit in hand for its
lane, stays in the port register until edge N+1 and in stage 1's register
until edge N+2, when it enters the dispatch register. Bit 9 reads 0 in the two
cycles from edge N to edge N+2, and 1 again from edge N+2 on while the particle
is in the dispatch register. A TILE write performed in one of those two cycles
sets LATE_TILE_WRITE. One performed in the cycle that ends at edge N, while
the particle is only presented at the port, or in any cycle after edge N+2
does not. A particle that waits in stage 1's register for a credit keeps bit 9
at 0 for as long as it waits.

Release history of the register map:

=======  ==========  ============================================================
Release  ID          Change
=======  ==========  ============================================================
1.0      0x43445501  first release; DROPPED wraps from 0xFFFFFFFF to 0
1.1      0x43445502  DROPPED stops at 0xFFFFFFFF
1.2      0x43445502  spare cells only; every port and register as in release 1.1
1.3      0x43445503  STATUS bit 10 LATE_TILE_WRITE, cleared by a STATUS write;
                     every other port and register as in release 1.2
1.3      0x43445503  description corrected, function unchanged: STATUS bit 9
                     covers stage 0 and stage 1's register, not the dispatch
                     register of stage 2 as written before
2.0      0x43445503  1.2 GHz grade. FLUSH bit 31 (BUSY) and STATUS bit 8 fall one
                     ``clk`` cycle later after the flush's last beat, and
                     ``c_ready`` is registered at the pin. Every other port and
                     register as in release 1.3 (see "The 1.2 GHz grade (release
                     2.0)")
=======  ==========  ============================================================

Register handshake
~~~~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` is 1.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next access may start once ``reg_ack`` is
   0.

The request crosses into ``clk`` through a synchronizer, and the acknowledge
returns through another. Outside the resets (see "Where requests meet"), an
access takes at most eight ``reg_clk`` cycles from the rise of ``reg_req`` to
the fall of ``reg_ack``, if the requester drops ``reg_req`` at the first edge
at which it sees ``reg_ack`` at 1.

Resets
------

============  ========================  ==================================================
Reset         Minimum length            What it does alone
============  ========================  ==================================================
rst_n         16 cycles of ``clk``      Resets the ``clk`` domain: registers (CONTROL 0,
                                        FLUSH 0 and not busy, every TILE invalid with its
                                        tile fields kept, DROPPED 0, STATUS bit 10 0),
                                        particle path, stations, lanes (FIFOs, credits,
                                        pipes; each lane then clears its banks), current
                                        path and FIFO.
                                        ``p_ready`` and ``c_valid`` are 0 from the first
                                        edge of ``clk`` that sees the reset synchronized
                                        until after the reset ends.
reg_rst_n     4 cycles of ``reg_clk``   Resets the ``reg_clk`` registers of the register
                                        port. From the third rising edge of ``reg_clk``
                                        after ``reg_rst_n`` falls until after it rises,
                                        ``reg_ack`` is 0 and no request is taken. Before
                                        that, ``reg_ack`` rises only for a request that
                                        ``reg_req`` still holds. Registers keep their
                                        values.
============  ========================  ==================================================

Both resets may be asserted at any time and in any order, and either may be
released first.

The ``rst_n`` length covers its synchronizer (two cycles), the reset pipeline
up the spine (three register stages: the foot, the mid station and the pair
station, so a lane's ``rst_n`` rises three ``clk`` cycles after the foot leaves
reset), the lane's own input register and the register handshake's side in
``clk``. The ``reg_rst_n`` length covers its synchronizer and the capture
registers. After ``rst_n`` is released each lane clears its banks; particles
accepted meanwhile wait in the lane's FIFO. STATUS ``lane_ready`` reads 1 from
the 120th rising edge of ``clk`` after ``rst_n`` rises.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
FLUSH written while particles are in flight     those accepted before ``reg_req`` rose are in
                                                the flush, those after ``reg_ack`` rose are not,
                                                the rest are in it up to one point of their
                                                order of acceptance and not after it (see
                                                "Flush")
Two valid TILE registers match                  the lower-numbered lane takes the particle
No valid TILE register matches                  dropped and counted
Particle at a tile face                         deposited into the guard points of the tile of
                                                its midpoint, if its step is under one cell
Register access during ``reg_rst_n``            not taken; ``reg_ack`` stays 0. A request taken
                                                into ``clk`` before the reset may still be
                                                performed once. A request that ``reg_req``
                                                still holds when the reset ends is taken as a
                                                new one, so an access performed before the
                                                reset is performed again. A requester that
                                                must not repeat a write drops ``reg_req``
                                                while ``reg_rst_n`` is low
Register access during ``rst_n``                held: performed once, and acknowledged, after
                                                ``rst_n`` ends and its synchronizer has released
``c_ready`` low during a flush                  the port holds its beat; lanes stop once the
                                                FIFO is full; nothing is lost or repeated
Access in the first cycle after a reset         accepted normally; the port takes no transfer
                                                while the logic behind it is in reset
FLUSH written while busy                        acknowledged and ignored
TILE written while a particle is in stage 0 or  the write takes effect for each particle that
in stage 1's register (STATUS bit 9 reads 0 in  enters the dispatch register, or is dropped,
the cycle it is performed), such as one in the  after the edge that ends the write; one that
port register or one waiting in stage 1's       does so at that edge goes by the old value (see
register for a particle credit                  "Registers"). LATE_TILE_WRITE (STATUS bit 10) is
                                                set from the next cycle on (release 1.3)
TILE written while STATUS bit 9 reads 1, also   LATE_TILE_WRITE keeps its value; particles in
with particles in the dispatch register, on     the dispatch register or beyond go to the lane
the spine or in the lanes                       chosen before the write
STATUS written                                  LATE_TILE_WRITE is cleared from the next cycle
                                                on; bits 9:0 are unchanged and read-only
``rst_n`` alone, also in mid-traffic            LATE_TILE_WRITE is cleared, as every ``clk``
                                                register is
``reg_rst_n`` alone                             LATE_TILE_WRITE keeps its value
First access after ``rst_n`` or ``reg_rst_n``   performed normally: a TILE write then sets
ends                                            LATE_TILE_WRITE only if STATUS bit 9 reads 0,
                                                and a STATUS read shows bit 10 as it stands
Access performed just before ``rst_n``          not performed again; it is acknowledged,
                                                possibly while ``rst_n`` is asserted, and what
                                                it wrote is reset
==============================================  ================================================

The 1.2 GHz grade (release 2.0)
-------------------------------

The 1.2 GHz grade runs ``clk`` at 833 ps in ``func``. ``shift`` and
``reg_clk`` stay at 10 ns. Its ports, fields, flush order, registers and ID
(0x43445503) are release 1.3's, and every rule above holds for it but two:
``c_ready`` is registered at the pin, and FLUSH's busy bit falls one ``clk``
cycle later after the flush's last beat.

Current port
~~~~~~~~~~~~

=========  =========  =====  ==============================================================
Port       Direction  Width  Meaning in the grade
=========  =========  =====  ==============================================================
c_valid    out        1      current beat valid, from one of two port registers
c_ready    in         1      receiver ready, registered at the pin
c_data     out        160    current beat, from the same port register as ``c_valid``
=========  =========  =====  ==============================================================

A beat is transferred at a rising edge of ``clk`` at which ``c_valid`` and
``c_ready`` are both 1, as in release 1.3, and ``c_valid`` and ``c_data`` hold
while ``c_ready`` is 0. What changes is where ``c_ready`` goes. Its cone ends
at a flop, ``taken`` (ten copies), which samples ``c_valid & c_ready`` at
every edge, so ``taken`` is 1 in the cycle after an edge that transferred a
beat. The port keeps the beat on show in a register ``first`` and the beat
after it in a register ``second``, and ``taken`` selects which of the two
drives ``c_valid`` and ``c_data``. After an edge that transferred a beat the
port shows ``second``, which holds the next beat, or ``c_valid`` 0 if there is
none. After an edge that did not, it shows ``first``, which holds the same
beat again. Every other register of the port is loaded from flopped state,
so no output and no other register sees ``c_ready`` within its cycle.
``c_ready`` needs only the setup and hold of the ``taken`` flops, and its
budget of 450 ps outside the block leaves it about 353 ps inside at 833 ps.

The order of the beats and the handshake are release 1.3's for any pattern
of ``c_ready``. Every beat is transferred once, in the order of "Flush", and
no beat is shown after the flush's last one. A beat that reaches an empty
port is shown from the next edge, so with ``c_ready`` held at 1 a lane's 384
beats leave one a cycle and the bank read to current port latency stays at
5 cycles. The port holds up to two beats beside the 16-entry output FIFO,
where release 1.3 held one, so while ``c_ready`` is 0 the granted lane stops
once 18 of its beats wait (16 in the FIFO, two in the port). Under
back-pressure the cycles at which beats are offered may therefore differ
from release 1.3's. The interface fixes their order and the handshake, not
those cycles.

While ``c_valid`` is 0, ``c_data`` is as "Current beat" gives it. In the
cycle after the flush's last beat it can show an older beat of ``second``.

For example, with a beat ``n`` on the port after an edge that transferred
nothing, and beats arriving every cycle, ``c_ready`` at 0,1,1,0,1,0,0,1,1,1
takes beats ``n`` to ``n`` + 5, once each and in order (design review,
finding R1). Each row is one cycle, from one rising edge to the next.

=====  =========  =======  ==========  ==============  ===================================
Cycle  c_ready    taken    Shown from  Beat on c_data  Transferred at the edge that ends it
=====  =========  =======  ==========  ==============  ===================================
0      0          0        first       n               none
1      1          0        first       n               n
2      1          1        second      n + 1           n + 1
3      0          1        second      n + 2           none
4      1          0        first       n + 2           n + 2
5      0          1        second      n + 3           none
6      0          0        first       n + 3           none
7      1          0        first       n + 3           n + 3
8      1          1        second      n + 4           n + 4
9      1          1        second      n + 5           n + 5
=====  =========  =======  ==========  ==============  ===================================

With ``c_ready`` toggling every cycle, a beat is transferred at every other
edge and each beat stays on the pins for two cycles:

=====  =========  ==============  ===================================
Cycle  c_ready    Beat on c_data  Transferred at the edge that ends it
=====  =========  ==============  ===================================
0      1          n               n
1      0          n + 1           none
2      1          n + 1           n + 1
3      0          n + 2           none
4      1          n + 2           n + 2
=====  =========  ==============  ===================================

The port then moves one beat every two cycles, the FIFO fills and the lanes
wait for current credits. Every beat of a flush of all eight lanes is still
transferred once and in order.

Reset and the first cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets ``taken`` and the valid bits of ``first`` and ``second``
with the rest of the current path, so ``c_valid`` is 0 from reset until the
first beat of a flush reaches the port, whatever ``c_ready`` does. If
``c_ready`` is 0 from reset on, that beat is shown one edge after it enters
the merge register, as in release 1.3, and stays on the pins, with ``c_valid`` at 1 and no beat
transferred, for as long as ``c_ready`` stays 0. If ``c_ready`` is 1 from the
first cycle after reset, the first beat is transferred at the first edge at
which it is shown.

End of a flush
~~~~~~~~~~~~~~

Let edge E be the edge that transfers the flush's last beat (``flush_last``,
``c_data[141]``, set). ``c_valid`` is 0 from E on, whether ``c_ready`` is 1
after the last beat or was 0 on it and rose later. In release 1.3 FLUSH.busy
fell at E. In the grade it falls one ``clk`` cycle later, at E + 1, because
the port learns that the last beat was taken from ``taken``:

==========================================  ========  ====================  ====================
Cycle                                       c_valid   BUSY, release 1.3     BUSY, 1.2 GHz grade
==========================================  ========  ====================  ====================
ending at E, last beat shown, c_ready 1     1         1                     1
from E to E + 1                             0         0                     1
from E + 1 on                               0         0                     0
==========================================  ========  ====================  ====================

BUSY is FLUSH bit 31 and STATUS bit 8. A register access performed in the
cycle from E to E + 1 therefore reads BUSY as 1, and a FLUSH write performed
in that cycle is acknowledged and ignored, where release 1.3 would have
started the flush. A host that waits for BUSY to read 0 before it writes
FLUSH is not affected.

Lane ports
----------

===========  =========  =====  ====================================================
Port         Direction  Width  Meaning
===========  =========  =====  ====================================================
clk          in         1      clock
rst_n        in         1      synchronous reset, active low
part_valid   in         1      particle or command valid
part_data    in         95     particle or command
part_credit  out        1      one pulse for each FIFO entry freed
cur_valid    out        1      current beat valid
cur_data     out        138    current beat, without the lane number
cur_credit   in         1      one pulse for each beat the lane may send
lane_ready   out        1      banks cleared and no work in flight
scan_en      in         1      scan shift enable
test_mode    in         1      test mode
scan_in      in         4      scan chain inputs
scan_out     out        4      scan chain outputs
===========  =========  =====  ====================================================

Every input is captured by a register near its pin, and every output leaves a
register. The lane takes a word or a credit sent in the first cycle after
``rst_n`` rises, while the rest of the lane leaves reset one cycle later.

``part_data`` fields:

========  =========  ======================================================
Bits      Field      Meaning
========  =========  ======================================================
0         command    0 particle, 1 flush (all other bits 0)
13:1      x_old      point index (bits 12:10 of the field) and fraction (9:0)
26:14     y_old
39:27     z_old
52:40     x_new
65:53     y_new
78:66     z_new
94:79     q          signed charge
========  =========  ======================================================

``cur_data`` is bits 136:0 of the current beat with bit 137 as lane_last
(``cur_data[136:0]`` equals ``c_data[136:0]``).

Credits. After reset the sender may send four words; each ``part_credit``
pulse allows one more. The lane returns a credit when a word leaves its FIFO.
A lane sends a beat only with a current credit in hand; it holds at most 16.
The top sends exactly 384 current credits for each flush command. It may send
them before that command reaches the lane, never more than 16 ahead of the
beats, and the lane keeps them until its flush engine runs.

``lane_ready`` is 1 when the banks are cleared after reset and the input
register, the FIFO, the setup, plane and read-modify-write pipes and the flush
engine are idle. It first rises 113 cycles after the lane's ``rst_n`` rises.
``cur_data`` holds its last beat while ``cur_valid`` is 0.
