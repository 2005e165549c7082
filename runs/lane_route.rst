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
to be traced. A whole sign-off run of the lane was started on this database,
and its results, where they exist, are in the runs table. The lane views for
the top were not yet written from the routed database.
