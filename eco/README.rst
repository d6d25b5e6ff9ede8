ECO patches
===========

Release 1.1 is release 1.0 with the patches here, applied by ``make
eco1-tree`` to a copy of ``rtl``, ``tb`` and ``model`` in
``build/cdu_eco1/tree``. Each applies with no fuzz, so a patch that no longer
fits release 1.0's files stops the build.

==================  ========================================================
Patch               Change
==================  ========================================================
eco1_rtl.patch      DROPPED stops at 0xFFFFFFFF; ID reads 0x43445502
eco1_tb.patch       new ID in the bench, run ``test=saturate``, and the
                    DROPPED preset bench ``tb/cdu_dropped_preset.sv``
eco1_model.patch    saturating count in the reference model, with its test
==================  ========================================================

The ECO's stages are in ``flow/eco1`` and its sign-off configuration is
``signoff/cdu_eco1.toml``. The run record is runs/011_eco1.rst.

The 1.2 GHz grade's bench tree, ``build/cdu_1200_tree``, is release 1.3's
patched tree with ``grade_1200_tb.patch`` (``make grade-1200-tree``). The
patch only adds lines to ``tb/cdu_tb.sv``: the runs ``clear_backlog`` and
``current_port``, which call existing runs in turn with both resets between
them, so that the grade's main bench holds the four current-port runs within
its twelve. A patch that removes a line stops the build.
