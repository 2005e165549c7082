.. ============================================================================
.. clean_11.rst  make signoff with the flat session of the swap stage
.. ============================================================================

=================================================================
Run clean_11: make signoff on fb1ca9b from an empty build folder
=================================================================

Run ``clean_11`` is ``make signoff`` on fb1ca9b in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this run, the ECO and the threshold-swap stage
included. Against run ``clean_10``'s f3271ae it changes only the flow:

* The threshold-swap stage first swaps top cells on the paths under 5 ps
  of setup slack at SS in the flat top with every lane, as the flat timing
  check loads it (``flow/swap/flat_swap.tcl``, ``scripts/flat_load.tcl``),
  with the cells on nets under 20 ps of hold slack at FF guarded as timed
  flat and against the lanes' views. This is the first attempt at the flat
  boundary miss of ``clean_10`` (``runs/clean_10.rst``, section 10).
* The ECO's rounds route every signal net from their guides at once
  (``ECO_ROUTE_ATTEMPTS``), the attempt that routed both rounds of
  ``clean_10`` after the incremental attempts stopped on DRT-1231.

The RTL, constraints and the flows' settings are those of ``clean_10``.

1. Steps so far
===============

The run started on 15 cores with the build folder empty. The following
steps had ended when this record was written; the ECO was running.

==========================  ======  ========  ==================================================
Step                        Result  Time, s   Note
==========================  ======  ========  ==================================================
lane_gds                    pass    1211      lane from synthesis to GDS, 8 threads
lane_signoff                pass    1611      SIGNOFF PASS ucn_lane, 27 checks passed
scan_shift_lane             pass    27
reset_four_state_rtl        pass    184
writer_sim                  pass    1
checks_self_test            pass    62
top_gds                     pass    4848      top to GDS, 12 threads
==========================  ======  ========  ==================================================

The lane's sign-off read the figures of ``clean_10``: setup +104.5 ps at SS,
hold +8.5 ps at FF, IR drop 0.20%. The top's flow repeated ``clean_10``'s
exactly as far as its figures show: 575,685 um of global routing with no
overflow, and a worst setup slack of -19.70 ps and a total of -68.08 ps at
SS in the flow's final report. Both flows ran faster than in ``clean_10``
(1211 s against 2016 s, 4848 s against 7224 s) with the same thread counts.
