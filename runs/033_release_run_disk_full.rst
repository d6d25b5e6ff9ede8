Release run of the 1.2 GHz grade, stopped by a full disk
========================================================

Run 39 was to be release 2.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit 9b9bc63 in
``/work/release3`` with an empty build folder, from 23:47. The disk filled
during release 1.3's fault check, about two hours in, and every check after
that failed on writing. Release 2.0 is therefore not made.

What was run and what it gave
-----------------------------

The released layouts and the grade's layouts were built anew. The grade
rebuilt to the layouts of runs 36 to 38 byte for byte (lane ``9_final.def``
cfbe112eb91a, top ``10_final.def`` bbdc16942754). Five released
configurations gave SIGNOFF PASS with the release bars::

    cdu_lane: SIGNOFF PASS cdu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cdu: SIGNOFF PASS cdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cdu_eco1: SIGNOFF PASS cdu_eco1: 32 passed; not applicable: antenna, rebuilt
    cdu_lane_eco2: SIGNOFF PASS cdu_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cdu_eco2: SIGNOFF PASS cdu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    cdu_eco3: SIGNOFF FAIL cdu_eco3 (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

``cdu_eco3`` failed on its faults check alone::

    error eco3_flag_not_cleared: the project could not be copied: [Errno 28] No space left on device

Every own check that wrote a file after that failed on writing (for example
``latency: FAIL writing the netlist of build/cdu/8_drt.odb``), and so did
the grade's two sign-offs and own checks. None of these failures is a
finding about the design.

Cause
-----

The machine held four whole build trees at once: the main build folder
(16 GB), the clean clones of runs 28 and 34 (22 and 29 GB) and this run's
(22 GB at the time), besides the helpers' folders. The sign-off's fault
check copies the project into ``/var/tmp`` for each fault. The old trees and
the helpers' folders were removed after the run, which left 83 GB free.
``make signoff`` now stops at the start unless the build folder and the
temporary folder have 40 GB free (``make signoff-space``); it was seen to
fail with ``SIGNOFF_FREE_GB=100000``.

After the run, in the same clean checkout and on the same layouts, the
grade's top alone was signed off with the release bars (``signoff run
signoff/cdu_1200.toml --release -j 12``, 02:28 to 02:56). 30 checks passed,
the release bars of bench, coverage and mutants among them (main bench
alone: 29 of 30 and 19 of 20 mutants), and two failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cdu_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 11.809, recorded as 883.93 (within 17.7)
    SIGNOFF FAIL cdu_1200 (not signed off): 30 passed; failed: levels, record; not applicable: antenna, rebuilt

Both come from the lane's own sign-off, which the disk had stopped in this
build folder: the top takes the lane's GDS as judged and the lane's power
(eight times about 109 mW) from that run, so without it the top's power is
its own 11.8 mW. In ``make signoff`` the lane is signed off before the top,
as in run 34. The stand-alone run is not a release and does not replace
run 39.

What failed or went unchecked
-----------------------------

* Release 2.0 needs the whole run again, with the free space checked.
* Release 1.3's configuration and every own check of this run are not
  judged by it; runs 34 and 38 judged the same layouts.
