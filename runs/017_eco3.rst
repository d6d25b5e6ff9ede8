Release 1.3: the late TILE write flag on the top's spares
=========================================================

Release 1.3 adds STATUS bit 10, LATE_TILE_WRITE, and ID 0x43445503 to the top
as a metal-only fix on release 1.2's routed top, with release 1.2's lanes.
The function is in ``eco/eco3_rtl.patch``, ``eco3_tb.patch`` and
``eco3_model.patch`` on release 1.1's patched tree; the stages are in
``flow/eco3`` (``make eco3 eco3-paths``). Runs 19 and 20 are the sign-offs of
this work, and run 21 the release (runs/018_release_1_3.rst).

The patch
---------

.. code-block:: systemverilog

      if (write & (access_address == 8'h03)) begin
        late_tile_write <= 1'b0;
      end else if (write & (access_address[7:3] == 5'b00001) & ~path_empty) begin
        late_tile_write <= 1'b1;
      end
      ...
      8'h03: access_read_data = {21'd0, late_tile_write, path_empty, busy, lane_ready};

with the clear by ``rst_n`` in the register block's reset branch and the new
ID. Synthesis of the patched top (``make eco3-synth``, release 1.1's script,
settings and constraints) gives the netlist that the sign-off's equivalence
check proves the fix against. Its next-state cones of the flag, of read data
bit 10 and of bit 0 use cells that no spare group holds, so the patch was
written by hand as gates of the spare kinds in ``flow/eco3/patch.json``.

The cone on spares
------------------

``flow/eco3/map_spares.py`` put each gate on the nearest free spare of its
kind to the mean place of the patch's registers, (186.3, 14.7) um, and fed
each input from a routed net that the SAT solver proved equal to its term.
Distance is to the farthest cell that the spare connects to (Manhattan).

==============  =====================  =====  ========  ====================================================
Term            Spare                  Group  Distance  Inputs (reused net = term)
==============  =====================  =====  ========  ====================================================
flag            ``spare_g02_dff_1``    02     4.4 um    D from flag_next; CLK on its leaf ``clk_pad3345``;
                                                        SE and SI stay tied
keep_n          ``spare_g02_oai21_1``  02     8.3 um    ``_07963_`` = write_n, ``eco1_net3`` =
                                                        status_address_n, ``net670`` = reset_n
tile_write_n    ``spare_g02_nand2_1``  02     13.9 um   ``_07945_`` = write, ``eco1_invnet32`` =
                                                        tile_address
set_n           ``spare_g02_ao21_1``   02     19.3 um   ``_04857_`` = ~head_valid, ``_04856_`` =
                                                        ~stage_valid, tile_write_n
flag_next       ``spare_g02_aoi21_1``  02     5.7 um    flag_n, set_n, keep_n
status_flag     ``spare_g02_nor2_1``   02     2.5 um    ``eco1_net3``, flag_n
status_read     ``spare_g02_and2_1``   02     21.2 um   ``net1035`` = read, status_flag
hold_10         ``spare_g04_ao21_1``   04     39.6 um   ``_07409_`` and ``_07454_`` (the hold term of
                                                        ``_14416_``), status_read
id_read         ``spare_g02_nor2_2``   02     16.3 um   ``_07454_`` = read_n, ``_07485_`` = id_address_n
hold_0          ``spare_g01_ao21_1``   01     45.3 um   ``_07454_`` and ``_07389_`` (the hold term of
                                                        ``eco1_cell1``), id_read
==============  =====================  =====  ========  ====================================================

.. figure:: ../doc/foot_release_1_3.png
   :width: 360

   The foot of release 1.3 (x 158 to 204 um, y 0 to 70 um, from run 20's
   GDS, ``make eco3-picture``): spare groups boxed in cyan, the ten spares in
   use in magenta, and ``_14416_`` and ``eco1_cell1``, whose hold inputs the
   fix took over, in orange near the bottom right. The full rows below the
   groups hold no spare.

hold_10 drives both A inputs of ``_14416_`` (AO21) in front of read data bit
10, and hold_0 both C inputs of ``eco1_cell1`` (AO332) in front of bit 0.
Group 02 has one AO21, which set_n takes, so the two hold terms came from
groups 04 and 01. Those inputs had 450 to 630 ps of setup slack, so the longer wire
costs nothing that matters. The ten reused nets, each proved equal to its
term for every value of its cut points (14 solver calls, none undecided)::

    write_n            = ~(pending & access_write)                          _07963_        INVx1 _14783_/Y
    status_address_n   = ~(~a7 & ~a6 & ~a5 & ~a4 & ~a3 & ~a2 & a1 & a0)     eco1_net3      OR3x1 eco1_cell3/Y
    reset_n            = (test_mode & rst_n) | (~test_mode & reset_synced_n) net670        BUFx6f rebuffer670/Y
    write              = pending & access_write                             _07945_        AND2x2 _14765_/Y
    tile_address       = ~a7 & ~a6 & ~a5 & ~a4 & a3                         eco1_invnet32  INVx1 eco1_inv32/Y
    head_valid_n       = ~head_valid                                        _04857_        head_valid's QN
    stage_valid_n      = ~stage_valid                                       _04856_        out_valid's QN
    read               = pending & ~access_write                            net1035        BUFx3 rebuffer1035/Y
    read_n             = ~(pending & ~access_write)                         _07454_        OR2x2 _14304_/Y
    id_address_n       = ~(~a7 & ~a6 & ~a5 & ~a4 & ~a3 & ~a2 & ~a1 & ~a0)   _07485_        OR3x1 _14335_/Y

    next states
      u_foot.u_registers.late_tile_write: patched next state equal to the resynthesized netlist's
      u_foot.u_register_port.read_data[10]: patched next state equal to the resynthesized netlist's
      u_foot.u_register_port.read_data[0]: patched next state equal to the resynthesized netlist's
      4890 other registers: next state unchanged in 512 random cycles of simulation, where their clock gates are open

The flag's flop has no reset, so the clear is synchronous through D. Its SE
and SI stay on the group's tie net, so it is off the chains and the flag is
not scan-tested. ``make eco3-map-selftest`` shows the proofs fail on a patch
whose flag ignores the particle path (``tests/cases/eco3_patch_path_ignored``).

First mapping: the register-read path
-------------------------------------

The first mapping put an OR2 in front of read data bit 10's D pin and an XOR2
in front of bit 0's (at an ID read the old bit is 0, so the XOR sets it). The
flow's timing after routing (``make eco3-paths``) then read::

    eco  SS  func   input  D   -21.4 ps  u_foot.u_register_port.read_data[10]
    eco  SS  func   input  D   -58.3 ps  u_foot.u_register_port.read_data[0]

against +116.8 and +83.0 ps before. These are the address decode and the
read mux, which arrive about 1,200 ps into the 1,400 ps window, and the new
gates stand 20 to 27 um above the registers because the foot's bottom rows
hold no group: the XOR2x1 added 95 ps and the old AO332 another 22 ps under
its new load. The cell before each register is ``hold | mux`` in some form,
whose hold term arrives at about 720 ps, so the new terms went into the hold
term instead, as above. No kind was missing and no register moved.

Route
-----

Incremental global route took the wires off the 28 touched nets: the ten new
nets, the ten reused nets, ``_07409_`` and ``_07389_``, and the tie nets
``spare_g01_low_1``, ``_2``, ``spare_g02_low_1``, ``_2``, ``spare_g04_low_1``
and ``_2``. The plan's bound is five rerouted nets for each, 140.

The first detailed route (run 19) closed with no violation but redrew 736
untouched nets around the patch: the router moves neighbouring wires to make
way, and the foot is dense. Run 19's goals check failed on 746 rerouted nets.
Now the route stage (``flow/eco3/4_drt.tcl``) holds the 14,007 nets with wire
within 30 um of the patch's cells as special nets, with their wires as
special shapes, except nets with wire over a rewired cell (the used spares,
``_14416_`` and ``eco1_cell1``), which stay free so that their pins can be
reached. Clock nets are always held. The touched nets route among them with
no violation (29 at the first iteration). ``5_splice.tcl`` then copies the
wires of the touched and free nets into the connected database through the
wire decoder, since an incremental DEF read leaves existing nets without
wires, and checks the whole layout with the router's checker: 0 violations.
Of the 175 free nets, 65 were redrawn.

Sign-off
--------

Run 19 (the first whole run of ``signoff/cdu_eco3.toml``, on the first route)
passed 30 checks and failed goals (746 nets rerouted) and record (no row yet).
Run 20 (commit 0764499, the held route) was a recording run of the checks that
the route can move (``--only`` placement, size, structure, parasitics,
electrical, slack, frozen, equiv, bench, clocks, constrained, exceptions,
power, lvs, routing, goals and record, ``--record``). All passed; the frozen
check read::

    PASS  frozen       7 of 7 items passed
          ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0, base_layers 0
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 93
    PASS  goals        7 of 7 items passed

Timing before and after
-----------------------

The flow's timer (``make eco3-paths``), one session a corner and mode, on
release 1.2's routed top and parasitics and on release 1.3's. A dash: the
spare flop was unconstrained with D tied.

========================  ======  =====  =================  =================
Path                      Corner  Mode   Release 1.2 (ps)   Release 1.3 (ps)
========================  ======  =====  =================  =================
Whole top, setup          SS      func   +13.8              +13.6
Whole top, hold           FF      func   +9.6               +9.6
Whole top, setup          SS      shift  +691.8             +679.0
Whole top, hold           FF      shift  +9.6               +9.6
Flag's D, setup/hold      SS, FF  func   -                  +361.5 / +47.3
Read data 10, setup/hold  SS, FF  func   +116.8 / +53.5     +116.5 / +85.0
Read data 0, setup/hold   SS, FF  func   +83.0 / +65.6      +82.5 / +88.6
========================  ======  =====  =================  =================

With the sign-off's parasitics (run 20), the top's setup is +50.8 ps (release
1.2: +53.9) and its hold +9.7 ps, unchanged. Every path through a touched net meets setup at SS and
hold at FF in both modes (``build/cdu_eco3/paths.txt``).

Spares used and left
--------------------

Ten of the top's 294 spares are in use: eight of group 02 (the flop, OAI21,
NAND2, AO21, AOI21, both NOR2 and one AND2), and the AO21 of groups 01 and 04.
284 are free; doc/generated/spares.rst lists them by group. The spare-cell
check passes on release 1.3's top with the used list, and notes that 1,306 of
the foot's cells are now farther than 40 um from a free AO21 (worst 59.0 um),
484 from a free OAI21, 335 from a free NOR2 and 126 from a free AOI21, because
the nearest ones are in use. The hand-off SDC keeps ``dont_touch`` on the 312
unused spare and tie cells and on the tie nets only.

What failed or was not checked
------------------------------

* Run 19 failed goals on the first route, as above; its other checks passed.
* The flag is not scan-tested, and no drawn mutant of the sign-off fell in the
  new logic; the three faults of ``signoff/cdu_eco3.toml`` carry it (old ID,
  flag never set, flag not cleared by a STATUS write), each seen to fail.
* The DRC check samples 267 of the top's 1,332 windows, as before.
