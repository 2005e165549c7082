.. ============================================================================
.. clean_4.rst  Fourth whole make signoff, signed off
.. ============================================================================

==========================================================
Run clean_4: make signoff from a fresh clone on c710af8
==========================================================

Run ``clean_4`` is ``make signoff`` in a fresh clone with an empty build
folder on commit c710af8, in one pass with no step run by hand. The commit
changes the RTL against ``clean_3`` for two listed misses
(``runs/reset_isolation.rst``), so both flows ran again from synthesis. A
first start on 484d0a5 was stopped in the lane's flow after the review
recorded there. The run ended ``signoff: 18 passed, 0 failed``.

The steps and their times on 15 cores are given in the following table.

==========================  ======  ========  =================================================
Step                        Result  Time, s   Note
==========================  ======  ========  =================================================
lane_gds                    pass    871
lane_signoff                pass    360       SIGNOFF PASS ucn_lane, 26 checks passed
scan_shift_lane             pass    10
reset_four_state_rtl        pass    127
writer_sim                  pass    0
checks_self_test            pass    29
top_gds                     pass    3875      0 global-route overflow
top_eco                     pass    4213      51 swaps and 11 buffers removed by the clock trim (func)
scan_shift_top              pass    173       80 chains, 29,261 flops, longest 452
reset_four_state_final      pass    780       together 3/3, isolated 4/4, known-state 4/4
top_signoff                 pass    1315      SIGNOFF PASS ucn_top, 28 checks passed
clock_reports               pass    109
design_reports              pass    13
reports_self_test           pass    89
flat_timing                 pass    865       SS and FF, func and shift
flat_self_test              pass    87
views                       pass    1332
views_self_test             pass    17
==========================  ======  ========  =================================================

The main figures are given in the following table, and ``runs/signoff.csv``
holds the command's records of this run.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Lane setup at SS, hold at FF        +104.5 ps, +8.5 ps
Top setup at SS, hold at FF         +3.4 ps, +5.0 ps
Top IR drop, VDD / VSS              1.80% / 1.51%
Top placed cells, synthesis         52,227, 44,473
Power at SS, workload               54.53 mW
Trunk spread at lane pins, SS / FF  25.2 / 20.7 ps (40.7 / 29.6 ps with the shared path)
Top skew, SS / FF                   57.2 / 53.6 ps
Block skew (flat), SS / FF          79.0 / 53.6 ps
Top insertion at SS                 419.9 ps
Flat boundary setup SS, hold FF     +26.8 ps, +10.1 ps
Clock pin slew at TT                44.1 ps
Gated core_clk flops                98.4%
==================================  ==========================================================

The top's setup margin at SS fell from +11.5 ps in ``clean_3`` to
+3.4 ps, and the block skew at SS rose from 58.7 ps to 79.0 ps (limit
100 ps), with a new synthesis and placement of the changed RTL. Both are
inside their limits. The clock tables are in ``runs/clean_4_clocks.txt``
and the integration notes.

Release bars
============

After the run, ``signoff run --release`` was run on the same build folder
of each level, each with its own output folder: SIGNOFF PASS ucn_lane with
27 checks passed and SIGNOFF PASS ucn_top with 29 checks passed.

What stays open
===============

The lane's four surviving mutants, the top's cell count and the slot
writer's loss of a slot to a reset inside one window before its marker are
listed in ``signoff/pending``.
