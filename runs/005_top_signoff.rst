Top sign-off, first run
=======================

The first whole sign-off of ``cdu`` (commit 9abffca with the routed top of
that commit, 27 minutes, most of it DRC) passed 20 checks: bench (13 runs),
coverage, mutants, gatesim, power, placement, grid, routing, LVS, macros,
corners, parasitics, clocks, sdc, constrained, exceptions and the goal of
``bench_lane_points_per_cycle`` (9.041 against at least 3). Setup slack was
+64.5 ps at SS. It failed in these items::

    ir          drop/VDD 3.7724 % (at most 2), 26.4 mV at u_lane1
    electrical  slew/func/SS: 26 pins over; worst u_station_mid...SE 0.3881 ns (at most 0.32)
                port_buffers: 97 ports meet logic with no buffer or pad between
    slack       hold/shift/SS: -0.068123 ns, rst_n to u_foot.u_reset_sync.meta/D
    drc         rule/V0.M1.AUX.3: 2 at (98.16, 210.46) and (264.12, 299.02)
    equiv, rtl  32 of 840 macro inputs differ: u_lane7/scan_in[0] ...
    structure   unread_input: reg_wdata[30]
    crossings   other/rst_n matches no crossing
    levels      the lane's report is older than its RTL
    record      no row in runs/signoff.csv

Causes and fixes:

* The drop is in the top's grid between the bumps and the lanes' M6 pins,
  with each lane drawing 90 mW (76.8 mW of it in its nine SRAMs, whose
  Liberty power comes on top of the specification's 3 mW each). The grid is
  being reworked (denser M7 over the lanes, feed points over each bump's
  footprint).
* ``scan_en`` is held by case analysis, so repair left its net unbuffered,
  and later repair bypassed some port buffers. Both are built explicitly now.
* In ``shift`` the resets are timed inputs with 0 ps earliest arrival, and
  the flow repairs hold in ``func`` only.
* The two DRC markers sit at the same lane-local point (62.97, 31.18) um in
  two lanes, so the fault is in the lane's own routing, at a cell pin near
  ``_34092_``; the lane's own run sampled other windows.
* The lanes' scan inputs are tied low in the RTL and driven by the chains in
  the layout; the configuration now holds them low for the comparison.
  ``reg_wdata[30]`` has no register bit behind it and is listed. The shift
  crossing entry for the resets matched nothing, because shift mode is not
  searched for crossings, and is gone.
