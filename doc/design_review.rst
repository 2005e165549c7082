.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

==============================
Niccolite-UCN design review
==============================

1. Scope
========

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a failing case that
they worked through the plan, with the fix now in the design and the test or
run that covers it. A second review of the plan added the cases of section 3.
The protocol models added the cases of section 4. A review of the top's
second floorplan and clock trunk, before their first full run, added the
cases of section 5. Bench runs are named by
their ``+test`` value.

2. First review
===============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Enable registers on a short root branch see 380 ps of skew against the schedule flops and miss scan hold by 190 ps
     - serious
     - Enable registers sit beside their gates on the balanced tree and launch at full insertion delay
     - Enable-slack and skew reports at both corners and modes (clock tree run); scan shift simulation
   * - R2
     - A disabled lane fills its FIFO and later pops old samples, and its last output is added to every later sum
     - serious
     - Enables are synchronized with the window, a disabled lane writes nothing, enables change only when drained, disabled lanes add zero
     - Bench run ``lanes``
   * - R3
     - Window edges 1 ns apart in two chips start their slots one sample apart
     - serious
     - The slot starts at the first sample with ``sample_valid`` high on every enabled lane inside the window
     - Bench run ``window``
   * - R4
     - A next-epoch Gram frame is added into the current set, and sums survive a core reset
     - serious
     - Epoch bit on every Gram word, bins marked empty after reset, upstream words dropped until a start of frame, frame handling of section 4
     - Message model; bench run ``gram``
   * - R5
     - The transmit fill rule starves Gram words while partial sums flow (87 us a frame)
     - serious
     - Two 32-word rings in the transmit register file, partial sums first
     - Bench run ``workload`` (``gram_cycles``, ``passthrough_ns``)
   * - R6
     - Tap loads during downlink slots are lost in gated lanes
     - serious
     - All lane gates open for a load window, swap only after a complete load, tap-store accesses wait during a load
     - Bench run ``taps``
   * - R7
     - One read-modify-write per upstream word cannot keep one beat per 5 cycles
     - serious
     - 512-bit upstream operand per bin, overlapped pipeline with an interlock
     - Cycle model; bench run ``workload`` (``gram_cycles``)
   * - R8
     - A reset of one FIFO side leaves the gated other side with stale pointers
     - serious
     - Each reset reaches both sides, the far gate is forced open, valid and ready stay low until both release
     - Bench runs ``resets`` and ``reset_min``
   * - R9
     - Gram work waits for closed gates, and upstream Gram words overflow the receive buffer
     - serious
     - Chain gate open while a frame is pending, Gram gate open while the receive buffer is not empty
     - Bench run ``gram``
   * - R10
     - Saturation inside the lane-sum chain turns +20000, +20000, -20000, -20000 into -7233
     - minor
     - 19-bit fields along the spine, saturated once
     - Bench run ``chain``
   * - R11
     - A synchronously reset divider stops cfg_clk, so the register unit is never reset
     - minor
     - Divider flop reset asynchronously, AXI handshakes qualified by a core_clk register
     - Bench run ``resets``; four-state reset simulation
   * - R12
     - OCV takes about 20 ps of the 30 ps trunk arrival spread
     - minor
     - Spread measured as latest late less earliest early, branches matched
     - Trunk-arrival report at both corners and modes (clock tree run)
   * - R13
     - 10 um halos leave 9.5 um between the Gram memories, and every macro input has 50 ps of hold
     - minor
     - Halos of at most 5 um in the east strip, planned hold buffers at macro inputs
     - Top placement run; floorplan check
   * - R14
     - The top's units add up to about 22,000 cells against 16,000
     - minor
     - None before the first synthesis, which sets the figure
     - First synthesis of the top (runs record)

3. Second review
================

The cases of the second review are listed in the following table. Each held
for the plan and is fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Chips close their windows on different samples, so one chip sends an extra record that blocks its neighbour's receive buffer
     - Every chip writes exactly ``SLOT_SAMPLES`` samples from the common marker
     - Bench run ``window``
   * - S2
     - A lane is disabled while the adc_clk side still writes two samples into its FIFO
     - The writer's idle state returns to core_clk, and enables change only after it reads idle and the FIFOs drain
     - Bench run ``lanes``
   * - S3
     - A lost part of an upstream Gram frame makes several estimate sets merge and go out as one
     - Frames and sets are matched by arrival, a new set while one is unsent discards it, and a cut frame discards the set
     - Message model; bench run ``gram``
   * - S4
     - The slot timer drifts against the radio, so chips mark different first samples
     - The timer is realigned at each marker, and a marker needs ``sample_valid`` seen low inside the window
     - Bench run ``window``
   * - S5
     - A link or sample reset inside a slot mispairs every later record without an error
     - After either reset, records are discarded until the next slot's first record
     - Message model; bench runs ``chain`` and ``resets``
   * - S6
     - A lane disabled during a tap load keeps old taps
     - Tap loads and swaps open all eight lane gates
     - Bench run ``taps``

4. Protocol models
==================

The message model and the cycle model found the cases below in the rules as
first written. Each rule now stands in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Case
     - Failing case
     - Rule
   * - P1
     - A core reset between the two words of a record leaves a lone second word
     - The chain path leaves core reset discarding until a slot's first record
   * - P2
     - A record cut by an upstream reset leaves a first word where a second is due
     - A misplaced record word is dropped and forces a resync
   * - P3
     - After a sample reset, the next slot's first record pairs with the last slot's
     - An upstream record with no local record waiting is dropped, and a local first record flushes older local records
   * - P4
     - An upstream frame arriving after its own set was discarded is combined with the next set
     - A frame that arrives before the own set has started is dropped
   * - P5
     - Discarding on an epoch mismatch loses beats and mixes the rest of the set with the next frame
     - A frame is taken and its epoch adopted while the own set is in progress or complete
   * - P6
     - A set cut in the middle continues at the wrong bins
     - After a discard that cuts a set, own beats are dropped up to the next ``est_last``
   * - P7
     - A link reset with no frame in progress throws away complete sums
     - A link reset discards the set only when an upstream frame is partly taken
   * - C1
     - An upstream read on a bin covers the read of an accepted beat on that bin, which then slips a slot
     - Upstream and forward reads use fixed phases that never meet a beat's read or write

5. Floorplan and trunk review
=============================

The top's second floorplan and its trunk plan were reviewed before their
first full run, on the floorplan as built and a trial tree grown in memory on
its first placement (SS, clock wires as M5, no repair). The findings are
listed in the following table, with the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The chain gate clocks 976 lane-sum flops in the spine and 930 chain path flops in the strip, and one tree from their common centroid reaches them at 583 to 931 ps
     - serious
     - Every regional group is split into taps by the positions of its clock pins, each with its own trunk and tree
     - Run ``top_route_3``, clock report
   * - T2
     - The Gram trunk (247 um, six stages) ends at 340 to 364 ps and a tree over 82 x 86 um adds 270 to 330 ps, so Gram flops arrive at 612 to 786 ps
     - serious
     - Taps of at most 400 pins within 20 um, low-Vt trunk stages every 130 um instead of 60 um, memories on trunks of their own, and an ICGx5 for the Gram and chain gates
     - Run ``top_route_3``, clock report
   * - T3
     - Every top group arrives after the lanes' 460 ps, so balancing to the lanes inserts nothing and the top's skew stays at 320 to 380 ps
     - serious
     - The taps of T1 and T2 shorten the late groups. The lanes are not padded, as the specification asks. What remains is reported as a miss
     - Run ``top_route_3``, clock report and flat timing
   * - T4
     - The planned arrivals of section 7.4 are low: root output 119 to 138 ps, gate output 161 to 210 ps, top registers 612 to 931 ps
     - moderate
     - The table is replaced by the arrivals measured on the routed top
     - Run ``top_route_3``
   * - T5
     - The bare feed presents 22 fF to the chip's driver and reaches the root buffer with a 154 ps slew, which costs 25 to 40 ps
     - moderate
     - Kept, because a buffer at the channel's foot would be a cell in a channel. The cost is in the insertion figures
     - Run ``top_route_3``, clock report
   * - T6
     - Clock pin slew at TT is over 60 ps on 3,435 of 6,273 register clock pins, and the tree builder clusters up to four lane adc_clk pins within 188 um
     - serious
     - Each lane's adc_clk pin gets a buffer of its own. Leaf clusters stay at 16 sinks within 20 um
     - Run ``top_route_3``, sign-off clocks check
   * - T7
     - Legalization fails on a wire buffer over lane 3 (``scan_out[74]``) and an inverter over a Gram memory, and global routing overflows over the lanes on the south output nets
     - serious
     - South port nets are left untouched with their buffers fixed at the spine end of the channels, and the legalizer's reach is raised at the placement stage
     - Run ``top_route_3``, placement and global route logs
   * - T8
     - Only 2,963 um2 of rows lie within 25 um of the Gram memories' pins against 4,946 um2 needed at 58%, so the Gram engine spreads over 82 x 86 um
     - moderate
     - No region was added. The taps of T2 follow the spread instead
     - Run ``top_route_3``, design report
   * - T9
     - The strip sizing counts the register unit, schedule and tap loader, which are placed in the spine, and leaves out hold cells, tree and repair growth
     - moderate
     - The strip is sized from the Gram engine and the chain path with 15% growth, and the sizing loop fails when no die fits
     - Floorplan log of ``top_route_3``
   * - T10
     - The cfg_phase flop and the ``est_valid`` monitor arrive 83 to 85 ps from the mean core_clk arrival, against 50 ps
     - moderate
     - The ungated group is split into taps as in T1
     - Run ``top_route_3``, sign-off clocks check
   * - T11
     - The enable registers hang on a tree centred 90 um east of the root and keep only 78 to 89 ps of enable slack at two lane gates
     - moderate
     - The ungated taps put the root cluster's enable registers on a tap of their own at the root
     - Run ``top_route_3``, clock report
   * - T12
     - The divider's delay line can keep adding buffers when a round gains nothing
     - minor
     - The balance step stops with an error when a round gains less than 1 ps
     - Balance log of ``top_route_3``
   * - T13
     - A trunk stage can land on the tap store or the alignment buffer
     - minor
     - Stage points on a memory or its halo move back along the route
     - Tree log of ``top_route_3``
   * - T14
     - The lane spread with the shared path removed is about 22 ps against 30 ps, and branches on M4 or M6 could add 5 to 10 ps
     - minor
     - Measured on extracted parasitics after routing
     - Run ``top_route_3``, clock report
   * - T15
     - The rail on the keep-out's edge is VDD, not the ground rail that the earlier text named
     - minor
     - Section 10.2 and the floorplan script name the rail on the edge
     - Specification, section 10.2
   * - T16
     - 110 PDN-0110 warnings stand at the alignment buffer's VSS bars, where the M5 strap overlaps their ends by 0.04 um
     - minor
     - None. Every bar keeps three vias elsewhere, so no supply is cut
     - Grid and LVS checks of the sign-off run
   * - T17
     - No check holds the top's floorplan rules (obstruction end, pin clearance, channel blockages, strip fill, macro orientation)
     - moderate
     - A floorplan check of the top judges the keep-out (corner, 10% of the die, M1 to M7 obstructions ending half a row below its north edge, no cell and no M1 to M7 shape below that edge), the pin edges with four rows of clearance from the keep-out, and the macro orientations. The design report judges the channel widths and cells. Channel blockages and the strip fill are not judged
     - ``make top-check`` in ``make signoff``, ``make top-ci`` in CI, ``make top-check-self-test``; runs ``clean_6`` before its ECO and ``clean_11`` on the top handed off

6. Faults found at the ports
============================

Driving the ports of the first released design, and reading its constraints
against the RTL, gave the cases below. Each has a bench case or a check that
fails on the design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A chip loses slot B by ``rst_adc_n`` or the marker rule while the upstream chip lost slot A. Slot A's first record, stored before the resync, survives it, and every record of slot B leaves as local A[i] + upstream B[i]
     - serious
     - A sample or receive reset empties the alignment buffer in the next cycle. For the marker rule, see F10
     - Bench ``resync``
   * - F2
     - A 300-record slot with upstream records 2.2 us late fills the alignment buffer. Record 257 is refused, and later records leave as local 296 + upstream 257 and so on
     - serious
     - A refused local record empties the alignment buffer, so both sides discard to the next slot
     - Bench ``resync``
   * - F3
     - ``SLOT_SAMPLES`` written inside a window moves the start-of-frame flag of every later slot, because the schedule counts rounds modulo the live register. The writer takes the register straight from cfg_clk flops, so a write at its capture edge can give a mix of old and new bits
     - serious
     - One slot length register in the schedule, taken when the window opens with the writer idle, for the writer and the rounds
     - Bench ``slot_length``, crossing check of the sign-off run
   * - F4
     - A resync between the two words of a record counts the local record but not the upstream one
     - moderate
     - The upstream half of a cut record is counted at the cut on a non-head chip
     - Bench ``resync``
   * - F5
     - The shift mode held ``test_mode`` at 1, which stops the clock of every regional ICG in OpenSTA, so sign-off timed no gated register in shift
     - serious
     - The case is set on the cfg_clk mux pins, in the block's constraints and in the chip SDC
     - Shift mode of the sign-off run
   * - F6
     - Nothing bounded how much later than the core_clk synchronizer the divider may see the release of ``rst_core_n``. A period late, the core_clk side reads stale cfg_clk registers
     - moderate
     - The divider's release path is bounded to 500 ps, and flat timing holds the difference to 900 ps
     - Flat timing in func at SS and FF
   * - F7
     - The AXI qualifier's multicycle path claimed a bench check that ran only from 40 core cycles after each core reset
     - minor
     - The check runs from the first edge after each release, with cfg_phase checked against the cfg_clk edges
     - Every bench run
   * - F8
     - The committed chip SDC held the clock arrivals of an older run than the one handed off
     - moderate
     - The views step writes the chip SDC and fails when the committed files differ
     - ``make views``
   * - F9
     - The receive buffer marks a word after words lost at a full buffer, but the Gram engine does not take the mark, so a lost Gram word is found only at the next word out of place
     - moderate
     - Open (signoff/pending, gram_gap_late). The interface specification states the outcome
     - Not covered
   * - F10
     - As F1, with the skipped burst starting 150 to 330 ns before this chip's window and upstream records 120 to 200 ns behind their samples. The skip is seen only at the window, after the first upstream records of slot B arrive, and the first 3 to 26 records of slot B leave as local A[i] + upstream B[i]
     - serious
     - Upstream records must arrive within 1 us of their samples, and the alignment buffer is flushed 1,023 core_clk cycles after the last round, whether or not a skip is seen. The gap between slots is at least 1.2 us
     - Bench ``resync``
