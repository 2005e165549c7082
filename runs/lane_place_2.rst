.. ============================================================================
.. lane_place_2.rst  Lane through global placement at TAPS = 6
.. ============================================================================

=======================================
Run lane_place_2: lane placement
=======================================

The lane was taken through global placement with ``make lane-place`` at
commit d81d3cc on eight pinned cores, in about five minutes. The die is
sized in the floorplan hook from the synthesized cell area at 58% starting
utilization with the plan's 100:58 aspect. Every signal pin is on the north
(spine) edge, and the supply pins are on M6.

The floorplan check (``make lane-check``) printed, among others::

    PASS  utilization            56.9% logic, 57.5% with taps, core 56.70 x 97.74 um (58 +/- 2%)
    PASS  north_pins             212 of 212 on the north edge at or below M6
    PASS  scan_plan              8 chains planned (adc_clk 1 x 199, core_clk 7 x 382), longest 382 of 500
    INFO  func core_clk          worst setup slack 55.5 ps

The results before and after the change of TAPS are given in the following
table. Both runs have ideal clocks, 5% derates and 30 ps of setup
uncertainty at the slow corner.

=========================  =================  =================
Figure                     TAPS = 8           TAPS = 6
=========================  =================  =================
Synthesized cells          27,475             21,579
Core (um)                  64.26 x 110.70     56.70 x 97.74
Utilization at start       56.9%              56.9%
core_clk WNS at SS         +3.7 ps            +55.5 ps
Placed instances           27,154             22,388
Longest planned chain      483                382
=========================  =================  =================

The early sign-off run on the placed database passed lock, placement (taps),
sdc, constrained and exceptions. Not run: clock tree, routing and every check
that needs them. The slack is with ideal clocks and no scan stitching.

Run lane_place_3
================

The next run (commit bddde19) added two changes. The scan chains are
stitched by location after global placement without pins, and the lane's
resets and tap bus are registered at its edge. The floorplan check then
traced every chain::

    PASS  chain scan_in[0]       386 flops of 500, domains core_clk, ends at scan_out[0]
    PASS  chain scan_in[7]       199 flops of 500, domains adc_clk, ends at scan_out[7]
    PASS  scan_coverage          2904 scan flops, 0 on no chain, 0 on more than one, 0 forked links
    INFO  func core_clk          worst setup slack 112.6 ps

The scan shift simulation (``make scan-sim``) passed on the stitched lane at
global placement with ``SCAN_SHIFT PASS: 8 chains, 2904 flops, longest 387,
97644 bits compared``. The slack rose from +55.5 ps to +112.6 ps, because the
tap flops' reset and write paths now start inside the lane. It was not
simulated with delays, and hold on the shift links was not checked past
placement.
