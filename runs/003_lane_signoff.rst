Lane sign-off, first two runs
=============================

The first whole sign-off of ``cdu_lane`` (commit c0d62bb) failed in bench,
structure and everything that runs the bench (coverage, mutants, gatesim,
power, ir). The layout checks passed: placement, grid, routing, LVS, DRC,
equivalence, slack in both modes at every corner, clocks and electrical.

Two causes were found.

* Every bench run failed on the first particle of its case::

      ERROR at 2002.5 ns, cycle 2003: beat 73: got 13000066691001490f4fff90f310006943c,
      expected 130000a4e5d001b60dcfff90f310006943c

  The missing current was exactly the first particle's deposit. The bench
  sends its first word in the first cycle after ``rst_n`` rises, and the
  lane's port register was reset by the lane's own registered reset, which
  lags the pin by a cycle. The port register now leaves reset with the pin,
  and the interface specification says so.
* ``structure`` found two drivers on each ``scan_out`` port. The stitching
  step had disconnected the RTL's tie-low driver from the port but left its
  buffer and net, whose name was still ``scan_out[i]``. Stitching now removes
  the tie, the buffer and both nets.

The second run (commit bf20de3 and the rebuilt lane) passed every check but
``record``, which needs ``runs/signoff.csv``:

==================  ==============  ==============
Figure              First run       Second run
==================  ==============  ==============
bench               4 of 10         10 of 10
structure           6 of 7          7 of 7
setup slack (SS)    +28.0 ps        +34.5 ps
hold slack (FF)     +5.4 ps         +10.0 ps
coverage            not run         100% lines, 100% branches
mutants             not run         93% all, 95% control
IR drop             not run         0.64% (limit 1%)
power               not run         90.0 mW (76.8 mW of it the banks)
==================  ==============  ==============

Three mutants survived and are listed in the design review: two hold a
clock gate's enable or test enable at 1 and one holds the plane stage's
gate open during reset. Each only clocks registers whose loads are already
qualified by an ungated valid bit, so no output can change; the sign-off's
proof did not settle them within its time and left them as survivors.
