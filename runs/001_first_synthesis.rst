First synthesis and the sizing parameter
========================================

Both planned values of ``POINTS_PER_CYCLE`` were synthesized at the slow
corner with a 1.0 ns clock, LVT and RVT cells, registers kept, from the RTL of
commit e7c94d9 (``make synth-sizing``; summaries in
``build/cdu_lane*/synth_summary.txt``).

===========================  ==========  ==========
Figure                       P = 9       P = 5
===========================  ==========  ==========
Cells                        24,305      19,555
Registers                    4,312       4,037
Standard-cell area (um2)     3,552       2,926
Estimated slack (ps)         +3          0
===========================  ==========  ==========

The planned lane size is 26,000 cells, so P = 9 is nearer (2,100 cells short
against 6,400) and stays the RTL's default. It also gives the planned rate of
nine points per cycle. The top with the lanes as black boxes came to 11,631
cells against the planned 14,000.

With RVT cells alone P = 9 grew to about 28,700 cells and missed the clock by
31 ps, and adding SLVT gained no slack, so synthesis keeps LVT and RVT and
leaves SLVT out (the SLVT share is 0%).
