.. ============================================================================
.. clean_2.rst  Second whole make signoff and the ECO's clock trim
.. ============================================================================

============================================================
Run clean_2: make signoff from a fresh clone, and clean_2t
============================================================

Run ``clean_2`` is ``make signoff`` in a fresh clone with an empty build
folder on commit 2d5e8f5, in one pass from synthesis of both levels to the
hand-off views and the project's own checks, with no step run by hand. Run
``clean_2t`` is the ECO stage of commit 39267ea, which adds the clock trim
below, run on ``clean_2``'s routed top, followed by the top's whole sign-off
run and the project's checks on its database. The top's flow inputs are the
same in both commits (flow/ucn_top, constraints and RTL), so the top flow
was not run again for ``clean_2t``.

Causes found before the run
===========================

Three causes were traced on a repeat of ``clean_1`` (commit 09bf54f, same
inputs, stopped by hand in the top's detailed routing once its placement
and tree step had been read) and on trial ``exp_1``, which ran the new tree
step on that placement and was routed.

Clock pin slew. ``leaves.tcl`` moved only the buffers that the tree builder
names as leaf clusters. Where it makes no cluster, the last buffer of its
H-tree drives the registers itself, and stands where the branch ends:
``clkbuf_4_15_0_trunk_chain_6_3_net`` sat at y = 171 um, its 16 registers
at y = 115 to 120 um. At TT on the tree step's estimates 271 clock pins
were above 50 ps, all behind such buffers (chain taps 6 and 7, ungated tap
12, cfg_clk tap 1). Every tree buffer that drives only register clock pins
and dummy loads is now moved; 272 of 486 moved, and no clock pin was above
50 ps. On the routed ``exp_1`` with extracted parasitics the worst clock
pin slew at TT was 41.0 ps.

Hold in shift alone. The cfg_clk mux takes the divider's output in func
and core_clk at the root in shift. On the tree step's estimates the
divider's output reached the mux 137.8 ps after the bypass leg, so in shift
every cfg_clk register launched 137.8 ps earlier than in func. The bypass
leg now carries a delay line, four BUFx4 stages with the last one sized to
leave -0.4 ps. On ``exp_1`` before its ECO, shift then had the same 7 hold
misses as func (-5.3 ps), against 76 shift misses down to -33.0 ps in
``clean_1``, and its shift round found 1,353 nets of func's critical paths
to hold dont_touch.

Balance in the tree step. The tree step measures each tap on placement
estimates in its own session. The same estimates in a new session on the
tree step's saved database read the taps that it had left unpadded 33 to
44 ps earlier, and the padded ones 11 to 15 ps earlier, as the following
table gives. The cause inside the session was not found. A trim at the
start of global routing measures the taps again in a session of its own and
pads those still more than half a stage short; on the repeat's database it
added one stage to nine taps and 139 hold buffers.

======================  ===============  ================  ==========
Tap                     Tree step, ps    New session, ps   Difference
======================  ===============  ================  ==========
trunk_chain_8           459.4            415.6             -43.8
trunk_chain_10          455.7            411.9             -43.8
trunk_gram_5            457.6            424.6             -33.0
trunk_gram_8            446.5            412.9             -33.6
trunk_ungated_0         464.6            451.8             -12.8
trunk_cfg_1             507.6            494.4             -13.2
Lane pins               287.6            272.5             -15.1
======================  ===============  ================  ==========

Balancing on global-route parasitics in the tree step (trial ``exp_1``)
moved the taps by -9 to +20 ps against placement estimates, and was
dropped, since it did not reach the error above.

Cross-mode hold repair. Each ECO round now first lists, in a session with
the other mode's constraints at SS, every net whose driver has less than
40 ps of setup slack there (``flow/eco/protect.tcl``), and holds those nets
dont_touch during its hold repair.

Run clean_2
===========

The lane's database is again the same as that of ``lane_route_4``, and its
sign-off run gave SIGNOFF PASS with 27 checks. In the top's tree step 272
of 486 buffers were moved to their registers, the bypass line took four
buffers (137.8 ps to -0.4 ps), and hold repair inserted 6,499 buffers. The
trim at global routing padded eight taps with one or two stages and
inserted 183 hold buffers. Global routing ended with no overflow (14.10% of
resources, 505,567 um) and detailed routing with no violation.

The ECO's rounds made the following edits. Shift had no hold miss before
its round (+4.0 ps), against 76 in ``clean_1``::

    ECO func before: setup -5.5 ps (1 endpoints), hold -13.2 ps (45 endpoints), slew 0 pins, capacitance 0 pins
    ECO func after hold repair: setup 0.7 ps (0 endpoints), hold 5.0 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO shift before: setup 545.5 ps (0 endpoints), hold 4.0 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO shift holds 1335 nets of the other mode's critical paths during hold repair
    ECO shift inserted 4

The top's sign-off run gave 27 checks passing, and slack and clocks failed
only on their pending rows, which nothing failed under any more::

    FAIL  slack        42 of 43 items passed, 88 s
            fail pending/*: nothing fails under the pending row ucn_top:slack: remove the row
    FAIL  clocks       34 of 35 items passed, 389 s
            fail pending/*: nothing fails under the pending row ucn_top:clocks: remove the row
    SIGNOFF FAIL ucn_top (not signed off): 27 passed; failed: slack, clocks

Setup was +1.4 ps at SS and hold +5.0 ps at FF, in both modes. The rows were
removed (commit 1948618). The project's clock report failed on the trunk
spread at SS (35.0 ps) and the top's skew at FF (95.4 ps, the single
register of tap ``trunk_ungated_13`` at 307.3 ps against a mean of
253.5 ps); the top's skew at SS passed at 79.2 ps.

Routing moved single taps by 20 to 61 ps against the trim's estimates
(``trunk_gram_0`` 431.7 ps estimated, 370.6 ps routed), which set the
remaining skew. This led to the ECO's clock trim of commit 39267ea.

Clock trim
==========

The ECO's functional round reads each core_clk tap's mean register arrival
on the routed database with extracted parasitics at SS, and swaps the
threshold flavour of the tap's own trunk, delay and tree buffers, root side
first, until the tap lies within 8 ps of the lanes' register arrival. The
lane branches are matched at the lane pins the same way. A swap keeps the
footprint and pins, so no wire changes. On ``clean_2``'s routed top it
made 53 swaps::

    ECO clock trim: lane6                 1 pins  244.9 ps to  237.1 ps, 1 swaps to L
    ECO clock trim: target 404.3 ps, tolerance 8.0 ps
    ECO clock trim: trunk_gram_0        241 pins  370.6 ps to  400.2 ps, 3 swaps to R
    ECO clock trim: trunk_chain_6       171 pins  435.6 ps to  424.8 ps, 1 swaps to L
    ECO clock trim: trunk_ungated_13      1 pins  454.5 ps to  405.4 ps, 6 swaps to L

The taps went from 370.6 to 454.5 ps to 396.6 to 424.8 ps, and the lane
pins from 228.5 to 244.9 ps to 228.5 to 236.1 ps. A tap stops where the
next swap would overshoot further than it started (``trunk_chain_6``,
``trunk_gram_5`` and ``trunk_gram_9`` stayed 13 to 21 ps late).

Run clean_2t
============

The ECO of commit 39267ea on ``clean_2``'s routed top made the following
edits. Detailed routing of both rounds ended with no violation::

    ECO func before: setup -5.5 ps (1 endpoints), hold -13.2 ps (45 endpoints), slew 0 pins, capacitance 0 pins
    ECO func after clock trim: setup -5.6 ps (1 endpoints), hold -7.3 ps (14 endpoints), slew 0 pins, capacitance 0 pins
    ECO func after hold repair: setup 1.4 ps (0 endpoints), hold 5.1 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO func inserted 40, swapped 56
    ECO shift before: setup 545.5 ps (0 endpoints), hold 2.8 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO shift holds 838 nets of the other mode's critical paths during hold repair
    ECO shift inserted 3

The top's first sign-off run on its database passed every check that
judges the design, slack and clocks among them (setup +9.8 ps at SS, hold
+5.2 ps at FF), and failed on two checks of the run's own bookkeeping::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ucn_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 19 items passed, 0 s
            fail power_mw: 35.646, recorded as 54.712 (within 1.09)
            fail setup_slack_ns: 0.009762, recorded as -0.048375 (within 0.02)
    SIGNOFF FAIL ucn_top (not signed off): 28 passed; failed: levels, record

The run's folder held no lane sign-off result, and its record was that of
``clean_1``. With ``clean_2``'s lane sign-off result (the same lane GDS)
beside it, the run was made again with ``--record``::

    SIGNOFF PASS ucn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The total power at SS reads 35.65 mW here against 54.76 mW in ``clean_2``,
while the top's own cells give 22.15 mW in both runs. The difference lies
outside the top's own cells. Its cause is given in ``clean_3.rst``,
section Power.

The project's checks on the final netlists gave the following results.

==================================  ======  ==========================================================
Check                               Result  Figures
==================================  ======  ==========================================================
Clock report, SS func and shift     pass    trunk spread 27.3 ps, top skew 45.9 ps, insertion 434.3 ps, enable slacks >= 434.9 ps, gated share 98.5%
Clock report, FF func and shift     fail    top skew 87.4 ps (limit 80); trunk spread 22.6 ps, insertion 303.4 ps
Design report                       pass    top 52,464 cells, SLVT 0%, strip 51.7%, spine 23.7%, no cell in a channel
Flat timing, SS func and shift      pass    top setup +9.8 ps (func), top skew 45.9 ps, block skew 63.7 ps, lane skew 21.7 ps
Flat timing, FF func and shift      fail    top skew 87.4 ps (limit 80), block skew 87.4 ps; setup and hold met (hold +5.2 ps)
Scan shift, top                     pass    80 chains, 29,250 flops, longest 451
Reset simulation, final netlists    fail    isolated runs of rst_adc_n and rst_chain_rx_n, as before; known-state runs of each reset alone pass (4 of 4)
==================================  ======  ==========================================================

The latest top register at FF is ``u_chain_path/u_link_rx/u_retire_pointer/binary[5]``
at 303.4 ps against a mean of 253.5 ps. Its tree buffer
``clkbuf_4_0_0_trunk_chain_6_3_net`` drives 16 registers over a long leaf
wire (65 ps at FF), whose delay scales less from SS to FF than the cells'
delays do, while the trim balances the taps at SS only. At SS the same
register is the latest too, but only 46 ps after the earliest.

Attempts on the open clock figures
==================================

The following table lists the attempts on each clock figure that was open
after ``clean_1``, each with its run.

==============================  =========================================================  ===========  =====================
Figure                          Attempt                                                    Run          Result
==============================  =========================================================  ===========  =====================
Setup at SS (func)              ECO rounds each on its own mode                            clean_1      -48.4 ps
Setup at SS (func)              Divider bypass delay line, cross-mode protection in ECO    clean_2      +1.4 ps, pass
Clock pin slew at TT            Leaf buffers at their registers                            clean_1      75.8 ps
Clock pin slew at TT            Every register-driving tree buffer at its registers       clean_2      pass (41.3 ps routed)
Top skew                        Padding rounded to half a buffer                           top_route_3  101.7 ps at SS
Top skew                        Leaf buffers at their registers                            clean_1      85.6 ps at SS
Top skew                        Trim at global routing                                     clean_2      79.2 ps SS, 95.4 FF
Top skew                        ECO clock trim by threshold swaps                          clean_2t     45.9 ps SS, 87.4 FF
Trunk spread                    Balanced lane branches                                     clean_1      37.8 ps at SS
Trunk spread                    Trim at global routing                                     clean_2      35.0 ps at SS
Trunk spread                    ECO clock trim of the lane branches                        clean_2t     27.3 ps SS, pass
==============================  =========================================================  ===========  =====================

What was not run
================

``clean_2t`` is not a ``make signoff`` pass. Its ECO ran in a separate
clone on ``clean_2``'s routed top, and the top's sign-off run, the clock
and design reports, flat timing, scan shift and reset simulation of the
final netlists and the views were each run on its result by their make
targets. The ECO's report figures and the reports' self-test were not run
again for it.
