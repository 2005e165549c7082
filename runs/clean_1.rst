.. ============================================================================
.. clean_1.rst  Whole make signoff from a fresh clone
.. ============================================================================

============================================
Run clean_1: make signoff from a fresh clone
============================================

Run ``clean_1`` is ``make signoff`` in a fresh clone with an empty build
folder, from synthesis of both levels to the sign-off runs, the hand-off
views and the project's own checks. The flows ran on eight threads. Its
results replace those of ``lane_route_4`` and ``top_route_3`` in the README,
the specification and the integration notes.

The first pass, on commit 2b2d899, built both levels and signed off the
lane, and then stopped in the ECO stage's setup repair::

    ECO func before: setup -6.6 ps (15 endpoints), hold -15.6 ps (33 endpoints), slew 0 pins, capacitance 0 pins
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_schedule/lane_enable\[4\]$_SDFFE_PP0P_/QN' and net 'net3958' at grid (206625, 117705): found route to 1 pins, expected 2

Every step after it failed for want of the ECO's database. The setup
repair of a routed database builds a new buffer's nets from global routes
that the database no longer holds. Commit 5adb106 limits it to sizing and
threshold swaps, and ``make signoff`` was run again in the same checkout.
Both flows were up to date by their content stamps and were not run again;
the lane's sign-off, the ECO and every later step were.

Causes found on top_route_3
===========================

Three changes to the tree step came from measurements on the routed
database of ``top_route_3`` and its extracted parasitics.

Leaf buffers away from their registers. The tree builder placed each leaf
buffer where its branch of the H-tree ended. 92 of the 266 leaf buffers
stood more than 15 um from the centre of the registers that they drive, the
farthest 70 um (``clkbuf_leaf_8_trunk_chain_4_2_net``, 17 lane-sum registers
36 um west and 36 um south of it). These leaf nets gave the 102.2 ps clock
pin slew at TT and the latest top register (462 ps at SS), which set the
top's skew. The new step ``flow/ucn_top/leaves.tcl`` moves every leaf buffer
farther than 10 um from its loads' centre there before the balance. On
``top_route_3``'s placement it moved 118 leaves, and after legalization none
stood more than 10 um from its centre.

Balance against routed arrival. The mean arrival of each tap group at SS was
read on the tree step's database with the balance step's placement
estimate and on the routed database with extracted parasitics:

======================  ============  ============  ============
Group                   Estimate, ps  Routed, ps    Difference
======================  ============  ============  ============
Lanes (registers)       444.6         406.2         -38.4
Gram taps, 12           404 to 449    376 to 414    -18 to -52
Chain taps, 14          392 to 457    367 to 426    -21 to -42
Ungated taps, 14        447 to 480    408 to 447    -25 to -49
cfg_clk taps, 2         458, 495      415, 482      -43, -12
======================  ============  ============  ============

Routing made every group 12 to 52 ps earlier than the estimate, 34 ps on
average, so the estimate's error between groups is about 17 ps either side.
The larger part of the top's 101.7 ps skew came from the rounding of the
padding: every count was rounded down, so a group short of the target by
less than one delay buffer (30 to 38 ps) stayed short by all of it. Counts
are now rounded down with one buffer added where more than half a buffer is
missing. The groups at the tree step then lay between 446 and 479 ps, the
cfg_clk taps left out, against 430 to 478 ps before.

Hold at the input ports. The input ports' registers were repaired against a
clock that came up to 20 ps later once routed. The flow's constraints now
give the inputs a min delay of -25 ps in place of 0 (the sign-off modes keep
0), and the tree step's hold repair then inserted 6,132 buffers on 1,569
endpoints, against 4,963 on 1,385 before.

The ECO stage repairs hold to 5 ps above its limit (15 before), since its
extracted slack read within 1.2 ps of sign-off's on ``top_route_3``, and a
round that changes nothing skips detailed routing.

Flow
====

The lane's database is the same, byte for byte, as that of ``lane_route_4``
(same commit of its inputs, eight threads). The top's tree step moved 118
leaf buffers, as on ``top_route_3``'s placement, and its hold repair
inserted 6,132 buffers. Global routing ended with no overflow (14.05% of
resources, 504,088 um), the repair after it inserted 35 buffers and 9 hold
buffers, and detailed routing converged to no violation. The final report
read setup -6.6 ps and hold -21.7 ps over both corners.

The mean arrival of each tap group at SS on the routed database, with the
flow's extracted parasitics, is given in the following table.

======================  ===============  ==========================
Group                   Mean, ps         Range of its registers, ps
======================  ===============  ==========================
Lanes (registers)       408.7            pins 229.5 to 248.8
Gram taps, 12           370.9 to 421.2   366.5 to 423.4
Chain taps, 14          358.8 to 431.5   350.9 to 431.5
Ungated taps, 14        407.0 to 454.6   406.1 to 454.6
cfg_clk taps, 2         432.7, 479.5     431.2 to 502.9
======================  ===============  ==========================

Every leaf now stands at its registers, and the spread inside a group fell
(the lane-sum tap ``trunk_chain_4`` from 418.6 to 462.0 ps to 411.5 to
418.2 ps). Between groups the balance did not hold once routed. The chain
taps 8 and 10, which the balance estimate put at the target with no delay
buffer, came 90 ps earlier than their estimate, against 40 ps for most
groups, and they now hold the earliest top registers.

ECO
===

The ECO's rounds, each on its own mode's constraints and the extracted
database, made the following edits::

    ECO func before: setup -6.6 ps (15 endpoints), hold -15.6 ps (33 endpoints), slew 0 pins, capacitance 0 pins
    ECO func after hold repair: setup 3.0 ps (0 endpoints), hold 5.0 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO func inserted 101, resized 1, swapped 3, rerouted 207
    ECO shift before: setup 550.0 ps (0 endpoints), hold -33.0 ps (76 endpoints), slew 0 pins, capacitance 0 pins
    ECO shift after hold repair: setup 550.0 ps (0 endpoints), hold 5.0 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO shift inserted 149, rerouted 299

The functional misses were scan inputs of the Gram memories' read
registers. Detailed routing of both rounds converged to no violation in
its first attempt, with no pin left without access. The stage's figures
from extracted parasitics before and after are given in the following
table.

======  ======  ================  ==============  ===============
Mode    Corner  Setup WNS (ps)    Hold WNS (ps)   Hold endpoints
======  ======  ================  ==============  ===============
func    SS      -6.6 to -48.4     26.0 to 30.6    0 to 0
func    FF      325.2 to 323.0    -15.6 to 5.2    33 to 0
func    TT      263.4 to 262.7    1.0 to 16.7     0 to 0
shift   SS      550.0 to 550.0    22.7 to 30.6    0 to 0
shift   FF      783.2 to 783.2    -23.9 to 5.2    68 to 0
shift   TT      701.6 to 701.6    -5.4 to 16.7    5 to 0
======  ======  ================  ==============  ===============

The shift round broke setup in func. In shift, cfg_clk is core_clk through
the divider bypass, so the cfg_clk registers launch one flop delay earlier
than in func, and their paths into core_clk registers miss hold there. The
shift round, which sees only the shift constraints and their 10 ns period,
put three hold buffers (``u_schedule/hold13596``, ``hold13597``,
``hold13598``, 93 ps together) on the path from
``u_registers/slot_cycles[8]`` to ``u_schedule/window``. In func the same
path starts from the cfg_clk trunk, which arrives 58 ps after the
window register's clock, and it now misses setup by 48.4 ps at SS::

    432.5  432.5   clock network delay (propagated)     (cfg_clk, launch)
    373.9 1373.9   clock network delay (propagated)     (core_clk, capture)
                             -48.4   slack (VIOLATED)

A round can repair hold in one mode without setup in the other only if it
is told the other mode's setup slack, or if the cfg_clk taps arrive with
the core_clk registers, so that func setup on these paths has room for
the buffers. Neither was done in this run.

Sign-off
========

The lane's sign-off run gave SIGNOFF PASS with 27 checks passing, as on
``lane_route_4``. The top's first sign-off run on the ECO's database gave
SIGNOFF OPEN with 25 checks passing, DRC, LVS, routing, equivalence, RTL
match, gate simulation, crossings, mutants and electrical among them. It
left grid and IR open, because the 174 supply pins of the south port
buffers were still on no net::

    pins fail 174 supply pins are on no net of their kind (global_connect ties cells that were added late): port_scan_in_15_/VDD, ...

The floorplan's port script ends with ``global_connect``, and the ECO's
final step ran it again, but ``global_connect`` skips dont_touch instances
(ODB-0383 in the ECO's log), and the port buffers are dont_touch. The ECO's
final step (commit 9fc1ccd) now lifts the flag for the connection and fails
if a supply pin is left floating. It was run again on the same rounds, and
``signoff run --only grid,ir`` then passed both::

    ir drop/VDD pass 1.7965 % (at most 2), 11.3 mV at u_chain_path/u_link_rx/u_rx_buf/u_macro (368.636, 102.192)
    ir drop/VSS pass 1.5073 % (at most 2), 9.5 mV at u_chain_path/u_link_rx/u_rx_buf/u_macro (368.636, 102.192)

The flow's own port script has the same defect and was not changed in this
run, since a change there restarts the top's flow.

The whole sign-off run on that database (``--record``, ``runs/signoff.csv``)
gave SIGNOFF OPEN with 27 checks passing. Open are:

* slack: setup -48.4 ps at SS in func, the path of the ECO's shift round
  above; hold is met at every corner in both modes (worst +5.2 ps at FF).
* clocks: clock pin slew 75.8 ps at TT on 125 of 6,251 pins (limit 60 ps),
  leaves of the receive buffer's chain_rx_clk tree; it was 102.2 ps on 205
  pins of the lane-sum taps before the leaves were moved.

Project checks
==============

The project's own checks on the final netlists and the routed top gave the
following results.

==================================  ======  ==========================================================
Check                               Result  Figures
==================================  ======  ==========================================================
Clock report, FF func and shift     pass    trunk spread 25.8 ps, top skew 60.2 ps, insertion 277.4 ps
Clock report, SS func and shift     fail    trunk spread 37.8 ps (limit 30), top skew 85.6 ps (limit 80); insertion 436.7 ps, enable slacks >= 425.9 ps, gated share 98.5%
Design report                       pass    top 52,188 cells, SLVT 0%, strip 51.7%, spine 23.6%, no cell in a channel
Flat timing, FF func and shift      pass    setup +319.0 ps, hold met
Flat timing, SS func and shift      fail    top setup -48.4 ps (func), top skew 85.6 ps, block skew 113.5 ps (limit 100); lane skew 21.7 ps
Scan shift, lane and top            pass    80 chains through the ECO's netlist
Reset simulation, RTL               pass
Reset simulation, final netlists    fail    rst_adc_n alone and rst_chain_rx_n alone, as before (``runs/reset_sim_final.rst``)
Listed bench misses                 pass    the first-sample case still fails as listed
Hand-off views                      pass    each Liberty within 0.59 ps of flat timing (2,394 arcs a corner)
Self-tests                          pass    the reports' self-test after commit 664bccf (its SLVT case stopped on dont_touch cells)
==================================  ======  ==========================================================

The trunk spread at SS regressed from 27.6 ps on ``top_route_3``: the pins
of lanes 6 and 7 now arrive 10 to 13 ps later than the others (247.1 and
248.8 ps against 229.5 to 239.5 ps), while the trunk branches are built as
before. Their cause was not traced in this run. The views were built from
the ECO's database before its supply step was run again, which differs
only in the logical connection of 87 cells' supply pins.

What make signoff left unchecked
================================

``make signoff`` did not run end to end once in one pass. The first pass
stopped at the ECO, and the second pass reused both flows' results. The
ECO's final step, the grid and IR check, the top's sign-off run and the
reports' self-test were then run by hand, each on committed files. A single
pass from a fresh clone on the final commit has not been made.
