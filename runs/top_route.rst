.. ============================================================================
.. top_route.rst  Top through routing, GDS and sign-off
.. ============================================================================

===========================================
Run top_route_1: top to GDS, first sign-off
===========================================

The top was taken from synthesis to GDS with ``make top-final
TOP_CPUS=4-11 TOP_CORES=8`` on the views of the lane of ``lane_route_4``,
with the flow of commit 9368de8 and a placement density of 0.65 (commit
2d12ae2). It is the first pass through every stage, and every miss it
showed is listed in ``signoff/pending``.

Placement and trunk
===================

The placement without pins diverged at a density of 0.60 on the smaller
lanes (GPL-0305 at iteration 3,700, HPWL rising by 560% at iteration 410).
Runs of that step alone at 0.55 and with a lower initial density penalty
diverged too, and 0.65 converged. The setup repair after placement took the
top from -88.6 ps to -12.3 ps.

The trunk script built a three-buffer feed of 116 um, the shared lane root
buffer and eight three-buffer branches of 113.9 to 119.4 um, and the
regional trunks. The balance step then gave::

    Balance: lane tree 171.6 ps past the pin, target 708.1 ps
    Balance: lanes             8 clock pins,  491.1 ps to  728.1 ps with 7 delay buffers a branch
    Balance: trunk_gram     2780 clock pins,  708.1 ps to  708.1 ps with 0 delay buffers a branch
    Balance: trunk_chain    1882 clock pins,  590.2 ps to  683.2 ps with 3 delay buffers a branch
    Balance: trunk_cfg       192 clock pins,  543.6 ps to  702.8 ps with 5 delay buffers a branch
    Balance: trunk_ungated   401 clock pins,  451.1 ps to  719.8 ps with 8 delay buffers a branch
    Balance: divider phase      hold -481.4 ps to   20.8 ps with 20 delay buffers

Hold repair after the tree left 1,041 endpoints for the flow's repair,
which ended at -47.4 ps in the flow's own constraints (scan enable free).

Routing
=======

Global routing ended with no overflow (M2 25.5%, M3 23.2%, M4 21.6%, M5
15.0%, M6 17.6%, M7 4.5% of resources used, 537,797 um). The first attempt
stopped in the repair after global routing, whose wire buffers on nets
across the lanes could not be legalized (DPL-0036), so that repair is now
skipped. Detailed routing converged from 16,087 violations to 2 in 60
iterations, 453,643 um of wire. Both are at the keep-out's north edge::

    violation type: Short
        srcs: obstruction: ... net:chain_rx_clk
        bbox = (359.3880, 90.7150) - (359.4060, 90.7200) on Layer M3
    violation type: Metal Spacing
        srcs: obstruction: ... net:u_chain_path/u_align/read_data\[0\]
        bbox = (299.4640, 90.7200) - (299.5850, 90.7680) on Layer M4

The flow's final report then stopped on the ground grid::

    [WARNING PSM-0038] Unconnected shape on net VSS at (301.536um, 90.711um) - (357.264um, 90.729um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The keep-out ends exactly on a row boundary at 90.72 um, and its M1 to M7
obstructions take the vias of the rail that the first row above it shares
with the keep-out. The rail east of the alignment buffer is left without a
via, and 104 cells on it have no ground. The final stage was run again with
the flow's ground drop analysis skipped (``GND_NETS_VOLTAGES`` empty on
the command line), which streamed the GDS. The fix is to end the layer
obstructions half a row below the keep-out's edge, and to keep the link
clock pins clear of it. It needs a new floorplan and was not made in this
run.

Sign-off
========

The whole sign-off run (``signoff run signoff/ucn_top.toml --out
build/signoff/ucn_top -j 8 --record``) took 24 minutes. Every check that
the first pending list had marked as not built passed except these, whose
rows now stand in ``signoff/pending``::

    OPEN  grid         fail connected/VSS: 105 pins and shapes are cut off: PHY_EDGE_ROW_328_7_Left_5904/VSS, ...
    OPEN  lvs          fail opens: 1 of 50958 nets open: VSS (u_chain_path/u_link_rx/_3096_/VSS on M1 at 316.683 90.720 um ...)
    OPEN  ir           error drop/VSS: VSS is not in one piece; see the check grid
    OPEN  routing      fail rules/Metal_Spacing/M4: 1 ..., fail rules/Short/M3: 1 ...
    OPEN  slack        fail setup/func/SS: -0.35511 ns ... u_gram_engine/u_products/g_entry[3].u_multiplier/sum_rows[39]$_DFF_P_/QN to u_gram_engine/addend[245]$_DFFE_PP_/D; 346 of 13804 endpoints miss
                       fail hold/func/FF: -0.12295 ns ... u_chain_path/u_link_rx/word_data[29]$_DFFE_PP_/QN to u_gram_engine/upstream_buffer[285]$_DFFE_PP_/D; 572 of 13763 endpoints miss
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.087222 ns (at most 0.05) ...; fail slew/func/TT: 165.32 ps (at most 60) ...
    OPEN  electrical   fail slew/func/SS: 111 pins over; worst u_gram_engine/u_products/_1009_/A 0.5481 ns (at most 0.32)

DRC (on 166 of the die's 828 windows), equivalence with the synthesized
netlist, the RTL match, gate-level simulation, structure, crossings,
placement, macros, power (53.6 mW on the workload), corners, parasitics,
constraints, exceptions, mutants and the lane level passed. The first
verdict was SIGNOFF FAIL, because the earlier pending rows of the checks
that now pass no longer matched a failure. Those rows were removed and the
run was repeated without ``--record``, which gave::

    SIGNOFF OPEN ucn_top (not signed off): 23 passed; open: grid, routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every miss but the cut rail comes from two causes. The Gram engine does not
fit the strip, so its cells spread into the channel between lanes 6 and 7,
which stretches data nets (setup, slew) and the Gram tree (insertion,
skew, port-register arrivals). The hold misses are on link receive data
into the Gram upstream buffer, where the Gram tree's late leaves meet the
chain tree's early ones, and the flow's last repair left them because its
constraints mix both modes. Repair after global routing, which was skipped,
would have taken part of the slew.

Project reports
===============

The clock and design reports on the final database with parasitics
estimated from placement (``make clock-reports design-reports``) gave the
figures in the following table.

=============================  ============  ============  ==========
Figure                         SS            FF            Limit
=============================  ============  ============  ==========
Trunk spread                   90.8 ps       55.2 ps       30 ps
Spread without common path     41.0 ps                     (figure)
Late mismatch at lane pins     16.9 ps                     (figure)
Worst gate enable slack        128.1 ps      507.3 ps      0 ps
Top insertion, max             952.0 ps      622.6 ps      595 ps
Top insertion, mean            724.5 ps                    (figure)
Top skew                       324.3 ps      265.3 ps      80 ps
Gated-flop share               98.5%         98.5%         90%
SLVT share, top and block      0.0%                        32%
Channel widths                 11.976 um                   12 um
Cells in the channels          2,745                       0
=============================  ============  ============  ==========

The latest register is in the Gram engine (952.0 ps, against a mean of
767.2 ps for that group). The strip is 61.9% full, and 2,202 Gram engine
cells were placed in the northern channel between lanes 6 and 7 and in the
spine, far from the Gram trunk's end, so the tree builder reached them with
long branches. The spread over the lane pins is judged as latest late less
earliest early including the shared path, whose derate alone is 49.8 ps at
SS. Keeping the Gram engine in the strip (blockages in the channels, or a
wider strip) and a shorter feed are the next changes.

The scan shift simulation of the final netlists passed on all 80 chains
(29,250 flops, longest 451, 1,445,540 bits compared, 214 s). The
four-state reset simulation of the final netlists passed with 0 errors on
three seeds at each level.

Flat timing
===========

``make flat-timing`` timed both final netlists together, each lane copy
with its own parasitics, at SS and FF in both modes. The lanes' own paths
and the paths across the lane boundary hold at FF, and the top's own paths
miss as in the sign-off run. The results are given in the following table.

==============================  ============  ============  ==========
Figure (func)                   SS            FF            Limit
==============================  ============  ============  ==========
Setup, inside lanes             +104.5 ps     +485.7 ps     0
Setup, lane boundary            -37.1 ps      +408.7 ps     0
Setup, top                      -355.1 ps     +126.2 ps     0
Hold, inside lanes              +43.1 ps      +9.7 ps       0
Hold, lane boundary             +47.8 ps      +13.2 ps      0
Hold, top                       -97.1 ps      -122.9 ps     0
Skew in each lane               21.7 ps                     80 ps
Insertion, max                  952.0 ps      622.6 ps      595 ps
Skew across the block           844.2 ps      558.7 ps      100 ps
==============================  ============  ============  ==========

Hold inside a lane is 9.7 ps at FF in the flat run, against 8.5 ps for the
lane alone. The block skew counts the divider flop at the root (107.9 ps at
SS) as a core_clk register, where the clock report leaves it out. The shift
mode gives the same clock figures.
