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

1. Steps
========

The run started on 15 cores with the build folder empty and ran in one
pass, with no stop and no change to the clone. It ended with the line
``signoff: 19 passed, 1 failed (views)``. The steps and their times are given in the following table.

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
top_signoff                 pass    2339      SIGNOFF PASS ucn_top, 29 checks passed (section 5)
scan_shift_top              pass    269       80 chains, 29,291 flops
reset_four_state_final      pass    1358      together 3 of 3, isolated 4 of 4, known state 4 of 4
clock_reports               pass    202
design_reports              pass    20
top_check                   pass    15
reports_self_test           pass    150
flat_timing                 pass    1487      four sessions (section 6)
flat_self_test              pass    478
views                       fail    2165      all but the last rule passed (section 8)
views_self_test             pass    147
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

Two diagnostic sessions, run by hand on the ECO's top (before the swaps),
printed the path of ``clean_10``'s flat miss both ways: flat, with the
lanes' netlists and parasitics, and against the lanes' slow Liberty view
with the same top extraction and constraints
(``runs/clean_11_boundary_path.txt`` holds both reports). The two reports agree cell by cell in the top,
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

5. Sign-off
===========

The lane's sign-off run read ``clean_10``'s figures: setup +104.5 ps at SS,
hold +8.5 ps at FF, IR drop 0.20%, 0 DRC, mutants 29 of 30 and 17 of 20 in
control (survivors 0, 91, 92 and 108). The top's sign-off run on the
threshold-swap stage's database read the following setup and hold slacks,
in ps.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +5.0    +24.2
func    FF      +335.3  +0.8
func    TT      +264.5  +9.1
shift   SS      +400.4  +24.2
shift   FF      +446.6  +0.8
shift   TT      +430.1  +9.1
======  ======  ======  ======

The worst setup path at SS is ``u_registers/slot_cycles[11]`` to
``u_schedule/window``, and the worst hold path at FF the scan path from
``u_gram_engine/gram_tx_sof`` to the SI pin of
``u_chain_path/u_align/first_flag[212]``, as in ``clean_10``. IR drop
1.80% on VDD and 1.51% on VSS; power 55.33 mW on the workload at SS; 0 DRC;
bench 12 runs and gate-level simulation 24 items pass; mutants 30 of 30 and
18 of 20 in control (survivors 103 and 108, ``signoff/pending``).
``runs/signoff.csv`` holds the command's records of both levels.

6. Flat timing
==============

The four sessions passed. The slack of each class, in ps:

=====  ======  =============  ==============  =============
Mode   Corner  Lane           Boundary        Top
=====  ======  =============  ==============  =============
func   SS      +104.5, +43.1  +7.6, +58.7     +5.0, +24.2
func   FF      +485.7, +9.7   +391.5, +2.2    +339.0, +0.8
shift  SS      +659.9, +43.1  +5328.5, +58.7  +400.4, +24.2
shift  FF      +836.9, +9.7   +5489.3, +2.2   +446.6, +0.8
=====  ======  =============  ==============  =============

Each cell gives setup, then hold. The boundary's worst setup path at SS
is now ``u_lane0/u_fifo/ready`` to ``u_schedule/round_count[9]``, +7.6 ps
against ``clean_10``'s -1.8 ps. Lane skew 21.7 ps, top skew 53.2 ps at SS
and 66.2 ps at FF, block skew 80.1 ps at SS and 66.2 ps at FF, insertion
at most 448.4 ps at SS, reset order 468.9 ps at SS and 273.2 ps at FF
(limit 900 ps): the clock figures of ``clean_10``, since the swaps touched
no clock cell.

7. Other figures
================

The clock and design reports and the floorplan check read ``clean_10``'s
figures: trunk spread 27.1 ps at SS and 18.8 ps at FF (42.6 ps at SS with
the shared path), lane pins 224.6 to 233.4 ps late at SS, top insertion
368.3 to 421.5 ps at SS, gate enables all positive (worst 416.1 ps, gate
2), 98.3% of core_clk flops gated, 0% SLVT, core utilization 70.0%,
channels 11.976 and 12.000 um with no cell; keep-out 104.57 x 84.24 um
with 0 cells and 0 of 1,069,764 shapes on 55,071 routed nets, 714 of 714
pins on their edge, 14 macros in their orientation, 16 top chains with at
most 452 flops. Top cells: 45,318 at synthesis (42,296 without buffers and
ties) and 53,015 placed.

8. Views and chip SDC
=====================

Every step of the views passed: the LEF check (footprint of 79,070.6 of
the 87,879.4 um2 rectangle, 1,821,858 block shapes under the obstructions,
a free keep-out), the GDS check, the Liberty views at SS, FF and TT (each
written in a session of its own), their comparison with flat timing
(2,394 arcs a corner; worst differences +0.553 ps at SS, clock-to-output of
``axi_rdata[20]``, +0.221 ps at FF, ``axi_rvalid``, and +0.369 ps at TT,
``axi_arready``), the chip SDC checks and the clock tables. The step then
failed on its last rule, which compares the committed chip SDC with the
one it wrote, because fb1ca9b carries run ``clean_8``'s chip SDC; the
files renewed from ``clean_10``'s views were committed after fb1ca9b, in
a60bae8. The files this run wrote are byte-identical to those of a60bae8:
the swaps changed no clock cell, so the arrivals that the chip SDC carries
(358.0 ps mean core_clk arrival at SS, 235.6 ps at FF, 280.4 ps at TT) are
``clean_10``'s. ``make views-committed VIEWS=build/views`` on this run's
views passes at the commit that records this run.

After the run, ``make views-notes VIEWS_RUN_NAME=clean_11`` wrote the
integration notes' tables from this run's views and sign-off output (the
same figures as ``clean_10``'s, with the new Liberty checksums),
``runs/clean_11_clocks.txt`` took the views' clock tables, ``make
pictures`` drew ``runs/top_route.png`` and ``runs/lane_route.png``, and
``runs/signoff.csv`` is the command's ``--record`` of both levels from this
run. ``signoff run --release`` was not run on this run's databases.
