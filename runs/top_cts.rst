.. ============================================================================
.. top_cts.rst  Top clock trunk and trees
.. ============================================================================

===========================================
Runs top_cts_1 to top_cts_4: planned trunk
===========================================

The trunk is built by ``flow/ucn_top/trunk.tcl`` before the tree builder
and balanced by ``flow/ucn_top/balance.tcl`` after it. The runs below were
made on the placed top of commit 7e616fd's flow, first in a scratch session
(``top_cts_1`` and ``top_cts_2``) and then in the flow's own clock-tree
stage. Arrivals are late rising arrivals at SS with the 5% derate and
estimated parasitics, clock wires on M5.

Run top_cts_1: first trunk
==========================

BUFx8 buffers every 45 um. The feed from the core_clk pin to the root took
three stages and reached the gates at 182.5 ps, and each stage cost about
47 ps at SS. The lane pins were reached at 372 ps, and the Gram trunk of six
buffers ended at 564 ps, below which the tree builder's tree added another
350 ps::

       82.43         network latency u_root_cluster/divide$_DFF_PN0_/CLK
              917.17 network latency u_gram_engine/u_products/g_entry[3].u_multiplier/sum_rows[44]$_DFF_P_/CLK

Before that run, the placement repair had buffered the Gram gate's output
as if it were data (``rebuffer``, ``split`` and ``clone`` cells), and the
tree builder skipped the net (CTS-0105). The trunk script now removes such
buffers from every clock net before it builds (13 in that database).

Run top_cts_2: stronger, longer stages
======================================

BUFx16f buffers every 60 um, with a buffer beside each source. The gates
were reached at 134 ps and the lane pins at 295 ps. The groups then stood as
the following table gives, and the balance step padded each to the latest.

================  ===========  ===========  =======================
Group             Before       After        Delay buffers
================  ===========  ===========  =======================
Lanes (internal)  512.0 ps     706.2 ps     6 on each branch
Gram              718.3 ps     718.3 ps     0
Chain path        650.3 ps     714.2 ps     2
Registers         584.9 ps     715.3 ps     4
Ungated           427.7 ps     729.2 ps     9
================  ===========  ===========  =======================

The worst setup path was a lane chain's ``scan_in`` port into its lane at
-163.9 ps in func mode, with the port's 400 ps counted from the mean arrival
and the lane's scan input arc of 272 ps. Scan ports carry no data outside
shift, so their func-mode budget is now 10% of the period. Shift keeps 40%
of 10 ns.

Run top_cts_3: the flow's clock-tree stage
==========================================

On the routed lane's views (lane tree 169.5 ps past the pin), the balance
step reached 665.7 to 690.0 ps in every group. Hold repair then stopped
making progress::

    [INFO RSZ-0046] Found 5458 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -539.488 | -631864.750 | u_root_cluster/cfg_phase$_SDFF_PP0_/D
          160 |       0 |       0 |            0 |    +0.0% | -504.355 | -606109.312 | u_root_cluster/cfg_phase$_SDFF_PP0_/D

Three causes were found in a scratch session on the same database. The
flow constraints timed ``scan_en`` and ``test_mode`` from the ideal clock
edge, so every scan enable missed hold by the insertion delay, and the copies
timed in the link clocks were not cut towards cfg_clk flops. With
``test_mode`` free, cfg_clk also took its early path through the bypass
without the divider, which gives hold misses that no mode has. And the
divider's output fed the ``cfg_phase`` logic straight from the clock net,
where repair cannot insert a buffer. The test pins now count from the mean
arrival, the cfg_clk copies are cut, repair holds ``test_mode`` low, and the
trunk script moves the divider's data load behind a buffer of its own. The
same database then showed 778 hold misses, worst -416 ps on ``cfg_phase``,
all on data nets.

====================  ==============  ==============
Figure                top_cts_3       after fixes
====================  ==============  ==============
Hold endpoints        5,458           778
Worst hold            -539.5 ps       -416.1 ps
====================  ==============  ==============

Insertion delay
===============

Each buffer stage costs 40 to 50 ps at SS, so the 595 ps limit holds about
13 stages. The lanes' own trees take 170 to 217 ps of it, and the tree
builder's trees below the Gram and chain trunks take about 300 ps. With the
groups balanced to the latest one, core_clk insertion is about 690 ps, over
the limit, and is listed in ``signoff/pending``.
