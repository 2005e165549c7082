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

Both are changed in the RTL, for these two failing tests.

2. Change
=========

``rtl/ucn_top.sv``: the reset synchronizer outputs of each write side
(``adc_rst`` and ``core_rst_adc`` for the adc domain, ``rx_rst`` and
``core_rst_rx`` for the receive buffer's write side) are synchronized into
core_clk, one first stage each (``u_write_rst_sync``). A core_clk flag per
domain is set while either of its synchronized resets is high and cleared
by the core reset otherwise. Until the flag is set, the domain's core_clk
reset (``adc_rst_core`` or ``rx_rst_core``) is held for the lanes' core
side, the schedule, the receive buffer's read side and wake monitor, the
chain path's discard inputs and the Gram engine's upstream reset. The core
reset reaches both write sides, so in a core reset with every clock running
the flags are set within three core_clk cycles and the block behaves as
before.

``rtl/ucn_schedule.sv``: the synchronized writer busy level is taken only
outside the writer's reset (``busy_now``), for the drain counter, the lane
and chain gate requests and the status bit. Otherwise an unknown busy level
from a writer that has not been reset keeps the drain counter unknown after
the writer's own reset.

``rtl/ucn_slot_writer.sv``: the change of ``runs/bench_first_sample.rst``,
line 61: in reset ``window_seen`` keeps its value only while the window
stays open.

Beside the RTL: a synchroniser entry for the new crossing in the top's
sign-off configuration; a maximum delay of one core period and no hold
check for ``u_write_rst_sync`` in ``constraints/ucn_top/flow.sdc``, as for
the other synchronizers; the bench option that left out the first-sample
case and the target that ran it as a listed miss are removed, so that the
case runs in every sign-off bench, coverage, mutant and gate-level run.

3. Checks before the whole run
==============================

The top was synthesized with the project's flow (``make top-synth``) on
the lane views of run ``clean_3``. The isolated runs were simulated on that
netlist with the lane's final netlist of ``clean_3``, in Icarus with the
kit's cell models, seed 1. The synthesized netlist of a751eb7 from run
``clean_3`` was run the same way.

==========================================  ===========================================================
Run                                         Result
==========================================  ===========================================================
a751eb7 netlist, ``rst_chain_rx_n`` alone   fail, ``link_tx_ctl`` unknown from 358,601 ps (as the final netlist)
a751eb7 netlist, ``rst_adc_n`` alone        fail, ``lane_valid``, ``lane_first`` unknown (as the final netlist)
Changed netlist, ``rst_chain_rx_n`` alone   pass, 1,642 samples, 386 beats, 0 errors
Changed netlist, ``rst_adc_n`` alone        pass, 1,576 samples, 386 beats, 0 errors
==========================================  ===========================================================

Other checks on the changed RTL, each in a build folder of its own:

* ``signoff run signoff/ucn_top.toml --only lock,design,bench,coverage,mutants``:
  bench 18 of 18, coverage and mutants pass; the first-sample case runs in
  the bench run ``resets``.
* ``signoff run signoff/ucn_lane.toml --only lock,design,bench,coverage`` and
  ``--only mutants``: pass; the same five lane survivors as run
  ``lane_mutants_1``.
* ``make reset-sim`` (RTL, every variant): pass. ``make reset-sim-self-test``:
  pass.
* ``signoff run signoff/ucn_top.toml --early`` on the synthesized netlist:
  lock, sdc, constrained and exceptions pass.
* ``signoff run --only crossings`` on the top's floorplan database: pass,
  12 of 12 items.

The whole check of the change is the next ``make signoff`` from a fresh
clone, recorded in its own run record.
