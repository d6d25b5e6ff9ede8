Release 1.3 at 833 ps: the starting point of the 1.2 GHz grade
==============================================================

We timed release 1.3 as it was signed off at 1.0 GHz (the lane of release
1.2 and the top of release 1.3) under the grade's constraints, with the clock
at 833 ps, and sorted its worst paths into classes by start and end point.
Nothing was changed in the layouts. The lane misses setup at SS by 135.1 ps
and the top by 116.2 ps; hold at FF does not move. The classes, what their
worst paths are made of and what threshold voltage alone buys are below, so
that the grade's plan can derive a fix for each.

What was run
------------

``make baseline-1200`` (``flow/baseline_1200.mk``) on these layouts:

==========================  =======================================  ============
Layout                      File                                     sha256
==========================  =======================================  ============
lane of release 1.2, DEF    ``build/cdu_lane_eco2/9_eco.def``        eada1f3e6771
top of release 1.3, DEF     ``build/cdu_eco3/9_eco.def``             edd4cecfb4c0
lane, database              ``build/cdu_lane_eco2/5_fill.odb``       c821c0929a28
top, database               ``build/cdu_eco3/5_splice.odb``          19f5770ae601
lane, sign-off parasitics   ``baseline_lane/parasitics/SS.spef``     69ea7006a443
top, sign-off parasitics    ``baseline_top/parasitics/SS.spef``      5b68273ae0f4
==========================  =======================================  ============

The parasitics are the sign-off's own. ``signoff run
signoff/cdu_lane_eco2.toml --only slack`` and the same for
``signoff/cdu_eco3.toml`` write ``parasitics/SS.spef`` (with identical TT
and FF copies, since the platform has one set of extraction rules) into
``build/signoff/baseline_lane`` and ``baseline_top``. ``--only parasitics``
writes the same file and takes as long, so we kept ``slack``, which also
gives the 1.0 GHz figures to check the sessions against::

    cdu_lane_eco2  PASS  slack  figures: period_ns=1 setup_slack_ns=0.03195 hold_slack_ns=0.008788
    cdu_eco3       PASS  slack  figures: period_ns=1 setup_slack_ns=0.050774 hold_slack_ns=0.009739

``checks/path_classes.tcl`` then times one level in one corner and mode a
session: setup at SS, hold at FF, ``func`` and ``shift`` at 833 ps with
``flow/sdc/cdu_lane_1200.sdc`` and ``cdu_1200.sdc`` (the lane's trial port
budgets of 500 ps in and out), and ``func`` at 1.0 GHz with the released
constraints. The top reads the lane's Liberty views of
``build/eco2_view/cdu_lane``. The sessions run in OpenROAD on the DEF, which
is the sign-off's timer: at 1.0 GHz they read setup +31.9 ps on the lane and
+50.8 ps on the top, the sign-off's figures to the tenth. The flow's own
timer, on the databases with the same parasitics, reads 2.7 ps lower on the
lane and 9.4 ps lower on the top, so it was kept only as a comparison.

The class table stands at the head of ``checks/path_classes.tcl``. A path
takes the class of the first row whose start and end patterns match its
startpoint and endpoint, and each endpoint counts once, in the class of its
worst path. The same script can be run on the grade's own layouts, from a
DEF or from a database.

The lanes' boundary was timed flat by the project's own port-budget and
flat-timing checks, with both levels' netlists as the sign-off exported them
and its parasitics, under the grade's constraints, in the flow's timer.
``checks/vt_mix.tcl`` counts cells by threshold voltage and reads their
leakage at TT. ``make baseline-1200-selftest`` shows the tables failing on a
lost session and on a record they cannot read, and a session failing on the
lane's parasitics read onto the top (3,588 of 18,338 drivers without
parasitics).

Each level at 833 ps
--------------------

=========  =====  ======  =====  =========  =======  ==========  =============  ==============
Level      Mode   Corner  Check  Endpoints  Failing  WNS (ps)    TNS (ps)       1.0 GHz (ps)
=========  =====  ======  =====  =========  =======  ==========  =============  ==============
cdu_lane   func   SS      setup  9,506      829      -135.1      -47,370.4      +31.9
cdu_lane   func   FF      hold   9,506      0        +8.7        0              +8.7
cdu_lane   shift  SS      setup  366        0        +5,786.0    0              +5,765.5 (sign-off)
cdu_lane   shift  FF      hold   366        0        +8.0        0              +8.8 (sign-off)
cdu        func   SS      setup  10,827     491      -116.2      -17,068.8      +50.8
cdu        func   FF      hold   10,823     0        +9.5        0              +9.5
cdu        shift  SS      setup  1,327      0        +522.0      0              +689.0 (sign-off)
cdu        shift  FF      hold   1,325      0        +9.5        0              +9.7 (sign-off)
=========  =====  ======  =====  =========  =======  ==========  =============  ==============

In ``shift`` the timer leaves every register behind a clock gate that
``test_mode`` holds open untimed, so the sessions count only the ungated
endpoints, and their input ports are measured against a mean taken over those
alone (hence +8.0 against the sign-off's +8.8 on ``rst_n``). The sign-off
times them all. The grade's ``shift`` constraints equal the released ones
but for the top's crossing bounds, which fall from 1,000 to 833 ps and which
the sessions do time (+522.0 ps, ``read_data[0]`` to ``reg_rdata[0]``). The
sign-off's 1.0 GHz ``shift`` figures therefore stand at the grade otherwise.
The sign-off reads the top's least hold at FF in ``func`` 0.2 ps higher than
the sessions (+9.7 ps, at a station's scan input), because it reads the
``reg_addr[5]`` input at +10.0 ps where the sessions read +9.5 ps.

Classes at SS in ``func``
-------------------------

The gain is what a class must win to reach 0 ps at SS after routing, with
the sign-off's parasitics. Every class of the lane that fails met 1.0 GHz by
32 to 152 ps.

========  ==============  ==============================================  =======  ==========  =========  =====
Level     Class           What it holds                                   Failing  Worst (ps)  TNS (ps)   Gain
========  ==============  ==============================================  =======  ==========  =========  =====
lane      plane_products  G times H and the memory map                    247      -135.1      -20,097    135.1
lane      setup_h         cross-term products T                           65       -134.1      -4,607     134.1
lane      setup_terms     shape vectors, operand select, sequencing       24       -124.9      -2,042     124.9
lane      setup_g         charge times difference, then one sixth         40       -115.8      -3,216     115.8
lane      plane_crossbar  rounding and crossbar into the read stage       83       -105.8      -4,446     105.8
lane      bank_add_fwd    forwarded word and increment through the add    195      -104.1      -6,574     104.1
lane      bank_add_read   SRAM read data through the add                  88       -90.2       -2,969     90.2
lane      setup_slot      row sum, rounding, slot registers               58       -88.9       -2,839     88.9
lane      plane_operands  slot select and grid points                     18       -57.5       -377       57.5
lane      clock_gates     enables of the clock gates                      1        -40.1       -40        40.1
lane      reset           reset register to its loads                     2        -33.0       -39        33.0
lane      bank_beat       bank read data to the output register           5        -32.0       -88        32.0
lane      fifo            port registers and the particle FIFO            3        -14.9       -38        14.9
top       dispatch        TILE match, credits, dispatch register          103      -116.2      -4,457     116.2
top       clock_gates     enables of the clock gates                      4        -113.6      -332       113.6
top       register_port   register accesses into the foot                 15       -113.0      -436       113.0
top       stall           stall back to the tile stage and port           2        -111.1      -165       111.1
top       register_read   address decode and read mux                     21       -102.2      -732       102.2
top       tile_stage      midpoint, tile and window check                 31       -98.1       -2,420     98.1
top       particle_port   ``p_data`` and ``p_valid`` to the head          271      -93.2       -7,741     93.2
top       c_ready_gate    ``c_ready`` to the port register's gate         1        -63.0       -63        63.0
top       registers       drop count, busy and flush mask                 6        -42.1       -132       42.1
top       current_grant   grant, credits and FIFO positions               2        -33.0       -35        33.0
top       c_ready         ``c_ready`` to the port register and FIFO read  35       -27.1       -557       27.1
========  ==============  ==============================================  =======  ==========  =========  =====

Every other class meets 833 ps. The spine does so by at least 112.8 ps
(lanes through the merge gates to the pair stations), the stations inside
by 356.5 ps, the resets by 148.2 ps, the current merge by 492.6 ps, the
crossings by 522.0 ps, the lane's bank control by 207.7 ps, its paths into
the SRAM pins by 328.5 ps and its flush engine by 76.2 ps.

What the worst paths are made of
--------------------------------

Delays in ps at SS. Cell delay includes the launching register's clock to
output and any hold buffers. Skew is launch less capture latency less the
pessimism removed.

==============  =====  =====  =====  ====  ======  ====  =====  ==================
Class           Depth  Cell   Hold   Wire  Skew    CRPR  Check  RVT/LVT/SLVT/macro
==============  =====  =====  =====  ====  ======  ====  =====  ==================
plane_products  20     886.9  0      10.0  +10.9   27.2  30.2   14/86/0/0
setup_h         16     892.8  0      7.2   +6.9    31.9  30.1   40/60/0/0
setup_terms     15     862.1  0      7.2   +30.0   17.0  28.6   78/22/0/0
setup_g         16     881.6  0      3.3   +0.1    38.7  33.9   54/46/0/0
plane_crossbar  14     849.6  0      9.0   +27.0   10.6  23.2   21/79/0/0
bank_add_fwd    18     855.4  0      12.0  +10.9   33.4  28.8   16/84/0/0
bank_add_read   17     867.1  0      7.9   -17.4   20.0  35.6   2/70/0/28
setup_slot      17     831.2  0      2.4   +24.4   10.6  33.8   95/5/0/0
dispatch        12     858.6  0      14.9  +25.0   38.1  20.7   65/29/6/0
gates (top)     11     716.5  0      17.5  +110.3  47.0  72.3   22/54/25/0
register_port   13     873.9  62.7   9.6   +2.1    62.5  30.4   64/36/0/0
stall           15     853.4  67.2   18.5  +10.4   47.0  31.9   31/49/21/0
register_read   9      828.9  0      19.0  +23.0   38.1  34.3   100/0/0/0
tile_stage      17     819.8  0      11.2  +34.3   42.9  35.7   24/43/33/0
particle_port   9      301.0  198.4  3.7   -       0     24.6   94/0/6/0
c_ready_gate    5      174.4  66.4   11.6  -       0     63.7   60/23/17/0
c_ready         5      247.5  0      14.1  -       0     36.1   56/16/28/0
==============  =====  =====  =====  ====  ======  ====  =====  ==================

The lane's classes are logic depth at 15 to 20 stages, with almost no wire.
The plane's 24 by 16 bit product and memory map, the setup's 11 by 12 bit
cross terms and its 27 by 23 bit multiplication by one sixth already run on
46 to 86% LVT, and each takes 880 to 900 ps of cells against the 803 ps
that the cycle leaves after uncertainty. The add of the bank pipe starts
from the SRAM's 240 ps clock to output (28% of its cell delay, with the
view's 10% derate) or from the forwarding select (``add_near``) and spends
another 600 ps in the half select and the 32-bit add. The rounding increment
and the nine-way crossbar of ``plane_crossbar`` take 850 ps. The lane's
clock costs these paths 0 to 30 ps.

At the top the foot's stages carry the misses. The tile stage has 831 ps of
data, with 115 ps of clock to output from an RVT ``SDFHx1``, against the
810 ps of logic that the first top layout showed (run record "Top layout to
the assembled GDS"). Its launch registers, behind the head gate, take the
clock 34 ps after the stage's own registers, net of the pessimism removed. Dispatch (TILE match
and credits), the stall back to the port and the register decode each need
850 to 875 ps. The register read path is nine RVT stages of 70 to 120 ps
each. Hold buffers stand on several failing setup paths: 198 ps on the
particle port's data, 67 ps on the stall, 63 ps on the register access to
``p_ready`` and 66 ps on ``c_ready``'s way to the port register's clock
gate. On the particle port they serve the 0 ps minimum input delay: on the
group's worst hold path (``p_data[51]``) three of them add 53 ps at FF and
leave +37.0 ps. The top's port budgets stay at 500 ps for the particle port
and 450 ps for the current port at 833 ps, which leaves 303 and 353 ps
inside. ``c_ready`` misses by 27.1 ps on its data paths, the FIFO's read
position and the port register (+139.9 ps at 1.0 GHz, against +133 ps in
the first top layout), and by 63.0 ps at the port register's clock gate, whose clock arrives 140 ps before
the registers' mean and which needs 64 ps of setup. The gate enables of the
top lose 110 ps to the same early clock.

Threshold voltage alone
-----------------------

The cells of the worst path to each failing endpoint of a class, the
launching register's among them, were swapped in place (no placement
change): first RVT to LVT, then RVT and LVT to SLVT, and the class timed
again over all its endpoints. Each class was swapped alone and put back.

==============  =======  ======  ======  ==========  =======  ===========
Class           Failing  Before  To LVT  After LVT   To SLVT  After SLVT
==============  =======  ======  ======  ==========  =======  ===========
plane_products  247      -135.1  437     -126.8      1,086    -99.5
setup_h         65       -134.1  120     -108.2      280      -57.4
setup_terms     24       -124.9  81      -94.2       126      -75.7
setup_g         40       -115.8  57      -108.2      149      -65.2
plane_crossbar  83       -105.8  163     -87.0       267      -69.0
bank_add_fwd    195      -104.1  280     -84.5       538      -13.2
bank_add_read   88       -90.2   101     -86.2       225      -23.0
setup_slot      58       -88.9   45      -66.8       123      -54.5
plane_operands  18       -57.5   20      +6.8        21       +36.8
gates (lane)    1        -40.1   7       +6.3        9        +6.3
reset           2        -33.0   12      +111.0      14       +120.9
bank_beat       5        -32.0   26      +17.2       38       +24.5
fifo            3        -14.9   33      +76.9       39       +101.5
dispatch        103      -116.2  148     -64.7       175      -19.6
gates (top)     4        -113.6  4       -75.9       11       -57.7
register_port   15       -113.0  52      -91.8       60       -77.4
stall           2        -111.1  9       -58.3       16       -30.5
register_read   21       -102.2  114     +11.7       115      +13.5
tile_stage      31       -98.1   31      -95.1       88       -77.9
particle_port   271      -93.2   1,610   -20.7       1,611    -0.1
c_ready_gate    1        -63.0   3       -36.3       4        -14.0
registers       6        -42.1   16      -2.8        21       -2.8
current_grant   2        -33.0   17      +150.7      17       +244.4
c_ready         35       -27.1   41      +6.5        44       +26.9
==============  =======  ======  ======  ==========  =======  ===========

The lane's arithmetic and bank classes (the first eight rows) and the
top's dispatch, stall, register access, tile stage and gate enables do not
close on threshold voltage alone; SLVT on the bank's add comes within 13 ps
and on dispatch within 20 ps. The particle port comes to -0.1 ps only by
swapping 1,610 cells, about six on each of its 271 failing paths, the hold
buffers among them. LVT closes the
lane's operand select, gate enable, reset, beat and FIFO classes and the
top's register read, current grant and ``c_ready`` data paths. The lane's
SLVT swap of ``plane_products`` alone takes 1,086 cells, about 4% of the
lane's 28,168, where the lane has none today.

Threshold voltages and leakage
------------------------------

===========  ======  ======  ===========  =========  ==================
Level        Vt      Cells   Area (um2)   Share      Leakage, TT (uW)
===========  ======  ======  ===========  =========  ==================
cdu_lane     RVT     19,476  3,032.4      69.1%      2.29
cdu_lane     LVT     8,692   1,197.2      30.9%      8.20
cdu_lane     SLVT    0       0            0%         0
cdu_lane     banks   9       2,528.1                 1,160.1
cdu          RVT     15,003  2,715.0      88.0%      2.21
cdu          LVT     1,097   181.3        6.4%       2.46
cdu          SLVT    958     96.0         5.6%       8.27
===========  ======  ======  ===========  =========  ==================

Shares are of cells; spares, ties and the clock tree are counted, fill, decap
and taps are not. The banks' leakage comes from the register file's typical
view. At TT an SLVT cell of the top leaks about 8.6 nW on average, an LVT
cell 2.2 nW and an RVT cell 0.15 nW. Dynamic power was not measured.

The lanes' boundary
-------------------

The outside is what the top uses after the lane's mean clock arrival, flat,
at the worst of the eight positions. The inside is the period less the 500 ps
trial budget less the group's worst slack in the lane's own timing, which
counts the 30 ps of uncertainty and the capturing check.

============  =========  ============  ===========  ========  ==============
Pins          Direction  Outside (ps)  Inside (ps)  Left      Outside at FF
============  =========  ============  ===========  ========  ==============
cur_credit    in         152.6         224.4        +456.0    33.1
part_data     in         203.2         237.8        +392.0    19.2
part_valid    in         123.9         225.7        +483.4    27.4
rst_n         in         273.4         237.6        +322.0    69.6
scan_in       in         248.9         251.5        +332.6    10.1
cur_data      out        159.1         195.3        +478.6    63.7
cur_valid     out        513.1         167.6        +152.3    78.8
lane_ready    out        94.6          167.5        +570.9    54.1
part_credit   out        91.8          158.3        +582.9    52.7
scan_out      out        248.4         183.6        +401.0    40.3
============  =========  ============  ===========  ========  ==============

The 500/500 trial holds for every input and for every output but
``cur_valid``, which needs 513.1 ps outside at ``u_lane6``: the valid bit
gates the pair station's current-bus clock gate, whose enable check is
72 ps. The port-budget check reads::

    port_budgets: FAIL SS func: least late margin -13.1 ps (u_lane6 cur_valid) over 8 lanes
    port_budgets: PASS FF func: least early margin 10.1 ps (u_lane7 scan_in) over 8 lanes

An input budget works anywhere from 273 to 582 ps and an output budget from
513 to 638 ps. We would derive 430 ps in and 580 ps out, the middle of each
window, which leaves each side the same margin: 157 ps on inputs and 58 ps
on outputs. Flat, the boundary itself meets setup by 55.8 ps and hold by
33.9 ps. The flat check's register-to-register setup is the lane's own miss
(-137.8 ps in the flow's timer) and its hold +9.2 ps at FF.

Hold
----

Hold at FF does not move: no endpoint of either level changed its hold slack
by more than 0.5 ps between 1.0 GHz and 833 ps in ``func``. The least hold
is +8.7 ps in the lane (``rst_n`` to the reset register) and +9.5 ps at the
top (``reg_addr[5]``). No path's hold depends on the period: both levels
have no multicycle path, and every path between ``clk`` and ``reg_clk`` is
a handshake crossing with a ``set_max_delay`` and a false hold path.
OpenSTA warns STA-1010 ("No common period was found between clocks clk and
reg_clk") at 833 ps in ``func``, since 10 ns is not a multiple of 833 ps. No
timed path here depends on it, but the grade's sign-off may report it.

What was not run or checked
---------------------------

* ``shift`` was timed only on the ungated registers, as above. Its other
  figures are the sign-off's at 1.0 GHz, not measured at the grade.
* The class of an endpoint is that of its worst path, so a second failing
  path to the same endpoint shows only once the first is fixed.
* The threshold-voltage swaps move no cell and reroute nothing, so they
  leave out legalization and any repair, and they take no account of the
  project's SLVT share. Leakage of the swaps was not measured.
* The boundary's inside figures come from the lane alone, with the
  constraints' driver and load on its pins, not from the flat session.
* The flat checks ran in the flow's timer, which reads 2.7 to 9.4 ps below
  the sign-off's.
* TT timing, dynamic power and crosstalk were not looked at.
