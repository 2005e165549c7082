.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

==================
Niccolite-UCN runs
==================

Every run that decided something is listed in the following table, failed
ones too. Slack is core_clk setup at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps of uncertainty. Stages before the clock tree use
ideal clocks. Hold, overflow and DRC are given once a stage reports them.

==============  =====  =====================  =========  ============  ===========  ========  =====  ==========================  =======
Run             Level  Stage reached          WNS (ps)   TNS (ps)      Hold (ps)    Overflow  DRC    Area                        Commit
==============  =====  =====================  =========  ============  ===========  ========  =====  ==========================  =======
lane_taps       lane   synthesis              n/a        n/a           n/a          n/a       n/a    3,857 um2 (8 taps)          87c97f8
lane_place_1    lane   global placement       +3.7       0             n/a          n/a       n/a    core 64.26 x 110.70 um      87c97f8
lane_place_2    lane   global placement       +55.5      0             n/a          n/a       n/a    core 56.70 x 97.74 um       d81d3cc
lane_cts_1      lane   clock tree (stock)     +0.3       0             +10.0        n/a       n/a    23,446 cells, 60.1%         d81d3cc
lane_place_3    lane   global placement       +112.6     0             n/a          n/a       n/a    57.1% (scan stitched)       bddde19
lane_route_1    lane   GDS (stock tree)       +17.4      0             +8.2         0         0      23,514 cells, 60.3%         3cbac84
lane_route_2    lane   GDS, sign-off run      -8.7       -8.7          +8.2         0         0      3,309 um2 cells, 60.3%      fcf5c9e
top_place_1     top    global placement       -1888.7    -1,792,585    n/a          n/a       n/a    die 416.45 x 260.28 um      trial
top_place_2     top    global placement       -1512.2    -2,013,571    n/a          n/a       n/a    die 374.98 x 234.36 um      abdbb60
top_place_3     top    global placement       -43.8      see record    n/a          n/a       n/a    52,502 cells, 87,879 um2    00b2001
top_place_4     top    global placement       -91.4      -5,860        n/a          n/a       n/a    die 374.98 x 234.36 um      6bcd2d2
top_place_5     top    placement + repair     -36.9      -1,624        n/a          n/a       n/a    die 374.98 x 234.36 um      284b2da
lane_route_3    lane   GDS, sign-off run      +129.6     0             +7.9         0         0      20,969 cells, 58.1%         0696766
lane_route_4    lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      20,932 cells, 61.9%         9368de8
top_cts_1       top    trunk and trees        n/a        n/a           n/a          n/a       n/a    lane pins at 372 ps         7e616fd
top_cts_2       top    trunk and trees        -163.9     see record    n/a          n/a       n/a    groups at 706 to 729 ps     7e616fd
top_cts_3       top    trunk, tree, repair    n/a        n/a           -539.5       n/a       n/a    5,458 hold endpoints        7e616fd
top_route_1     top    GDS, sign-off run      -355.1     -26,690       -122.9       0         2      48,814 own cells, 75.7%     2d12ae2
top_fp_1        top    global placement       n/a        n/a           n/a          n/a       n/a    diverged at 0.55 to 0.70    trial
top_fp_2        top    global placement       n/a        n/a           n/a          n/a       n/a    converged at 0.68           trial
top_fp_3        top    global placement       n/a        n/a           n/a          n/a       n/a    strip at 48%, 0.60          trial
top_route_2     top    repair after GRT       -196.7     -29,878       n/a          0         n/a    87,879 um2 die, stopped     fb6bfa0
top_route_2b    top    detailed routing       n/a        n/a           n/a          n/a       n/a    taps 413 to 556 ps          fb6bfa0
top_route_3     top    GDS, sign-off run      +6.8       0             -20.6        0         0      50,692 placed cells         fb6bfa0
top_eco_1       top    ECO, detailed routing  +3.1       0             +15.0        n/a       348    799 hold buffers, stopped   39726be
clean_1a        both   ECO, stopped           -6.6       see record    -21.7        0         0      lane PASS, RSZ-0074 in ECO  2b2d899
clean_1         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      same database as route_4    5adb106
clean_1         top    ECO, sign-off OPEN     -48.4      -50.9         +5.2         0         0      52,188 cells, 27 pass       9fc1ccd
repeat_1        top    detailed routing       n/a        n/a           n/a          0         n/a    stopped, tree step read     09bf54f
exp_1           top    routing, ECO repair    -15.5      see record    -5.3         0         0      TT slew 41.0 ps routed      trial
clean_2         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      same database as route_4    2d5e8f5
clean_2         top    ECO, sign-off run      +1.4       0             +5.0         0         0      27 pass, 2 stale rows       2d5e8f5
clean_2t        top    ECO, sign-off PASS     +9.8       0             +5.2         0         0      52,464 cells, 29 pass       39267ea
trim_1          top    ECO, clock reports     +11.5      0             +5.0         0         0      skew 41.8 SS, 62.0 FF       a751eb7
clean_3         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      same database as route_4    a751eb7
clean_3         top    ECO, sign-off PASS     +11.5      0             +5.0         0         0      52,462 cells, 29 pass       a751eb7
lane_mutants_1  lane   bench, mutants         n/a        n/a           n/a          n/a       n/a    29 of 30, 16 of 20          trial
reset_iso_1     top    synthesis, reset sim   n/a        n/a           n/a          n/a       n/a    isolated runs pass          trial
clean_4         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      26 pass                     c710af8
clean_4         top    ECO, sign-off PASS     +3.4       0             +5.0         0         0      52,227 cells, 28 pass       c710af8
lane_mutants_2  lane   sign-off PASS, bench   +104.5     0             +8.5         0         0      lane bench, 27 pass         f9e470a
clean_5         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      27 pass, same DEF           a11541e
clean_5         top    ECO, sign-off PASS     +3.4       0             +5.0         0         0      29 pass, same DEF           a11541e
clean_6         lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      26 pass, same figures       b89da82
clean_6         top    GDS, ECO stopped       -50.4      -1,044        n/a          0         0      flow's own figures          b89da82
clean_7         lane   stamp, sign-off PASS   +104.5     0             +8.5         0         0      26 pass, same figures       fdb626d
clean_7         top    GDS, ECO stopped       -9.2       -20.0         n/a          0         0      flow's own figures          fdb626d
clean_8         lane   stamp, sign-off PASS   +104.5     0             +8.5         0         0      27 pass, same figures       95e5465
clean_8         top    ECO, sign-off FAIL     -0.9       -2.1          +5.0         0         n/a    3 endpoints, run stopped    0491d15
clean_8         top    swap, sign-off PASS    +6.2       0             +5.0         0         0      10 swaps, 29 pass           95e5465
clean_9         both   top tree step          n/a        n/a           n/a          n/a       n/a    DPL-0036, 2 cells, stopped  ec3cbc3
clean_10        lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      27 pass, same figures       f3271ae
clean_10        top    swap, sign-off PASS    +5.0       0             +0.8         0         0      29 pass, flat fails -1.8    f3271ae
clean_11        lane   GDS, sign-off PASS     +104.5     0             +8.5         0         0      27 pass, same figures       fb1ca9b
clean_11        top    swap, sign-off PASS    +5.0       0             +0.8         0         0      29 pass, flat passes        fb1ca9b
==============  =====  =====================  =========  ============  ===========  ========  =====  ==========================  =======

The top's figures from ``top_place_3`` on are read in the func mode with
``scripts/placed_timing.tcl``; ``top_place_3`` gives its own registers only. The records ``lane_taps.rst``, ``lane_place_2.rst`` and
``top_place.rst`` give the report lines and the causes; ``lane_route.rst``,
``top_cts.rst`` and ``top_route.rst`` those of the routed runs, and
``top_floorplan.rst``, ``top_route_2.rst``, ``top_route_3.rst`` and
``top_eco.rst`` those of the second floorplan, ``clean_1.rst`` the
whole ``make signoff`` from a fresh clone, and ``clean_2.rst`` the second
one with the runs ``repeat_1``, ``exp_1`` and ``clean_2t`` that led to and
followed it. ``clean_3.rst`` the third whole ``make signoff``, with the trial ``trim_1``
that preceded it, and ``lane_mutants.rst`` the FIFO case, the lane's own
bench (``lane_mutants_2``, a full lane sign-off run on the lane databases of
``clean_4``) and the surviving mutants, and ``reset_isolation.rst`` the checks of the write-side
reset flags on the synthesized top (``reset_iso_1``), and ``clean_4.rst``
the fourth whole ``make signoff``, the signed-off run, and ``clean_5.rst``
its repeat on a11541e with the lane's own bench, and ``clean_6.rst`` the
first ``make signoff`` of the mended RTL, stopped in the ECO, and
``clean_7.rst`` the second, over the same build, stopped in the ECO, and
``clean_8.rst`` its continuation to sign-off with the threshold-swap stage,
``clean_9.rst`` the ``make signoff`` of the RTL with the partner timeout
from a clean checkout with an empty build folder, stopped in the top's tree
step, and ``clean_10.rst`` the same after the tree step's fix, with a
second pass in the same build folder, SIGNOFF PASS at both levels and a
failing flat timing check, its last steps stopped from outside, and
``clean_11.rst`` the ``make signoff`` of the flat session in the
threshold-swap stage from an empty build folder, in one pass, the
signed-off run.
Runs marked trial were made on the working tree ahead of its commit. From
``top_route_1`` on, the top's slack is sign-off's, at SS for setup and the
worst corner for hold, and its DRC column counts routing violations. For ``trim_1``, which had no
sign-off run, they are the ECO's own figures on the flow's extraction.
