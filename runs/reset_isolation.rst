.. ============================================================================
.. reset_isolation.rst  RTL change for two listed misses, and its checks
.. ============================================================================

===================================================================
Write-side reset flags and the first-sample fix: RTL change, checks
===================================================================

1. Reason
=========

Two failing tests were listed as misses against the frozen RTL:

* The four-state reset simulation of the final netlists (run ``clean_3``)
  failed its isolated runs of ``rst_adc_n`` and ``rst_chain_rx_n``. The
  trace in ``runs/reset_sim_final.rst`` shows the tested domain's unknown
  state crossing into core_clk registers that only ``rst_core_n`` clears.
* The bench case with a sample marker four adc_clk cycles after
  ``rst_adc_n`` releases lost its slot (``runs/bench_first_sample.rst``).

Both are changed in the RTL for these two failing tests.

2. First version and its review
===============================

The first version (commit 484d0a5) set a core_clk flag per domain while
that domain's synchronized write-side reset was high, cleared it with the
core reset otherwise, and held the domain's core_clk readers in reset
while the flag was clear. It took the one-line change of
``runs/bench_first_sample.rst`` for the slot writer. Its isolated runs
passed on the synthesized top, and a ``make signoff`` from a fresh clone
was started on it and stopped in the lane's flow when a review of the
change, by a reader who had not written it, found the following.

=============================================  ==========  ====================================================
Finding                                        Kind        Outcome
=============================================  ==========  ====================================================
The flag is cleared whenever the core reset    fault       The held level below; no flag left clear in 128
is high and the synchronized write-side                    core resets with the core release delayed by 2.9
reset low. If the release of ``rst_core_n``                and 4.5 ns (simulated, chain_rx_clk 2.56 ns)
reaches the core synchronizer about 2.9 ns
after the receive side's, the flag is cleared
after the write side's reset has fallen and
the receive buffer stays in reset (1 to 29
of 128 core resets at 2.9 to 3.8 ns)
The slot writer's ``window_seen`` change       fault       Joined only if no sample was valid in the window
joins a window that opened during an adc                   during the reset; writer test ``valid_in_reset``
reset and carried samples, and takes a false
marker after the release (16 samples written
11 samples late)
The flags do nothing in the block: both        note        Stated in the specification, section 7.3; the
write-side copies of the core reset assert                 flags serve the four-state runs of each reset
asynchronously, so every core reset sets                   alone
them
A write side whose clock is stopped through    note        Not changed; stated in the specification. Holding
the core reset leaves its readers running                  the readers on the write side's reset level was
against its unknown pointers                               tried; it releases the receive buffer's read side
                                                           later than three chain_rx_clk cycles after the
                                                           pin, which the reset simulation's judge rejects
                                                           (seeds 2 and 3), so it was left out
A reset that begins and ends inside one        note        Not changed; stated in the interface
window before its marker loses the slot                    specification, section 8; writer test
without a count                                            ``reset_before_marker`` pins it
=============================================  ==========  ====================================================

3. Change
=========

``rtl/ucn_top.sv``: the reset synchronizer outputs of each write side
(``adc_rst`` and ``core_rst_adc`` for the adc domain, ``rx_rst`` and
``core_rst_rx`` for the receive buffer's write side) are synchronized into
core_clk, one first stage each (``u_write_rst_sync``), and held four more
core_clk cycles. A core_clk flag per domain is set while the held level is
high and cleared by the core reset otherwise. Until the flag is set, the
domain's core_clk reset (``adc_rst_core`` or ``rx_rst_core``) is held for
the lanes' core side, the schedule, the receive buffer's read side and
wake monitor, the chain path's discard inputs and the Gram engine's
upstream reset. With every clock running, each core reset sets the flags
within three core_clk cycles, and the readers are released as before.

``rtl/ucn_schedule.sv``: the synchronized writer busy level is taken only
outside the writer's reset (``busy_now``), for the drain counter, the lane
and chain gate requests and the status bit.

``rtl/ucn_slot_writer.sv``: a flag records whether any ``sample_valid``
bit was high while the synchronized window was open, also during reset.
During reset ``window_seen`` stays set while the window is open if it was
set or a sample was valid in the window. A window that opened during the
reset with no valid sample is joined at the release, and its marker is
taken by the usual rule.

Beside the RTL: a synchroniser entry for the new crossing in the top's
sign-off configuration; a maximum delay of one core period and no hold
check for ``u_write_rst_sync`` in ``constraints/ucn_top/flow.sdc``, as for
the other synchronizers; the bench option that left out the first-sample
case and the target that ran it as a listed miss are removed, so the case
runs in every sign-off bench, coverage, mutant and gate-level run; a
writer test (``make writer-sim``, four cases in
``tests/writer/ucn_slot_writer_tb.sv``) with a self-test that runs it on
the first version's writer and must fail ``valid_in_reset``.

4. Checks before the whole run
==============================

The top was synthesized with the project's flow (``make top-synth``) on
the lane views of run ``clean_3``. The isolated runs were simulated on that
netlist with the lane's final netlist of ``clean_3``, in Icarus with the
kit's cell models. The synthesized netlist of a751eb7 from run ``clean_3``
was run the same way.

==========================================  ===========================================================
Run                                         Result
==========================================  ===========================================================
a751eb7 netlist, ``rst_chain_rx_n`` alone   fail, ``link_tx_ctl`` unknown from 358,601 ps (as the final netlist)
a751eb7 netlist, ``rst_adc_n`` alone        fail, ``lane_valid``, ``lane_first`` unknown (as the final netlist)
Changed netlist, ``rst_chain_rx_n`` alone   pass, seeds 1 and 2, 1,642 samples, 386 beats, 0 errors
Changed netlist, ``rst_adc_n`` alone        pass, seeds 1 and 2, 1,576 samples, 386 beats, 0 errors
==========================================  ===========================================================

The writer test gave the results in the following table.

=========================  ===========  ===============  ===========
Case                       Frozen RTL   First version    Changed
=========================  ===========  ===============  ===========
``valid_in_reset``         pass         fail (marker)    pass
``all_valid_at_release``   pass         fail (counted)   pass
``first_sample``           fail         pass             pass
``reset_before_marker``    pass         pass             pass
=========================  ===========  ===============  ===========

Other checks on the changed RTL, each in a build folder of its own:

* ``signoff run signoff/ucn_top.toml --only lock,design,bench,coverage,mutants``:
  bench 18 of 18, coverage and mutants pass; the first-sample case runs in
  the bench run ``resets``.
* ``signoff run signoff/ucn_lane.toml --only lock,design,bench,coverage,mutants``:
  pass; the same five lane survivors as run ``lane_mutants_1``.
* ``make reset-sim`` (RTL, every variant and seed): pass.
  ``make checks-self-test``: pass.
* ``make reset-sim-search``, on the first version and on the changed RTL:
  the same shortest passing pulses as before (4 ns for ``rst_core_n``,
  2 ns failing, and 0.39 ns for the others).
* ``signoff run signoff/ucn_top.toml --early`` on the synthesized netlist:
  lock, sdc, constrained and exceptions pass.
* ``signoff run --only crossings`` on the top's floorplan database: pass,
  12 of 12 items.

The whole check of the change is the next ``make signoff`` from a fresh
clone, recorded in its own run record.
