.. ============================================================================
.. top_place.rst  Top-level placement runs
.. ============================================================================

=====================================
Runs top_place_1 to top_place_5
=====================================

1. Floorplan
============

The top was placed with ``make top-place`` on eight pinned cores (three and a
half minutes for global placement). The floorplan hook derives the die from
the lane outline::

    lane outline           57.78 x 98.82 um
    channel, spine         12.00, 32.40 um
    lane array            267.12 x 230.04 um
    east strip             93.70 um wide (Gram pair needs 87.66)
    die                   374.98 x 234.36 um, 87879 um2, 1.600:1

The placement hook reports the use of the spine and the strip. The strip
holds the Gram engine, the chain path and the register unit around five
memories, and comes to 52.8% of its rows::

    spine          2090.8     7913.9    26.4%    16094
    strip          3330.2     6307.9    52.8%    24629
    keep-out          0.2        0.0     0.0%        2

The picture ``top_place.png`` shows the result of ``top_place_5``. Some top
cells sit in the 12 um channels between lane columns, which the plan keeps
plain. This is listed as an open item.

2. Timing
=========

The first two runs used a lane view written from the lane before its clock
tree, whose Liberty carries the unbuffered clock net as 1.4 ns of macro clock
delay. Their worst paths (-1888.7 ps and -1512.2 ps) ran from ``scan_en``,
which the flow's constraints leave free so that shift paths are repaired,
into lane pins with that delay. The first run also used a stand-in SDC of the
top. Neither figure says anything about the top's own logic.

The third run used a lane view written after the lane's stock clock tree
(``lane_cts_1``), with 206 ps of insertion in the view. The functional
timing at SS was then read with ``scripts/placed_timing.tcl`` and the func
constraints::

    INFO  all endpoints      WNS -99.6 ps, TNS -6594.4 ps
    INFO  lane pins          WNS -99.6 ps (ideal top clock against the lane's built tree)
    INFO  top registers      WNS -43.8 ps, 347 failing endpoints

The results of the three runs are compared in the following table.

===============================  ==============  ==============  ==============
Figure                           top_place_1     top_place_2     top_place_3
===============================  ==============  ==============  ==============
Lane view from                   placement       placement       clock tree
Worst path, flow constraints     -1888.7 ps      -1512.2 ps      -853.5 ps
Top registers, func mode         -83.9 ps        not read        -43.8 ps
Lane pins, func mode             not read        not read        -99.6 ps
Cells of the top's own logic     44,400          44,423          44,423
===============================  ==============  ==============  ==============

The top's own registers are within 5% of the period. The worst of them is a
word register of the receive buffer's read side. The lane pins miss because
the top's clock is still ideal while the lane view carries its own 206 ps of
insertion. The plan balances the top's registers to the lanes' internal
arrival, which moves these launches by the same amount. The reset and tap
bus inputs of the lane have the largest internal setup (514 ps on
``tap_rst``), since they fan out to every tap flop. Registering them at the
lane's edge is the fix if they still miss once the trunk is built.

3. Placement repair
===================

Run ``top_place_4`` used the lane with its edge registers and stitched
chains. The lane pins improved to -62.1 ps, but the top's own registers fell
to -91.4 ps on a path of the Gram engine::

    u_gram_engine/u_products/g_entry[2].u_multiplier/sum_rows[38]  (start)
    ... 12 gates of the product's carry-propagate adder              679.7
    u_gram_engine/place4472, place4471  (BUFx6f)                   845.7
    u_gram_engine/_14941_  (NAND2x1, fanout 8, sign extension)      909.2
    u_gram_engine/addend[344]/D                                    1016.9   -91.4 (VIOLATED)

The adder stage itself meets the period with about 200 ps to spare before
placement. Placement put the product's adder and the addend register apart,
and the product's sign bit fans out to the eight upper bits of its 32-bit
field. ORFS repairs setup only after the clock tree, so run ``top_place_5``
added a repair after global placement (``flow/ucn_top/place_repair.tcl``),
with ``scan_en`` and ``test_mode`` held at 0 so that the repair does not
chase the scan enable's fanout::

    core_clk setup before repair: WNS -91.4 ps
    core_clk setup after repair: WNS -36.9 ps

    INFO  all endpoints      WNS -36.9 ps, TNS -1623.8 ps
    INFO  lane pins          WNS -36.9 ps (ideal top clock against the lane's built tree)
    INFO  top registers      WNS -20.5 ps, 123 failing endpoints

The repair resized 129 cells (81 by threshold voltage, all within RVT and
LVT). Both levels are now within 5% of the period at SS after placement. The
remaining lane-pin misses are the scan inputs of the lanes, which carry the
top's 400 ps port budget and the ideal top clock.

Not run: clock tree at the top, routing, and every check that needs them.
