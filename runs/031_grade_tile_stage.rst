The 1.2 GHz top's tile stage, closed in both extractions
========================================================

Run 36 closes the grade top's tile stage and the drop count behind it, which
the flow's own parasitics timed at -2.4 and -3.3 ps at SS (run 31) while the
sign-off's read +8.4 ps for the whole top. The fix is an ECO on the routed
top: the clock buffers ahead of the late registers take the RVT flavour of
the same cell. Both extractions now show no negative slack at SS and FF in
both modes, at both levels.

What was run
------------

* Both SPEFs of run 31's layout (``10_final.def`` 8ce955d62cbb), net by net,
  and the tile stage's worst path timed in the sign-off's timer with each.
* Three sets of tree-stage changes in scratch copies of the top's build
  folder (``make top-1200-grt`` and ``top-1200-final`` with ``THREADS=6``
  and ``TOP_1200_BUILD`` elsewhere), and a synthesis without the kit's full
  adder.
* Four versions of ``flow/top_1200/9_eco.tcl`` on run 31's routed
  ``8_drt.odb``, each followed by ``make top-1200-final`` and ``make
  top-1200-classes``. The last is commit 2422220 (its buffer count fixed in
  30c5e95, with the same layout: ``10_final.def`` bbdc16942754).
* ``signoff run signoff/cdu_1200.toml --only slack,electrical`` on that
  layout, and ``make grade-extractions`` (new), which times both levels with
  both extractions at SS and FF in both modes.

Why the two extractions differ
------------------------------

Both extractions use the kit's ``rcx_patterns.rules`` on the same wires. The
router's own extractor gives every net on the worst tile path about a tenth
more capacitance than the sign-off's, with the same resistance within 2%:

========================================  ==============  ===============
Nets of head_data[86] to tile[5] (22)     Router's        Sign-off's
========================================  ==============  ===============
Wire capacitance, sum                     48.1 fF         43.3 fF
of it to ground                           34.5 fF         16.8 fF
of it coupled to other nets               13.6 fF         26.5 fF
Resistance, sum                           8,573 ohm       8,721 ohm
========================================  ==============  ===============

Over the whole top the router's SPEF holds 70.2 pF on 19,923 nets and the
sign-off's 65.2 pF (7.6% less); resistance differs by 1.4% the other way,
since the sign-off gives each cut its via resistance (1.7% on these nets). The router grounds
much of what the sign-off keeps as coupling and adds some, so on these nets
each stage is 0.3 to 2.8 ps slower. On ``tile[5]`` the data path is 21.6 ps
slower with the router's parasitics, and the clock paths, 4.6 ps slower on
both sides, cancel: -2.4 against +19.2 ps. The sign-off's top figure of
+8.4 ps came from ``p_data`` inputs, not from this stage.

The router's global-route estimate agrees with its own extraction (48.1 fF on
the same nets), so the flow repaired against the heavier figure and still
lost 13 ps from global to detailed routing on this stage. The lane's two
extractions differ by 5.2 ps (+15.6 against +20.8 ps) for the same reason.

What was tried
--------------

The stage runs from the head register through the midpoint adder, the
multiply by 683 and the window check (24 cells, all SLVT on the worst path)
into ``tile``, and from ``tile`` through the TILE match into the drop count,
dispatch and the stall. Each register pair has 12 to 70 ps in and out
together, so the registers' clocks are the lever.

=====================================================  ======================================================
Attempt                                                Result
=====================================================  ======================================================
Tree stage: tile leaves 15 ps later, drop count split  Global route 4 edges short of tracks; 1,134 hold
onto pads of its own 45 ps later                       buffers at the tree against 884
Tree stage: the drop count's split alone               Tile stage +18.6 ps at global route (run 31: +9.4);
                                                       detailed route left 6,248 violations in the foot's
                                                       bottom rows, by the particle and current pins
Tree stage: the tile leaves alone                      Tile stage +9.0 ps at global route; detailed route
                                                       did not close, same place
Synthesis without ``FAx1``                             Synthesis estimate of the stage +28.0 ps against
                                                       +32.8 ps with it; not taken further
ECO: a new pad buffer ahead of each late leaf          No room beside the gates in the full rows: buffers
                                                       landed 15 um away, 100 ps late; ``tile[7]`` to the
                                                       head gates -52 ps
ECO: RVT flavour of the buffers ahead of late leaves   Taken (below)
=====================================================  ======================================================

Any change before the route moves the foot's hold buffers, and the bottom
rows under the ``p_*`` and ``c_*`` pins then lose pin access again (run 31
needed one free site beside every cell there). So the fix stays on the
routed database, where a swap of flavour changes no footprint, pin or wire.

The ECO's useful skew
---------------------

After its usual repair, ``9_eco.tcl`` takes the drop count's leaves and the
tile stage's gate copies whose registers miss 12 ps. For each it walks the
clock buffers ahead (the tree stage's pads, then the leaf buffer), and swaps
one to RVT (about 7 ps later at SS) if the worse of the two figures of every
register behind it, setup slack into it and out of it to other registers,
grows. Passes repeat until none gains, since the drop count's delay frees the
tile's. Hold is then repaired again. From the stage's log::

    pass 0, clk_pad7774 ahead of clk_pad7775 (16 registers): in -4.8 to 1.6 ps, out 73.4 to 65.2 ps
    pass 0, clkbuf_leaf_52_clk_foot6149 ahead of clk_pad7775 (16 registers): in 6.0 to 14.8 ps, out 60.2 to 49.3 ps
    pass 0, clk_pad7866 ahead of clk_pad7867 (8 registers): in -3.7 to 3.6 ps, out 22.2 to 13.6 ps
    pass 0, clk_pad7810 ahead of clk_pad7867 (8 registers): in 3.6 to 10.6 ps, out 13.6 to 5.8 ps
    pass 1, clkbuf_leaf_19_clk_foot6149 ahead of clk_pad7775 (332 registers) kept: in 5.8, out 13.7 ps; as RVT 5.6, 0.4 ps
    useful skew: 15 buffers made RVT
    ECO: cells added 218, removed 0, resized 142, moved 65; nets rerouted 1604

Fifteen clock buffers are RVT now, against the plan's LVT clock buffers.

Hold margins
------------

The top's hold repair aimed 3 ps over its bar. That was set when the
sign-off's extraction read a scan path 0.3 ps short which the router's read
as met: the router's heavier capacitance slows short paths, so its hold
figures are optimistic (run 32: +3.8 ps in its timer, +3.0 ps in the
sign-off's). The lane aims 10 ps because its views are read at the top,
where flat timing found hold inside a block 4 to 6 ps worse. The top is
timed flat by the sign-off, so it needs no such allowance, but 3 ps left
the sign-off's figure at +3.0 ps. The ECO now repairs hold to 6 ps in
``func`` everywhere but from the particle inputs, which keep 3 ps: there the
hold buffers stand on the setup path, and 6 ps took 12.7 ps of setup from
``p_data[156]`` (+18.6 to +5.9 ps in the sign-off). Shift keeps 3 ps.

Results
-------

Setup at SS and hold at FF by class, in the sign-off's timer on the final
DEF, with the router's SPEF before (run 31) and after, and with the
sign-off's SPEF after (``make grade-extractions``):

===============  =============  =============  =============  =============  =============
Class            Router's SPEF  Router's SPEF  Sign-off's     Router's SPEF  Sign-off's
                 SS, run 31     SS, run 36     SS, run 36     FF, run 36     FF, run 36
===============  =============  =============  =============  =============  =============
tile_stage       -2.4           +7.4           +25.2          +6.4           +5.9
registers        -3.3           +6.4           +30.3          +13.0          +12.0
stall            +23.3          +1.9           +22.1          +7.2           +6.8
particle_port    +7.1           +6.9           +10.6          +16.1          +15.3
dispatch         +27.6          +18.6          +41.6          +12.3          +10.1
clock_gates      +19.9          +19.2          +22.0          +38.9          +38.0
outputs          +27.5          +27.3          +35.3          +61.5          +61.0
worst            -3.3           +1.9           +10.6          +5.8           +5.0
===============  =============  =============  =============  =============  =============

The worst hold paths by class at FF in ``func`` with the router's SPEF are
``register_port`` +5.8 (``held_write_data[2]``), ``stations`` +6.1 (scan
input of ``u_station_pair0.part_data_out[32]``), ``tile_stage`` +6.4
(``fraction_new[19]`` from the head register), ``current_fifo`` +6.5 and
``current_grant`` +6.6 (scan inputs), ``stall`` +7.2 and ``register_read``
+8.7; ``shift`` at FF is +4.8 (``u_reg_reset_sync.meta``, held to 3 ps).

The quick sign-off::

    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        36 of 36 items passed, 79 s
    figures: period_ns=0.833 setup_slack_ns=0.007167 hold_slack_ns=0.004971

Its worst setup path is ``p_data[149]`` into the head register, +7.2 ps,
3.4 ps below what the class run reads with the same parasitics: the
sign-off's own session picks its own reference register for the port
budgets.

The lane is unchanged (run 30): +15.6 and +20.8 ps of setup, +9.6 and
+8.1 ps of hold, in the router's and the sign-off's extractions.

Margin
------

The stage lost 37.6 ps from placement (+35.1 ps) to the route in run 31,
26 ps of it from the tree to global route and 13 ps from global to detailed
routing. The ECO acts on the extracted route, so the loss that is left is
from its decision to the final extraction: the registers it balanced at
+6.1 to +6.3 ps ended at +7.4 (tile), +6.4 (drop count) and +1.9 ps (stall,
``tile[9]`` to ``head_valid``), a loss of up to 4.2 ps. On ``tile[9]`` the
paths in and out hold 12 ps together in the router's extraction, so no skew
gives both sides more than 6 ps; a second cycle for the tile match would.

What failed or went unchecked
-----------------------------

* The stall class keeps +1.9 ps in the router's extraction. It is the
  thinnest figure of the top in that extraction.
* Fifteen clock buffers of the top are RVT, where the plan's table of
  threshold voltages has LVT clock buffers.
* No second stage was added, so no design review and no rows from G20 on:
  the clock fix met both extractions without an architecture change.
* The three tree-stage attempts ran in scratch folders and are not
  committed; their figures come from their logs.
