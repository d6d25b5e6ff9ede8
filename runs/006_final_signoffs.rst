Final sign-offs of both levels
==============================

Between the first top sign-off and these runs the top's grid, port buffers,
test-pin trees and shift-mode hold repair were reworked (commit 191e502), and
the lane's detailed route was kept off M1 (commit bb2ff2e), which removed the
V0.M1.AUX.3 marker from every lane. Both levels were rebuilt from their
floorplans and signed off with ``--record``.

The lane (run 7) gives SIGNOFF PASS: 27 checks passed, setup +31.9 ps at SS,
hold +9.2 ps at FF, drop 0.64%, 100% coverage, mutants 28 of 30 and 19 of 20.

The top (run 8) passes 28 checks and fails ``clocks``::

    FAIL  clocks  slew/func/TT: 64.537 ps (at most 60),
                  u_foot.u_register_port.read_data[14]$_DFFE_PP_/CLK; 222 of 4908 pins over

=================  ===============  ===============
Figure             Run 6            Run 8
=================  ===============  ===============
setup slack (SS)   +64.5 ps         +55.1 ps
hold slack         -68.1 ps shift   +12.0 ps
IR drop            3.77%            1.50%
DRC (judged)       2 markers        0
electrical         3 items fail     pass
clock-pin slew TT  pass             64.5 ps, open
=================  ===============  ===============

The clock-pin slew passed in the previous whole run on the same scripts; the
rebuild from the floorplan, with the lane's new views, gave a tree whose
leaves in the foot load their buffers more heavily at TT. It is listed in
``signoff/pending`` and is the next fix: smaller leaf clusters or stronger
leaf buffers in the top's clock-tree stage. The project's own checks all pass
on these layouts (insertion 527.6 ps, skew 85.1 ps, flat boundary setup
+76.7 ps and hold +37.1 ps, both latency bounds at 5 cycles).
