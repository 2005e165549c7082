.. ============================================================================
.. bench_first_sample.rst  Lost slot after a late sample reset
.. ============================================================================

==========================================
Bench miss bench_first_sample: lost slot
==========================================

The first-sample case of bench run ``resets`` releases ``rst_adc_n`` 0.3 ns
before the adc_clk edge that lies four cycles ahead of the marker. The
frozen RTL drops that slot without counting it, and the bench reports::

    ERROR at 20398.8 ns: only 128 of 160 records arrived
    ERROR at 20398.8 ns: 128 of 160 records checked
    ERROR at 20718.1 ns: counter 03c is 32, expected 64
    BENCH FAIL

Cause
=====

The slot writer resets its window edge detector to "open"
(``rtl/ucn_slot_writer.sv``, line 61, ``window_seen <= 1'b1``), so that a
window already open when the reset ends is not joined in mid-burst. The
writer leaves ``IDLE`` only on ``window_rise`` (line 67,
``window_sync & ~window_seen``). In this case the window opens while the
reset is still asserted, so ``window_sync`` is already high at the first edge
after the release. ``window_rise`` never shows, the writer stays in ``IDLE``
for the whole window, and neither ``marker`` nor ``marker_error`` toggles.

A copy of the bench with probes on the slot writer printed the following
sequence. Edge numbers count adc_clk rising edges from the pin release at
14107.8 ns.

==========  =====  =================================================================
Time (ns)   Edge   Slot writer after the edge
==========  =====  =================================================================
14086.6            core window rises (slot timer 0), 54.0 ns ahead of the marker
14091.8            ``meta`` 1, ``window_sync`` 0, reset asserted
14100.0            ``window_sync`` 1, ``window_seen`` held at 1 by the reset
14108.1     1      synchronizer stages 10, reset asserted
14116.2     2      stages 00, ``lane_adc_rst`` low
14124.4     3      first edge out of reset, ``window_seen`` 1, ``window_rise`` 0, ``valid_in`` 00
14132.5     4      ``valid_in`` 00, state ``IDLE``
14140.6     5      marker sample, ``valid_in`` FF, state ``IDLE``, no marker, no count
==========  =====  =================================================================

The slot is taken only when the first edge out of reset samples
``window_sync`` low, that is when the pin rises before the adc_clk edge seven
cycles ahead of the marker. The bench with the release moved in whole
cycles gave the following results.

==================================  ===========================
Release ahead of the marker         Result
==================================  ===========================
3, 4, 5 and 6 cycles (+0.3 ns)      slot lost, 128 of 160
7 and 8 cycles (+0.3 ns)            BENCH PASS
==================================  ===========================

The limit depends on how far ahead of the marker the window opens, which is
set by ``MARKER_OFFSET`` and the slot timer. It is not a fixed number of
cycles.

Design and specification
========================

The design is at odds with the interface specification. Section 8 says that
"a sample or link word can come in the first cycle after the release is seen
in the port's clock, which is three cycles of that clock after the reset pin
rises". Section 3.1 takes a marker when the AND of ``sample_valid`` "was low
at the first adc_clk cycle seen inside the window", and otherwise skips the
slot and counts it in ``MARKER_ERRORS``. The bench holds ``sample_valid`` low
at edges 3 and 4 and sends the marker at edge 5, one cycle after the
earliest marker that the specification allows. The design neither takes the slot nor counts
it. No outcome in the specification leaves a slot out without a count. The
case counters of ``resets`` also expect ``MARKER_ERRORS`` to stay at 0.

The specification does not say what happens when ``rst_adc_n`` ends in the
middle of a burst. Section 8 discards the records of the slot in progress,
but the marker rule of section 3.1, read at the first cycle after the
release, takes a false marker whenever one enabled lane has its valid bit low
at that sample. The second change tried below shows this in simulation. The rule for a
window that is open when the reset ends should therefore be written down.

Proposed change
===============

The smallest change tested is on line 61 alone. While the reset is asserted,
``window_seen`` keeps its value only while the window stays open::

    window_seen <= window_seen & window_sync;

A window that was open when the reset began is still not joined, so a reset
in mid-burst discards the slot as before. A window that opens during the
reset shows a rise at the first edge out of reset, and the marker rule then
runs as in section 3.1. After power-up ``window_seen`` is known, because the
core reset reaches the writer and holds the window closed.

Simply resetting ``window_seen`` to 0 was also tried. It takes the listed
case, but it breaks ``reset_min`` with seeds 2, 5 and 8 (reset 12 samples
after the marker). After the release the writer takes a false marker in
mid-burst::

    ERROR at 5448.4 ns: record 8 is 06dd3b9515fa27ad33abd84ef118d1e1 frame 1, expected e2993f9717682c8cc216f742ca1d3d13 frame 0

Both changes were simulated on a copy of the RTL outside the repository,
with the unchanged bench for every run that the bench configuration lists.
The results are given in the following table.

================================  ==============  =================  ==================
Bench run                         Frozen RTL      ``window_seen`` 0  Proposed line 61
================================  ==============  =================  ==================
workload, chain, lanes, taps      PASS            PASS               PASS
window, seeds 1 and 2             PASS            PASS               PASS
gram                              PASS            PASS               PASS
resets +skip_first_sample         PASS            PASS               PASS
resets (listed case)              FAIL, 128/160   PASS               PASS
resets, release 3 cycles ahead    FAIL, 128/160   PASS               PASS
reset_min, seeds 1 to 9           PASS            FAIL on 2, 5, 8    PASS
Four-state reset simulation       PASS            not run            PASS
================================  ==============  =================  ==================

What was not checked
====================

The RTL in ``rtl/`` was not changed, and ``make bench-misses`` was not run.
The same bench command was run in a separate build folder. Only the RTL was
simulated, with no netlist, coverage or mutant runs. The four-state reset
simulation never sets ``UPLINK_EN``, so it does not cover a sample reset with
the window open, where ``window_seen & window_sync`` would stay unknown in
a four-state run that starts from an unknown state. A reset that begins and
ends inside one window before its marker is still lost without a count under
the proposed change. No bench case covers it, because at the 100 ns minimum
length this case's window opens only 54 ns ahead of the marker. A full fix
for that case needs a flag, cleared only by the core reset, that records
whether the current window has taken its marker.
