.. ============================================================================
.. clean_3.rst  Third whole make signoff, trim at both corners
.. ============================================================================

==========================================================
Run clean_3: make signoff from a fresh clone on a751eb7
==========================================================

Run ``clean_3`` is ``make signoff`` in a fresh clone with an empty build
folder on commit a751eb7, in one pass from synthesis of both levels to the
hand-off views and the project's own checks, with no step run by hand. The
commit changes only the ECO's clock trim against ``clean_2``, so the flows
of both levels repeated ``clean_2``'s results exactly: the routed top ahead
of the ECO is byte-identical to ``clean_2``'s.

Cause of the FF skew
====================

After ``clean_2t`` the top's skew was 45.9 ps at SS and 87.4 ps at FF. Read
per tap with the sign-off extraction, every register of ``trunk_chain_6``
was late at FF (287 to 303 ps against a target of 245.5 ps) and every
register of ``trunk_chain_1`` early (216 to 231 ps). The clock paths of the
two taps, from the same gate output, are given in the following table.

=====================================  ==========  ==========
Late arrival of the tap's registers    SS, ps      FF, ps
=====================================  ==========  ==========
``trunk_chain_6`` (``head_sum[3]``)    362.9       252.9
``trunk_chain_1`` (``column_pair``)    333.9       186.2
Difference                             29.0        66.7
=====================================  ==========  ==========

``trunk_chain_6`` reaches the alignment buffer and the receive buffer over
two trunk wires and a tree net that spans the chain path, 89 ps of wire
delay in all (the net from ``clkbuf_0_trunk_chain_6_3_net`` to its 16
level-one buffers alone reads 37.3 ps at SS and 42.0 ps at FF, with a slew
of 127 to 140 ps at the far end). ``trunk_chain_1`` has almost no wire
delay and is padded instead by four BUFx4 delay stages. Wire delay keeps
its size from SS to FF, while cell delay falls to about 0.57 of it. A trim
that matches the taps at SS therefore spreads them at FF by the difference
in their wire delay times 0.43.

Fix
===

The ECO's clock trim now reads each tap's mean register arrival in both
scenes of its session, slow and fast, against the lanes' register arrival
at each corner (403.0 ps and 244.6 ps here), and takes as its cost the
larger of the two distances. A tap that is late at its worst corner first
loses padding buffers (delay or trim stages, each removed only if its
predicted removal lowers the cost), then has buffers swapped from RVT to
LVT. An early one has buffers swapped from LVT to RVT, root side first.
Each move is kept only if the cost falls. A removed buffer's input and
output nets become one, which the round routes again with the repair's
other changes.

Trial trim_1
============

Trial ``trim_1`` ran the ECO of a751eb7 on ``clean_2``'s routed top in a
separate build folder on six threads, followed by the clock reports and
flat timing with the flow's extraction. The trim removed eight padding
buffers (among them the trim stages of ``trunk_chain_6``, ``trunk_gram_5``
and ``trunk_gram_9``) and made 77 threshold swaps. The spread of the taps'
registers fell from 89.2 ps at SS and 92.8 ps at FF before the trim to
40.9 ps and 57.9 ps after it, on the round's estimates. The figures after
routing are given in the following table, beside those of ``clean_2t``.

==============================  =================  =================
Figure                          ``clean_2t``       ``trim_1``
==============================  =================  =================
Top skew, SS / FF               45.9 / 87.4 ps     41.8 / 62.0 ps
Block skew (flat), SS / FF      63.7 / 87.4 ps     58.7 / 62.0 ps
Trunk spread, SS / FF           27.3 / 22.6 ps     27.3 / 17.8 ps
Top insertion, SS / FF          434.3 / 303.4 ps   432.7 / 290.2 ps
ECO setup at SS (func)          +9.8 ps            +11.5 ps
ECO hold at FF                  +5.0 ps            +5.0 ps
Flat hold at FF, boundary       +0.7 ps            +0.7 ps
Routing violations              0                  0
==============================  =================  =================

The taps that still miss the target by more than 8 ps at FF are those
whose buffers are all LVT and carry no padding (``trunk_chain_6`` at
+28.9 ps, ``trunk_chain_8`` +19.2 ps, ``trunk_chain_7`` +17.7 ps,
``trunk_gram_4`` +22.6 ps). The kit's SLVT cells are not loaded at the top,
and a faster path for them would need shorter wires at the tree step.

Run clean_3
===========

The steps of ``make signoff`` and their times on 15 cores (flows on eight
threads) are given in the following table. The whole run took 3 h 29 min.

==========================  ======  ========  =================================================
Step                        Result  Time, s   Note
==========================  ======  ========  =================================================
lane_gds                    pass    1001
lane_signoff                pass    461       SIGNOFF PASS ucn_lane, 27 checks
scan_shift_lane             pass    20
reset_four_state_rtl        pass    148
bench_misses                pass    28        first-sample case fails as listed
checks_self_test            pass    40
top_gds                     pass    4606      routed top equal to ``clean_2``'s
top_eco                     pass    3698      0 routing violations in both rounds
scan_shift_top              pass    207       80 chains, 29,250 flops, longest 451
reset_four_state_final      fail    1069      isolated runs of rst_adc_n and rst_chain_rx_n
top_signoff                 pass    1461      SIGNOFF PASS ucn_top, 29 checks
clock_reports               pass    121
design_reports              pass    14
reports_self_test           pass    95
flat_timing                 pass    1143      SS and FF, func and shift
flat_self_test              pass    94
views                       pass    1610      views within 0.59 ps of flat timing
views_self_test             pass    19
==========================  ======  ========  =================================================

The sign-off command's figures of both levels are given in the following
table, and ``runs/signoff.csv`` holds the records of this run.

==============================  ==================  ==================
Figure                          ``ucn_lane``        ``ucn_top``
==============================  ==================  ==================
Verdict                         SIGNOFF PASS (27)   SIGNOFF PASS (29)
Setup at SS (func)              +104.5 ps           +11.5 ps
Hold at FF                      +8.5 ps             +5.0 ps
DRC violations                  0                   0
IR drop, VDD / VSS              0.20%               1.79% / 1.50%
Clock pin slew at TT            n/a                 41.3 ps
Placed cells                    19,898              52,462
Die area                        5,175 um2           87,879 um2
Power at SS, workload           2.39 mW             54.72 mW
==============================  ==================  ==================

The project's checks gave the following results.

==================================  ======  ==========================================================
Check                               Result  Figures
==================================  ======  ==========================================================
Clock report, SS func and shift     pass    trunk spread 27.3 ps, top skew 41.8 ps, insertion 432.7 ps, gated share 98.5%
Clock report, FF func and shift     pass    trunk spread 17.8 ps, top skew 62.0 ps, insertion 290.2 ps
Design report                       pass    top 52,462 cells, SLVT 0%, strip 51.7%, spine 23.7%, no cell in a channel
Flat timing, SS func and shift      pass    setup +11.5 ps (func), boundary +20.1 ps; top skew 41.8 ps, block 58.7 ps, lane 21.7 ps
Flat timing, FF func and shift      pass    setup +325.0 ps (func), hold +0.7 ps (boundary); top skew 62.0 ps, block 62.0 ps, lane 15.9 ps
Scan shift, top                     pass    80 chains, 29,250 flops, longest 451, 1,445,540 bits compared
Reset simulation, final netlists    fail    isolated runs of rst_adc_n and rst_chain_rx_n (2 of 4 pass), as listed; together 3 of 3, known-state 4 of 4
==================================  ======  ==========================================================

Release bars
============

After the run, ``signoff run --release`` was run on the same build folder
of each level, each with its own output folder: SIGNOFF PASS ucn_lane with
28 checks and SIGNOFF PASS ucn_top with 30 checks, ``record`` among them.
The project's own rows in ``signoff/pending`` are not judged by the
command, so these runs say nothing about the reset simulation, which the
requirements count toward sign-off.

Power
=====

The top's total at SS reads 54.72 mW, of which 45.07 mW is the macros',
and the top's own cells give 22.15 mW. A figure of 35.65 mW noted after
``clean_2t`` came from that run's first sign-off attempt, which found no
sign-off run of the lane (its ``levels`` item failed: no run of its own has
judged this GDS) and so counted no power for the lane copies. The recorded
``clean_2t`` run, made after the lane's results were put in place, read
54.76 mW. The difference, 19.11 mW, is eight times the lane's own
2.389 mW, which the command adds for each lane copy from the lane's
sign-off run.

Attempts on the clock figures
=============================

The attempts on the top's skew, with those of the earlier runs, are given
in the following table.

==============================  =========================================================  ===========  =====================
Figure                          Attempt                                                    Run          Result
==============================  =========================================================  ===========  =====================
Top skew                        Padding rounded to half a buffer                           top_route_3  101.7 ps at SS
Top skew                        Leaf buffers at their registers                            clean_1      85.6 ps at SS
Top skew                        Trim at global routing                                     clean_2      79.2 ps SS, 95.4 FF
Top skew                        ECO clock trim by threshold swaps at SS                    clean_2t     45.9 ps SS, 87.4 FF
Top skew                        ECO clock trim at SS and FF, padding removed               clean_3      41.8 ps SS, 62.0 FF, pass
==============================  =========================================================  ===========  =====================

What was not run or stays open
==============================

The reset simulation's isolated runs fail as in every run since
``top_route_3`` (``runs/reset_sim_final.rst``), so ``make signoff`` ends
with one failed step. The first-sample bench case fails as listed. The
top's own cell count stays over the plan's ceiling. The lane mutants that
survive are argued in ``runs/lane_mutants.rst``. The bench case ``fifo``
and the notes' table generator were committed after a751eb7, so this run
did not include them; the lane's and the top's bench, coverage and mutants
checks were run on the bench with the new case on its own
(``lane_mutants_1``).
