.. ============================================================================
.. clean_9.rst  make signoff of the partner timeout, stopped in the tree step
.. ============================================================================

==============================================================
Run clean_9: make signoff on ec3cbc3, stopped in the tree step
==============================================================

Run ``clean_9`` is ``make signoff`` on ec3cbc3 in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder.
ec3cbc3 holds the partner timeout in ``ucn_schedule`` (cc7d2ef, design
review F10), which changes the top's RTL alone, and the new LEF abstract and
notes tables, which change the views step alone.

1. Result
=========

The run ended after 110 minutes with 6 steps passed and 14 failed, as given
in the following table. Every failed step after ``top_gds`` failed for want
of the top's database.

======================  ======  ========  ==========================================
Step                    Result  Time, s   Note
======================  ======  ========  ==========================================
lane_gds                pass    2031      lane from synthesis to GDS, 8 threads
lane_signoff            pass    3340      SIGNOFF PASS ucn_lane
scan_shift_lane         pass    28
reset_four_state_rtl    pass    220
writer_sim              pass    1
checks_self_test        pass    79
top_gds                 fail    2156      DPL-0036 in the tree step (section 2)
all later top steps     fail    0 to 931  no top database
======================  ======  ========  ==========================================

2. Tree step
============

The detailed placement after ``clock_tree_synthesis`` failed on two cells:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_4_5_0_trunk_chain_3_2_net
   [INFO DPL-0035]  clkload305
   [ERROR DPL-0036] Detailed placement failed.

The tree builder counts six obstructions (CTS-0201), because it merges the
lane rows with the channel blockages between them. It placed the level-4
buffer of ``trunk_chain_3_2_net`` and its dummy load at (155.157, 232.2),
the north edge of the northern row, while the five lane-sum flops that the
buffer drives stand in the spine at y 114 to 116 um. The nearest free site
is 94 um away, and the legalizer's default reach is 100 rows (27 um). The
partner timeout moved the spine's placement slightly, so clean_8's tree did
not meet this.

The tree step's hook (``flow/ucn_top/trunk.tcl``) now gives the legalizer of
that step a reach of 108 um up and down (f3271ae). Trial runs of the tree
step on this run's placement legalized every cell. The buffer went to
(154.764, 118.26) beside its flops, and the largest move was 96.8 um before
the step's repair and 20.3 um after it.

3. Continuation
===============

The fix changes a flow input of the top, so the run was not continued.
Run ``clean_10`` is ``make signoff`` on f3271ae from a fresh clone with an
empty build folder.
