.. ============================================================================
.. lane_mutants.rst  Lane mutants, a FIFO case and the survivors
.. ============================================================================

==========================================
Lane mutants, run ``lane_mutants_1``
==========================================

1. Result
=========

Run ``clean_2`` left seven of the lane's mutants alive in the sign-off
bench, which is the top's testbench with the mutants drawn in ``u_lane0``.
A new case, ``+test=fifo``, catches the two in the sample FIFO. The other
five cannot be seen at the chip's ports in any legal operation. The run is
``signoff run signoff/ucn_lane.toml --only bench,coverage,mutants`` on the
bench with the new case, and its figures are given in the following table.

===========  =====================  =====================  ==========
Draw         ``clean_2``            ``lane_mutants_1``     Bar
===========  =====================  =====================  ==========
all          27 of 30 (4 equiv.)    29 of 30 (4 equiv.)    26 of 30
control      16 of 20               16 of 20               14 of 20
===========  =====================  =====================  ==========

Bench, coverage and mutants passed (16, 3 and 2 items). The top's bench
also passes with the new case (``--only bench``, 18 items). The lane's
gate-level, layout and timing checks were not part of this run, since the
design and its layout are unchanged.

2. The FIFO case
================

Every earlier case ran slots of 8 or 32 samples, so the FIFO's write
pointer always ended a slot at 0 modulo 8, and normal traffic kept two or
three entries in flight. Both pointer mutants need other states:

* The read pointer's Gray bit 0 stuck at 0 (``ucn_gray_pointer.sv:22``)
  gives a false full flag only when the write side counts seven entries.
* The write pointer synchronizer's ``meta[1]`` stuck at 0
  (``ucn_sync.sv:17``) misreads the write pointer by up to three entries
  at 2 to 5 modulo 8. With other lanes enabled their ready signals mask
  lane 0.

The case runs a 52-sample slot with lane 0 alone, which ends at 4 modulo 8,
and then a slot with every lane in which the first 41 samples come at 7 ns.
The write side of lane 0's FIFO then counts seven entries in flight 15
times and never eight. A burst of 45 samples fills the FIFO and fails the
case on the unchanged RTL, which shows that the level is observed. The
first mutant loses a sample (first error at record 92 of 104) and the
second pops three entries past the last sample (first error at record 52).

3. Survivors
============

The five survivors, each argued from the RTL, are given in the following
table. Each was also run through all twelve bench runs in a copy of the
RTL with the mutation in ``u_lane0`` alone, and every run passed.

=======  ============================================  ==========================================================
Number   Mutant                                        Why the chip's ports cannot show it
=======  ============================================  ==========================================================
0        ``accumulator_q[27]`` inverted                The flip adds 2^27. An output is the second half of a
                                                       layer, fed back from the first half, so the two flips
                                                       add 2^28 and cancel in the 28-bit result.
91       filter ``phase`` loses its reset              ``phase`` is cleared at every round start, and while idle
                                                       no stage is valid.
92, 108  tap bank ``active`` loses its reset           The swap copies the shadow into ``active[2][5]`` or
                                                       ``active[2][1]`` during reset. The core reset lasts at
                                                       least two lane edges and the schedule clears
                                                       ``tap_swap`` after the first, so the entry is cleared
                                                       again before reset ends.
102      shadow write compare for address 29 stuck 1   It needs a tap write after address 29. The loader writes
                                                       each lane's addresses in order, ending at 29.
=======  ============================================  ==========================================================

Mutants 92, 102 and 108 show at the lane's own ports (``tap_rst`` with
``tap_swap`` in one cycle, or a write after address 29). Only a bench of
the lane alone could catch them, and the lane's sign-off configuration
names the top's bench. They stay listed in ``signoff/pending``.
