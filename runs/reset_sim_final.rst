.. ============================================================================
.. reset_sim_final.rst  Reset simulation of the final netlists, cause
.. ============================================================================

=======================================================================
Four-state reset simulation of the final netlists, run ``top_route_3``
=======================================================================

1. Result
=========

``make reset-sim-final`` on the final netlists of run ``top_route_3`` fails
two of its nine runs. The lane, the four resets together and
``rst_core_n`` or ``rst_chain_tx_n`` alone pass. ``rst_adc_n`` alone and
``rst_chain_rx_n`` alone leave outputs unknown from the judging time on.
The RTL passes the same runs. The unknown does not come from the design
or from a cell model. It comes from the isolation that the testbench
applies before a reset alone, and the gate-level netlist shows it where
the RTL hides it.

The failing runs (seed 1) gave the following lines.

.. code-block:: text

   ERROR 424601 ps: lane outputs unknown, sample_ready 00000000 lane_valid xxxxxxxx lane_first xxxxxxxx
   ERROR 424601 ps: writer_busy 0 rx_not_empty 0 chain_busy x gram_busy 1
   RESULT ports 10 samples 1576 beats 386 errors 3152

   ERROR 358601 ps: writer_busy 0 rx_not_empty 0 chain_busy x gram_busy x
   ERROR 358601 ps: link_tx_ctl is xxxxx
   RESULT ports 10 samples 1642 beats 386 errors 3284
   UNKNOWN link_tx_ctl from 358601 ps

2. Cause
========

Before a reset alone, the testbench holds the tested domain's copy of the
core reset (``core_rst_adc`` or ``core_rst_rx``) at 0 during the power-up
core reset, so that the domain keeps its unknown power-up state until its
own pulse at 300 ns. The core_clk logic leaves reset at 65.1 ns and runs
for 235 ns beside that unknown domain. Its status crosses into core_clk
through the synchronizers, which have no reset by design, and the unknown
reaches registers that only ``rst_core_n`` clears. The tested reset alone
does not clear those registers, as the interface specification intends,
so they are still unknown when the outputs are judged.

With ``rst_chain_rx_n`` alone, the write pointer of the receive buffer is
never reset. Its Gray value crosses into core_clk, and from 65.1 ns the
wake monitor computes ``rx_not_empty`` from it. The chain gate request
follows, then the gate's enable register and the gated clock. Once
``chain_clk`` is unknown, every chain_clk register takes an unknown value.
The unknown reaches the transmit buffer's Gram ring pointer, which is
synchronized into chain_tx_clk and drives ``link_tx_ctl``, and the Gram
engine through ``gram_word_valid``. ``chain_busy`` then holds the chain
gate request unknown, so the gated clock stays unknown after the pulse.
The events are listed in the following table.

=========  ==========================================================  ==================================
Time (ns)  Net or cell                                                 Cause
=========  ==========================================================  ==================================
0          ``u_chain_path/u_link_rx/u_write_pointer/gray``             ``rx_write_rst`` held at 0
0          ``u_link_rx/u_write_pointer_sync/data_out`` (DFFHQNx1)      unknown write pointer
65.1       ``core_rst`` falls                                          end of the power-up core reset
66.1       ``u_link_rx/write_level[1]`` (SDFHx1)                       synchronized pointer
67.1       ``rx_not_empty`` (SDFHx1), ``gate_request[9]`` (OR5x1)      ``write_level`` against retire pointer
68.1       ``u_root_cluster/gate_enable[9]`` (SDFHx1)                  ``gate_request[9]``
69.1       ``chain_clk`` (ICGx5 ``g_gate[9].u_gate/u_icg``)            ENA unknown at the rising edge
69.1       ``u_link_rx/word_valid``, ``gram_word_valid``               unknown clock
79.1       ``u_link_tx/u_gram_write_pointer/gray[0]``, ``write_busy``  unknown clock
80.1       ``u_gram_engine/frame_sent``, ``gram_tx_valid``             ``gram_word_valid``
89.3       ``link_tx_ctl[0]``                                          ``u_link_tx/send_ctl[0]``
300        ``rst_chain_rx_n`` pulse, receive pointers cleared          tested reset
358.6      ``chain_busy``, ``gram_busy``, ``link_tx_ctl`` unknown      registers outside the tested reset
=========  ==========================================================  ==================================

With ``rst_adc_n`` alone, the sample writer's state is never reset and
``writer_busy`` is unknown. Its synchronized copy in the schedule makes the
drain counter ``quiet`` unknown from 65.1 ns, because ``busy_sync`` is part
of that counter's clear condition. ``drained`` then selects between the
lane enable request and the held lane enable, which are both 0, but the
netlist's mux (``u_schedule/_1319_``, OA211x2, fed by NAND2x1
``_1318_``) evaluates an unknown select to an unknown output, so
``u_schedule/lane_enable[0]`` is unknown from 72.1 ns. The lane gates are
forced open while ``adc_rst_core`` is asserted, and the lanes are cleared.
When it releases, ``gate_request[0]`` (OAI21x1 ``_1334_``) again depends
on the unknown lane enable, so from 403.1 ns every lane clock is unknown
and ``lane_valid`` and ``lane_first`` with it. The chain gate request,
which also takes ``busy_sync``, made ``chain_clk`` unknown from 74.1 ns,
and the chain path's drop counters keep ``chain_busy`` unknown.

3. Why the RTL passes
=====================

The RTL run goes through the same start. Its ``write_gray`` is unknown
until the pulse, ``rx_not_empty`` and the chain gate request are unknown
by 67.5 ns, the gate enable by 68.5 ns and ``chain_clk`` by 69.5 ns, as the
RTL waveform shows. The RTL then hides the unknown in three ways. An ``if``
on an unknown condition takes its ``else`` branch, so ``out_valid``,
``in_record`` and the transmit pointers hold their reset values. An edge
from 0 to x or from x to 1 counts as a rising edge. A ``case`` on an
unknown state takes its ``default`` branch, so the sample writer's state
becomes ``IDLE`` on its first adc_clk edge without any reset, and
``writer_busy`` is 0 from then on. The isolated adc domain is therefore
never unknown at its pulse in the RTL run.

4. Cell models
==============

No cell model is more pessimistic than its Liberty function. The 87
combinational cells of both netlists were driven with every input vector
in 0, 1 and x (6,909 vectors), and each output was compared with the
exact three-valued result of the cell's function in the RVT TT Liberty
files. None differs in either direction. The same comparison flagged a
NAND2x1 model that turns any unknown input into an unknown output, at
``A = 0, B = x`` and ``A = x, B = 0``.

The sequential cells on the traced paths (SDFHx1, DFFHQNx1, DFFASRHQNx1,
ICGx2, ICGx5) match their Liberty ``ff`` and ``statetable`` groups,
including the unknown clock of the clock-gate latch, which holds when the
enable equals the stored value. The unknown lane enable is a property of
the netlist's structure, which evaluates the mux as separate gates.

The testbench's own cell file (``tb/kit_cells.sv``) is not compiled into
the reset simulation, which takes the kit's Verilog models. Its ICGx2
model holds on an unknown clock whatever the enable, which is more
optimistic than the Liberty function. Its only user is the two-state
Verilator bench, where this makes no difference.

5. Runs
=======

The runs are listed in the following table. The netlists are the copies
written by ``make reset-sim-final`` from run ``top_route_3``, compiled in
Icarus 13 on one core.

=================================================  ======  ===========  =========
Run                                                Seed    Result       Time
=================================================  ======  ===========  =========
Netlist, ``rst_chain_rx_n`` alone, as written      1, 2    fail         1.1 min
Netlist, ``rst_adc_n`` alone, as written           1, 2    fail         4.6 min
RTL, ``rst_chain_rx_n`` and ``rst_adc_n`` alone    1       pass
Netlist, isolation left out, ``rst_chain_rx_n``    1, 2    pass
Netlist, isolation left out, ``rst_adc_n``         1, 2    pass
Netlist, ``rst_chain_rx_n``, ``+pulse_ps=84001``   1       pass
=================================================  ======  ===========  =========

With the isolation left out, the power-up core reset clears the tested
domain as it does in the block, and the tested reset alone still raises
every reset net that it must. The run with ``+pulse_ps=84001`` passes for
another reason. The force on ``core_rst_rx`` is released at 64.0 ns,
before that synchronizer has released, so the receive write side is reset
by the core reset and the run tests no isolation at all. Any pulse earlier
than about 90 ns for the link resets, or 100 ns for ``rst_adc_n``, defeats
the isolation in the same way, because the force ends 20 ns before the
pulse. The bench does not report it.

Not run: ``make reset-sim-final`` itself, the other seeds of the four
resets together, and any run with traffic before the tested pulse.

6. Remedy
=========

The interface specification requires every clock to run while a reset is
asserted, so ``rst_core_n`` always clears the adc and receive domains in
the block. The state that the isolation creates, with the core_clk logic
running out of reset next to a domain that was never reset, cannot occur,
and no change to the design follows from it. The testbench should instead
let the power-up core reset clear every domain in the netlist runs and
bring the tested domain out of its reset state with traffic before its
pulse (an open window with samples for ``rst_adc_n``, link words for
``rst_chain_rx_n``). The tested reset is then checked in mid-traffic from
a known state, which the gate-level netlist can show. The start from an
unknown state stays with the RTL run, whose limits are given in section 3.

7. Weaknesses
=============

* The RTL run with isolation does not start the adc domain from an
  unknown state, because the writer's ``case`` default clears it. The
  shortest passing pulses of the length search for ``rst_adc_n`` rest on
  that run.
* The schedule clears the writer's marker and error events with
  ``adc_rst_core`` but not ``busy_sync``, which feeds the drain counter and
  the lane and chain gate requests.
* The read side of the receive buffer leaves core reset without waiting for
  ``core_rst_rx``. It relies on chain_rx_clk running during the core reset.
* The gate enable registers have no reset and rely on the schedule forcing
  each request high during a reset. An unknown request outside a reset
  therefore gives an unknown gated clock, which only a reset of the logic
  behind that request can clear.

Known-state runs, run clean_2t
==============================

Each reset alone now also runs from a known state: the four resets are
asserted together at power-up, samples, link words, estimates and register
reads run until every source has been busy, and only the tested reset is
pulsed at its minimum length in mid-traffic. On the final netlists of run
``clean_2t`` (commit 39267ea) the known-state runs gave the following
lines, while the isolated runs failed as before::

    top_netlist.known.core.seed1: RESULT ports 10 samples 1980 beats 252 errors 0
    top_netlist.known.adc.seed1: RESULT ports 10 samples 1980 beats 64 errors 0
    top_netlist.known.rx.seed1: RESULT ports 10 samples 1980 beats 64 errors 0
    top_netlist.known.tx.seed1: RESULT ports 10 samples 1980 beats 70 errors 0
    SUMMARY top_netlist known-state: 4 of 4 runs pass

The four known-state runs pass. The isolated runs of ``rst_adc_n`` and
``rst_chain_rx_n`` stay in as the listed miss.
