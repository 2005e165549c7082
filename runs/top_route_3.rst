.. ============================================================================
.. top_route_3.rst  Third top run: routed on the new floorplan
.. ============================================================================

==================================================
Run top_route_3: routed top on the sized strip
==================================================

Run ``top_route_3`` took the placement of ``top_route_2`` (commit fb6bfa0's
floorplan, density 0.68) through the tree, global and detailed routing and
the final report with the flow of commit fb6bfa0. The tree stage ran on two
threads and the later stages on eight, by direct calls of the flow's make
targets in a work folder of its own, whose results were then copied into the
flow's folder for sign-off and the reports. It is the first top that routes
with no violation and with the repair after global routing in place.

Tree and routing
================

The balance step, with clock wires estimated as M5, put every tap of the
Gram engine, the chain path and the ungated branch between 430 and 478 ps,
against the lanes' register arrival of 459.2 ps. Only the two cfg_clk taps
stayed later (471 and 508 ps). The tree's hold repair added 4,963 buffers.

Global routing ended with no overflow (M2 18.4%, M3 18.1%, M4 18.2%, M5
11.6%, M6 9.5%, M7 2.0% of resources, 501,105 um). The repair after it ran
this time, in the functional case, and legalized without a failure::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0094] Found 420 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 275 hold buffers.
        final |   2 |  58 |  22 |  0 |  7 |  +0.0% |  0.290 |  -27439.0 |  0.0 |  0 | u_lane_sum/local_sum\[73\]$_DFF_P_/D

Detailed routing converged to no violation, and the final report, whose
ground drop analysis had stopped ``top_route_1`` on the cut rail, streamed
the GDS with the ground and power nets whole.

Sign-off
========

``signoff run signoff/ucn_top.toml --only placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,goals``
(without DRC and the function and logic checks) gave::

    PASS  placement, macros, routing, lvs, corners, parasitics, electrical, power (54.7 mW)
    OPEN  grid         174 supply pins are on no net of their kind: port_scan_in_15_/VDD, ...
    OPEN  ir           the current of port_scan_in_15_, ... cannot be counted
    OPEN  slack        hold/func/FF: -0.020611 ns, est_data[39] to u_gram_engine/est_data_q[39]; 100 of 13763 endpoints miss
                       hold/func/SS: -0.003348 ns, scan_in[64] to u_schedule/round_start[0]/SI; 2 endpoints
    OPEN  clocks       slew/func/TT: 102.19 ps (at most 60), u_lane_sum/g_chain[4].column_pair[13]/CLK; 205 of 6251 pins over
    ERROR goals        bench figures not measured (the bench was left out of this run)

Setup passes in both modes at every corner (+6.8 ps at SS in func). Every
port register is within 50 ps of its clock's mean arrival (core_clk 40.5 ps,
cfg_clk 40.7 ps). The routing, LVS and electrical rows of the pending list
no longer fail.

The supply pins are those of the south port buffers, which the floorplan's
port script creates after the flow's global connection, so they are on no
net. ``channel_ports.tcl`` now ends with ``global_connect``, and the ECO
stage connects them on this database. The hold misses are on input ports
whose registers' clock came 20 ps later than the mean after routing, and on
one scan input. The slew misses are on leaves of the lane-sum taps in the
spine.

Project reports
===============

The clock and design reports read the final database with the flow's
extracted parasitics (``make clock-reports design-reports``). Their figures
are given in the following table, against those of ``top_route_1``.

===============================  ==============  ==============  ==========
Figure                           top_route_1     top_route_3     Limit
===============================  ==============  ==============  ==========
Trunk spread at SS, FF           90.8, 55.2 ps   27.6, 17.8 ps   30 ps
Spread with shared path, SS      n/a             44.3 ps         (figure)
Lane clock pins at SS            n/a             230 to 239 ps   (figure)
Top insertion, max, SS           952.0 ps        462.0 ps        595 ps
Top insertion, min to mean, SS   n/a             360.2, 397.8    (figure)
Top skew, SS and FF              324.3, 265.3    101.7, 68.9 ps  80 ps
Worst gate enable slack, SS      128.1 ps        425.3 ps        0 ps
Gated-flop share                 98.5%           98.5%           90%
Cells in the channels            2,745           0               0
Strip, spine utilization         61.9%, n/a      50.8%, 23.2%    (figure)
===============================  ==============  ==============  ==========

The top's skew at SS runs from the alignment logic's first flags at 360 ps
to the lane-sum chain's column pairs at 462 ps. The balance step padded the
spine's chain taps with three to four delay buffers each, as their estimate
with clock wires as M5 read them early, while the routed trunks, which run
on M4 to M7, brought the long strip trunks forward by more than the short
spine ones. The balance and the reports agree only where the wires lie on
M5. What remains of the skew is left to the next run.
