.. ============================================================================
.. clean_10.rst  make signoff of the partner timeout, empty build
.. ============================================================================

=================================================================
Run clean_10: make signoff on f3271ae from an empty build folder
=================================================================

Run ``clean_10`` is ``make signoff`` on f3271ae in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this pass, the ECO and the threshold-swap stage
included. Against run ``clean_8``'s 95e5465 it holds the partner timeout
(cc7d2ef, design review F10), the LEF abstract with the block's own
footprint and the generated run tables of the integration notes (ec3cbc3),
and the legalizer's reach in the top's tree step (f3271ae, ``clean_9.rst``).

1. Progress
===========

The run has not finished. Its steps up to the top's ECO are given in the
following table, on 15 cores.

======================  ======  ========  ==========================================
Step                    Result  Time, s   Note
======================  ======  ========  ==========================================
lane_gds                pass    2016      lane from synthesis to GDS, 8 threads
lane_signoff            pass    2402      SIGNOFF PASS ucn_lane, 27 checks passed
scan_shift_lane         pass    31
reset_four_state_rtl    pass    218
writer_sim              pass    1
checks_self_test        pass    80
top_gds                 pass    7224      top to GDS, 12 threads (section 2)
top_eco                 running           started after top_gds
======================  ======  ========  ==========================================

The remaining steps (threshold swap, the top's sign-off run, views, clock
and design reports, flat timing, scan shift and reset simulation of the
final netlists, and the self-tests) had not run when this record was
written. If the end of a working session stops the run, it is continued in
the same build folder from its last finished stage, and the continuation is
recorded here.

2. Top flow
===========

The tree step legalized every cell with the reach of f3271ae: the largest
move was 96.8 um after the tree and 20.3 um after its repair, the same as
the trials on ``clean_9``'s placement. Global routing ended with no overflow
on any layer (16.29% of the resources used, 575,685 um of wire), and
detailed routing with 0 violations. The flow's final report gives the
following figures, on the flow's own extraction, before the ECO.

.. code-block:: text

   tns max -68.08
   worst slack max -19.70

Run ``clean_7``'s flow ended at -9.2 ps before its ECO. The ECO and the
threshold-swap stage are meant to close the rest, and the top's sign-off
run judges the result.
