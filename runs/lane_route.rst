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

Run lane_route_3: repair on the built tree
==========================================

The open endpoint of ``lane_route_2`` was not a long wire. The sign-off
report shows fifteen hold buffers and the input buffer in series between
the pin and its edge register, 522 ps of the path at SS::

    400.0000  607.2994 v input external delay
      4.6839  611.9833 v tap_data[6] (in)
     39.5775  651.5607 v hold3529/Y (BUFx2_ASAP7_75t_R)
       ...
     28.9276 1134.1444 v hold3255/Y (BUFx2_ASAP7_75t_R)
             1134.2256   data arrival time
               -8.7467   slack (VIOLATED)

The flow had timed every lane input from an ideal clock edge at 0 ps,
while sign-off counts the budget from the mean arrival of the built tree
(191.5 ps at SS, 110.4 ps at FF). The repair after the tree therefore saw
each port-to-flop path short by the whole insertion delay. Because
``scan_en`` reaches every scan flop, it found 2,965 endpoints and inserted
808 hold buffers. At sign-off the tap bus paths held up to 318 ps of spare
hold at SS and had lost the setup budget.

The constraints are now read again after the tree is built, with
``clock_tree_built`` set, so that the port budgets count from the register
nearest the mean arrival. The stock repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING``) and the hook ``flow/ucn_lane/cts_repair.tcl``
repairs against the new budgets. The SDC that the flow writes keeps the
reference pin, so global routing and the final report time the ports the
same way. The repair after the tree then found 74 hold misses and no setup
miss::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 74 endpoints with hold violations.
        final |       0 |     105 |            0 |    +0.2% |  10.163 |   0.000 | tap_swap_edge$_DFF_P_/D
    [INFO RSZ-0032] Inserted 105 hold buffers.

Note that the flow's own report of the tree stage still shows the slack
from before the hook (hold -219 ps), because the hook runs after it.

Two further changes went into the same run. The clock wire estimate takes
M5's resistance in place of the platform's 51 ohm/um. On the routed
database of ``lane_route_2``, the platform figure put the mean arrival 28 ps
after the extracted one and the M5 figure 19 ps after it, with the spread
of arrivals within 2 ps of the extracted 43 ps. Synthesis also carries
constants into kept modules (``SYNTH_OPT_HIER``), which settles the tie
cells (section below).

The lane was rebuilt from synthesis with ``make lane-final FLOW_CPUS=0-3
FLOW_CORES=4`` in 25 minutes, and detailed routing ended with no violation.
The full sign-off run (``signoff run signoff/ucn_lane.toml --out
build/lane/signoff -j 4 --record``) gave::

    PASS  lvs          7 of 7 items passed, 68 s
    PASS  equiv        5 of 5 items passed, 76 s
    FAIL  slack        30 of 31 items passed, 286 s
          fail pending/setup/func/SS: nothing fails under the pending row ucn_lane:slack:setup/func/SS: remove the row
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  drc          3 of 3 items passed, 663 s
    figures: ... setup_slack_ns=0.12957 hold_slack_ns=0.007915 ...
    SIGNOFF FAIL ucn_lane (not signed off): 26 passed; failed: slack

Every timing item passes. The only failure is the pending row of the old
endpoint, which must now be removed, after which the run has to be
repeated for a PASS. The worst setup path at SS is now inside the filter
(``sample_operand[0][63]`` to a multiplier row, +129.6 ps), and the worst
hold path at FF is ``tap_addr[2]`` to its edge register (+7.9 ps). The run
wrote its figures to ``runs/signoff.csv``. An earlier run with the same
result overlapped a second streaming of the GDS, so it was repeated on the
unchanged file.

The results before and after the change are given in the following table.
Flow figures are the final report's, setup at SS and hold at FF.
Insertion delay is the core_clk arrival at the register clock pins with
the 5% derates, given as earliest, mean and latest.

==============================  ======================  ======================
Figure                          lane_route_2            lane_route_3
==============================  ======================  ======================
Synthesized cells               21,619                  20,790
Core (um)                       56.70 x 97.74           55.62 x 96.12
Placed instances                23,497                  20,969
Utilization                     60.3%                   58.1%
Tie cells                       1,010                   54
Hold buffers (tree, route)      808, 2                  105, 34
Flow setup / hold               +13.9 ps / +7.3 ps      +103.7 ps / +7.9 ps
Sign-off setup at SS            -8.7 ps                 +129.6 ps
Sign-off hold at FF             +8.2 ps                 +7.9 ps
DRC after routing               0                       0
Wire length                     96,704 um               83,990 um
Power (workload)                2.40 mW                 2.37 mW
Insertion at SS                 170.3 / 191.5 / 213.1   168.9 / 191.5 / 215.2
Insertion at FF                 96.5 / 110.4 / 124.5    96.7 / 110.7 / 126.2
==============================  ======================  ======================

Hold at FF is 7.9 ps, below the flow's 10 ps margin, because detailed
routing took 2 ps after the last repair. Flat timing at the top reads
hold inside a lane 4 to 6 ps worse, which leaves about 2 ps. Flat timing
was not run here.

Tie cells
---------

Each CSA tree is a kept module, so the zero bits of the Booth rows entered
it as constant inputs and were never folded. The 1,010 tie cells of
``lane_route_2`` drove one constant pin each (the floorplan step gives
every constant pin its own tie cell). 984 of them sat in the six
multiplier trees, on full-adder inputs (MAJx2, XNOR2) that the constant
reduces to a gate or a wire, and 26 on the D pins of pipeline flops that
always hold zero. With ``SYNTH_OPT_HIER`` the constant pins after synthesis
fell from 1,018 to 98, the trees from 758 to 627 cells each and the lane
from 21,619 to 20,790 cells. Eighteen constant flops were removed, which
keeps every name that the constraints and the crossing list use.

The 54 tie cells left drive the D pins of 54 pipeline flops whose row bits
are zero after the CSA reduction (``real_rows`` and ``imag_rows`` bits 56,
57, 59, 85 to 88 and 90 of each multiplier, and six bits of the filter's
pair and tree registers). They cost 54 scan flops and are left to the RTL.

Lane timing views
-----------------

The top's views are written from the routed lane (``6_final`` with its
SPEF), one corner in each session, from ``constraints/ucn_lane/views.sdc``.
That file reads the flow's constraints without the driving cell and with
propagated clocks. The views were written and checked in a separate folder
with ``make lane-views LANE_VIEW_WORK=build/lane/views``. The clock-tree
arcs and two clocked arcs of each view are given in the following table
in ps, at the smallest load of each table (1.44 fF).

==================================  ========  ========  ========
Arc                                 Slow      Typical   Fast
==================================  ========  ========  ========
core_clk tree, min (rise)           156.7     116.8     93.5
core_clk tree, max (rise)           182.3     137.3     111.4
lane_valid clock to output (fall)   417.5     285.1     209.7
tap_data[6] setup (rise)            -40.8     -40.8     -38.2
tap_data[6] hold (rise)             76.9      63.3      57.9
==================================  ========  ========  ========

The values carry the lane's own insertion delay. Timed alone with the view
constraints, the routed lane gives the same figures once the 5% derates
are taken out, which the views leave to the top. At SS the lane_valid
register is clocked at 181.8 ps and the port is reached at 438.7 ps
(417.8 ps without derate). At FF the clock pins span 88.8 to 117.0 ps
(93.5 to 111.4 ps without derate). The setup arc of ``tap_data[6]`` is
negative because its edge register is clocked about 160 ps after the lane's
clock pin.

Not checked
-----------

The views in ``build/flow_top/lane_view`` are rebuilt by the next top
target, since the lane's inputs changed. A scan shift simulation and the
four-state reset simulation were not rerun on the new netlist. Each call of
ORFS's ``finish`` target streams the GDS again with a new date in its
header, so ``make lane-final`` after a sign-off run leaves a GDS whose hash
differs from the one the run recorded. The view rule reaches the routed
lane through ``6_final.def`` for that reason.

Run lane_route_4: lane sized on its placed area
===============================================

The floorplan check in CI failed on the lane of ``lane_route_3``::

    FAIL  utilization            55.6% logic, 56.2% with taps, core 55.62 x 96.12 um (58 +/- 2%)

The floorplan hook sized the core from the synthesized area, which still
held the synthesis buffers. The floorplan stage's repair took out about
100 um2 of them, so the lane started 2.4 points under the 58% of the
specification. The hook now counts the area without buffers, and the
floorplan stage removes all of them (``REMOVE_ABC_BUFFERS``), so the area
that sizes the lane is the area that is placed. The check then passed at
59.3% (core 54.00 x 92.88 um). The lane was rebuilt with ``make lane-final
FLOW_CPUS=0-3 FLOW_CORES=4`` (commit 9368de8) and signed off again::

    SIGNOFF PASS ucn_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The results are given in the following table, beside ``lane_route_3``.

==============================  ======================  ======================
Figure                          lane_route_3            lane_route_4
==============================  ======================  ======================
Core (um)                       55.62 x 96.12           54.00 x 92.88
Utilization at placement        55.6%                   59.3%
Placed instances, final         20,969                  20,932
Utilization, final              58.1%                   61.9%
Flow setup / hold               +103.7 ps / +7.9 ps     +93.0 ps / +8.9 ps
Sign-off setup at SS            +129.6 ps               +104.5 ps
Sign-off hold at FF             +7.9 ps                 +8.5 ps
DRC after routing               0                       0
Wire length                     83,990 um               87,631 um
Power (workload)                2.37 mW                 2.39 mW
Verdict                         FAIL (stale pending)    PASS
==============================  ======================  ======================

The views in ``build/flow_top/lane_view`` were written from this lane, and
the top was built on them from commit 9368de8 on.
