.. ============================================================================
.. checks.rst  Project checks beyond the sign-off command
.. ============================================================================

=============================
Niccolite-UCN project checks
=============================

1. Design
=========

The sign-off command judges each level of Niccolite-UCN alone. The top is
timed with its eight lane copies (``u_lane0`` to ``u_lane7``) as Liberty
abstracts, and neither level is simulated in scan shift or from an unknown
start state. The project's checks described here cover what that leaves
out. They read the final databases of both levels, and ``make signoff`` runs
them after the sign-off runs of the lane and the top, followed by their
self-tests.

A check that cannot run must fail. A missing input, a missing tool, a tool
error, a log line that does not parse and a run past its time limit each end
a check with a failure. Each check has a self-test that feeds it bad inputs,
and the self-test passes only when each bad input fails for its stated
reason. Databases are copied, or written out as netlists, before they are
read, because a flow run can rewrite them meanwhile.

The checks are run by the make targets in the following table. Times for
the top were measured before it was routed and will grow on the routed
database.

=======================  ===================================================  ============  ======================
Target                   Runs                                                 Cores         Time
=======================  ===================================================  ============  ======================
``scan-sim``             Shift simulation of the lane                         1             14 s
``scan-sim-top``         Shift simulation of the top, lane copies included    1             about 4 min, 3.4 GB
``reset-sim``            Four-state reset simulation of the RTL               1             2.2 min
``reset-sim-netlist``    The same on the synthesized netlists                 1
``reset-sim-final``      The same on the newest stitched databases            1             11.4 min
``reset-sim-search``     Shortest passing pulse of each reset alone           1             96 s
``reset-sim-self-test``  Bad inputs of the reset check                        1             5 s
``checks-self-test``     Bad inputs of the scan, reset and top checks         1             1.5 min
``flat-timing``          Flat timing of the routed top, four runs             1 (core 14)
``flat-lane``            The lane alone, as reference for the lane paths      1 (core 14)
``flat-timing-early``    Flat timing of a placed or clock-tree top            1 (core 14)   5 to 6 min a run
``flat-self-test``       Bad inputs of the flat timing                        1 (core 14)   2 min
``clock-reports``        Lane design report, then four clock reports          2 (12, 13)
``design-reports``       Design reports of the lane and the top               2 (12, 13)
``reports-self-test``    Bad inputs of the clock and design reports           2 (12, 13)
``top-check``            Floorplan and chain length checks of the final top   1 (core 13)
``top-ci``               The top to pin placement, then the same checks       4 (8 to 11)   4.6 min on 1 core
``top-check-self-test``  Bad inputs of the top checks                         1             5 s
``lane-check-bad``       Bad inputs of the lane floorplan check, placed       8 (0 to 7)    11.6 min on 2 cores
=======================  ===================================================  ============  ======================

2. Scan and reset
=================

2.1 Scan structure
------------------

Every functional flop of both levels is an SDFH scan flop, except the
synchronizer stages, the divider flop and the reset synchronizers, which
stay plain flops. The chains are stitched after global placement in
placement order. Each chain lies in one clock domain on the balanced tree,
so no lockup latches are used, and holds at most 500 flops. The lane's
floorplan check (``make lane-check``) judges the length of the lane's chains
and the top check (section 6) that of the top's own chains. The stitcher
writes the chain listing ``scan_chains.txt`` beside the databases of its
level, with the ports, clock, flop count and inversions of each chain.

The lane has eight chains on its own scan ports, as the following table
shows.

=======  ===================================  ===========================
Chains   Ports                                Clock in shift
=======  ===================================  ===========================
0 to 6   ``scan_in[k]``, ``scan_out[k]``      core_clk (lane pin)
7        ``scan_in[7]``, ``scan_out[7]``      adc_clk
=======  ===================================  ===========================

At the top, chain k of lane copy ``u_laneN`` reaches the top ports
``scan_in[8N+k]`` and ``scan_out[8N+k]`` through buffers only. The top's
sixteen chains of its own logic use ports 64 to 79. The chains of the top
are listed in the following table.

=============  =====================================================================
Chains         Clock in shift
=============  =====================================================================
0 to 63        core_clk through lane N's regional gate (k = 0 to 6), adc_clk (k = 7)
64 to 75       core_clk
76             cfg_clk, which is core_clk through the divider bypass
77             adc_clk
78             chain_rx_clk
79             chain_tx_clk
=============  =====================================================================

2.2 Scan shift simulation
-------------------------

The netlist of each level is written from its newest stitched database,
taken in the order ``6_final``, ``5_route``, ``4_cts``, ``3_place``,
``3_3_place_gp`` and ``3_2_place_iop``. The run names the stage it used
when no ``6_final.odb`` exists. The top netlist holds the lanes as instances
of ``ucn_lane``, so the lane netlist and the macro models are compiled
beside it and the simulation is flat. LVT and SLVT cells are simulated with
their RVT models, which have the same function. Icarus Verilog 13 or later
is required, because version 12 leaves the delayed signals of the kit's flop
and clock gate models undriven.

The testbench holds ``test_mode`` and ``scan_en`` at 1, releases the resets
and ties the other inputs to 0. Each clock is pulsed alone with a 10 ns
period, so a chain stitched on the wrong clock does not shift. Each chain is
loaded from its own 16-bit LFSR stream. From the cycle in which a chain is
full, the state of each listed flop and the value at its ``scan_out`` are
compared with the stream in each cycle, taking account of the inversions
in the listing. The lane shifts 32 cycles beyond its longest chain and the
top 8 cycles (``SCAN_TOP_MARGIN``), to keep the top run short. The
simulation has a limit of 1800 s.

A run passes only when all conditions in the following table hold. Any
other outcome is a failure.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Condition
     - Failure when
   * - Listing
     - A line does not parse, a position is out of order, or a chain's flop
       count differs from its chain line
   * - Ports and clocks
     - A chain's ``scan_in``, ``scan_out`` or clock is not a port of the
       netlist, or a ``scan_out`` bit ends no chain
   * - Flops
     - A listed flop is not a scan flop, a flop is in two chains, a scan flop
       is in no chain, or a hardened block holding scan flops has no listing
   * - Lane copies
     - Chain k of ``u_laneN`` does not reach ``scan_in[8N+k]`` and
       ``scan_out[8N+k]`` through buffers and inverters, or its clock pin is
       not reached from a port through buffers and clock gates
   * - Synchronizers
     - A chain ends on the first stage of a synchronizer (section 2.3)
   * - Shift
     - A compared bit is X or differs from the stream
   * - Run
     - The simulator is missing or older than version 13, the compile fails,
       the simulation stops or passes its time limit, or the count of
       compared bits differs from the expected count

2.3 Synchronizer rule
---------------------

A chain must not end on the first stage of a synchronizer, because the
``scan_out`` port would then carry a flop that samples another clock domain
in functional mode. A flop is taken as a first stage when a level of its
instance name begins with ``meta`` (the data synchronizer's first register),
or when its D input is driven through buffers and inverters only by a flop
clocked from another clock port. Clocks are traced back through the clock
tree, the regional gates, the divider and the cfg_clk mux, so cfg_clk flops
count as core_clk. When the clock of a chain's last flop or of its source
cannot be traced, the check fails. A first stage inside a chain is reported
but does not fail.

2.4 Four-state reset simulation
-------------------------------

A short Icarus simulation starts all flops and memories at X. The top is run
first with the four resets asserted together at power-up and then with each
reset alone, every run at the minimum lengths given in the following table.
The lane bench drives the lane's synchronized resets directly, for as many
cycles as a 64 ns ``rst_core_n`` gives at the lane.

======================================  =============================
Reset                                   Asserted for
======================================  =============================
``rst_core_n``                          64 ns
``rst_adc_n``                           100 ns
``rst_chain_rx_n``, ``rst_chain_tx_n``  50 ns
Lane ``core_rst``, ``adc_rst``          64 core_clk, 9 adc_clk cycles
======================================  =============================

``rst_core_n`` alone is asserted at power-up with the other three held
released, since it reaches every domain. ``rst_adc_n``, ``rst_chain_rx_n``
and ``rst_chain_tx_n`` alone come at 300 ns (``+pulse_ps``), after a
power-up core reset has cleared the rest of the block. ``rst_core_n`` also
reaches the tested domain through a synchronizer of its own, so during that
core reset the synchronizer's output (``core_rst_adc``, ``core_rst_rx`` or
``core_rst_tx``) is forced low and released 20 ns before the tested pulse.
The tested domain then keeps its unknown power-up state until its own reset.
The RTL run forces the synchronizer's two stages, because Icarus cannot
force a variable that a port drives, and a netlist run
(``-DRESET_NETLIST``) forces the net.

The top runs for 2 us and the lane for 1 us. Each run is repeated with three
seeds (``RESET_SIM_SEEDS``, ``RESET_SIM_ALONE_SEEDS`` for the runs of one
reset), each of which draws other clock phases, and has a limit of 600 s
(``RESET_SIM_TIMEOUT``). The simulation runs on the RTL, on the synthesized
netlists and on the newest stitched databases, where the top netlist runs
with the lane netlist beside it and each reset alone with one seed.

Each reset alone is also run from a known state (``+known_state``,
``RESET_SIM_VARIANTS``). The four resets are asserted together at power-up
with no forcing, samples, link words, estimates and register reads then run
until every source has been busy within the last 200 ns, and only the tested
reset is pulsed at its minimum length about 100 ns into the second slot's
writes. The tested domain's traffic must stop during the pulse and resume
after it, the other domains' nets must stay known throughout, and CTRL and
SLOT_CYCLES must read 0 after ``rst_core_n`` and keep their values after the
other three. A known-state run has a limit of 1,200 s
(``RESET_SIM_KNOWN_TIMEOUT``). The self-test gives it a 0.3 ns
``rst_chain_rx_n`` pulse, which must fail, beside a 50 ns pulse over a
forced unknown receive write pointer, which must pass.

Outputs are judged from the time at which the last release is seen, three
cycles of the slowest clock that the reset reaches after its pin rises
(adc_clk for ``rst_core_n`` and ``rst_adc_n``, the link clock for the link
resets). When the four come together, the top's ports are judged from 20 ns
on, when each clock has had two edges with its reset asserted. The lane is
judged from the third core_clk edge of its reset. Every judged signal is
sampled once a nanosecond and must not be X, and a handshake must also be 0
while the reset behind it is asserted. The judged signals are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Level
     - Signal
     - Also 0 while asserted
   * - Top
     - ``est_ready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
       ``axi_arready``, ``axi_rvalid``
     - ``rst_core_n``
   * - Top
     - ``link_tx_ctl`` (bit 0, valid)
     - ``rst_core_n`` or ``rst_chain_tx_n``
   * - Top
     - ``cfg_phase``, ``axi_bresp``, ``axi_rresp``
     -
   * - Top, inside
     - ``sample_ready``, ``lane_valid`` and ``lane_first`` of each lane
       copy, and the nets ``writer_busy``, ``rx_not_empty``, ``chain_busy``
       and ``gram_busy``
     -
   * - Lane
     - ``sample_ready``, ``lane_valid``, ``lane_first``
     - ``core_rst``

The tested domain must also leave reset. Each of the 17 reset nets of the
top (the synchronizer outputs and the reset of each side of the two-clock
buffers, which every netlist keeps by name) must be 0 from the judging time
on, and each net that the tested reset drives must have been seen at 1
between its pulse and that time. The nets that each reset alone must raise
are given in the following table.

==================  ================================================================
Reset alone         Nets seen at 1
==================  ================================================================
``rst_core_n``      ``core_rst``, ``cfg_rst``, ``core_rst_adc``, ``core_rst_rx``,
                    ``core_rst_tx``, ``lane_core_rst``, ``lane_adc_rst`` and the
                    four buffer-side resets
``rst_adc_n``       ``adc_rst``, ``adc_rst_core``, ``lane_core_rst``, ``lane_adc_rst``
``rst_chain_rx_n``  ``rx_rst``, ``rx_rst_core``, ``rx_write_rst``, ``rx_read_rst``
``rst_chain_tx_n``  ``tx_rst``, ``tx_rst_core``, ``tx_write_rst``, ``tx_read_rst``
==================  ================================================================

``est_valid`` is high from the start, so the Gram engine is offered a beat
in its first cycle out of reset, and at least one beat must be taken after
core reset. A held-low ``est_ready`` would otherwise pass. The data outputs
(``link_tx_data``, ``axi_rdata``, ``lane_sum``) are read only with their
valid signals and are not checked, and ``scan_out`` is read only in shift.

A run passes only when the simulator ends normally, the log holds a
``RESULT`` line with samples taken and no errors, no ``ERROR`` line and the
line ``RESET PASS``.

``make reset-sim-search`` halves the length of each reset alone from its
minimum, with three seeds at each length, until a length fails on some seed
or the length falls below 200 ps (``RESET_SIM_SEARCH_FLOOR``). The results
on the RTL are given in the following table, and the design specification,
section 7.3, states the margin that follows.

==================  ========  ==================  ======================
Reset alone         Minimum   Shortest passing    Shorter
==================  ========  ==================  ======================
``rst_core_n``      64 ns     4 ns                2 ns fails on 2 seeds
``rst_adc_n``       100 ns    0.39 ns             not tried
``rst_chain_rx_n``  50 ns     0.39 ns             not tried
``rst_chain_tx_n``  50 ns     0.39 ns             not tried
==================  ========  ==================  ======================

A 2 ns ``rst_core_n`` fails because the read side of the receive buffer
leaves reset before the first chain_rx_clk edge has cleared the write
pointer, so ``rx_not_empty`` is X. Every synchronizer asserts at once and
holds its reset for two edges of its own clock after the release, so the
other three clear their domains with any pulse that the simulation resolves.

2.5 Bad inputs
--------------

The scan shift simulation is run by ``make checks-self-test`` on the small
netlists in ``tests/cases/scan_small`` and ``tests/cases/scan_hierarchy``.
The cases ``good``, ``sync_inside`` and ``hierarchy`` must pass. The other
cases must fail with the text given in the following table.

=============================  ==================================================
Case                           Expected failure line contains
=============================  ==================================================
``broken_chain``               ``bits differ``
``wrong_polarity``             ``bits differ``
``wrong_order``                ``bits differ``
``wrong_clock``                ``bits differ``
``missing_chain``              ``scan_out[1] ends no chain``
``unparsed_line``              ``expected 0 or 1``
``missing_chain_file``         ``No such file``
``sync_end_named``             ``named as a synchronizer``
``sync_end_traced``            ``D from u_core/count[3]``
``sync_end_unknown_clock``     ``clock of u_adc/capture[0] or of its source``
``hierarchy_crossed_ports``    ``ends at scan_out[3], expected scan_out[2]``
``hierarchy_gate_closed``      ``bits differ``
``hierarchy_no_alias``         ``clock cfg_clk is not a scalar input``
``hierarchy_block_sync_end``   ``ends on synchronizer first stage u_block0/``
``hierarchy_no_block_chains``  ``which has no chain file``
``time_limit``                 ``simulation ran past 0 s``
``missing_simulator``          ``iverilog not found``
=============================  ==================================================

The netlist step of ``make scan-sim`` is also run on two bad folders, which
are given in the following table.

=============================  ==================================================
Case                           Expected failure line contains
=============================  ==================================================
No database in the folder      ``no stitched database``
Text file as ``6_final.odb``   ``not an OpenDB``
=============================  ==================================================

The reset simulation must fail on each case in the following table.
``make reset-sim-self-test`` runs them alone, and ``make checks-self-test``
runs them with the scan cases.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Case
     - Expected failure line
   * - ``rst_core_n`` never asserted (``+core_ps=0``)
     - ``ERROR ... est_ready is 0000x``
   * - Lane resets of 2 core_clk and 1 adc_clk cycle
     - ``ERROR ... sample_ready is x``
   * - ``rst_adc_n`` alone never asserted (``+alone=adc +adc_ps=0``)
     - ``ERROR reset net adc_rst never asserted``
   * - ``rst_chain_rx_n`` alone for 0.3 ns between two chain_rx_clk edges, on
       a copy of the top whose receive synchronizer asserts only on a clock
       edge (the same copy passes at 50 ns)
     - ``ERROR reset net rx_rst never asserted``, with ``rx_not_empty x``
   * - Log cut before its result
     - ``no RESULT line``
   * - Icarus missing from the path
     - ``iverilog not found``
   * - Gram engine with ``est_ready`` held low
     - ``ERROR est_ready never high with est_valid high after core reset``
   * - Lane netlist with an unreset ``sample_ready`` flop
       (``tests/reset/ucn_lane_unreset.v``)
     - ``ERROR ... sample_ready is x``
   * - Top netlist that does not exist
     - ``netlist ... absent_top.v not found``
   * - Icarus 12 first in the path, where the machine has it
     - ``iverilog 12 found, 13 or later needed``

2.6 Limitations
---------------

The shift simulation uses zero-delay cell models, so hold on the scan paths
is left to static timing in the shift mode. When the synchronizer rule looks
for first stages at the top, a top flop whose D comes from a lane output is
not traced into the lane. Every lane output is registered on core_clk and
read on core_clk at the top, so no crossing is missed today. The copy number
N of a lane is read from the end of its instance name.

The isolated runs of the reset simulation carry no traffic. After core
reset every lane is disabled and its gate closed, so in those runs a lane's
FIFO crossing is judged only through the lane outputs. The known-state runs
carry samples, link words, estimates and register reads before the tested
pulse. In RTL an ``if`` on an X condition takes its else
branch, so part of an unknown domain reads as known (``link_tx_ctl`` is 0
before the transmit reset alone), and only the reset nets show that such a
domain was reset. A netlist run forces the named net of the isolated
synchronizer, so a load that synthesis or repair fed from another copy of
that net would still be cleared by the power-up core reset. The length
search has been run on the RTL only.

2.7 Results
-----------

The results for the lane as routed at commit 9368de8 (run ``lane_route_4``)
are given in the following table.

==========================  ==================================================  ======  ======
Check                       Result                                              Time    Memory
==========================  ==================================================  ======  ======
``make scan-sim``           8 chains, 2,888 flops, longest 385 (chain 7 199),   12 s    0.4 GB
                            97,878 bits compared
Synchronizer rule           8 first stages, all plain flops, found by name
                            and by structure
``make reset-sim-final``    3 seeds, 0 errors
==========================  ==================================================  ======  ======

Results for the top are produced by ``make scan-sim-top`` and
``make reset-sim-final`` and kept in the record of the sign-off run that
made them under ``runs/``.

``make reset-sim-final`` on the final databases of run ``top_route_1``, with
each reset alone, gave the results in the following table. It fails.

===========================  ==================================================
Run                          Result
===========================  ==================================================
Lane, 3 seeds                pass
Top, four together, 3 seeds  pass
``rst_core_n`` alone         pass
``rst_chain_tx_n`` alone     pass
``rst_adc_n`` alone          fail, ``lane_valid``, ``lane_first`` and
                             ``chain_busy`` unknown from the judging time
``rst_chain_rx_n`` alone     fail, ``chain_busy``, ``gram_busy`` and
                             ``link_tx_ctl`` unknown from the judging time
===========================  ==================================================

The RTL passes the same runs. In the netlist the unknown state of the
isolated domain reaches core_clk logic through the crossings during the
236 ns between the end of the core reset and the tested pulse (the writer
status and lane FIFOs for adc_clk, the receive buffer's wake monitor and the
chain gate for chain_rx_clk), and the tested reset does not clear what took
it in. The trace in ``runs/reset_sim_final.rst`` finds the unknown in
registers that the bench keeps out of the power-up core reset (the receive
write pointer, the sample writer's state), not in the design or a cell
model: all 87 combinational cells of both netlists agree with their Liberty
functions for every 0, 1 and x input. The RTL hides the same unknown behind
the optimism of ``if`` and ``case``. In the block a core reset always clears
these domains, so the isolated start cannot occur there. The failing runs
stay in as they are. A netlist run in which the core reset clears every
domain and traffic runs before the tested pulse would check each reset alone
from a known state; it has not been written.

2.8 Slot writer test
--------------------

``make writer-sim`` runs the slot writer alone in Icarus, with a window of
16 samples and every lane enabled, in the four cases given in the following
table. Each case passes only on its pass line with the expected number of
writes, first sample and skip count.

=========================  ============================================  =================================
Case                       Stimulus                                      Expected
=========================  ============================================  =================================
``valid_in_reset``         window opens during the reset, samples        no write, no skip count
                           valid before the release, one lane low for
                           the first sample after it
``all_valid_at_release``   as above, every lane valid at the release     no write, no skip count
``first_sample``           window opens during the reset, first valid    16 writes from the first valid
                           sample four cycles after the release          sample
``reset_before_marker``    window open before the reset, reset over      no write, no skip count
                           before the marker
=========================  ============================================  =================================

``make writer-sim-self-test``, part of ``make checks-self-test``, runs the
test on a copy of the writer whose reset keeps ``window_seen`` only while
the window stays open, without the valid-sample flag. That copy must fail
``valid_in_reset``.

3. Flat timing of the top
=========================

3.1 Runs
--------

A flat run reads the final netlists of the top and of the lane together in
one OpenSTA process, with the top's SPEF and the lane's SPEF read once for
each copy. The lanes' registers and clock trees are then timed behind the
top's trunk, which sign-off at the top does not do. One run covers one
corner and one mode, and the four runs are SS and FF, each in ``func``
and ``shift``. The slow corner reads the SS Liberty of all three flavours
(RVT, LVT, SLVT) and the fast corner the FF Liberty. The four kit macros
have a typical view only, which the mode SDC derates by 10%, so figures that
involve a macro are estimates.

The script takes its inputs from the environment, as listed in the
following table. Its loading part, from the inputs to the constraints, is
``scripts/flat_load.tcl``, which the threshold-swap stage's flat sessions
(``flow/swap/flat_swap.tcl``) also source, so that the stage judges its
swaps on the same flat design as this check.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Variable
     - Meaning
     - Default
   * - ``TOP_NETLIST``
     - Final netlist of the top, with ``ucn_lane`` instances and no lane
       module
     - required
   * - ``TOP_SPEF``
     - SPEF of the top at the run's corner
     - required
   * - ``LANE_NETLIST``
     - Final netlist of the lane, defining ``ucn_lane``
     - required
   * - ``LANE_SPEF``
     - SPEF of the lane at the run's corner, read for each copy
     - required
   * - ``CORNER``, ``MODE``
     - ``SS`` or ``FF``, ``func`` or ``shift``
     - required
   * - ``FLOW_HOME``
     - ORFS flow folder, for the platform Liberty
     - required
   * - ``SDC``
     - Mode constraints
     - ``constraints/ucn_top/MODE.sdc``
   * - ``LANES``
     - Lane instances, or ``none`` for a level without lanes
     - ``u_lane0`` to ``u_lane7``
   * - ``TOP_DESIGN``
     - Top module
     - ``ucn_top``
   * - ``EXTRA_SDC``
     - Constraints read after the mode SDC, for the bad inputs
     - none
   * - ``FLAT_TIMEOUT``
     - Time limit of one run
     - 1800 s
   * - ``FLAT_CPUS``
     - Core the run is pinned to
     - 14

The kit has one set of extraction rules, so both corners read the same SPEF.
The make fragment keeps a variable for each corner's file
(``FLAT_TOP_SPEF_SS``, ``FLAT_TOP_SPEF_FF``, ``FLAT_LANE_SPEF_SS``,
``FLAT_LANE_SPEF_FF``), so that corner extraction can be passed in later.

3.2 Parasitics and constraints
------------------------------

The top SPEF is read first and each lane SPEF after it with
``read_spef -path``. OpenSTA joins a lane's port net to the top's part of
the same net when that part already exists, while a top file read afterwards
replaces the whole net and drops the lane's part. The order was confirmed on
a test net, where reading the lane first lost the lane's output wire.

The mode SDC is read with ``::clock_tree_built`` set, so that its port
budgets count from the mean register arrival of the flat design, lanes
included. The SDC sets port loads after the parasitics are read, and
OpenSTA ignores such a load until the SPEF is read again, so all SPEFs are
read a second time in the same order.

Two additions follow the SDC:

* The lane's sample FIFO crossings are applied to each lane copy, because
  the top's constraints do not reach inside a lane. The Gray pointers into
  their synchronizers and the entries into core_clk are bounded to 1000 ps
  without clock latency and cut for hold. A new exception in the lane SDC
  must be added to the script as well.
* In ``shift``, the top's constraints set the divider bypass on the select
  inputs of the cfg_clk mux (``u_root_cluster/u_cfg_mux/u_mux``, A2 at 1
  and B2 at 0) and leave ``test_mode`` free. OpenSTA passes no rising edge
  through an ICG whose SE pin is held at 1, so a case on the port would
  leave every gated register, the lanes included, without a clock.

3.3 Path classes
----------------

Slack is reported for three classes of path, each from its own query, so
that one class cannot hide another at a shared endpoint. The classes are
given in the following table.

============  ==============================================================
Class         Paths
============  ==============================================================
``lane``      From a cell of one lane to a cell of the same lane, one query
              for each lane
``boundary``  Through any pin of a lane instance
``top``       From a top cell or input port to a top cell or output port
============  ==============================================================

For each class the worst path to each endpoint is taken. The class figures
are the worst slack with its start and end, the total negative slack over
the endpoints and the number of failing endpoints. A fourth query without
filters gives the worst slack of the block, which must equal the worst of
the three classes. A difference of more than 0.05 ps fails the run,
because some path would then lie in no class.

3.4 Insertion delay and skew
----------------------------

Clock arrivals are the late arrival of the rising edge
(``arrival_max_rise``) at the clock pin of each core_clk register, with the
SDC's 5% derate. Registers behind the cfg_clk mux also see core_clk and are
left out, as are the memories and the divider flop, which is clocked at the
trunk root by design and makes cfg_clk (its arrival is printed as
``flat_divider_clk_late``). Skew is the spread of these arrivals inside
each lane, among the top's registers and across the whole block, counted as
in the clock report.

3.5 Log lines and limits
------------------------

Each line of the run log has one of the forms in the following table.

==============================================  ====================================================
Form                                            Meaning
==============================================  ====================================================
``FIGURE name value unit``                      A measured figure
``PASS name value ps limit <= x``               A figure within its limit (or ``>=``)
``FAIL name value ps limit <= x``               A figure beyond its limit
``FAIL name reason``                            A check that could not be made
``PATH name start -> end``                      Start and end of the worst path of a class
``INFO text``                                   Inputs, counts and elapsed time
``REPORT flat PASS``, ``REPORT flat FAIL (n)``  Last line of the run
==============================================  ====================================================

OpenSTA warnings 1212 (the kit's Liberty) and 1010 (no common period between
the asynchronous clocks, whose crossings the constraints bound) are the only
tool lines accepted. Figure names end in the mode and corner (``_func_ss``).
The figures and their limits are given in the following table.

===========================================================  =========  ===========
Figure                                                       Unit       Limit
===========================================================  =========  ===========
``flat_setup_slack_CLASS``, ``flat_hold_slack_CLASS``        ps         at least 0
``flat_setup_tns_CLASS``, ``flat_hold_tns_CLASS``            ps
``flat_setup_failing_CLASS``, ``flat_hold_failing_CLASS``    endpoints
``flat_setup_slack``, ``flat_hold_slack`` (block)            ps
``flat_core_insertion_min``, ``flat_core_insertion_mean``    ps
``flat_core_insertion_max``                                  ps         at most 595
``flat_core_skew_u_laneN``, ``flat_core_skew_top``           ps         at most 80
``flat_core_skew_block``                                     ps         at most 100
``flat_unannotated_drivers``, ``flat_partial_drivers``       drivers    0
``flat_reset_divider``, ``flat_reset_sync`` (func, top)      ps
``flat_reset_order`` (func, top)                             ps         at most 900
===========================================================  =========  ===========

The reset order is the release of ``rst_core_n`` at the divider flop less
its release at the core_clk reset synchronizer, each counted from its own
flop's clock: the latest data arrival at the divider less its earliest
clock arrival, against the synchronizer's latest clock arrival taken
negative. The reset ports are cut for hold, so no early data arrival
exists, and the synchronizer's data arrival is taken as zero. The register unit needs the first cfg_clk edge no
later than the core_clk edge that releases core_rst, which holds while the
difference is under a core period. The limit leaves 100 ps of it for the
divider's recovery time.

A flat run passes only when sta exits normally, each log line has one of the
forms above, each required line is present, no line starts with ``FAIL`` and
the last line is ``REPORT flat PASS``. The following also end a run with
a failure:

* A variable that is not set, a file that does not exist, a SPEF whose
  header names another design, or a Liberty file of the corner that is not
  found.
* A lane instance that is missing, is another cell or is left a black box
  by the link, or a time unit other than 1 ps.
* A driver with a load but without parasitics or with partial parasitics,
  or a line of the annotation report that cannot be read.
* A class with no timed path, a core_clk register with no arrival, or a
  partition with no core_clk register.
* A time-out, or a Tcl or tool error.

3.6 Before the top is routed
----------------------------

``make flat-timing-early`` makes the four runs on a placed or clock-tree
database of the top (``FLAT_EARLY_ODB``, by default ``4_cts.odb``) against
the routed lane. OpenROAD writes the top's netlist and SPEF with
``estimate_parasitics -placement``, without the tap cells. The lane's
Liberty view is left out of that step, because its pin capacitance would go
into the top's estimated wires and then count again at the lane's input
pins.

Before the top has its clock tree, its clock nets, those that feed the
lanes' ``core_clk`` and ``adc_clk`` pins included, are single estimated
wires. The top and boundary classes and the block clock figures are then
not meaningful and will fail. Only the lane class, which rests on each
lane's routed tree, is compared with the lane alone at that stage.

3.7 Bad inputs
--------------

``make flat-self-test`` first makes a clean run of the lane alone, which
must pass. Each case in the following table must then fail with the line
given. The cases run on the lane alone unless they need the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Input
     - Expected failure line
   * - ``spef_design``
     - Top SPEF of another design (``ucn_registers``)
     - ``FAIL spef_design``
   * - ``spef_nets``
     - SPEF naming ``ucn_lane`` but holding none of its nets
     - ``FAIL annotation``
   * - ``lane_spef_design``
     - Lane SPEF of another design, read by path
     - ``FAIL spef_design ... lane parasitics``
   * - ``missing_lane``
     - Lane netlist path that does not exist
     - ``FAIL inputs LANE_NETLIST does not exist``
   * - ``lane_module``
     - Lane netlist that defines no ``ucn_lane``
     - ``FAIL link``
   * - ``lane_instance``
     - Lane instance ``u_lane1``, which the top netlist does not hold
     - ``FAIL link no instance u_lane1``
   * - ``no_liberty``
     - ``FLOW_HOME`` without the platform Liberty
     - ``FAIL inputs no single AO RVT SS Liberty``
   * - ``late_leaf``
     - One core_clk leaf buffer derated by 4, about 120 ps late
     - ``FAIL flat_core_skew_top``, ``FAIL flat_core_skew_block``
   * - ``late_source``
     - 400 ps of core_clk source latency
     - ``FAIL flat_core_insertion_max``
   * - ``tight_clock``
     - 9000 ps setup and 500 ps hold uncertainty
     - ``FAIL flat_setup_slack_top``, ``FAIL flat_hold_slack_top``
   * - ``time_out``
     - A limit of 5 s
     - ``FAIL flat_run time-out``
   * - ``reset_order``
     - The top in func at SS, with 1500 ps annotated on the wire from the ``rst_core_n`` buffer to the divider flop
     - ``FAIL flat_reset_order_func_ss``
   * - ``short``
     - Log of the clean run cut after 12 lines
     - ``FAIL flat_log missing``
   * - ``stray``
     - Log of the clean run with an ``Error:`` line added
     - ``FAIL flat_log unparsed line 11: Error``

No input has been found that reaches the following checks, so they have not
been seen to fail: the block's worst path lying in no class, a class with no
timed path, a core_clk register without an arrival, a partition without a
core_clk register, an unreadable annotation report, a lane instance of
another cell and a time unit other than 1 ps.

3.8 Limitations
---------------

Both corners read one extraction, since the kit has one set of rules. The
port budgets count from the mean arrival of all registers, the lanes'
included, while sign-off at the top counts only the top's registers, so
port paths can differ from sign-off by the gap between the two means.
Figures through the kit macros rest on typical views. The lane's crossing
exceptions are repeated in the script for each copy.

3.9 Results
-----------

``make flat-lane`` times the lane alone with its own mode SDC, in the same
script with ``LANES=none``. For the lane as routed at commit 9368de8 (run
``lane_route_4``), all four runs passed with the figures in the following
table.

==========  =====  =====  =====  ====================
Run         Setup  Hold   Skew   Insertion min, mean,
            (ps)   (ps)   (ps)   max (ps)
==========  =====  =====  =====  ====================
func SS     104.5  31.9   21.7   199.0, 208.0, 220.6
func FF     361.0  8.5    15.9   112.7, 119.6, 128.6
shift SS    659.9  31.9   21.7   199.0, 208.0, 220.6
shift FF    836.9  8.5    15.9   112.7, 119.6, 128.6
==========  =====  =====  =====  ====================

Results for the top are written by ``make flat-timing`` to
``build/flat/final`` and kept in the record of the sign-off run that made
them under ``runs/``.

4. Clock and design reports
===========================

4.1 Method
----------

Two OpenROAD scripts measure the clock and floorplan targets that the
sign-off command does not judge. The clock report gives the trunk arrivals
at the lane pins, the enable slacks of the regional gates, the insertion and
skew of the top's registers and the share of core_clk flops behind a
regional gate. The design report gives the SLVT share of cells, the
utilization of the core and its regions, and the channels between lane
columns. Gates 0 to 7 serve the lanes, gate 8 the Gram engine and gate 9 the
chain path.

Each run reads one database, the standard cells of one corner in all three
Vt flavours with the kit memories, and for the clock report the lane view of
that corner and the top's constraints of one mode (``func`` or ``shift``).
Clocks are propagated and the 5% derates of the constraints apply.
Parasitics come from the SPEF beside a routed database, or are estimated
from placement otherwise, with clock wires as M5 as in the balance step of
the flow. The lane's figures (cells, SLVT cells, core_clk
flops, utilization) come from a design report of the lane database, which
the top's reports read, so the lane's flop count is measured rather than
typed in.

4.2 Figures and limits
----------------------

The judged figures and their limits are given in the following table. Each
limit applies at both corners and in both modes unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition
     - Limit
   * - ``trunk_spread``
     - Latest late arrival less earliest early arrival of the core_clk
       rising edge over the eight ``u_laneN/core_clk`` pins, less the
       pessimism (late less early arrival) at the output that drives the
       eight lane gates, as clock reconvergence pessimism removal gives it.
       The report fails when the lane gates do not share one such output
     - at most 30 ps
   * - ``laneN_branch``
     - ``u_laneN/core_clk`` is driven from gate N through repeaters with an
       even number of inversions
     - gate N
   * - ``gateN_enable_slack``
     - Setup slack at the ENA pin of gate N against the gate's clock, in
       ``func`` only
     - at least 0 ps
   * - ``top_insertion``
     - Latest late arrival at a core_clk register of the top
     - at most 595 ps
   * - ``top_skew``
     - Latest less earliest late arrival over the core_clk registers of the
       top, the divider flop left out
     - at most 80 ps
   * - ``gated_share``
     - core_clk flops behind a regional gate over all core_clk flops, lanes
       included
     - at least 90%
   * - ``lane_slvt_share``, ``top_slvt_share``, ``block_slvt_share``
     - SLVT cells over logic cells of the lane, of the top, and of eight
       lanes with the top
     - at most 32%
   * - ``channel_ROW_k``, ``channel_ROW_strip``
     - Gap between lane column k and column k+1 in the south or north row,
       and between column 3 and the strip's west edge
     - at most 12 um
   * - ``channel_cells``
     - Logic cells of the top whose centre lies in a channel
     - 0

Logic cells exclude taps, end caps, fillers, memories and lanes. The
cfg_clk flops behind the divider are counted apart (``cfg_clk_flops``) and
are not core_clk flops, and the share with them added is printed as
``gated_share_with_cfg_clk``. A design report of the top also fails when it
finds other than eight lane copies, a cell of no known Vt flavour or an
unplaced logic cell. The lane's report fails on a flop clocked from other
than its core_clk or adc_clk port, and the clock report on a flop whose
clock root is not known.

The reports also print figures without a limit. These are the early and
late arrivals at each gate's CLK and GCLK pin, the late mismatch between the
lane pins, the pessimism of the path that all lane gates share
(``trunk_common_pessimism``) and the spread with it counted
(``trunk_spread_with_common``). For each gated region of the top they
give the register count, the minimum, mean and maximum late arrival and the
flop count behind the gate. The skew of latest late against earliest early
arrival over the top's registers is printed beside ``top_skew``. The design report adds the utilization of
the core, the rows, the spine, the east strip and the lane, the cells in
the keep-out, and the cells and taps in each channel.

4.3 Shift mode and cfg_clk
--------------------------

OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
shift constraints set no case on ``test_mode``. They keep the divider
bypassed through the two select inputs of the cfg_clk mux
(``u_root_cluster/u_cfg_mux/u_mux``) and leave the SE pins free, and the
gates then pass core_clk as they do in silicon. The enable slacks are
printed in ``shift`` but not judged, because ``test_mode`` holds all gates
open.

The timer lists the cfg_clk registers behind the divider mux among the
core_clk registers. Insertion and skew therefore take only registers whose
clock pin leads through repeaters to the core_clk port or to a regional
gate. The divider flop (``u_root_cluster/divide``) sits at the trunk root by
design and makes cfg_clk, so its arrival is printed alone
(``divider_clk_late``) and is left out of insertion and skew.

Before the top has a clock tree, the trunk and insertion figures are
computed on unbuffered clock nets and only show that the reports parse.

4.4 Report lines
----------------

Each report writes one line per figure in one of the forms in the following
table and ends with a ``REPORT`` line.

=================================================  ===========================================================
Form                                               Meaning
=================================================  ===========================================================
``SECTION name``                                   Start of a section
``FIGURE name value unit``                         A measured figure without a limit
``PASS name value unit limit <= x``                A judged figure within its limit (or ``>=``)
``PASS name detail``                               A judged condition that holds, such as ``laneN_branch``
``FAIL name value unit limit <= x``                A figure over its limit
``FAIL name reason``                               A missing input or a section that could not be measured
``INFO text``                                      Inputs used and notes
``REPORT kind corner mode PASS (n failures)``      Final line, with ``FAIL`` when n is not 0
=================================================  ===========================================================

A missing input, an arrival line of the timer that does not parse, a lane
figure file with a line that does not parse, a section that stops on an
error and a section that prints no figure each add a failure, and the script
then exits with status 1. The make fragment passes a report only when the
tool log holds no ``[ERROR`` line, each report line has one of the forms
above and the last line is a PASS with 0 failures.

4.5 Running
-----------

The reports run on cores 12 and 13 with a limit of 1800 s each
(``REPORT_TIMEOUT``), after which the run fails. ``make clock-reports``
writes ``build/reports/clock_CORNER_MODE.rpt`` for SS and FF in ``func``
and ``shift``. ``make design-reports`` writes
``build/reports/lane_design.rpt`` and ``design_SS_func.rpt``, whose figures
are structural and the same at each corner and in each mode. The inputs are
set by the variables in the following table, and the databases are copied
to ``build/reports/inputs/`` before each run.

======================  ===============================================================
Variable                Default
======================  ===============================================================
``TOP_ODB``             ``build/flow_top/results/asap7/ucn_top/base/6_final.odb``
``TOP_SPEF``            The ``.spef`` beside ``TOP_ODB``, if there is one
``LANE_ODB``            ``build/flow_lane/results/asap7/ucn_lane/base/6_final.odb``
``REPORT_LANE_VIEW``    ``build/flow_top/lane_view/results/asap7/ucn_lane/base``
``SELF_TEST_TOP_ODB``   ``build/flow_top/results/asap7/ucn_top/base/4_cts.odb``
``SELF_TEST_LANE_ODB``  ``LANE_ODB``
======================  ===============================================================

The self-test needs the top with its clock tree, because every enable slack
is negative before it and the enable case would then show nothing.

4.6 Bad inputs
--------------

``make reports-self-test`` makes each bad database from copies of the top
and lane databases by the case's recipe. Each case in the following table
must make its report fail with the line given.

.. list-table::
   :header-rows: 1
   :widths: 26 10 36 28

   * - Case
     - Report
     - Input
     - Expected failure line
   * - ``missing_database``
     - clock
     - ``ODB`` names no file
     - ``FAIL inputs``
   * - ``truncated_database``
     - design
     - The first 1 MB of the top database
     - ``FAIL inputs``
   * - ``timed_out``
     - clock
     - The top database, with the run stopped after 10 s
     - no final line
   * - ``reports_garbled_figures``
     - clock
     - A lane figure file with a line that does not parse
     - ``FAIL inputs unparsed line 5``
   * - ``reports_garbled_figures``
     - design
     - The same file
     - ``FAIL section_cells section missing``
   * - ``reports_garbled_figures``
     - make check
     - The same file, which ends in a PASS line
     - rejected
   * - ``lane_as_top``
     - clock
     - The lane database
     - ``FAIL section_trunk section missing``
   * - ``reports_trunk_delay``
     - clock
     - Four HB4xp67 cells ahead of ``u_lane0/core_clk``
     - ``FAIL trunk_spread``
   * - ``reports_enable_delay``
     - clock
     - Ten HB4xp67 cells ahead of the ENA pin of gate 3
     - ``FAIL gate3_enable_slack``
   * - ``reports_lanes_ungated``
     - clock
     - Every lane clock pin on the ungated root net
     - ``FAIL gated_share``
   * - ``reports_slvt``
     - design
     - Every RVT cell of the top swapped to SLVT
     - ``FAIL top_slvt_share``
   * - ``reports_wide_channel``
     - design
     - Lanes 1 and 5 moved 2 um east
     - ``FAIL channel_south_0``

4.7 Results
-----------

The design report of the lane as routed at commit 0696766 gave the figures
in the following table.

=====================  ===========
Figure                 Lane
=====================  ===========
Logic cells            19,899
SLVT share             0.0%
core_clk flops         2,697
Utilization            57.5%
=====================  ===========

Results for the top are written by ``make clock-reports`` and
``make design-reports`` to ``build/reports`` and kept in the record of the
sign-off run that made them under ``runs/``.

5. Hand-off views
=================

5.1 Checks
----------

``make views`` writes the views of the block (*Niccolite-UCN integration
notes*, section 8) and checks each of them. ``make views-self-test`` then feeds
every check a bad input made from the views just built. The targets are
given in the following table, with their times on a copy of the databases
of run ``top_route_1``.

=======================  ===================================================  ============  ==========
Target                   Runs                                                 Cores         Time
=======================  ===================================================  ============  ==========
``views-lef``            Abstract of the top, checked against its database    1 (core 14)   6 s
``views-gds``            Check of the merged GDS                              1 (core 14)   4 s
``views-lib``            Timing model at SS, FF and TT, one session each      1 (core 14)   14.3 min
``views-compare``        Each model against flat timing at its corner         1 (core 14)   11.5 min
``views-sdc``            Chip constraints, read on the slow and fast models   1 (core 14)   2 s
``views-clock``          Clock report in four runs, then the clock tables     1 (core 14)   2.8 min
``views``                All of the above                                     1 (core 14)   28.9 min
``views-self-test``      Bad inputs of every views check                      1 (core 14)   27 s
``views-notes``          Tables of the integration notes from a views folder  1             1 s
=======================  ===================================================  ============  ==========

Every tool session but the clock reports runs through ``scripts/views/run.sh``,
which pins it to one core, stops it after ``VIEWS_TIMEOUT`` (3600 s), and
passes it only when the tool ends normally, each log line is a report line (``INFO``, ``PASS``, ``FAIL``,
``FIGURE``) or OpenSTA's warning 1010 for a clock pair without a common
period, no line starts with ``FAIL`` and the last line is a ``REPORT`` line
with ``PASS``.

5.2 Timing model against flat timing
------------------------------------

The comparison reads both final netlists in one OpenSTA session, with the
top's parasitics and each lane copy's, as the flat timing does, and sets the
conditions under which the model is written: the functional constraints
without a driving cell, ``scan_en`` free, no derate, no port delay, and
outputs loaded with 10 fF before the parasitics are read. It then measures
every arc from the block's own paths:

* Setup and hold margins of the inputs come from the slack at each input
  after one timing update for each capturing clock. The inputs are launched
  by a virtual twin of that clock, which no exception names, with false
  paths to the other clocks. The margin is the relation between the two
  clocks less the slack. The reset inputs, whose bound from the port is a
  path delay, and one input of each interface are measured from path
  queries instead, and a margin of those five inputs that differs by more
  than 0.05 ps between the two methods fails the run.
* Clock-to-output arcs are the latest arrival at each output by launching
  clock edge, at 10 fF.
* Clock tree paths are the earliest and latest arrival of each clock edge
  at the clock pins of the registers and memories it reaches.

cfg_clk arcs count at the core_clk pin, as in the model. Each arc is keyed
by its kind, pin, clock pin, clock edge and data transition, and the model's
arcs are read from the Liberty file with output tables taken at 10 fF. An
arc agrees when the model lies within 1% or 2 ps of the measurement,
whichever is larger. A run fails on any of the following:

* An arc that the block's paths give and the model lacks, or one that the
  model holds and the paths do not give.
* An arc outside its tolerance, or a model whose library is of another
  corner.
* A Liberty line that the reader does not know, a timing type or table that
  the views do not use, or an arc given twice.
* A measured arcs file that lacks its header or ``END`` line, or holds a
  line that does not parse.
* An input that reaches an output without a register, which would need a
  combinational arc.
* A missing input file, a SPEF of another design, a lane instance that is
  missing, a time unit other than 1 ps, a time-out or a tool error.

The measured arcs are written to ``build/views/arcs_CORNER.txt`` and the
mean clock arrivals at the top's registers to ``arrivals_CORNER.txt``, from
which the chip constraints are written.

5.3 Layout views
----------------

The LEF check reads the abstract and the routed database of the top. It
fails when the macro or its size differs from the database, when a port of
either has no counterpart, when a pin's direction, use or layer differs
from the database, when a signal pin lies on another edge than the plan
gives its interface or inside the keep-out, when a supply pin is not on M7,
when the OVERLAP shapes are not the die less the keep-out, when any of M1
to M7 leaves part of that footprint unobstructed, when any layer is
obstructed outside the die or in the keep-out more than half a row below its
north edge, when a layer follows OVERLAP in the obstructions, when a wire,
via, pin, fill or cell shape on M1 to M7 lies outside the obstructions, or
when M8 or M9 is obstructed. The keep-out is the placement blockage in the
database's south-east corner.

``make views`` with these checks ran in run ``clean_11`` (fb1ca9b), and
its LEF and GDS checks passed. The LEF check gave the following lines.

.. code-block:: text

   PASS    footprint       die less the keep-out by OVERLAP, 79070.6 of the 87879.4 um2 rectangle
   PASS    obstruction     M1 to M7 obstructed over the whole footprint
   PASS    keepout_free    no layer obstructed in the keep-out below y = 84.105 um, half a row under its north edge
   PASS    block_shapes    1821858 shapes on M1 to M7 under the obstructions

The GDS check reads the merged GDS in KLayout. It fails when the top cell is
not ``ucn_top`` alone, when the layout does not span the die of the
abstract, when a lane or memory is placed another number of times than the
design places it, when the lane's cell holds no layout, when any cell other
than the kit's memories is empty, and when metal of M1 to M7 reaches more
than 0.1 um into the keep-out. The empty memory cells are reported with a
``FIGURE`` line.

5.4 Chip constraints
--------------------

The chip constraints of each mode are read in OpenSTA on the slow model with
the slow corner's arrivals, and on the fast model with the fast corner's.
The model stands alone in a wrapper whose ports carry the block's names,
and the clocks are propagated. The check fails on any tool warning while they are read
and on a port that has arcs in the model but no budget. Ports held
constant in the mode are left out. The worst setup and hold slack of each
interface is printed.

The shift constraints are also read at SS on both netlists, with
``ucn_top`` linked alone. The check fails when a clock gate passes no clock,
or when a register clock pin lacks a clock with both edges. ``make views``
then compares ``func.sdc`` and ``shift.sdc`` with the files committed under
``constraints/chip/`` and fails on a difference, naming the file and
``make views-constraints``, which copies the files of a finished views
folder whose manifest lists them as they stand.

5.5 Clock tables
----------------

The clock tables are written from the four clock reports (section 4). They
fail when a report is missing, holds a line that does not parse, has no
final ``REPORT`` line, fails for another reason than a limit, or lacks a
figure that the tables need.

5.6 Bad inputs
--------------

Each case in the following table must make its check fail with the line
given. A clean comparison of the slow model with its measured arcs must pass
first.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - Input
     - Expected failure line
   * - ``wrong_corner``
     - Fast model against the arcs of the slow corner
     - ``FAIL library_ss``, ``FAIL arc``
   * - ``missing_arc``
     - Slow model without the first timing group of ``est_valid``
     - ``FAIL missing_arc ... est_valid``
   * - ``shifted_arc``
     - Slow model with 20 ps added to the first arc of ``est_ready``, 2% of it
     - ``FAIL arc clock_to_output est_ready``
   * - ``unparsed_view``
     - Slow model with a line that is not Liberty
     - ``FAIL liberty ... unparsed line 2``
   * - ``short_arcs``
     - Measured arcs cut after 100 lines
     - ``FAIL measured_arcs no END line``
   * - ``missing_corner``
     - A model file that does not exist
     - ``FAIL inputs no view file``
   * - ``stray_line``
     - Comparison log with an ``Error:`` line added
     - ``FAIL views_log unparsed line 4: Error``
   * - ``lef_obstruction``
     - Abstract without its M7 obstruction
     - ``FAIL obstruction M7``
   * - ``lef_pin_layer``
     - Abstract with ``core_clk`` on M4
     - ``FAIL pin_layer core_clk``
   * - ``lef_whole_die``
     - Abstract obstructed over the whole die, without OVERLAP
     - ``FAIL footprint ... no OVERLAP`` and ``FAIL keepout_free ... M1``
   * - ``lef_edge``
     - Abstract with M1 obstructed over the footprint alone
     - ``FAIL block_shapes ... on M1``
   * - ``gds_lane_only``
     - The lane's GDS in place of the block's
     - ``FAIL top_cell``
   * - ``gds_keepout``
     - A keep-out moved west over the lane array
     - ``FAIL keepout_M1``
   * - ``sdc_budget``
     - Chip constraints without the ``est_ready`` budget
     - ``FAIL unconstrained est_ready``
   * - ``sdc_arrivals``
     - Fast arrivals without cfg_clk
     - ``FAIL chip_sdc ... no arrival of cfg_clk``
   * - ``sdc_gates``
     - Shift constraints with ``test_mode`` held at 1, read on both netlists
     - ``FAIL gate_clock``
   * - ``clock_short``
     - A clock report cut after 30 lines
     - ``FAIL clock_tables ... no REPORT line``
   * - ``clock_inputs``
     - A clock report with a ``FAIL inputs`` line
     - ``FAIL clock_tables ... another reason than a limit``

No input has been found that reaches the following checks, so they have not
been seen to fail: the disagreement of the two margin methods, the
combinational path from an input to an output, a SPEF of another design or
a lane instance that is missing in the views session, and a tool warning
while the chip constraints are read.

``make views-sdc-self-test`` needs no build and is part of
``make checks-self-test``, so it runs in CI. It reads the shift constraints
on a small netlist (``tests/cases/views_sdc_netlist``) and compares chip
constraint files, with the cases in the following table.

=====================  =========================================================
Case                   Expected line
=====================  =========================================================
``clean``              must pass
``test_mode_case``     ``FAIL gate_clock u_root_cluster/g_gate[0]...``
``committed``          must pass
``stale_committed``    ``FAIL chip_sdc ... differs from ... make views-constraints``
``stale_manifest``     ``FAIL chip_sdc ... is not listed as it stands``
=====================  =========================================================

5.7 Limitations
---------------

* The cfg_clk arcs of the inputs are written and compared by the same slack
  method, so the comparison checks their transfer into the file but not the
  method itself. The path queries on ``axi_wdata[0]`` and ``scan_in[76]``
  check the method on two of them.
* The output tables are written by the project's own timing at each load,
  and the comparison checks them at 10 fF only, which lies between two
  points of the table.
* Both the model and the comparison leave out input slew, derates and the
  shortest clock-to-output path, as ``write_timing_model`` does.
* The bad inputs are made from the views by recipes in ``flow/views.mk`` and
  ``scripts/views/bad_view.tcl`` instead of being kept under ``tests/``.
* The chip constraints are read on the model but their port slacks are not
  compared with the block's own sign-off.

5.8 Results
-----------

``make views`` was run on copies of the databases of run ``top_route_1``
and of the lane of run ``lane_route_4``, with the sign-off run's
parasitics, and passed. Each OpenSTA session held about 2.1 GB. The
comparison gave the results in the following table.

========  ==========  ==============  ================================================
Corner    Arcs        Worst (ps)      Arc
========  ==========  ==============  ================================================
SS        2,394       +0.445          clock-to-output of ``scan_out[28]``, rise
FF        2,394       -0.231          clock-to-output of ``axi_rdata[23]``, rise
TT        2,394       +0.297          clock-to-output of ``axi_rdata[2]``, rise
========  ==========  ==============  ================================================

The same comparison of the file that ``write_timing_model`` wrote at SS,
before the project's own parts were added, failed with 542 failures. The
258 arcs of cfg_clk were missing, and 284 others lay outside their
tolerance, the worst a clock-to-output arc 98.2 ps short at
``scan_out[57]``.

``make views-self-test`` passed every case of section 5.6.

In run ``clean_11`` (fb1ca9b), on the threshold-swap stage's top, the
comparison passed at each corner with 2,394 arcs, the worst differences
+0.553 ps at SS (clock-to-output of ``axi_rdata[20]``), +0.221 ps at FF
(``axi_rvalid``) and +0.369 ps at TT (``axi_arready``), and the chip SDC
checks passed at SS and FF in both modes and on the netlists in shift. The
step then failed on the committed chip SDC alone, which fb1ca9b carried
from run ``clean_8``; the files committed after it from ``clean_10``'s
views are byte-identical to the run's (``runs/clean_11.rst``, section 8).

5.9 Tables of the integration notes
-----------------------------------

The run tables of the integration notes (*Niccolite-UCN integration notes*,
sections 5, 6 and 8.2 to 8.4) are generated by ``scripts/views/notes_tables.py``.
``make views-notes VIEWS_RUN_NAME=name`` reads them from the views folder
(``VIEWS``, by default ``build/views``) and writes them to
``doc/integration_views.rst``. The run name has no default, and the target
fails without it. The script reads the files in the following table.

==================================  ===================================================
File                                Table
==================================  ===================================================
``ucn_top_slow.lib`` and the rest   Clock tree paths of the four clock pins, rise
``arrivals_SS.txt`` and the rest    Mean arrivals of the five clocks
``sdc_check_func_SS.txt`` and FF    Worst port slacks of the eight port groups in func
``compare_SS.txt`` and the rest     Arcs and worst difference of each corner
``MANIFEST.txt``                    Checksums of the three Liberty models, the LEF and
                                    both databases
``clock/clock_SS_func.rpt`` and FF  Latest core_clk arrival at the top's registers and
                                    the lanes' clock pins
``inputs/ucn_lane_slow.lib``, fast  Clock tree paths of the lane's timing view
``ucn_top.lef``                     Outline and pin spans
``logs/check_lef.log``              Keep-out
``ucn_top/report.json``, lane       IR drop of each rail and level, from the sign-off
                                    output that ``VIEWS_SIGNOFF`` names (by default
                                    ``build/signoff``)
==================================  ===================================================

The IR drop is taken only if the database under each level's
``layout/final.odb`` in the sign-off output has the checksum that the
manifest gives for that level's database, so that the sign-off run read the
layouts of the views.

The first line of the written file names the run and quotes the manifest
lines of the three models, whose checksums must match the files read. The
script fails on a missing file, a line that does not parse, a report that
holds a ``FAIL`` line or does not end in its ``REPORT`` line with ``PASS``,
a clock, port group or ``FIGURE`` line that is missing or given twice, and
a clock pin or port group that has no row in its table. The file is written
under a temporary name and renamed, so a failed run leaves the earlier file
as it was.

``make views-notes-self-test`` runs the script on ``tests/cases/views_notes``
and then on bad copies of it, which take their files from
``tests/cases/views_notes_bad`` or are cut by the recipe. The good case holds
the report files of run ``clean_2t`` and its three models cut to the four
clock pins, with the abstract, clock reports, lane models and sign-off
reports of run ``clean_8`` cut down. The good case must pass and name its run and checksums. Each
bad case in the following table must fail with the line given and leave
the good case's tables unchanged. ``make checks-self-test`` runs the same
target, so it runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - Input
     - Expected failure line
   * - ``missing_figure``
     - ``compare_FF.txt`` without ``views_worst_difference_ff``
     - ``FAIL notes_tables compare_FF.txt: no FIGURE views_worst_difference_ff``
   * - ``missing_tree_path``
     - Fast model without the ``max_clock_tree_path`` of ``chain_tx_clk``, with
       a manifest of its own
     - ``FAIL notes_tables ucn_top_fast.lib: 0 max_clock_tree_path groups of chain_tx_clk``
   * - ``stale_manifest``
     - The same model with the good case's manifest
     - ``FAIL notes_tables ucn_top_fast.lib: checksum ... is not the one in MANIFEST.txt``
   * - ``missing_file``
     - No ``sdc_check_func_SS.txt``
     - ``FAIL notes_tables sdc_check_func_SS.txt: no file``
   * - ``short_report``
     - ``compare_TT.txt`` cut after 4 lines
     - ``FAIL notes_tables compare_TT.txt: does not end in REPORT views_compare PASS``
   * - ``no_run_name``
     - ``make views-notes`` with ``VIEWS_RUN_NAME`` empty
     - ``FAIL views_notes VIEWS_RUN_NAME must name ...``
   * - ``ir_unparsed``
     - Top's sign-off report whose VSS drop names no place
     - ``FAIL notes_tables ucn_top/report.json: drop/VSS does not parse``
   * - ``other_layout``
     - Lane's sign-off database changed after the views
     - ``FAIL notes_tables ucn_lane/layout/final.odb: checksum ... is not that of ucn_lane.odb``
   * - ``no_signoff``
     - ``VIEWS_SIGNOFF`` naming no folder
     - ``FAIL notes_tables ...: no sign-off folder``
   * - ``clock_short``
     - FF clock report cut after 30 lines
     - ``FAIL notes_tables clock/clock_FF_func.rpt: no REPORT line``

The last four cases are run by ``make views-notes-signoff-self-test``, which
``make checks-self-test`` also runs.

``make views-notes-self-test`` and ``make views-notes-signoff-self-test``
passed every case above. ``doc/integration_views.rst`` names the run whose
views it was written from.

6. Top floorplan and scan chains
================================

6.1 Floorplan check
-------------------

``scripts/check_top_floorplan.tcl`` reads one database of the top in
OpenROAD and holds it to the floorplan of the design specification,
section 10.2. The keep-out is the placement blockage in the die's
south-east corner. The rules and their failing conditions are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Failure when
   * - ``design``
     - The block is not ``ucn_top``
   * - ``keepout``
     - The south-east corner holds other than one placement blockage, or its
       area is less than 10% of the die, or a row's area (0.27 um times its
       width) or more above 10%
   * - ``obstruction_M1`` to ``obstruction_M7``
     - The layer has no obstruction over the keep-out's full width from its
       south edge, or that obstruction ends more than half a row (0.135 um)
       below the keep-out's north edge, or above it
   * - ``keepout_cells``
     - An instance of any kind, taps, fillers and macros included, overlaps
       the keep-out by a positive area
   * - ``keepout_routing``
     - A shape on M1 to M7 overlaps the routing-free area, or no shape was
       read. Signal wires, vias, supply wires and vias, pins and fill are
       read
   * - ``pin_edges``
     - A signal pin lies on another edge than its interface's, touches two
       edges, reaches outside the die or lies above M7, or has no shape
   * - ``pin_clearance``
     - An east pin starts less than four rows (1.08 um) above the keep-out,
       a south pin ends less than four rows west of it, or either edge has
       no pin
   * - ``macro NAME``
     - The macro's orientation differs from the plan, a lane stands in the
       other row, or the macro is not fixed (``FIRM``, ``FIXED`` or
       ``LOCKED``)
   * - ``macros MASTER``
     - The count of a macro differs from the plan, or a block is placed that
       the plan does not hold

The routing-free area is the keep-out up to its routing obstructions, as
they are built and measured. They end half a row (0.135 um) below the
keep-out's north edge, so that the rail of the first row above keeps its
vias to the grid. The lower half of that rail (0.009 um on M1 and M2) lies
in the band between, which is not judged. The check prints where each
layer's obstruction ends.

The planned edge of each interface is given in the following table.

=========  ==================================================================
Edge       Ports
=========  ==================================================================
West       ``sample_*``
East       ``link_*``, ``chain_rx_clk``, ``chain_tx_clk``
North      ``axi_*``, ``est_*``
South      ``core_clk``, ``adc_clk``, ``rst_*``, ``test_mode``, ``scan_*``,
           ``cfg_phase``
=========  ==================================================================

A kit memory has its signal pins on its west edge in R0 and on its east
edge in MY. The planned orientations are given in the following table.
Lanes are numbered from the end of their instance names.

=====================  ==============================================  ===========
Macro                  Instances                                       Orientation
=====================  ==============================================  ===========
``ucn_lane``           lanes 0 to 3, south row                         R0
``ucn_lane``           lanes 4 to 7, north row                         MX
``fakeram7_64x256``    west Gram memory                                MY
``fakeram7_64x256``    east Gram memory                                R0
``fakeram7_256x32``    tap store                                       R0
``fakeram_256x128``    alignment buffer                                MY
``fakeregfile_64x64``  receive and transmit buffers                    R0
=====================  ==============================================  ===========

On a placed database (``TOP_CHECK_STAGE=placed``) the cells in the keep-out
are printed but not judged, because global placement leaves cells that
legalization moves out. Such a database has no signal routing yet, so the
routing rule then reads the grid and the pins only.

6.2 Chain length check
----------------------

``scripts/check_scan_chains.tcl`` runs in ``tclsh`` on the chain listing
that the stitcher writes (section 2.1) and on the list of chain clocks that
the stitcher is given (``SCAN_CHAIN_CLOCKS`` of the top's flow settings,
read through the flow's ``print-`` target). The top's listing holds the
sixteen chains of its own logic on ports 64 to 79. It fails on any of the
following:

* A missing listing, a line that does not parse, a flop position out of
  order, or no chain at all.
* A flop listed twice.
* A chain of more than 500 flops, or one whose flop lines differ in number
  from its chain line.
* Chain clocks in port order that differ from the list given, including an
  empty list.

The listing is read as written. That it matches the stitched netlist is
checked by the scan shift simulation in ``make signoff`` (section 2.2).

6.3 Running
-----------

``make top-check`` copies the top database (``TOP_CHECK_ODB``, by default
``build/flow_top_swap/6_final.odb``, the threshold-swap stage's result) and the chain listing
(``TOP_CHECK_CHAINS``, by default the ``CHECK_TOP_CHAINS`` of section 2.2)
to ``build/top_check`` and runs both checks there. A check passes only when
the tool ends normally, its log holds no ``[ERROR`` line and its last line
is ``CHECK PASS``. The floorplan check has a limit of 1800 s
(``TOP_CHECK_TIMEOUT``). ``make signoff`` runs ``make top-check`` in its
last phase on the top that is handed off.

The rest of CI builds the top only to synthesis. ``make top-ci`` runs the
top's flow on from synthesis to pin placement (``3_2_place_iop``), which
includes the floorplan, the power grid and the chain stitching after global
placement without pins, and then runs ``make top-check`` on that database
and its listing with ``TOP_CHECK_STAGE=placed``. On one core the stages
after synthesis took 4.6 min (floorplan 2.7 min, global placement without
pins 1.5 min, pin placement 25 s) and the checks 5 s, so the step adds
about 5 min to CI.

6.4 Bad inputs
--------------

``make top-check-self-test``, part of ``make checks-self-test``, needs no
build. Its good floorplan is written by ``tests/cases/top_floorplan/make_good.tcl``
with the top's outline, lane array, keep-out and obstructions and the six
memories at their planned sites and orientations. A lane is an empty block
of the lane's outline, and a few pins, cells, a routed net, M7 straps and
the rail on the keep-out's edge stand for the rest. The good floorplan must
pass. Each bad database is made from it by the recipe of its case, and must
fail on its own rule alone, with the line given in the following table.
``TOP_SELF_TEST_ODB`` runs the same recipes on another top database.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Input
     - Expected failure line
   * - ``missing_database``
     - ``CHECK_ODB`` names no file
     - ``FAIL inputs``
   * - ``truncated_database``
     - The first 20,000 bytes of the good database
     - ``FAIL inputs ... cannot be read``
   * - ``top_keepout_cell``
     - A buffer in the middle of the keep-out
     - ``FAIL keepout_cells 1 instances ...``
   * - ``top_keepout_wire``
     - A signal wire on M3 across the keep-out
     - ``FAIL keepout_routing 1 shapes ... keepout_wire M3``
   * - ``top_keepout_grid``
     - A VDD strap on M5 from the die's south edge through the keep-out
     - ``FAIL keepout_routing 1 shapes ... VDD M5``
   * - ``top_obstruction_short``
     - The M5 obstruction ending 0.405 um below the keep-out's north edge
     - ``FAIL obstruction_M5``
   * - ``top_pin_edge``
     - ``axi_awvalid`` on the east edge
     - ``FAIL pin_edges ... axi_awvalid``
   * - ``top_pin_clearance``
     - ``chain_rx_clk`` one row above the keep-out
     - ``FAIL pin_clearance ... chain_rx_clk``
   * - ``top_macro_orientation``
     - The alignment buffer in R0
     - ``FAIL macro ... fakeram_256x128 R0``

The chain check is run with the clocks ``core_clk adc_clk chain_rx_clk``.
The listing in ``tests/cases/top_scan_chains`` must pass, and each case in
the following table must fail with the line given.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Input
     - Expected failure line
   * - ``top_scan_long``
     - The adc_clk chain with 501 flops, written by the case's recipe
     - ``FAIL chain 65 adc_clk, 501 flops listed``
   * - ``top_scan_count``
     - A chain line of 4 flops over 3 flop lines
     - ``FAIL chain 65 ... 4 on its chain line``
   * - ``top_scan_garbled``
     - A flop line with a word added
     - ``FAIL listing ... unparsed line 11``
   * - ``missing_listing``
     - No listing
     - ``FAIL inputs no chain listing``
   * - ``chain_clocks``
     - The good listing against two planned clocks
     - ``FAIL chain_clocks ... chain 3 is on chain_rx_clk, planned on none``

6.5 Limitations
---------------

* The keep-out is taken from the database's own blockage. Its corner and
  area are judged, but not its width, which the plan sets to the strip's.
* Pins are judged by edge and by their distance from the keep-out, not by
  their span along the edge (the samples at the spine, the estimate and
  AXI pins over the gap between the Gram memories, the south pins in the
  channels).
* Layers above M7 are not judged over the keep-out.
* In CI the floorplan check reads a placed top, so neither cells in the
  keep-out nor signal routing are judged there.

6.6 Results
-----------

``make top-check-self-test`` passed every case of section 6.4 on the
generated floorplan (5 s), and with ``TOP_SELF_TEST_ODB`` set to a top
placed to its pins (35 s) and to a routed top (2.2 min). Both checks
passed on the top of run ``clean_6`` (b89da82) placed to its pins,
legalized (``3_place``), with its clock tree (``4_cts``) and routed by the
flow (``build/flow_top/.../6_final.odb``), with the results in the
following table. Only the routing rule differs between the stages. The
routed top took 15 s and each earlier stage 4 s.

=====================  ======================================================
Rule                   Result
=====================  ======================================================
``keepout``            104.57 x 84.24 um at x 270.408 um, 10.02% of the die
Obstructions           M1 to M7 end at y 84.105 um, 0.135 um below the
                       keep-out's north edge
``keepout_cells``      0 (printed only at pin placement)
``keepout_routing``    0 shapes, of 1,034,274 read on 55,627 routed nets on
                       the routed top and 64,135 (grid and pins) before it
``pin_edges``          714 of 714 (west 200, east 140, north 205, south 169)
``pin_clearance``      lowest east pin 1.10 um above the keep-out, last south
                       pin 67.15 um west of it
Macros                 14 in their planned orientations, all fixed
Chains                 16 chains, 6,186 flops, longest 452 (chain 77,
                       adc_clk), core_clk chains 420 or 421
=====================  ======================================================

On the top that is handed off, the threshold-swap stage's database of run
``clean_11`` (fb1ca9b), ``make signoff`` ran both checks in 15 s, and both
passed: 0 cells and 0 of 1,069,764 shapes on 55,071 routed nets in the
keep-out, the obstructions as above, 714 of 714 pins, lowest east pin 1.10
um above the keep-out, 14 macros as planned, and 16 chains with 6,187
flops, the longest 452 (chain 77, adc_clk).

7. Lane floorplan check
=======================

7.1 Rules and running
---------------------

``scripts/check_floorplan.tcl`` reads the lane placed by the flow
(``3_3_place_gp``) in OpenROAD with the lane's flow settings and one
mode's constraints. It judges the routing layers, the utilization setting
and the utilization at the floorplan (58% +/- 0.5%), the signal pins on the
north edge at or below M6, the supply pins and grid layers, supply
terminals and grid connectivity, the absence of macros, the constraints'
names and unconstrained endpoints, and the scan rules: a chain plan with at
most 500 flops a chain, each traced chain within 500 flops in one domain
and ending at its own ``scan_out`` bit, the traced chain count against
``LANE_CHAINS`` of the package, every scan flop on exactly one chain with
its enable on ``scan_en``, and no chain ending on a synchronizer's first
stage. ``make lane-check`` runs it in func and in shift, and CI runs it
through ``make floorplan-check`` after the lane's global placement.

7.2 Bad inputs
--------------

``make lane-check-bad`` places the lane again from each configuration
under ``tests/cases`` in the following table, from synthesis, in a build
folder of its own (``build/flow_lane_CASE``), and runs the check on it
with the func constraints. Each case passes only when the check fails and
prints the lines given. The target is not part of CI or ``make signoff``,
since each case is a flow run of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - Input
     - Expected failure lines
   * - ``lane_pins_south``
     - Every signal pin on the south edge (a pin placement hook of the case)
     - ``FAIL north_pins``
   * - ``lane_scan_long``
     - ``SCAN_CHAIN_CLOCKS`` with five core_clk chains in place of seven
     - ``FAIL chain ... flops of 500`` and ``FAIL scan_chains``

7.3 Results
-----------

``make lane-check-bad FLOW_CPUS=13-14 FLOW_CORES=2`` passed on commit
0491d15's RTL and flow in 11.6 min for both cases. ``lane_pins_south``
failed on its pin rule alone (``0 of 212 on the north edge``, ``CHECK FAIL
(1 rules)``), with its eight chains of 199 to 385 flops passing.
``lane_scan_long`` failed on its five core_clk chains (537 or 538 flops of
500) and on the chain count (6 traced, 8 planned), ``CHECK FAIL (6
rules)``; its pins, grid, utilization and the adc_clk chain of 199 flops
passed. In that case the func constraints report -703.2 ps on adc_clk at
placement (printed as information, not judged), since ``scan_out[5]``,
timed against core_clk, then ends the adc_clk chain; ``lane_pins_south``
reads +4,428.2 ps there.
