.. ============================================================================
.. lane_taps.rst  Choice of TAPS from the first lane synthesis
.. ============================================================================

=====================================
Run lane_taps: taps per filter
=====================================

The lane was synthesized by the project's flow (``make lane-synth``, Yosys
with read_slang, hierarchical, RVT and LVT, worst-case corner) at both ends of
the accepted range of ``TAPS``. The cell counts are compared with the
24,000-cell estimate of the specification in the following table.

=====  ============  ===========  ======================
TAPS   Cells         Area (um2)   Against 24,000
=====  ============  ===========  ======================
8      27,475        3,857        +3,475 (+14.5%)
6      21,579        2,996        -2,421 (-10.1%)
=====  ============  ===========  ======================

The synthesis report of TAPS = 8 gives, among others, 6,635 XNOR and XOR
cells, 2,723 inverters, 2,722 majority cells and 3,592 flops, of which the
tap banks hold 1,536. Six taps remove one complex multiplier, a quarter of the
tap flops and a row of the adder tree.

TAPS = 6 is nearer the estimate, so ``ucn_pkg`` sets it. The lane keeps one
output per 8 core cycles with three complex multipliers, and the tap store
holds 192 words. The lane is 10% below the estimate with no function cut and
no logic added. TAPS = 8 was run at commit 87c97f8 and TAPS = 6 from a copy of
the same RTL with only the package changed.
