.. ============================================================================
.. lane_route.rst  Lane through routing and GDS
.. ============================================================================

=================================
Run lane_route_1: lane to GDS
=================================

The lane was taken from synthesis to GDS with ``make lane-final`` on eight
pinned cores in 17 minutes (commit 3cbac84), with the stock clock tree of the
flow, not the planned trunk. Detailed routing took 577 s and ended clean::

    detailedroute__route__drc_errors__iter:0   5919
    detailedroute__route__drc_errors__iter:3   16
    detailedroute__route__drc_errors           0
    detailedroute__route__wirelength           95206

The figures after each stage are given in the following table. They are the
flow's own reports at the slow corner for setup and the fast corner for
hold.

===============  ==========  ==========  =========  ========================
Stage            Setup WS    Hold WS     Skew       Note
===============  ==========  ==========  =========  ========================
Placement        +112.6 ps   n/a         n/a        ideal clocks
Clock tree       +22.5 ps    +10.0 ps    260 ps     adc_clk and core_clk
Global route     +5.2 ps     +10.3 ps    263 ps     no antenna violation
Final            +17.4 ps    +8.2 ps     261 ps     23,514 cells, 60.3%
===============  ==========  ==========  =========  ========================

The skew figure of the flow's report is the setup skew over both clocks; the
flow's clock tree report gives 75 ps for core_clk alone, within the 80 ps of
a partition. The picture ``lane_route.png`` shows the routed lane, with the
spine pins along its north edge.

The final database has 1,010 tie cells, more than the logic needs, which is
to be traced. The lane views for the top were not yet written from the
routed database.

Run lane_route_2: sign-off
==========================

The whole sign-off run of ``lane_route_1`` (``signoff run
signoff/ucn_lane.toml``) passed 26 checks, DRC, LVS, IR drop, power, gate
simulation, equivalence and crossings among them, once the scan insertion,
the unread ``test_mode`` pin and the two FIFO crossings were listed. Its
setup at SS, with extracted parasitics and 5% derates, missed where the
flow's own report had passed::

    fail setup/func/SS: -0.10192 ns (at least 0), round_start to u_fifo/ready$_SDFF_PP0_/D;
         149 of 5756 endpoints miss, by 10.11 ns in all

The round start drove the FIFO's read pointer and ready flag straight from
the lane pin under its 400 ps input budget. It is now registered at the
lane's edge with the resets and tap bus, so a round starts one cycle after
the schedule asks (the bench and the reset simulation pass unchanged). The
lane was routed again (setup +13.9 ps and hold +7.3 ps in the flow's report,
0 DRC) and signed off again::

    fail setup/func/SS: -0.008747 ns (at least 0), tap_data[6] to tap_data_edge[6]$_DFF_P_/D;
         1 of 5760 endpoints miss, by 0.008747 ns in all
    SIGNOFF OPEN ucn_lane (not signed off): 26 passed; open: slack

===================  ===============  ===============
Figure               Before           After
===================  ===============  ===============
Setup at SS          -102 ps          -8.7 ps
Failing endpoints    149              1
Hold at FF           +9.4 ps          +8.2 ps
Wire length          95,206 um        96,704 um
Power (workload)     2.40 mW          2.40 mW
===================  ===============  ===============

The figures of the second run are in ``runs/signoff.csv``. The one open
endpoint is the wire from a tap-bus pin to its edge register.
