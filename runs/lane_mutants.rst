.. ============================================================================
.. lane_mutants.rst  Lane mutants, the lane bench and the survivors
.. ============================================================================

==========================================================
Lane mutants, runs ``lane_mutants_1`` and ``lane_mutants_2``
==========================================================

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

4. Lane bench, run ``lane_mutants_2``
=====================================

The lane's sign-off configuration now names a second bench,
``tests/lane/ucn_lane_tb.sv``, which drives ``ucn_lane`` on its own ports
within the rules of the design specification, section 3.3. Its six runs are
given in the following table. Expected records come from the filter
arithmetic of the interface specification, section 3.3, computed in the
bench, or from the reference model (``tests/cases/lane``).

======================  =====================================================================
Run                     Content
======================  =====================================================================
``taps``, seeds 1, 2    Taps in address order, four rewrites after address 29, a swap and an
                        impulse that reads every tap out. A shuffled load without a swap must
                        leave the output alone, and the next swap must show it.
``resets``, seeds 1-3   Sample reset alone in traffic keeps both banks. Core reset clears both
                        banks. Swaps in the first cycle of a core reset and one cycle ahead of
                        it, a tap write and a sample in the first cycle after a release.
``model``               Three slots with two full-range tap sets against the reference model
======================  =====================================================================

The run is ``signoff run signoff/ucn_lane.toml --record`` at commit f9e470a
on the lane databases of run ``clean_4``, whose lane sources are unchanged.
It ended ``SIGNOFF PASS ucn_lane: 27 passed``, and its recorded figures are
those of ``clean_4``. The mutant figures are given in the following table.

===========  =====================  =====================  ==========
Draw         ``clean_4``            ``lane_mutants_2``     Bar
===========  =====================  =====================  ==========
all          29 of 30 (4 equiv.)    29 of 30 (4 equiv.)    26 of 30
control      17 of 20 (1 equiv.)    17 of 20               14 of 20
===========  =====================  =====================  ==========

Mutant 102 is caught by ``ucn_lane_tb.test=taps,seed=1``. A copy of the
tap bank with that mutant, built by hand outside the tree, fails every
``taps`` and ``resets`` run, for example::

   ERROR at 177.1 ns: record 6 is fc22fff2fa2e0132fa8c02bffb7d0501 first 0,
   expected fabe0394fa2e0132fa8c02bffb7d0501 first 0

Mutant 91 was proved equivalent in ``clean_4`` and stayed undecided in this
run, so it counts as a survivor here. Its argument is in section 3. The
release bars count the top's bench alone (control 80.0% in this run, bar
70%). ``signoff run --release`` on the same databases at this commit ended
``SIGNOFF PASS ucn_lane: 28 passed``, with 102 among its five survivors,
since a release does not count the lane's own bench.

The survivors after this run are 0, 91, 92 and 108. Mutants 92 and 108
change ``active[2][5]`` or ``active[2][1]`` for one cycle, because the shadow
bank clears at the same edge. That cycle reaches an output only with a tap
reset apart from the core reset (the top ties ``tap_rst`` to ``core_rst``)
and a swap while a round reads layer 2, which the specification forbids. A
probe outside the sign-off benches drove exactly that and showed 92 at round
offset 4 and 108 at offset 5. A test of that stimulus would leave the
lane's rules, so none was added. For mutants 0 and 91 a differential probe
of 1.8 million cycles of random port values found no output difference.

The lane bench passed all six runs on both netlists of ``clean_4``
(``1_2_yosys.v`` and ``6_final.v``, flattened with Yosys and the kit's
typical Liberty), from all ones and three random starts. The sign-off's
gate-level check does not run an extra bench, so that simulation was made
by hand and is not part of ``make signoff``.

