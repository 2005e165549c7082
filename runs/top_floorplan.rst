.. ============================================================================
.. top_floorplan.rst  Top floorplan sized for its own logic
.. ============================================================================

====================================
Runs top_fp_1 to 3: strip placement
====================================

The first routed top (``top_route_1``) placed 2,202 Gram engine cells in the
channel between lanes 6 and 7, because the east strip had been sized for its
memories alone. The strip is now sized from the synthesized area of its units
at 58% (specification, section 10.2), which gives a die of 374.11 x 233.82 um
(87,475 um2, under the 94,000 um2 goal) and a strip of 101.47 x 147.15 um
above the keep-out::

    Top sizing
      u_gram_engine          2868.9 um2,  2778 flops
      u_chain_path           1191.3 um2,  1467 flops
      u_registers             363.0 um2,   389 flops
      u_schedule              104.6 um2,    87 flops
      u_tap_loader             37.4 um2,    67 flops
      strip logic            4565.1 um2, 7870.9 um2 at 58%
      memories with halos    6967.6 um2
      east strip             101.47 x 147.15 um above a keep-out 84.51 um high
      strip free             7964.0 um2, logic at 57.3%
      die                    374.11 x 233.82 um, 87475 um2, 1.600:1

Every channel between partitions carries a placement blockage, the keep-out's
layer obstructions end half a row below its edge, and the south pins are
buffered at the spine end of their channels. ``check_power_grid`` on the new
floorplan found no cut rail at the keep-out's edge (its only unconnected
shapes were the unplaced cells at the core's origin).

Divergence of global placement
==============================

The runs ``top_fp_1`` (the divergences) and ``top_fp_2`` (0.68) were made
on the synthesized netlist of ``top_route_1`` with the flow of the working
tree, on eight cores, stopping after global placement. Every run diverged and fell back to its best snapshot, as the
following table gives.

==================================================  =======  ================================
Run                                                 Density  Result
==================================================  =======  ================================
Placement without pins, new floorplan               0.55     reverted to iteration 380, 24.4%
Placement without pins, new floorplan               0.60     reverted to iteration 384, 22.3%
Placement without pins, new floorplan               0.65     reverted to iteration 380, 22.2%
Placement without pins, new floorplan               0.70     reverted to iteration 382, 21.3%
With pins, estimate and AXI pins over the memories  0.55     reverted to iteration 331, 23.0%
With pins, estimate and AXI pins over the memories  0.60     reverted to iteration 329, 22.5%
Flow placement, pins over the Gram gap              0.60     reverted to iteration 851, 17.0%
Flow placement, pins over the Gram gap              0.68     converged at iteration 882, 9.9%
==================================================  =======  ================================

The tool's lines at the break were::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0629079, HPWL increase: 25.44%.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  380 overflow: 0.244 HPWL: 289603182

Two causes were found. Placements compared ten iterations apart at the break
showed the estimate registers of the Gram engine leaving the western Gram
memory by 35 to 38 um in one step. The estimate pins stood over that memory
and the AXI pins over the other one, so their registers were pulled onto the
memories and pushed off again as the density penalty grew. Those pins now
stand over the gap between the memories, where the Gram engine and the
register unit are placed.

With the pins moved, the flow's placement still diverged at 0.60 and
converged at 0.68. Coarse density maps (10 um tiles) at the snapshots showed
no region over 70%, so the overflow left was local. The strip is planned at
58% and is walled in by its memories, the keep-out and the blocked channels.
With the timing-driven repair's 4% of added area it needs about 60%, so a
target density of 0.55 or 0.60 leaves its cells no room that they can reach.
The first floorplan's strip was 89% full, which explains why 0.55 and 0.60
diverged there too, and why 0.65 converged only by spilling into the open
channels. The density is set to 0.68, which leaves the strip about 12% of
margin.

Run ``top_fp_3``, at 0.60 on a strip sized at 48% (die 381.02 x 238.14 um,
strip logic at 47.1%), tested this explanation. Its placement without pins converged at
iteration 441 (9.9% overflow), the only one that did at any density, so the
strip's fill is the cause of that divergence. Its flow placement still fell
back, later than before (iteration 1,246, 19.6%), so the timing-driven
placement with pins has a further cause at 0.60 that was not found. The
placement without pins only seeds the pin placer, and the flow goes on from
its snapshot.

Legalization
============

The first legalization after the converged placement failed on two cells::

    [INFO DPL-0035]  wire4449
    [INFO DPL-0035]  u_gram_engine/u_gram_ram0/_1449_
    [ERROR DPL-0036] Detailed placement failed.

``wire4449`` is a wire buffer that placement repair put on the output net to
``scan_out[74]`` at (209.1, 55.0) um, over lane 3, where no row lies within
the legalizer's reach. This is the cause of the DPL-0036 that stopped the
repair after global routing in ``top_route_1`` too, where two wire buffers of
the Gram engine stood over lane 7. Every south port net is now left untouched,
with its port buffer fixed at the spine end of its channel, so no repair
buffers a net that crosses a lane.

The inverter was left by global placement over the western Gram memory,
29 um from the nearest row, since the memory's west side faces a blocked
channel. The legalizer's default reach is 27 um, and it is raised to 60 um
in x and 40 um in y for the placement stage.
