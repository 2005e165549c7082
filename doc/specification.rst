.. ============================================================================
.. specification.rst  Design specification of Niccolite-UCN
.. ============================================================================

====================================
Niccolite-UCN design specification
====================================

1. Design
=========

Niccolite-UCN is the uplink combiner node of one chip in a daisy chain of up
to eight radio chips. Each chip serves eight antennas. The block filters each
antenna's samples with four layers of complex taps, sums the eight antennas,
adds the partial sums of the chips upstream and forwards the result on a
25 Gb/s chain link. Beside this datapath it accumulates the per-bin 4x4 Gram
matrices of the channel estimates, adds the upstream Gram and forwards it on
the same link. The block-Toeplitz solve that uses the Gram runs in the
baseband unit at the head of the chain.

The block is built in ASAP7 at 1.0 GHz. It has two levels. The lane partition
``ucn_lane`` is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). The top ``ucn_top`` holds the lanes, six SRAM macros and the
shared logic. What is seen at the ports and registers is given in the
interface specification. This document gives the structure behind it.

2. Units
========

The units are listed in the following table in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Unit
     - Level
     - Clock
     - Function
   * - sample FIFO
     - lane
     - adc_clk to lane clock
     - Asynchronous FIFO, 8 x 24 bits, Gray pointers
   * - filter
     - lane
     - lane clock
     - 4 layers x 6 complex taps on 3 complex multipliers, one accumulator per layer
   * - tap bank
     - lane
     - lane clock
     - Active and shadow taps, swapped in one cycle at a slot boundary
   * - slot writer
     - top
     - adc_clk
     - Sample input registers, window synchronizer, marker, sample count
   * - schedule
     - top
     - core_clk
     - Slot timer, lane enables, round starts, tap-load window, gate enables
   * - tap loader
     - top
     - core_clk
     - Copies the tap store into the lanes' shadow taps
   * - lane-sum chain
     - top
     - chain clock
     - Adds the eight lane outputs in four registered stages along the spine
   * - chain path
     - top
     - chain clock
     - Alignment buffer, partial-sum add, frame check, dispatch by kind
   * - link buffers
     - top
     - link clocks and chain clock
     - Receive buffer and transmit buffer with two rings, on 64x64 register files
   * - Gram engine
     - top
     - Gram clock
     - Estimate intake, 32 real products per beat, read-modify-write of the Gram memories
   * - registers
     - top
     - cfg_clk
     - AXI4-Lite slave, configuration, status, counters, tap-store window
   * - root cluster
     - top
     - core_clk
     - cfg_clk divider, ten regional clock gates and their enable registers

The sizing parameter is ``TAPS`` (package ``ucn_pkg``), the taps per filter.
It is 6, the even value in the accepted range whose lane comes nearest the
24,000-cell estimate at the first synthesis (27,475 cells at 8 taps, 21,579
at 6). The accepted range is 6 to 8 (even), with ``TAPS/2`` complex
multipliers, and a lane keeps one output per 8 core cycles at every setting.

3. Lane filter
==============

3.1 Round
---------

A round is 8 core cycles and produces one output of each of the four layers.
In cycle c of a round the filter serves layer c/2 and tap half c mod 2.
Multiplier m multiplies tap m + (c mod 2)·TAPS/2 of that layer by the matching
delayed sample. An adder tree sums the TAPS/2 products, and the layer
accumulator adds the two halves. The accumulator feedback is one cycle and
holds one carry-propagate adder. The arithmetic, rounding and saturation are
given in the interface specification, section 3.3.

Every enabled lane starts its rounds together. The schedule starts a round in
every enabled lane when each of them holds a sample and at least 8 cycles have
passed since the previous start. The bench measures ``round_cycles`` at
``link_tx`` of a head chip whose chain_tx_clk is locked to core_clk, so that
each record leaves a fixed time after its round start, as the longest record
spacing over the rounds whose sample had crossed the FIFO by the time the
previous round was 8 cycles old. The first round of a slot clears the delay
line before its sample is shifted in, so that samples of an earlier slot never
reach an output.

3.2 Taps
--------

A lane keeps an active and a shadow bank of 4 x TAPS complex taps. The tap
loader writes the shadow bank. The swap copies the whole shadow bank into the
active bank in one cycle, at a slot boundary with no round in flight. The
lane's resets, the tap bus and the round starts are registered at the lane's
edge, because they reach every tap flop, the FIFO's read side or the delay
line. A reset, a tap write or a round start therefore takes effect one cycle
after it reaches the lane, and the top's paths into the lane end on a single
flop.

3.3 Lane ports
--------------

The lane's functional ports are given in the following table. Scan ports
are added after synthesis (section 8).

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Width
     - Clock
     - Use
   * - ``core_rst``
     - 1
     - core_clk
     - Clears the FIFO's read side and the filter
   * - ``tap_rst``
     - 1
     - core_clk
     - Clears both tap banks. The top ties it to ``core_rst``
   * - ``adc_rst``
     - 1
     - adc_clk
     - Clears the FIFO's write side
   * - ``sample_write``, ``sample_data``
     - 1, 24
     - adc_clk
     - One sample a cycle, I in bits 23 to 12 and Q in bits 11 to 0
   * - ``sample_ready``
     - 1
     - core_clk
     - The FIFO holds a sample
   * - ``round_start``, ``round_first``
     - 1, 1
     - core_clk
     - Starts a round on the oldest sample; first marks a slot's first sample
   * - ``tap_write``, ``tap_addr``, ``tap_data``
     - 1, 5, 24
     - core_clk
     - Writes one shadow tap, address 8·layer + tap
   * - ``tap_swap``
     - 1
     - core_clk
     - Copies the shadow bank into the active bank
   * - ``lane_sum``, ``lane_valid``, ``lane_first``
     - 128, 1, 1
     - core_clk
     - One record of four layers in the layout of the interface specification, section 3.4

A round may start only while ``sample_ready`` is high and at least 8 cycles
after the previous start. Its record is valid 14 cycles after the edge that
takes ``round_start``. Tap writes reach the shadow bank alone and can come at
any time. A swap must come with no round in flight, which the schedule keeps
by waiting 40 cycles after the last round start. The lane's own testbench
(``tests/lane``) drives these ports directly, with tap writes in any order
and swaps next to a core reset.

4. Lane sum and chain path
==========================

4.1 Lane-sum chain
------------------

The lanes stand in two rows of four on either side of the spine. Stage k of
the chain (k = 0 to 3, west to east) adds lane k of the south row and lane
k+4 of the north row to the sum arriving from the west. The fields are 19 bits
wide, so eight 16-bit values cannot overflow, and the last stage saturates
each field to 16 bits once. A disabled lane is forced to zero at the input of
its stage. Saturating once avoids the error of design review case R10, where
partial saturation turns a zero sum into -7233.

4.2 Alignment buffer and pairing
--------------------------------

The alignment buffer (``u_align_ram``, 256 x 128) is a FIFO of local records
in sample order. Its head entry is prefetched into a register, so an upstream
record is added without an SRAM read on its path. Records pair by order. The
pairing, frame check and discard rules are given in the interface
specification, section 4.

The buffer holds the local records until the upstream records arrive. With
the chain's upstream latency well under a microsecond, it holds about a
hundred records at most, and 256 entries leave room for the chip-to-chip skew
of the markers.

4.3 Link buffers
----------------

The receive buffer (``u_rx_buf``) is one ring of 64 words, written in
chain_rx_clk and read in the chain clock. Its control bits sit in a flop array
beside the register file. The transmit buffer (``u_tx_buf``) is split into two
rings of 32 words, one for partial-sum words and one for Gram words, each
with its own Gray-coded pointers. The transmit side chooses in chain_tx_clk
and takes a partial-sum word whenever one is visible.

5. Gram engine
==============

The engine accepts one 96-bit beat every 5 cycles, also while an upstream
Gram frame arrives. It forms the 32 real products of a beat with eight real
12x12 multipliers over four cycles and adds the 16 entries of the bin into
32-bit accumulators. ``u_gram_ram0`` holds entries 0 to 7 of each bin and
``u_gram_ram1`` entries 8 to 15. The 8 upstream words of a bin are collected
into one 512-bit operand and added by the same read-modify-write pipeline. A
local beat uses the memory ports in two of its five cycles and an upstream
bin in two of its twenty, so both fit. An operation on a bin still in flight
waits for it. A flag for each bin marks it empty, so that a cleared bin reads
as zero without a write to the memory. The epoch rules are given in the
interface specification, section 6.3.

6. Slot timing and sample writing
=================================

The slot timer, window, marker and sample count are given in the interface
specification, section 3.1. The window is synchronized into adc_clk once, in
the top, together with the applied lane enables and the slot length, which
are captured on the window's rising edge in adc_clk. All eight FIFO write
sides therefore see them on the same edge.

The slot length is one core_clk register in the schedule, loaded from
``SLOT_SAMPLES`` in the cycle after the window opens, while the writer reads
idle and the round count stands at zero. The writer captures that register and the
schedule counts rounds modulo it, so the start-of-frame flag always marks
the first round of the writer's slot. The register changes only in
that cycle, more than 15 ns before the writer captures it through the window
synchronizer. Its load enable comes from registers, because the slot timer's
compare chain that makes the window leaves no time for more logic.

The writer's state is reported back to core_clk through a synchronizer. The
schedule changes the applied lane enables only after that state has read idle
for 48 cycles and the FIFOs have drained, so no sample can enter the FIFO of
a lane after its enable changed (design review case S2).

Every chip writes exactly ``SLOT_SAMPLES`` samples from the marker, which the
radio raises on the same sample in every chip. Every chip of the chain
therefore produces the same number of records in each slot (design review
case S1).

7. Clocks, gates and resets
===========================

7.1 Clocks
----------

The clocks are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source in the block
     - Period
     - Regions
   * - core_clk
     - port on the south edge
     - 1.000 ns
     - lanes, top
   * - cfg_clk
     - divide-by-2 at the trunk root
     - 2.000 ns
     - registers
   * - adc_clk
     - port on the south edge, west of the keep-out
     - 8.138 ns
     - lane FIFO write sides, slot writer
   * - chain_rx_clk
     - port on the east edge
     - 2.560 ns
     - receive buffer write side
   * - chain_tx_clk
     - port on the east edge
     - 2.560 ns
     - transmit buffer read side

7.2 Regional gates
------------------

core_clk runs on a planned trunk. Its root lies at the centre of the spine.
The divider, ten regional gates (one for each lane, the Gram engine and the
chain path) and their enable registers form one cluster at the root. Each
enable register sits beside its gate on the balanced tree and drives the gate
with no logic between, so the enable launches at full insertion delay and
keeps about 380 ps against the gate's own clock at the slow corner. The
schedule computes each enable one cycle ahead. The test enable of every gate
is ``test_mode``.

The schedule keeps a lane gate open while the lane is enabled and the window
is open, the writer is busy, a FIFO holds samples or a round is in flight. It
opens all eight lane gates, whatever their enables, for a tap load and for
the swap (design review case S6). The chain gate is open for the uplink slot,
while records are in flight, while the receive buffer is not empty and while
a Gram frame is pending or forwarded. The Gram gate is open while
``est_valid`` is high, the receive buffer is not empty, or the engine is busy
or holds a pending frame. Every gate is open while a reset that reaches its
region is asserted. The ungated core_clk domain holds only the schedule, the
tap loader, the reset synchronizers and the two wake monitors (receive buffer
not empty, ``est_valid``).

A gated region's registered outputs hold while its clock is stopped. The Gram
engine lowers ``est_ready`` before the schedule lets its gate close.

7.3 Resets
----------

There are four resets, each asserted asynchronously and released through a
two-stage synchronizer in every domain it reaches. Registers use synchronous
reset, because the kit's scan flops have no asynchronous reset. Only the
divider flop and the reset synchronizers are reset asynchronously.

A reset of either side of an asynchronous FIFO clears both sides. Each reset
is also synchronized into the other side's clock, the other side's gate is
forced open while it is asserted, and valid and ready stay low on both sides
until both synchronizers release.

The core_clk logic that reads the adc and receive domains (the lanes' core
side, the schedule's use of the writer's reports, the receive buffer's read
side and wake monitor, the chain path's discard inputs and the Gram
engine's upstream reset) also stays in reset until the write side of that
domain has been seen in reset once since the last core reset. The two reset
synchronizer outputs of each write side (its own reset and its copy of the
core reset) are synchronized into core_clk, one first stage each, and held
for four more core_clk cycles. A core_clk flag is set while the held level
is high and cleared by the core reset otherwise. The core reset reaches
both write sides, so with every clock running the flags are set within
three core_clk cycles of the core reset and the release of the readers is
unchanged. Where a write side keeps a state from before any reset it has
seen, as in the four-state simulation of each reset alone from an unknown
state, the flag keeps its unknown pointers and status from the core_clk
logic until that side's own reset. A write side whose clock is stopped
through the core reset is not covered: its copy of the core reset stays
asserted, so the flag is set, and the readers run against its unknown
state until its clock starts and clears it.

The flag must not be cleared again after the write side's reset has
fallen in core_clk while the core reset is still asserted. The write side's
copy of the core reset releases at least one chain_rx_clk period (2.56 ns)
after ``rst_core_n`` reaches it, and then takes two core_clk cycles to
cross and four to pass the hold, while the core reset releases two or three
core_clk edges after ``rst_core_n`` reaches its synchronizer. The flag is
therefore safe while the release of ``rst_core_n`` reaches the two
synchronizers within about 4.5 ns of each other, against the 2 ns to which
the constraints bound it. The schedule does not take the writer's busy
level while the writer's reset is asserted in core_clk.

The divider flop is reset low, so a reset never makes a short cfg_clk pulse,
and its first rising edge comes on the first core_clk edge after
``rst_core_n`` releases. The cfg_clk reset synchronizer then holds the
register unit for two more cfg_clk cycles. The core_clk side reads cfg_clk
registers from the third core_clk edge after the release reaches its own
synchronizer, so the first cfg_clk edge, which resets them, must come no
later than the second. The divider must therefore see the release less than
one core period after that synchronizer, each counted from its own clock.
The constraints bound the divider's release path to 500 ps, and flat timing
holds the difference to 900 ps at each corner, which leaves 100 ps for the
flop's recovery time. The AXI ready and valid outputs
are qualified by a core_clk register that is low during core reset, so no
transfer is accepted while cfg_clk is stopped.

The minimum reset lengths are derived from the slowest path that each reset
must clear, which is the synchronizer into the slower clock, the gate
wake-up, and three cycles of the slower clock. For ``rst_adc_n`` that is
about 3 x 8.1 ns for its own synchronizer, 3 ns for the core_clk side and its
gates, and 3 x 8.1 ns to clear the write side, 52 ns in all, which the
100 ns minimum covers with margin. For the link resets it is about 3 x 2.6 ns
twice plus 3 ns, 19 ns against the 50 ns minimum. The core reset must also
restart cfg_clk and clear the register unit, about 10 ns, against 64 ns.
In the four-state reset simulation of the RTL, each reset alone clears its
domain from an unknown state at every length down to 4 ns for ``rst_core_n``
and down to 0.39 ns, the shortest tried, for the other three, so the
minimum lengths keep at least 60 ns over the shortest passing pulse of
``rst_core_n`` and at least 49.6 ns over those of the others.

7.4 Clock trunk
---------------

core_clk enters at the foot of the centre channel and runs up the channel as
bare wire to one BUFx16f at the root in the middle of the spine. The root net
drives the divider, the cfg_clk mux, the Gram and chain gates, the ungated
trunk and one shared lane root buffer, which drives the eight lane gates.
Each lane gate drives its own branch of two BUFx16f stages, one beside the
gate and one at the node of its half of the H, midway between the two columns
of that half, which drives the lane's clock pin. The eight branches have the
same length, cells and layers, and carry no delay padding.

The Gram, chain, register and ungated groups are each split into taps by
the positions of their clock pins, as few taps as keep 90% of a tap's pins
within 25 um of its centre and at most 600 pins a tap. The chain gate's
lane-sum flops in the spine and its chain path flops in the strip so get
taps of their own. Each tap has its own trunk from the root, east along the
spine and then north or south to the tap's centre, with a BUFx16f at least
every 100 um, moved back along the route where it would fall on a memory.
The tree builder grows each tap's leaf tree from the trunk's last buffer,
with clusters of at most 16 sinks within 20 um, and gives each lane's
adc_clk pin a buffer of its own. Every tree buffer that drives register
clock pins is then moved to the centre of its registers, since the tree
builder leaves the last buffers of its H-trees where the branch ends, up to
76 um from their registers. Clock nets are routed on M4 to M7. The balance
step and the clock reports estimate clock wires from placement as M5, and
sign-off reads extracted parasitics.

The lane registers arrive about 170 ps after their lane's clock pin (the
clock tree path of the lane's timing view). The top's taps are balanced to
that arrival, not to each other: a tap whose mean arrival is earlier than
the lanes' mean register arrival is delayed by BUFx4 stages at the head of
its trunk, and a tap that is later is reported and left as it is. The taps
are measured again at the start of global routing, in a session of its
own, and a tap still short of the lanes by more than half a BUFx4 stage
gets the rest, because the tree step's own estimates read the taps that it
left unpadded up to 44 ps late. Routing still moves single taps by 20 to
60 ps against the estimates, so the ECO stage reads each tap on the routed
database with extracted parasitics at SS and at FF, each read in its own scene, and
brings it toward the lanes' register arrival at both corners: its cost is
the larger of its two distances. A tap's wire delay keeps its size from SS
to FF while its cell delay falls to about 0.57 of it, so a tap matched at
SS alone spreads at FF (run ``clean_2t``: ``trunk_chain_6``, with 89 ps of
wire to its registers, 20 ps late at SS and 50 ps late at FF; top skew
45.9 ps at SS and 87.4 ps at FF). A tap that is late at its worst corner
loses padding buffers, largest first, and then has buffers swapped from
regular to low Vt; one that is early has buffers swapped from low to
regular Vt, root side first. Each move is kept only if the cost falls, and
the trim stops within 8 ps. It matches the lane branches at the lane pins
the same way. A swap keeps the cell's footprint and pins, so no wire
changes; a removed buffer's two nets become one, which the ECO round
routes again. The lane
branches use regular-Vt buffers and the regional trunks low-Vt ones, so
that the long trunks to the strip arrive about as early as the lanes. The
arrivals at the slow corner, measured on the routed top of run
``top_route_3`` with its extracted parasitics, are given in the following
table.

================================  ================
Point                             Late arrival
================================  ================
Lane root buffer output           106 ps
Lane gate output                  140 ps
Gram and chain gate outputs       121 to 123 ps
Lane clock pins                   230 to 239 ps
Lane registers                    about 405 ps
Top registers                     360 to 462 ps
================================  ================

The clock targets are defined as follows, and the clock report and the flat
timing script measure them in the same way at SS and FF in both modes.

* Insertion is the late arrival of the rising core_clk edge at a register's
  clock pin, counted from the core_clk port. It is at most 595 ps at SS at
  every core_clk register.
* The trunk spread is the latest late arrival less the earliest early
  arrival over the eight lane clock pins, with the derate of the path that
  all eight share (the feed, the root buffer and the lane root buffer)
  removed at its last common pin, as clock reconvergence pessimism removal
  does in every check between two lanes. It is at most 30 ps. The spread with
  the shared path counted is reported beside it.
* Skew is the latest less the earliest late arrival of the rising core_clk
  edge over the flops of a partition (one lane, or the top's own flops), or
  of the whole block. Memories and cfg_clk registers are left out, and so is
  the divider flop, which is clocked at the root by design and is the source
  of cfg_clk. Skew is at most 80 ps in a partition and 100 ps across the
  block.

8. Modes and test
=================

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns,
``test_mode`` and ``scan_en`` are 1, the divider is bypassed so cfg_clk
equals core_clk, and every gate is open through its test enable. The bypass
leg carries a delay line as long as the divider's clock-to-output (four
buffers), so the cfg_clk registers are clocked at the same time in both
modes and no path between cfg_clk and core_clk misses hold in ``shift``
alone. Each chain
holds at most 500 flops of one clock domain, all on the balanced tree, so no
lockup latches are needed. The divider flop and the reset synchronizers'
first stages stay out of the chains. A lane has eight chains, one of them in
adc_clk, and the top has sixteen. The scan ports are declared in the RTL of
both levels, with outputs tied low until the chains are stitched.

9. Memories
===========

The six macros are the kit's fake SRAMs. Each has one Liberty view, which is
typical only, so timing derates it by 10% and figures that rest on them are
estimates. Every macro stands behind a wrapper with a hand-written model,
because the kit's models of these macros are empty or have other ports. The
macros are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clocks
     - Unit
   * - ``u_align_ram``
     - fakeram_256x128
     - chain clock
     - chain path
   * - ``u_gram_ram0``, ``u_gram_ram1``
     - fakeram7_64x256
     - Gram clock
     - Gram engine
   * - ``u_tap_ram``
     - fakeram7_256x32
     - core_clk, ungated
     - tap loader
   * - ``u_rx_buf``
     - fakeregfile_64x64
     - write chain_rx_clk, read chain clock
     - link buffers
   * - ``u_tx_buf``
     - fakeregfile_64x64
     - write chain clock, read chain_tx_clk
     - link buffers

10. Floorplan
=============

10.1 Lane
---------

The lane's core is sized from its synthesized cell area without the
synthesis buffers, which the floorplan stage removes, with each flop grown to
the scan flop that replaces it, at a starting utilization of 58% and the
plan's height-to-width ratio of 100:58. The derivation for the lane of run
``lane_route_4`` is given in the following table.

=============================  ==================
Item                           Value
=============================  ==================
Synthesized area, no buffers   2,686.3 um2
Scan flops (growth each)       2,904 (0.0729 um2)
Logic area with scan           2,898.0 um2
Core at 58%                    54.00 x 92.88 um
Die                            55.08 x 93.96 um
=============================  ==================

Every signal pin stands on the lane's north edge, which faces the spine. The
lanes of the north row are mirrored about the x axis, so their pin edge faces
the spine from above. The supply pins are on M6, and the lane routes on M2 to
M6.

10.2 Top
--------

The die is a 1.6:1 rectangle. The lanes stand in two rows of four about a
horizontal spine, with lanes 0 to 3 in the south row and lanes 4 to 7 in the
north row, west to east, so that column k holds lanes k and k+4. The spine
holds the root cluster, the lane-sum chain, the slot writer and the tap bus.
East of the lane array lies the strip for the rest of the top, whose south
end is the keep-out.

The strip is sized from the synthesized area of the units placed there, the
Gram engine and the chain path, with each flop grown to the scan flop that
replaces it and 15% added for the hold cells at the memory inputs, the tree
and repair, at a local utilization of 58%, plus the six memories with their
2 um halos. The die grows at 1.6:1 in steps of two rows from the lane array's
height until the strip above the keep-out holds that area, and the height
that the ratio adds goes to the spine. The floorplan script prints the
derivation, which is given for the synthesized top in the following table.

=============================  ==================
Item                           Value
=============================  ==================
Gram engine, with growth       3,299.2 um2 (2,778 flops)
Chain path, with growth        1,369.9 um2 (1,467 flops)
Strip logic at 58%             8,050.3 um2
Memories with halos            6,967.6 um2
Lane outline                   55.08 x 93.96 um
Channel between partitions     12.00 um
Lane array                     256.32 x 230.04 um (spine 42.12 um)
East strip above the keep-out  102.34 x 147.96 um (8,174.1 um2 free, 57.1%)
Keep-out                       104.57 x 84.24 um, 10.0% of the die
Die                            374.98 x 234.36 um (87,879 um2)
=============================  ==================

The strip holds, from north to south, the two Gram memories at the north
edge with their pin edges about 36 um apart and the Gram engine between and
below them, the tap store at the spine's east end with the alignment buffer
beside it on the keep-out's north edge, the chain path east of the
alignment buffer, and the two link register files against the east edge
beside the link pins. The register unit, the schedule and the tap loader
stand at the spine's east end by the tap store. The estimate and AXI pins
stand on the north edge over the gap between the Gram memories, so that no
pin pulls its registers onto a memory.

Every channel between partitions, between lane columns and between the lane
array and the strip, holds a placement blockage and no rows, so no cell,
tap or endcap stands in a channel. The south pins stand at the foot of the
channels, and each of them is buffered once where its channel opens into the
spine. The core_clk feed runs up the centre channel as bare wire.

The keep-out takes the strip's full width from the die's south edge, and its
height gives 10% of the die. It holds a placement blockage of its full height
and no rows. Its routing obstructions on M1 to M7 end half a row below its
north edge, so that the rail on that edge keeps its vias to the grid. Pins
keep four rows clear of the edge. Sample pins stand on the west edge at the
spine's height, link pins and the link clocks on the east edge, and
core_clk, adc_clk, resets, test and scan pins and ``cfg_phase`` on the south
edge under the lane array.

11. Power grid
==============

The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps over the whole die except the keep-out, which
join the lanes' M6 pins and the macros' pins. The static IR drop budget of 3%
per rail is shared, with 1.0% in the lane and 2.0% in the top, because the
drops of the two levels add. The drop is computed with 3 mW for each 64x256
memory and the 256x128, and 1.5 mW for each other macro.

12. Budgets
===========

The planned figures and the measured ones are given in the following table.
Measured figures come from placement with ideal clocks unless a run with a
clock tree is named.

=============================================  ===============  ==============  ==============================
Item                                           Planned          Limit           Measured (run)
=============================================  ===============  ==============  ==============================
Lane cells (synthesis)                         24,000           48,000 ceiling  20,790 (clean_11)
Top cells of its own                           44,000           88,000 ceiling  45,318 synthesis, 53,015 placed (clean_11)
core_clk insertion at SS                       420 to 530 ps    595 ps          421.5 ps at top registers (clean_11)
Trunk arrival spread at lane pins              under 30 ps      30 ps           27.1 ps (clean_11)
Skew in a partition                            under 80 ps      80 ps           lane 21.7 ps, top 53.2 ps (clean_11)
Flops behind a regional gate                   about 98%        90%             98.3% (clean_11)
Chain pass-through, two words in each buffer   36.5 ns          40 ns           23.4 ns (RTL bench, clean_11)
SLVT share of cells                            repair only      32%             0% (clean_11)
Scan chain length                              about 450        500 flops       452 (clean_11)
=============================================  ===============  ==============  ==============================

The top's own logic is planned at 44,000 cells, with a ceiling of twice
that. The requirements' estimate of 16,000 cells was corrected at RTL freeze
to the measured logic, in which the lane-sum chain (about 10,300 cells, with
the 1,024 flops that hold each column's lane pair) and the Gram engine (about
18,800 cells, with eight 12x12 multipliers and 512-bit operand registers)
take most of it.
