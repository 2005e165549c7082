.. ============================================================================
.. top_route_2.rst  Second top run: trunk taps and their balance
.. ============================================================================

=====================================================
Runs top_route_2 and top_route_2b: taps and balance
=====================================================

Run ``top_route_2`` took the top of commit fb6bfa0's floorplan from
synthesis through the tree (``make top-final TOP_CPUS=4-11 TOP_CORES=8``,
lane views of ``lane_route_4``). Placement converged at 0.68 and legalized
with no failure, the channels held no cell, and the trunk script split the
regional groups into taps. Its balance step gave the following (SS, clock
wires as M5, regular-Vt trunk stages every 100 um)::

    Balance: lane tree 171.6 ps past the pin, target 492.8 ps
    Balance: trunk_gram_0    597 clock pins,  621.6 ps, 128.8 ps after the lanes
    Balance: trunk_gram_1    459 clock pins,  547.7 ps, 54.9 ps after the lanes
    Balance: trunk_chain_0   301 clock pins,  447.4 ps to  483.0 ps with 1 delay buffers a branch
    Balance: trunk_chain_5   419 clock pins,  654.2 ps, 161.4 ps after the lanes
    Balance: trunk_cfg_0     192 clock pins,  560.1 ps, 67.3 ps after the lanes

The arrivals at the taps showed where the time went. The Gram gate's output
came at 193 ps, its four-stage trunks of 213 to 281 um took 205 to 240 ps (50
to 60 ps a stage), and the trees below the taps of 450 to 715 pins took 125
to 170 ps. The chain taps in the strip held the alignment buffer's and the
register files' clock pins, for which the tree builder made a subtree of
their own 140 ps ahead of the registers (leaves from 482 to 645 ps on one
tap). The tree's hold repair then added 4,621 buffers.

The run was stopped in the repair after global routing, which had 5,452
setup misses led by ``u_lane3/scan_en`` at -196.7 ps. The hook before
global routing held test_mode low but left scan_en free, so the repair timed
the scan enable's fanout into the lanes at 1 GHz, which only the shift mode
uses, at 10 ns. The hook now holds scan_en low too, and shift-mode hold is
left to the ECO stage.

Run ``top_route_2b`` restarted from the tree with low-Vt trunk stages, taps
of at most 400 pins within 20 um, the memories on trunks of their own and
the hook fixed. The taps came 50 to 60 ps earlier, and so did the lanes,
whose branches had the same low-Vt buffers::

    Balance: lane tree 171.6 ps past the pin, target 439.4 ps
    Balance: trunk_gram_9    351 clock pins,  537.5 ps, 98.1 ps after the lanes
    Balance: trunk_chain_10  207 clock pins,  555.8 ps, 116.4 ps after the lanes
    Balance: trunk_cfg_1     120 clock pins,  507.5 ps, 68.1 ps after the lanes

It was stopped in detailed routing in favour of ``top_route_3``, which keeps
regular-Vt buffers on the two lane branch stages (the lanes' registers then
arrive at the plan's figure), uses ICGx5 for the Gram and chain gates,
which drive a trunk to each of their taps, and stretches the trunk stages
to 130 um.

============================  ===============  ===============  ===============
Figure at SS (balance step)   top_route_2      top_route_2b     top_route_3
============================  ===============  ===============  ===============
Lane register target          492.8 ps         439.4 ps         459.2 ps
Gram taps                     544 to 622 ps    508 to 538 ps    432 to 471 ps
Chain taps                    447 to 654 ps    413 to 556 ps    430 to 478 ps
Register unit (cfg_clk)       560 ps           481 to 508 ps    471 to 508 ps
Taps later than the lanes     9 of 26          25 of 42         2 of 42
============================  ===============  ===============  ===============
