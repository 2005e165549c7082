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
steps had ended when this record was written; the top's sign-off was
running.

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
top_eco                     pass    5214      both rounds routed at the first attempt (section 2)
top_swap                    pass    724       14 swaps chosen on the flat top (section 3)
==========================  ======  ========  ==================================================

The lane's sign-off read the figures of ``clean_10``: setup +104.5 ps at SS,
hold +8.5 ps at FF, IR drop 0.20%. The top's flow repeated ``clean_10``'s
exactly as far as its figures show: 575,685 um of global routing with no
overflow, and a worst setup slack of -19.70 ps and a total of -68.08 ps at
SS in the flow's final report. Both flows ran faster than in ``clean_10``
(1211 s against 2016 s, 4848 s against 7224 s) with the same thread counts.

2. ECO
======

The ECO repeated ``clean_10``'s figures exactly (``build/flow_top_eco/summary.txt``):
setup at SS from -19.7 to +0.3 ps, hold at FF from -7.4 to +0.8 ps, with
the same edits (functional round: 13 hold buffers, 1 resized, 57 swaps, 9
removed, 142 nets rerouted; shift round: 16 hold buffers, 32 nets
rerouted). Each round's detailed routing removed every signal wire and
routed from the round's guides at the first attempt, with 0 violations and
0 antenna faults; the functional round's took 37 minutes. The stage took
5214 s against 12,177 s for ``clean_10``'s second pass alone.

3. Threshold-swap stage
=======================

The flat sessions guarded 2,463 top drivers under 20 ps of hold slack at FF
in each mode, and with the database sessions' lists 2,553 instances were
left alone. On the ECO's top the flat session read a worst setup slack of
-15.5 ps at SS in func on 5 endpoints, where the top against the lanes'
views read +0.3 ps. One pass of 14 swaps took the flat figure to +5.0 ps:
the 5 cells that ``clean_10``'s stage swapped (a BUFx6f of ``u_lane_sum``,
an OA31x2 of ``u_schedule`` and three OA211x2 of ``u_gram_engine``), 7 more
cells of ``u_lane_sum`` and an XNOR2x2 of ``u_schedule``
(``build/flow_top_swap/swaps.txt``). The database session made the same 14
swaps and read +5.0 ps against the views, so it needed none of its own. The
stage's figures after the swaps: setup +5.0 ps at SS, hold +24.2 ps at SS
and +0.8 ps at FF in both modes, the same hold figures as before.

4. Where the flat and the view timing part
==========================================

A diagnostic session on the ECO's top (before the swaps) printed the path
of ``clean_10``'s flat miss both ways: flat, with the lanes' netlists and
parasitics, and against the lanes' slow Liberty view with the same top
extraction and constraints. The two reports agree cell by cell in the top,
and part in two places:

=================================================  ==========  ============
From ``u_lane0``'s core_clk pin (ps)               Flat        Views
=================================================  ==========  ============
Clock pin to the ``sample_ready`` port driver out  411.8       394.7 (arc)
Port wire to the top's first buffer                23.9        21.6
Slack at ``u_schedule/round_count[14]``            -1.85       +17.77
=================================================  ==========  ============

The lane's own clock tree, ``u_fifo/ready``'s clock-to-output, an inverter
and the port buffer (a BUFx2 driving 18 fF with a 150 ps slew) take
411.8 ps flat, where every lane cell and wire is derated by 1.05 late; the
view's arc gives 394.7 ps, which is close to the same delay without the
derate (411.8 / 1.05 = 392.2 ps). The figures fit a view arc that carries
no late derate at the top, so that a path that starts in a lane reads
about 4% of its lane part better against the views than flat; how the
view writer and the top's derate treat the arc was not traced further. The
worst such path on this top, from ``u_lane4/u_filter/lane_valid`` into the
lane-sum chain, read -15.5 ps flat and is among the 14 swapped paths. This
is a property of the lane views and of the hierarchical timing that the
flow, the ECO and the sign-off command read; the flat check is the one that
sees it, and the swap stage now closes to it.
