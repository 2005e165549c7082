.. ============================================================================
.. interface.rst  Ports, registers and link formats of ucn_top
.. ============================================================================

=========================================
Niccolite-UCN interface specification
=========================================

1. Overview
===========

Niccolite-UCN (``ucn_top``) is the uplink combiner node of one chip in a chain
of up to eight. It filters the samples of eight antennas with four layers of
complex taps, sums the antennas, adds the partial sums of the chips upstream
and forwards the result on the chain link. It also accumulates the per-bin
4x4 Gram matrices of the channel estimates, adds the upstream Gram and
forwards it on the same link. This document gives everything that is seen at
the ports and registers. The internal structure is in the design
specification.

2. Ports
========

Every input is registered in its own clock at the block edge, and every output
comes from a register. The AXI handshake outputs pass through one AND gate with
the core reset qualifier. The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.0 GHz
   * - ``adc_clk``
     - in
     - 1
     -
     - south
     - Sample clock, 122.88 MHz
   * - ``chain_rx_clk``
     - in
     - 1
     -
     - east
     - Link receive clock from the PHY, 390.625 MHz
   * - ``chain_tx_clk``
     - in
     - 1
     -
     - east
     - Link transmit clock from the PHY, 390.625 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low (section 8)
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - south
     - Sample reset, active low
   * - ``rst_chain_rx_n``
     - in
     - 1
     - async
     - south
     - Link receive reset, active low
   * - ``rst_chain_tx_n``
     - in
     - 1
     - async
     - south
     - Link transmit reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in scan test; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable
   * - ``scan_in``
     - in
     - 80
     - per chain
     - south
     - Scan chain inputs (lane i: bits 8i+7..8i, top: 79..64)
   * - ``scan_out``
     - out
     - 80
     - per chain
     - south
     - Scan chain outputs, same numbering
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - south
     - Low during the core reset and the register unit's two following
       cfg_clk cycles. From the third cfg_clk rising edge after the release
       on, high in every core_clk cycle that ends with a cfg_clk rising edge.
   * - ``sample_data``
     - in
     - 192
     - adc_clk
     - west
     - Lane i: I in bits 24i+23..24i+12, Q in 24i+11..24i
   * - ``sample_valid``
     - in
     - 8
     - adc_clk
     - west
     - Lane i: the sample is an uplink sample
   * - ``link_rx_data``
     - in
     - 64
     - chain_rx_clk
     - east
     - Link word from upstream
   * - ``link_rx_ctl``
     - in
     - 5
     - chain_rx_clk
     - east
     - Link control from upstream (section 5)
   * - ``link_tx_data``
     - out
     - 64
     - chain_tx_clk
     - east
     - Link word to downstream
   * - ``link_tx_ctl``
     - out
     - 5
     - chain_tx_clk
     - east
     - Link control to downstream
   * - ``axi_*``
     - both
     -
     - cfg_clk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data (section 7)
   * - ``est_data``
     - in
     - 96
     - core_clk
     - north
     - Channel estimate beat (section 6)
   * - ``est_valid``
     - in
     - 1
     - core_clk
     - north
     - Beat valid
   * - ``est_last``
     - in
     - 1
     - core_clk
     - north
     - Last beat of an estimate set
   * - ``est_ready``
     - out
     - 1
     - core_clk
     - north
     - Beat accepted when high together with ``est_valid``

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. They are timed on
cfg_clk, which is core_clk divided by two inside the block. ``cfg_phase``
lets the chip align its register bus to that clock.

The port budgets are given in the following table. Each delay is outside the
block and counts from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``sample_*``
     - adc_clk
     - 3.6 ns
     -
   * - ``link_rx_*``
     - chain_rx_clk
     - 1.0 ns
     -
   * - ``link_tx_*``
     - chain_tx_clk
     -
     - 1.0 ns
   * - ``axi_*``
     - cfg_clk
     - 1.1 ns
     - 1.0 ns
   * - ``est_*``
     - core_clk
     - 0.45 ns
     - 0.45 ns
   * - ``cfg_phase``
     - core_clk
     -
     - 0.5 ns
   * - ``rst_*_n``
     - asynchronous
     - 2.0 ns bound to the synchronizers
     -

Every input is driven by a drive-4 buffer (BUFx4) and every output is loaded
with 10 fF in the block's timing.

3. Samples and the uplink slot
==============================

3.1 Slot timing
---------------

A slot timer counts core_clk cycles from 0 to ``SLOT_CYCLES``-1 while
``CTRL.UPLINK_EN`` is set. The uplink window is open while the timer is below
``UPLINK_CYCLES``. The window is synchronized into adc_clk once, together with
the applied lane enables and the slot length.

The slot length is taken from ``SLOT_SAMPLES`` when the window opens while
the sample writer is idle and every filter round of the last slot has
started. It then holds for the writer, the rounds and the start-of-frame
flag until it is taken again, so a write to ``SLOT_SAMPLES`` acts from the
next window that opens with the writer idle. Software may write it at any
time.

``SLOT_CYCLES`` must be greater than ``UPLINK_CYCLES``. Setting
``UPLINK_EN`` starts the timer from 0, so the window opens at once. The first
count takes the timer to 1, so the first window is one cycle shorter, and
with ``UPLINK_CYCLES`` 1 it does not open in the first slot. This start is
not a slot boundary. Clearing ``UPLINK_EN`` stops the timer and closes the
window at once, and a slot whose marker was taken is still written and sent
whole.

The first sample of a slot (the marker) is the first adc_clk cycle inside the
window in which ``sample_valid`` is high on every enabled lane. A marker is
taken only if that AND of ``sample_valid`` was low at the first adc_clk cycle
seen inside the window. Otherwise the slot is skipped and ``MARKER_ERRORS``
counts it. From the marker on, every enabled lane writes exactly
``SLOT_SAMPLES`` samples, one each adc_clk cycle, also if the window closes
first. A sample whose own ``sample_valid`` bit is low is written as zero.
Disabled lanes write nothing. With no lane enabled, no marker is taken and
the slot is not counted in ``MARKER_ERRORS``.

When a marker is taken, the slot timer is set to ``MARKER_OFFSET``, so that
the timer follows the radio's timing and does not drift with core_clk.
Software sets ``MARKER_OFFSET`` to the timer value at which the marker is
expected, including the synchronizer delay (section 9 of the integration
notes).

3.2 Lane enables
----------------

``CTRL.LANE_EN`` is a request. A change takes effect only when the window is
closed, the window and the adc_clk side have both read closed and idle for
48 core_clk cycles, every enabled lane's sample FIFO is empty and no filter round is in
flight. ``STATUS[15:8]`` shows the applied enables. A disabled lane adds zero
to the sums.

3.3 Filter
----------

Samples x and taps h are complex with 12-bit two's complement I and Q. For
layer l (0 to 3) and the sample x[n]:

.. math::

   acc_l = \sum_{t=0}^{TAPS-1} h_l[t] \cdot x[n-t]

   y_l = \mathrm{sat16}\left(\left(acc_l + 2^{10}\right) \gg 11\right)

The product is the full complex product (real part hI·xI − hQ·xQ, imaginary
part hI·xQ + hQ·xI), the shift is arithmetic and applies to the real and
imaginary parts separately, and sat16 limits each to -32768..32767. Samples
before the marker of the current slot count as zero. TAPS is 6.

3.4 Lane sum
------------

The local record of sample n is the sum of y over the enabled lanes, formed
in 19-bit fields and saturated once to 16 bits per field. It holds four
layers, each with I and Q.

.. list-table:: Record layout (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 32l+31..32l+16
     - layer l, I
   * - 32l+15..32l
     - layer l, Q

4. Chain path
=============

4.1 Pairing
-----------

A chip set as chain head (``CTRL.CHAIN_HEAD``) sends its local records as
they are formed. Every other chip pairs its local records with the upstream
records in order. The sent record is the per-field saturating 16-bit sum of
the two. The first record of a slot carries the start-of-frame flag on both
sides. When exactly one of a pair is a slot's first record, ``FRAME_ERRORS``
counts it, and records are discarded on each side until both sides reach a
slot's first record again.

Records are also discarded, until both sides reach the next slot's first
record, after ``rst_core_n``, after ``rst_chain_rx_n`` or ``rst_adc_n``
alone, after a word is dropped at a full receive buffer, after a record word
out of place (a start of record where the second word is due, or a second
word with no first), and when a local record finds the alignment buffer (256
records) full.

After ``rst_adc_n``, ``rst_chain_rx_n`` or a local record refused at a full
alignment buffer, every local record already held is flushed, because the
pairing of each has been broken. The local side restarts with a first record
formed after the event. After an upstream word is dropped or out of place, or
after a first-record mismatch, the local records held are kept and those
ahead of the next local first record are discarded. The local stream is
intact in these cases, so the next local first record flushes any record
whose partner was lost before the next upstream first record arrives.

Local records always lead the matching upstream records, because every chip
takes the same sample at the same time and the upstream record has crossed
the link. An upstream record must reach ``link_rx`` no later than 1 us after
its sample was taken at the sample ports. A chain of eight chips meets this
when each link, PHYs included, delays a word by at most 90 ns. The head
sends a record within 60 ns of its sample, and each of the six chips
between the head and the last adds at most 40 ns (section 4.2), so the last
chip receives it within 60 + 240 + 630 = 930 ns.

Three rules follow from the lead and the bound. An upstream record that finds no
local record waiting has lost its partner and is dropped, and the upstream
side resyncs. A local first record that finds older local records still
waiting flushes them, because their partners can no longer arrive. Local
records still waiting 1,023 core_clk cycles after the last filter round
started are flushed for the same reason, since a round starts at least 19 ns
after its sample. A slot skipped by the marker rule has no first record, so
the last rule flushes the previous slot's records before the skipped slot's
upstream records can arrive, and those then find no partner. These rules
need the gap between slots given in the integration notes, section 2.

A record is sent whole or not at all. Discarded records are counted in
``LOCAL_DROPS`` and ``UPSTREAM_DROPS``, and a record cut between its two
words counts on both sides.

A head chip drops every received partial-sum word and counts each record
(each word with start of record) in ``UPSTREAM_DROPS``. ``CTRL.CHAIN_HEAD``
may change between slots and acts from the next slot. The Gram engine uses
it at once, so it must not change while a Gram set or frame is in progress.

4.2 Pass-through
----------------

A partial-sum record reaches ``link_tx`` no later than 40 ns after it
arrives at ``link_rx``, when two words are ahead of it in each link buffer and
the matching local record is already waiting.

5. Link format
==============

Each link carries one 64-bit word per clock cycle when valid. The control
bits are given in the following table.

.. list-table:: link_rx_ctl and link_tx_ctl
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - valid
     - The word is valid
   * - 1
     - kind
     - 0 partial sum, 1 Gram
   * - 2
     - start of record
     - First word of a record (partial sum) or of a bin (Gram)
   * - 3
     - start of frame
     - First word of a slot's first record, or of bin 0 of a Gram frame
   * - 4
     - epoch
     - Gram epoch bit; 0 on partial-sum words

A partial-sum record is two words: word 0 holds record bits 63..0 and word 1
holds bits 127..64. A Gram frame is 64 bins of eight words in bin order.
Word w of bin b holds entry 2w in bits 31..0 and entry 2w+1 in bits 63..32.
Partial-sum words and Gram words may interleave on the link. The order within
each kind is kept. When no word is sent, ``link_tx_ctl`` and ``link_tx_data``
are zero. The transmit side sends a partial-sum word whenever one is waiting,
so at most one Gram word is sent ahead of a waiting record. The link has no
backpressure. A word that finds the receive buffer (64 words) full is dropped
and counted in ``RX_DROPS``.

6. Estimate stream and Gram frames
==================================

6.1 Beats
---------

A beat is transferred on a core_clk edge at which ``est_valid`` and
``est_ready`` are both high. ``est_ready`` is high for at most one cycle in
every five, so a beat is accepted every five cycles while ``est_valid`` stays
high. ``est_data`` holds four complex values: value k has I (a_k) in bits
24k+23..24k+12 and Q (b_k) in bits 24k+11..24k. Beats come antenna by antenna,
bins 0 to 63 in order. The bin of a beat is its position in the set modulo
64. ``est_last`` marks the last beat of a set, which completes the local set.

6.2 Entries
-----------

Each bin accumulates the sixteen real entries of h^H·h as 32-bit two's
complement sums that wrap. The entries are listed below.

.. list-table::
   :header-rows: 1

   * - Entry
     - Value
   * - 0..3
     - a_k² + b_k² for k = 0..3
   * - 4+2n
     - a_i·a_j + b_i·b_j, for the pair n of (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
   * - 5+2n
     - a_i·b_j − b_i·a_j, for the same pair

6.3 Epochs and forwarding
-------------------------

Every Gram word carries the epoch bit of its set. The chip forwards a frame
when its own set is complete and, unless it is the chain head, an upstream
frame is complete. The forwarded frame is the own sums (head) or the own plus
the upstream sums (other chips). Each bin is cleared as it is sent, and the
epoch then advances. ``est_ready`` stays low while a frame is forwarded. A
forward ends, and a frame counts in ``FRAMES_SENT``, when its last word
enters the transmit buffer. A record counts in ``RECORDS_SENT`` when its
second word enters the output register ahead of that buffer. A frame or
record lost after that to ``rst_chain_tx_n`` is still counted. Upstream frames and own sets
are matched by arrival, so the epoch bit serves as a label and a check.
Every chip's estimator must start a set before the upstream frame of that set
arrives (integration notes, section 3). An upstream frame is partly taken once
the Gram engine has taken its first word. The outcome of each event is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - Core reset
     - Every bin reads as empty, the epoch is unknown and upstream Gram words are dropped until the next start of frame. The first beat after the reset starts a set at bin 0. A head chip starts at epoch 0.
   * - Upstream start of frame while the own set is in progress or complete and no upstream frame is held
     - The frame is taken and its epoch adopted. The own beats are kept.
   * - Upstream start of frame while the own set has not started (no beat since the last forward or discard, other than beats dropped after a cut)
     - The whole frame is dropped
   * - Upstream start of frame while an upstream frame is held or a frame is forwarded
     - The whole frame is dropped
   * - First beat of a new own set while the previous own set is complete and unsent
     - The old set is discarded and counted in ``GRAM_DISCARDS``, the epoch advances, and the beat starts the new set. An upstream frame held or partly taken is discarded with the set, and the rest of that frame is dropped.
   * - ``rst_chain_rx_n`` alone while an upstream frame is partly taken
     - The set and the partial frame are discarded and counted, the epoch becomes unknown, and upstream words are dropped until the next start of frame
   * - ``rst_chain_rx_n`` alone with no upstream word taken, with the frame complete, or while forwarding
     - Nothing is discarded, and the rows and the epoch are kept
   * - Upstream word out of place (no start of record where one is due, a start of record where none is due, a start of frame inside a frame, or the other epoch inside a frame)
     - The word is dropped, and the set and the partial frame are discarded as after ``rst_chain_rx_n``. Words lost at a full receive buffer are found at the next word that is then out of place, so a frame whose last word is lost also loses the next frame, whose start of frame is then out of place. A word without start of frame after a complete frame is dropped, and the set and the frame are kept.
   * - Own beats after a discard that cut an own set in progress
     - Dropped up to and including the next ``est_last``, because the bin count restarts at the next set
   * - Upstream Gram words at a head chip
     - Dropped

``GRAM_DROPS`` counts words, so a frame dropped whole adds 512.

Local beats and upstream words may address one bin at the same time. The
order in which they are added is free, because the sums wrap and are exact.

7. Registers
============

7.1 Access rules
----------------

The response is always OKAY. Reads of unmapped addresses return zero, and
writes to them are ignored. ``axi_wstrb`` is ignored, so every write is a
whole word. A write needs its address and data beats, in either order or
together. One write and one read can be in progress at the same time. When a
read and a write to the same address are accepted in the same cycle, the read
returns the value from before the write. Bits outside a register's fields
read as zero, and writes to them are ignored. Counters are 16 bits, stop at
0xFFFF, and are cleared by a write of any value. A read does not clear a
counter.

7.2 Register map
----------------

The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55434E01
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] UPLINK_EN, [1] CHAIN_HEAD, [15:8] LANE_EN request
   * - 0x008
     - STATUS
     - RO
     -
     - [0] window open, [1] sample writer busy (set from the window's opening, as seen in adc_clk, until its slot is written and the window has closed), [2] tap set armed, [3] tap load running, [4] tap set loaded, [5] own Gram set complete and not yet sent, [6] Gram epoch, [7] Gram epoch known, [15:8] applied lane enables
   * - 0x00C
     - SLOT_CYCLES
     - RW
     - 0
     - [23:0] slot length in core_clk cycles (0 means :math:`2^{24}`)
   * - 0x010
     - UPLINK_CYCLES
     - RW
     - 0
     - [23:0] window length in core_clk cycles
   * - 0x014
     - MARKER_OFFSET
     - RW
     - 0
     - [23:0] timer value loaded at a marker
   * - 0x018
     - SLOT_SAMPLES
     - RW
     - 0
     - [15:0] samples written per slot (0 means 65536)
   * - 0x01C
     - TAP_ARM
     - RW1S
     - 0
     - [0] write 1 to arm a tap load, reads 1 while armed
   * - 0x020
     - FRAME_ERRORS
     - RO/WC
     - 0
     - Partial-sum first-record mismatches
   * - 0x024
     - MARKER_ERRORS
     - RO/WC
     - 0
     - Slots skipped by the marker rule
   * - 0x028
     - RX_DROPS
     - RO/WC
     - 0
     - Words dropped at a full receive buffer
   * - 0x02C
     - LOCAL_DROPS
     - RO/WC
     - 0
     - Local records discarded
   * - 0x030
     - UPSTREAM_DROPS
     - RO/WC
     - 0
     - Upstream records discarded
   * - 0x034
     - GRAM_DROPS
     - RO/WC
     - 0
     - Upstream Gram words dropped
   * - 0x038
     - GRAM_DISCARDS
     - RO/WC
     - 0
     - Gram sets discarded
   * - 0x03C
     - RECORDS_SENT
     - RO/WC
     - 0
     - Partial-sum records sent (section 6.3)
   * - 0x040
     - FRAMES_SENT
     - RO/WC
     - 0
     - Gram frames sent (section 6.3)
   * - 0x800..0xBFC
     - TAP_STORE
     - RW
     - kept
     - Word (lane·4 + layer)·6 + tap; [23:12] I, [11:0] Q, [31:24] read as zero. The load uses words 0 to 191 (0x800..0xAFC); words 192 to 255 are stored but not used.

7.3 Tap loading
---------------

Writing 1 to ``TAP_ARM`` arms a load. When a load is armed, the window is
closed and no round is in flight, the block copies the tap store into the
shadow taps of all eight lanes, whatever their enables, which takes about
200 core_clk cycles. ``TAP_ARM`` clears when the copy is complete and
``STATUS[4]`` is set. At the next slot boundary (the slot timer wrapping to
0) the lanes swap to the new taps together and ``STATUS[4]`` clears. A slot
boundary with no complete load leaves the taps as they are. AXI reads and
writes of the tap store wait while a load runs. Arming during a load starts a
second load after the first. A second load overwrites the shadow taps, so
``STATUS[4]`` clears when it starts, and a boundary reached from then until
it completes keeps the active taps.

8. Resets
=========

Each reset is asserted asynchronously and released through synchronizers in
every clock that it reaches. All clocks must run while a reset is asserted.
The minimum lengths and the effect of each reset alone are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_core_n``
     - 64 ns
     - Everything returns to its reset state: registers, counters, slot timer, lane enables, taps (both banks zero), Gram sums and epoch, both link buffers and the sample FIFOs. The tap store is a memory and keeps its contents, which are undefined only at power-up. cfg_clk stops low and its first rising edge comes on the first core_clk edge after the release. AXI and ``est_ready`` stay low until the logic behind them is out of reset.
   * - ``rst_adc_n``
     - 100 ns
     - The sample FIFOs and filter pipelines are cleared and the sample writer returns to idle. Records of the slot in progress are discarded, and the chain path waits for the next slot's first record. Only records already formed count in ``LOCAL_DROPS``, so samples still in a FIFO or filter are not counted. Registers and taps keep their values.
   * - ``rst_chain_rx_n``
     - 50 ns
     - The receive buffer is emptied on both sides. Received words are dropped while the reset is active. Whether words emptied from the receive buffer count in ``GRAM_DROPS`` is free. Partial-sum records wait for the next slot's first record, and the Gram set is discarded as in section 6.3.
   * - ``rst_chain_tx_n``
     - 50 ns
     - The transmit buffer is emptied on both sides and words offered for sending while the reset is active are lost. A record whose first word has been sent is completed, so ``link_tx`` carries at most three more words before it is idle. Pairing resyncs at the next slot's first record.

The first transfer after a release can come in the first cycle in which the
port's own handshake shows ready (``est_ready``, ``axi_awready``,
``axi_wready``, ``axi_arready``). A sample or link word can come in the first
cycle after the release is seen in the port's clock, which is three cycles of
that clock after the reset pin rises.

A window that opens while ``rst_adc_n`` is asserted is joined at the release
if no ``sample_valid`` bit was high in it during the reset, and its marker
is then taken by the rule of section 3.1. For a window joined at the release,
the first adc_clk cycle seen inside it is the first cycle after the release,
so a burst whose marker falls there is skipped and counted. If a sample was
valid in it, or the window was already open when the reset began, the slot is
discarded without a count. A reset that begins and ends inside one window
before its marker also loses that slot without a count.
