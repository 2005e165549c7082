.. ============================================================================
.. clean_10.rst  make signoff of the partner timeout, empty build; flat
..               boundary setup fails
.. ============================================================================

=================================================================
Run clean_10: make signoff on f3271ae from an empty build folder
=================================================================

Run ``clean_10`` is ``make signoff`` on f3271ae in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this run, the ECO and the threshold-swap stage
included. Against run ``clean_8``'s 95e5465 it holds the partner timeout
(cc7d2ef, design review F10), the LEF abstract with the block's own
footprint and the generated run tables of the integration notes (ec3cbc3),
and the legalizer's reach in the top's tree step (f3271ae, ``clean_9.rst``).

In short: SIGNOFF PASS ucn_lane (27 checks passed) and SIGNOFF PASS ucn_top
(29 checks passed), but the project's flat timing check fails on the lane
boundary at SS in func, -1.8 ps on 3 endpoints (section 10), and the run's
last steps did not finish: its second pass was stopped from outside while
the views, the flat timing's last session and the flat and views
self-tests ran, and the build folder was lost with the machine. The block
is not signed off on this run.

1. Two passes in one build folder
=================================

The first pass was stopped from outside before it ended, and a second pass
continued it in the same build folder from its last finished stage.

* First pass: ``make signoff`` in the clone, started with the build folder
  empty. Every step up to the top's flow ran and passed (section 2). The
  ECO had written its functional round's extraction, protection list and
  repaired database, and was in that round's detailed routing, when the
  pass was stopped. The machine's processes were ended with it; the build
  folder was kept.
* Second pass: ``make signoff`` again, in a new clone of the same commit
  at the same path, over the same build folder. ``scripts/signoff.sh``
  runs every step again. The lane's and the top's flows were taken from
  their content stamps (11 s and 25 s), and the ECO, whose stamp names the
  same inputs, went on from the functional round's repaired database: its
  extraction, protection list and repair were not run again. Every later
  step ran in this pass, up to its last phase.
* The second pass was itself stopped from outside in its last phase, while
  ``views``, ``views_self_test``, ``flat_timing`` (its fourth session,
  shift at FF) and ``flat_self_test`` ran. The machine was replaced, and
  the build folder, with every database, report and log of the run, was
  lost. The figures in this record were read from the steps' outputs
  before that, and the pictures, ``runs/signoff.csv`` and the clock tables
  were copied into the checkout then (section 9).

No file of the clone was changed in either pass.

2. Steps
========

The steps and their times on 15 cores are given in the following table.

==========================  ======  ========  ==================================================
Step                        Result  Time, s   Note
==========================  ======  ========  ==================================================
lane_gds                    pass    2016      first pass, lane from synthesis to GDS, 8 threads
top_gds                     pass    7224      first pass, top to GDS, 12 threads (section 3)
top_eco                     pass    12177     second pass, from the functional round's repaired database (section 4)
top_swap                    pass    509       second pass (section 5)
lane_signoff                pass    2545      second pass (2402 s in the first): SIGNOFF PASS ucn_lane, 27 checks passed
scan_shift_lane             pass    26        second pass (31 s in the first)
reset_four_state_rtl        pass    269       second pass (218 s in the first)
writer_sim                  pass    0         second pass (1 s in the first)
checks_self_test            pass    94        second pass (80 s in the first)
scan_shift_top              pass    469
top_signoff                 pass    3662      SIGNOFF PASS ucn_top, 29 checks passed
reset_four_state_final      pass    2140
clock_reports               pass    n/a       time lost with the build folder
design_reports              pass    n/a       time lost with the build folder
top_check                   pass    15
reports_self_test           pass    n/a       time lost with the build folder
views                       none    n/a       stopped from outside (section 8)
views_self_test             none    n/a       stopped from outside
flat_timing                 fail    n/a       func at SS fails (section 10); stopped from outside in shift at FF
flat_self_test              none    n/a       stopped from outside
==========================  ======  ========  ==================================================

3. Top flow
===========

The tree step legalized every cell with the reach of f3271ae: the largest
move was 96.8 um after the tree and 20.3 um after its repair, the same as
the trials on ``clean_9``'s placement. Global routing ended with no overflow
on any layer (16.29% of the resources used, 575,685 um of wire), and
detailed routing with 0 violations. The flow's final report gave a worst
setup slack of -19.70 ps and a total of -68.08 ps at SS, on the flow's own
extraction, before the ECO. Run ``clean_7``'s flow ended at -9.2 ps.

4. ECO
======

The ECO's figures on its own extraction, before and after its two rounds,
are given in the following table (``build/flow_top_eco/summary.txt``).

=====  ======  ================  ===========  ==============  ==========
Mode   Corner  Setup WNS (ps)    Setup fails  Hold WNS (ps)   Hold fails
=====  ======  ================  ===========  ==============  ==========
func   SS      -19.7 to +0.3     5 to 0       +34.1 to +24.2  0
func   FF      +336.8 to +335.3  0            -7.4 to +0.8    20 to 0
func   TT      +245.3 to +250.0  0            +10.6 to +9.1   0
shift  SS      +398.8 to +400.4  0            +34.1 to +24.2  0
shift  FF      +445.6 to +446.6  0            -7.4 to +0.8    20 to 0
shift  TT      +429.1 to +430.1  0            +10.6 to +9.1   0
=====  ======  ================  ===========  ==============  ==========

* Functional round: the trim moved the lane branches of lanes 2, 3, 6
  and 7 and the core_clk tap groups by threshold swaps. Setup repair
  took the worst path, ``u_schedule/window`` (an input of the window
  register, -11.3 ps after the trim), to +1.6 ps on the round's estimate,
  and hold repair inserted 13 buffers, to +5.1 ps. The round swapped 57
  cells in all, resized 1, removed 9 padding buffers and rerouted 142 nets.
* Shift round: 16 hold buffers, holding the 1,040 nets under 40 ps of
  functional setup slack, to +5.2 ps on its estimate.
* Detailed routing stopped twice in each round on a pin without access
  point (DRT-1231) on nets that the round had not changed: in the
  functional round ``u_slot_writer/data_in[94]/SE``, then
  ``u_lane_sum/g_chain[4].first_west[1]/D`` and ``u_lane_sum/partial[161]/D``
  once those nets' wires were removed; in the shift round
  ``u_gram_engine/u_gram_ram0/write_data_q[25]/SE``, then
  ``u_gram_engine/addend[126]/SE``. The third attempt of each round removed
  every signal wire and kept the guides, and routed with 0 violations and
  0 antenna faults (54 and 53 minutes). The two attempts stopped on
  DRT-1231 took 42 and 39 minutes.
* The full reroutes took the hold margin at FF from the repair's +5.1 ps
  to +0.8 ps, on a scan path (``u_gram_engine/gram_tx_sof`` through a hold
  buffer to the SI pin of ``u_chain_path/u_align/first_flag[212]``).

5. Threshold-swap stage
=======================

The stage guarded 1,656 cells that drive a net under 20 ps of hold slack
at FF in either mode, and swapped 5 cells from RVT to LVT on the 5 paths
under 5 ps of setup slack at SS (``build/flow_top_swap/swaps.txt``: a
BUFx6f of ``u_lane_sum``, an OA31x2 of ``u_schedule`` and three OA211x2 of
``u_gram_engine``). Setup at SS rose from +0.3 ps to +5.0 ps; hold stayed
+24.2 ps at SS and +0.8 ps at FF. No cell moved and no wire changed.

6. Sign-off
===========

The lane's sign-off run read the same figures as ``clean_8``'s: setup
+104.5 ps at SS, hold +8.5 ps at FF, IR drop 0.20%, 0 DRC, mutants 29 of 30
and 17 of 20 in control (survivors 0, 91, 92 and 108). The top's sign-off
run on the threshold-swap stage's database read the stage's own setup and
hold figures, given in the following table in ps.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +5.0    +24.2
func    FF      +335.3  +0.8
func    TT      +265.0  +9.1
shift   SS      +400.4  +24.2
shift   FF      +446.6  +0.8
shift   TT      +430.1  +9.1
======  ======  ======  ======

Its bench (18 items) and the gate-level simulation of the final netlist (24
items) include the bench runs ``resync`` with the rounds of the skipped
burst and of late upstream records. Mutants: 30 of 30, and 18 of 20 in
control (survivors 103 and 108, ``signoff/pending``). ``runs/signoff.csv``
holds the command's records of both levels.

7. Figures
==========

The main figures are given in the following table.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Lane setup at SS, hold at FF        +104.5 ps, +8.5 ps
Top setup at SS, hold at FF         +5.0 ps, +0.8 ps (func and shift)
Top shift setup at SS               +400.4 ps, with the gated registers clocked
Top IR drop, VDD / VSS              1.80% / 1.51%
Top cells, synthesis and placed     45,318 and 53,015
Power at SS, workload               55.33 mW
Trunk spread at lane pins, SS / FF  27.1 / 18.8 ps (42.6 / 27.8 ps with the shared path)
Top skew, SS / FF                   53.2 / 66.2 ps
Block skew (flat), SS / FF          80.1 / 66.2 ps
Top insertion at SS                 421.5 ps (448.4 ps flat)
Flat boundary setup SS, hold FF     -1.8 ps (fails, 3 endpoints), +2.2 ps
Reset order (flat), SS / FF         468.9 / 273.2 ps (limit 900 ps)
Clock pin slew at TT                40.6 ps
Gate enable setup, worst            416.1 ps at SS (gate 2)
Gated core_clk flops                98.3%
Scan chains (simulated)             80 chains, 29,291 flops, longest 452
Reset simulation, final netlists    together 3 of 3, isolated 4 of 4, known state 4 of 4
Top floorplan and chains            keep-out clean, 714 of 714 pins, 14 macros, 16 chains
==================================  ==========================================================

Against ``clean_8`` (the RTL before the partner timeout), the top's setup
margin fell from +6.2 to +5.0 ps and its hold margin at FF from +5.0 to
+0.8 ps. Both pass; the hold margin is thin, and section 4 gives its cause.

8. Views and chip SDC
=====================

The views step of ``make signoff`` was stopped from outside before it
ended. While the top's sign-off ran, ``make views`` was run by hand on the
same databases (the lane's flow and the threshold-swap stage's top, with
the sign-off run's extraction), into a folder of its own. Every step of it
passed but the last rule, which compares the committed chip SDC with the
rebuilt one and failed because the committed files were ``clean_8``'s:

* LEF check: footprint, 1,821,858 block shapes on M1 to M7 under the
  obstructions, free keep-out; GDS check passed.
* Comparison of the Liberty views with flat timing, 2,394 arcs a corner:
  worst differences +0.553 ps at SS (clock-to-output of ``axi_rdata[20]``),
  +0.221 ps at FF (``axi_rvalid``) and +0.369 ps at TT (``axi_arready``).
* Mean core_clk arrival at the port registers: 358.0 ps at SS, 235.6 ps at
  FF and 280.4 ps at TT.

The chip SDC under ``constraints/chip/`` was renewed from these views
(``make views-constraints``), and the integration notes' generated tables
(``doc/integration_views.rst``) were written from them and from the
sign-off output of this run (``make views-notes VIEWS_RUN_NAME=clean_10``).
``make views-committed`` was not run on the renewed files before the build
folder was lost.

9. Outside make signoff
=======================

* ``make pictures`` drew ``runs/lane_route.png`` and ``runs/top_route.png``
  from this run's build folder.
* ``runs/signoff.csv`` is the sign-off command's record (``--record``) of
  both levels from this run.
* ``runs/clean_10_clocks.txt`` holds the clock report's tables of this run.
* ``signoff run --release`` was not run on this run's databases.

10. Flat timing
===============

The flat timing check (``make flat-timing``) times the top with every
lane's own netlist and parasitics. Its session in func at SS failed on the
lane boundary class: ``flat_setup_slack_boundary_func_ss`` -1.8 ps, 3
failing endpoints, -3.7 ps in all, worst path from
``u_lane0/u_fifo/ready$_SDFF_PP0_/QN`` (a lane's ``sample_ready``) to
``u_schedule/round_count[14]$_SDFFE_PP0P_/D``. The top's sign-off run,
which times the same top against the lanes' Liberty views, read every
setup path at +5.0 ps or more, and so did the threshold-swap stage, which
swaps cells until the top against the views reaches +5.0 ps. A path that
crosses a lane boundary can therefore read at least 6.8 ps less flat than
against the views, and no stage of the flow looked at the flat figure
before the check. The other figures of the func session at SS and of the
func session at FF passed: boundary hold +2.2 ps at FF, top hold +0.8 ps at
FF, lane skew 21.7 ps at SS and 15.9 ps at FF, block skew 80.1 ps at SS
and 66.2 ps at FF, flat insertion 448.4 ps at SS, and reset order
468.9 ps at SS and 273.2 ps at FF. The shift session at SS had ended, but
its lines were not read before the build folder was lost; the one at FF
was stopped from outside. The full path was not printed before the
build folder was lost. Run ``clean_11`` rebuilt the same ECO top (its
figures repeat this run's) and printed the path both ways: the gap on it is
19.6 ps, 17.1 ps in the lane view's clock-to-output arc and 2.3 ps in the
port wire (``runs/clean_11.rst``, section 4).

The first attempt at this miss is in the threshold-swap stage (``flow/swap.mk``):
a flat session of the ECO's top with every lane, loaded as the flat check
loads it (``scripts/flat_load.tcl``), now chooses swaps of top cells on
every path under 5 ps of flat setup slack at SS, with the cells on
hold-critical nets at FF guarded in both modes as timed flat and against
the views; the swap session makes those swaps first and then its own. The
same commit sends the ECO's detailed routing to its third attempt at once
(section 4). Run ``clean_11`` is ``make signoff`` on that commit from an
empty build folder; its flat check passes, with the lane boundary at
+7.6 ps of setup at SS in func (``runs/clean_11.rst``).
