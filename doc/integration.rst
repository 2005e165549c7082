.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

=================================
Niccolite-UCN integration notes
=================================

1. Chain
========

Up to eight chips are chained over the link. The first chip is the chain
head and has ``CTRL.CHAIN_HEAD`` set. Its ``link_rx`` ports may be tied to
zero. Each other chip takes its upstream neighbour's ``link_tx`` on its
``link_rx``, through the PHY, which also supplies ``chain_rx_clk`` and
``chain_tx_clk``. The last chip's ``link_tx`` goes to the baseband unit.

Every chip of a chain must be programmed with the same ``SLOT_CYCLES``,
``UPLINK_CYCLES`` and ``SLOT_SAMPLES``, and the same ``TAPS`` build, so that
each chip produces the same number of records in every slot.

2. Samples
==========

The radio must raise ``sample_valid`` on the same sample in every chip of the
chain, for every antenna in use. The first sample with ``sample_valid`` high
on every enabled lane inside the window is the slot's marker, and the record
index counts from it. The window edge itself is not common to the chain and
does not decide the first record.

``sample_valid`` must be low on the enabled lanes at the first sample inside
the window, and must rise inside it. The window must therefore open at least
one sample period ahead of the burst. A burst that is already running when
the window opens is skipped and counted in ``MARKER_ERRORS``.

A slot's marker must come at least 320 ns (40 samples) after the last sample
of the previous slot. This is eight times the pass-through bound, so the
records of one slot have left every chip before the next slot's first record
is formed, and no first record can pair with one of another slot.

``MARKER_OFFSET`` should be set to the slot-timer value at which the marker
reaches core_clk. That is the marker's position in the slot plus the
synchronizer delay of about three adc_clk cycles and three core_clk cycles
(about 28 core_clk cycles). An error of a few cycles only moves the window.

3. Estimates
============

The estimator of every chip must start a set before the upstream Gram frame
of that set reaches the chip. The head needs a whole set (512 beats, 2.56 us)
before it can forward, so a start skew between chips below 2 us meets this.
``rst_core_n`` must not be released while the estimator is inside a set,
because the block counts bins from the first beat after reset.

Forwarding a frame takes 512 link words. During an uplink slot the partial
sums take about 0.25 words/ns of the link's 0.39 words/ns, so a frame can
take up to 3.6 us per chip. A chip forwards only when it holds its whole own
set and the whole upstream frame, so for a chain of N chips the least
interval between the starts of two estimate sets is 2.6 us + N x 3.6 us,
which is 31.4 us for eight chips. A set that starts earlier discards the
previous one at any chip that has not yet forwarded it, and
``GRAM_DISCARDS`` counts it.

4. Register bus
===============

The AXI4-Lite ports are timed on cfg_clk, which is core_clk divided by two at
the block's clock root. ``cfg_phase`` is high during the core_clk cycle that
ends with a cfg_clk rising edge. The chip's register bus must launch and
capture on those edges. In scan test the divider is bypassed and cfg_clk is
core_clk.

5. Clocks and resets
====================

core_clk enters on the south edge and runs the block's planned trunk. Its
insertion delay to the registers is specified at most 595 ps. The first
routed top (run ``top_route_1``) does not meet it: its registers are reached
at about 720 ps on average and up to 952 ps at SS, which the chip's clock
plan must allow for until a later run closes it. The lane's timing views
carry the lane's own measured tree. adc_clk enters on the south edge west of
the PLL keep-out. The link clocks enter on the east edge beside the link
pins.

All clocks must run while any reset is asserted. The minimum reset lengths
are 64 ns for ``rst_core_n``, 100 ns for ``rst_adc_n`` and 50 ns for each
link reset. After ``rst_core_n``, software writes the slot registers and then
``CTRL``. Taps are loaded by writing the tap store and then ``TAP_ARM``.

6. Keep-out
===========

The south-east corner of the block, 10% of its area, holds no cells and no
routing on M1 to M7. The sampling PLL and its regulator are placed there by
the chip team.
