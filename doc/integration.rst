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

A slot's marker must come at least 1.2 us (148 samples) after the last
sample of the previous slot, and so must the first sample of a burst that
the marker rule skips. Upstream records arrive within 1 us of their samples
(interface specification, section 4.1), so every record of one slot has been
paired or flushed at every chip before the next slot's first record is formed
or its first upstream record arrives, and no record can pair with one of
another slot.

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
the block's clock root. ``cfg_phase`` is low during the core reset and the
register unit's two following cfg_clk cycles. From the third cfg_clk rising
edge after the release on (core_clk edge 5), it is high in every core_clk
cycle that ends with a cfg_clk rising edge. No AXI handshake output can rise
before that third edge. The chip's register bus must launch and capture on
the marked edges. In scan test the divider is bypassed and cfg_clk is
core_clk.

5. Clocks and resets
====================

core_clk enters at the foot of the centre channel on the south edge and
runs the block's planned trunk. adc_clk enters on the south edge in the
same channel, and the link clocks enter on the east edge beside the link
pins.

The chip's clock tree must balance the block to the mean core_clk arrival
at its port registers, from which the port budgets of the specification
count. The chip constraints hold the same mean for each corner
(section 8.3). The means of run |views_run| are given in the following
table.

.. include:: integration_views.rst
   :start-after: .. begin core-clk-means
   :end-before: .. end core-clk-means

The clock reports of the routed top give the late arrivals of core_clk at
SS and FF with the 5% derate. The latest arrival at the top's own registers
and the range of arrivals at the eight lane clock pins on run |views_run|
are given in the following table, with the clock tree paths of the lane's
timing view from its clock pin to its earliest and latest register, which
each lane adds to its pin's arrival.

.. include:: integration_views.rst
   :start-after: .. begin core-clk-tree
   :end-before: .. end core-clk-tree

All clocks must run while any reset is asserted. The minimum reset lengths
are 64 ns for ``rst_core_n``, 100 ns for ``rst_adc_n`` and 50 ns for each
link reset. After ``rst_core_n``, software writes the slot registers and then
``CTRL``. Taps are loaded by writing the tap store and then ``TAP_ARM``.

6. Outline, keep-out and supplies
=================================

The block is a rectangle delivered in R0, with a keep-out at its south-east
corner. The outline and the keep-out of run |views_run| are given in the
following table.

.. include:: integration_views.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The keep-out holds no cells of the block and none of its routing on M1 to
M7. The sampling PLL and its regulator are placed there by the chip team,
which may place cells in the keep-out and route in it on every layer. The
block's routing obstructions end 0.135 um (half a row) below the keep-out's
north edge, because the rail on that edge and the vias beside it stand in
that strip, so the chip's shapes on M1 to M7 must stay below it. M8 and M9
are not obstructed anywhere in the abstract and are the chip's over the
whole block.

In ``ucn_top.lef`` the SIZE is the bounding rectangle, and the block's own
footprint, the rectangle less the keep-out, is a polygon on the OVERLAP
layer. A placer therefore sees the PLL beside the block and not on it. The
obstructions on M1 to M7 cover the footprint and the 0.135 um strip, and
those on the threshold-voltage implant layers cover the footprint alone. The
chip's technology LEF must define a layer of TYPE OVERLAP, which the ASAP7
technology LEF leaves commented out. Without it OpenROAD warns (ODB-0176) and
ignores the footprint, but keeps the obstructions, which stand before it.

The pins of each interface stand together on one edge. The sample pins
enter at the spine, the link receive pins stand above the keep-out with the
transmit pins above them, and the estimate and AXI pins lie over the gap
between the Gram memories. The clock, reset and test pins and the top's
scan ports are in the centre channel of the south edge, and the lanes' scan
ports in the channels west and east of it. The edge, layer and span of each
group on run |views_run| are given in the following table.

.. include:: integration_views.rst
   :start-after: .. begin pins
   :end-before: .. end pins

VDD and VSS are brought out on the top's M7 straps. The chip connects them
from M8 and M9. The static IR drop budget of 3% per rail, measured from
the block's supply pins, is shared as 1.0% in the lane and 2.0% in the top,
and assumes that the chip's grid holds every M7 strap pin at the nominal
supply. The drop of each level on run |views_run|, as the sign-off run of
the same layouts measured it, is given in the following table with the
place of the worst drop. The top's figures rest on the planned macro powers
and are therefore estimates.

.. include:: integration_views.rst
   :start-after: .. begin ir-drop
   :end-before: .. end ir-drop

The tables of sections 5 and 6 are written by ``make views-notes`` with
those of section 8 (section 8.1). The IR drop is read from the sign-off
output that ``VIEWS_SIGNOFF`` names, by default ``build/signoff``, where
``make signoff`` writes it, and the command fails unless that output was
made from the layouts of the views.

7. Modes and scan
=================

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift
mode both are 1, every clock runs at 10 ns, the divider is bypassed so that
cfg_clk is core_clk, and every regional gate is open through its test
enable. OpenSTA passes no rising clock edge through a gate whose SE is held
at 1, so a case of 1 on ``test_mode``, or on the chip net that drives it,
leaves every register behind the ten regional gates untimed. When the
block's netlist is timed in shift, ``test_mode`` must be left free and the
divider bypass set on the select pins of the cfg_clk mux
(``u_root_cluster/u_cfg_mux/u_mux``, A2 at 1 and B2 at 0), as the block's
own shift constraints do. The block's 80 chains are listed in the following table. Each
chain shifts on the rising edge of its clock with ``scan_en`` high, and its
flops are inverted in pairs as the scan chain listing of the flow gives.

==============  ================  ============  ==========================
Scan ports      Chains            Clock         Flops a chain
==============  ================  ============  ==========================
8i to 8i+6      lane i, 0 to 6    core_clk      384 (385 in the last)
8i+7            lane i, 7         adc_clk       199
64 to 75        top               core_clk      417 (418 in port 75)
76              top               cfg_clk       190
77              top               adc_clk       451
78              top               chain_rx_clk  404
79              top               chain_tx_clk  96
==============  ================  ============  ==========================

8. Hand-off views
=================

8.1 Views
---------

``make views`` writes the views of the block from the routed databases of
both levels into ``build/views``. Where the sign-off run extracted the same
databases, its parasitics of each corner are used, and otherwise the run
stops unless ``VIEWS_PARASITICS=flow`` names the flow's own extraction. The
kit has one set of extraction rules, so the files of the three corners hold
the same parasitics. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ucn_top.gds``
     - Layout of the whole block, with the eight lane copies merged from the
       lane's routed GDS. The kit ships its four memories (fakeram_256x128,
       fakeram7_64x256, fakeram7_256x32, fakeregfile_64x64) as LEF and
       Liberty only. Their cells in the GDS are therefore empty, and the
       chip must take their layout from elsewhere.
   * - ``ucn_top.lef``
     - Abstract with every signal pin on the edge and layer of the routed
       top, VDD and VSS on the M7 straps, the footprint on the OVERLAP
       layer, and obstructions on M1 to M7 over the footprint and the
       0.135 um strip at the keep-out's north edge (section 6). M8 and M9
       are free for the chip.
   * - ``ucn_top_slow.lib``, ``ucn_top_fast.lib``, ``ucn_top_typical.lib``
     - Timing model at SS, FF and TT (section 8.2)
   * - ``ucn_top.v``, ``ucn_lane.v``
     - Final netlists. The top's netlist holds the lanes as instances of
       ``ucn_lane``.
   * - ``ucn_top_SS.spef``, ``ucn_lane_SS.spef`` and the same for FF and TT
     - Parasitics of each level. Every lane copy reads the lane's file by
       its instance path, after the top's file.
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode as the chip sees the block (section 8.3)
   * - ``clock_tables.txt``
     - Clock tables of the routed top (section 9)
   * - ``MANIFEST.txt``
     - Checksums of the views and of the databases and parasitics they come
       from

The netlists, parasitics, GDS and the views written from them are not
committed. The chip constraints are committed under ``constraints/chip/``
and must be those of the run that is handed off. ``make views`` fails while
they differ from the files it has just written, and names each file that
differs. ``make views-constraints VIEWS=folder`` copies both files from a
finished views folder, whose ``MANIFEST.txt`` must list them as they stand,
and ``make views-committed`` repeats the comparison without building the
views again.

The tables of sections 8.2 to 8.4 are generated from a views folder by
``make views-notes VIEWS_RUN_NAME=name``, which writes them to
``doc/integration_views.rst``. The first line of that file names the run and
the checksums of the three Liberty models in the folder's ``MANIFEST.txt``,
and the tables here are those of run |views_run|. It must be written again
from the views of the run that is handed off.

8.2 Timing model
----------------

Each corner's model is written in an OpenSTA session of its own, from both
final netlists with the top's parasitics and each lane copy's parasitics.
The block's functional constraints are read without their driving cell,
which the model would otherwise count into every arc, and with ``scan_en``
left free, so that the scan arcs stay in the model. Derates and port delays
are left out. ``write_timing_model`` gives the setup and hold arcs at the
clock pins, the clock-to-output arcs and the clock tree paths. Two parts are
then written by the project's own measurements:

* cfg_clk is made inside the block, and ``write_timing_model`` leaves out
  every path that it captures or launches. Its rising edges are core_clk
  rising edges, so the AXI inputs and ``scan_in[76]`` get setup and hold
  arcs at the core_clk pin, and the AXI outputs get clock-to-output arcs
  from it. A port that reaches both clocks keeps the larger margin.
* Every output is timed again at each load of the kit's template, from
  1.44 to 92.16 fF. The tables of ``write_timing_model`` leave out the
  block's own port wire, which made them up to 98 ps short at 10 fF on the
  scan outputs.

The clock tree paths give the earliest and latest arrival of each clock at
its registers and memories. Those of run |views_run| are given in the
following table. The earliest core_clk register is the divider flop at the
trunk root, and the latest is in the Gram engine.

.. include:: integration_views.rst
   :end-before: .. end clock-tree-paths

The model is used as follows:

* It must be timed with propagated clocks. With ideal clocks OpenSTA takes
  the clock tree paths out of the arcs again, the shortest one at capture.
* The setup and hold arcs are scalars for an input slew of zero.
* Each clock-to-output table holds the longest path, and a hold check uses
  the same table. The shortest path to an output can be some tens of ps
  earlier, as ``views_output_hold_gap`` in each corner's comparison
  (``compare_SS.txt`` and so on) gives.
* The AXI arcs at the core_clk pin hold at the core_clk edges that are
  cfg_clk rising edges, which ``cfg_phase`` marks (section 4).
* The model is written with ``test_mode`` at 0. In shift the divider is
  bypassed, so the cfg_clk registers are reached without the divider flop
  and their arcs are one flop delay early, at a 10 ns shift period.

8.3 Constraints that the chip sees
----------------------------------

``func.sdc`` and ``shift.sdc`` under ``constraints/chip/`` are written by
``scripts/views/write_chip_sdc.tcl`` and give the block's clocks at its
pins, the case analysis of each mode, and the port budgets of the
interface specification. In func, ``test_mode`` and ``scan_en`` are held at
0. In shift, ``scan_en`` is held at 1 and ``test_mode`` is left free. The
Liberty model holds no gate and needs no other case. On the block's
netlist, ``shift.sdc`` sets the bypass on the select pins of the cfg_clk
mux, which it finds by instance name relative to the block, so the block
must be the current instance when the file is read. ``func.sdc`` is written
for the Liberty model only; on the netlist it leaves the cfg_clk registers
without a clock. In func, cfg_clk is put on the
core_clk pin as a clock divided by two, because the model times the AXI
ports from that pin, and each port is then timed in its own clock alone. In
shift every clock runs at 10 ns and the AXI ports run on core_clk.

Each budget counts from the mean arrival of its clock at the block's own
registers, the lanes and memories left out, as the block's own constraints
count it. The clocks of the chip constraints stand at the block's pins, so
each input delay is the budget plus that mean, and each output delay the
budget less it. The mean depends on the corner, so the constraints hold it
for each corner and take the one named by the Tcl variable
``ucn_top_corner`` (``SS``, ``FF`` or ``TT``, by default ``SS``), which the
chip sets to the corner of the model it times before it reads them. The
means of run |views_run| are given in the following table.

.. include:: integration_views.rst
   :start-after: .. begin mean-arrivals
   :end-before: .. end mean-arrivals

Read this way on the slow and the fast model, with propagated clocks and
without uncertainty or derate, the worst port slacks of run |views_run| in
func are those in the following table.

.. include:: integration_views.rst
   :start-after: .. begin port-slacks
   :end-before: .. end port-slacks

8.4 Agreement with flat timing
------------------------------

Every arc of each model was compared with flat timing of both netlists at
its corner, as *Niccolite-UCN project checks*, section 5, describes. The
results of run |views_run| are given in the following table.

.. include:: integration_views.rst
   :start-after: .. begin flat-comparison
   :end-before: .. end flat-comparison

9. Clock tables
===============

``make views-clock`` runs the project's clock report on the routed top with
the sign-off extraction and the lane views, at SS and FF in func and shift,
and writes ``build/views/clock_tables.txt`` from the four reports. The
tables give the early and late arrival of the core_clk rising edge at the
eight lane clock pins and at the CLK pins of the ten regional gates, the
spread of each group, and the setup slack of each gate enable against the
gate's own clock. A figure over its limit is shown as it is, with ``over``
or ``fails`` beside it. The tables of run ``clean_11`` (commit fb1ca9b) are
kept in ``runs/clean_11_clocks.txt`` and given below.

.. include:: ../runs/clean_11_clocks.txt
   :literal:

10. Open items
==============

The block is signed off on run ``clean_11`` (commit fb1ca9b), one
``make signoff`` in a clean checkout with an empty build folder, in one
pass (``runs/clean_11.rst``): SIGNOFF PASS at both levels (the top with IR
drop within its 2.0% share per rail) and every project check passing, the
flat timing across the hierarchy and the reset simulation of the final
netlists among them. Its views step failed on its last rule only, because
the run's commit carried an older chip SDC; the chip SDC under
``constraints/chip/`` is byte-identical to the one the run wrote. The
top's worst hold slack is +0.8 ps at FF, on a scan path. The items that
stay open are given in the following table, each
also in the repository's pending list.

=====================================  =============================================================
Item                                   Figure on ``clean_11``
=====================================  =============================================================
Top mutants                            two control mutants of the slot length capture survive the top bench (103 and 108), argued unobservable in legal operation, with no proof or test
Gram gap mark                          the Gram engine does not take the receive buffer's gap mark, so a lost Gram word is found at the next word out of place (interface specification, section 6.3)
Lane mutants                           three or four survive the lane's benches (run ``lane_mutants_2``), none shown by legal stimulus
Slot writer                            a sample reset that begins and ends inside one window before its marker loses that slot without a count (interface specification, section 8)
=====================================  =============================================================

The tables of sections 8.2 to 8.4 are those of run |views_run|, as
section 8.1 describes.
