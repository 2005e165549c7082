.. ============================================================================
.. clean_6.rst  First make signoff of the mended RTL, stopped in the ECO
.. ============================================================================

============================================================
Run clean_6: make signoff on b89da82, stopped in the ECO
============================================================

Run ``clean_6`` is ``make signoff`` in a fresh clone with an empty build
folder on commit b89da82, the first commit with the mended chain path,
schedule and slot writer (design review, section 6) and the shift case on
the cfg_clk mux. It ran on a 15-core machine on which the lane's flow took
2,593 s against 937 s in ``clean_5``. After the lane's flow the run was
stopped and started again in the same clone at 29939d2, which gives the
top's flow and ECO twelve threads on cores 0-11 in place of eight. The clone
was moved to f0a3af2 while the top was being routed, so that the ECO stage
depends on the content of its inputs and not on their dates. Neither change
touches a flow input. The run was stopped in the ECO's first round, because
the top's flow ended with a setup miss in the new RTL that the ECO made
worse (section 2).

1. Result
=========

The lane's inputs are those of ``clean_4``, and its sign-off figures are
the same: SIGNOFF PASS with 26 checks passed (the clone had no locked
limits beside it, so the lock comparison was left out), setup +104.5 ps at
SS, hold +8.5 ps at FF, 20,790 cells at synthesis. The steps that finished
are given in the following table.

==========================  ======  ========  =================================================
Step                        Result  Time, s   Note
==========================  ======  ========  =================================================
lane_gds                    pass    2593      before the restart; 15 s after it (stamp)
lane_signoff                pass    3354      SIGNOFF PASS ucn_lane, 26 checks passed
scan_shift_lane             pass    44
reset_four_state_rtl        pass    293
writer_sim                  pass    0
checks_self_test            pass    75
top_gds                     pass    9950      twelve threads; detailed routing 71 min
top_eco                     stopped           in the func round's repair
==========================  ======  ========  =================================================

The top was routed with no global-route overflow and no detailed-route
violation (17,192 after the first pass, 2,191 after the second). The
top's synthesis holds 45,512 cells under ``ucn_top``, the lanes and macros
counted as one each. The release of ``rst_core_n`` reaches the divider flop
151 ps after the port at SS, against the new 500 ps bound.

The top's floorplan and chain checks (``make top-check``) pass on the
routed top of the flow: keep-out 104.57 x 84.24 um (10.02% of the die),
obstructions ending 0.135 um below its north edge, no cell and none of
1,034,274 shapes on M1 to M7 inside, 714 of 714 pins on their planned
edge, 14 macros as planned, 16 chains with the longest 452 flops.

2. Setup miss of the slot length register
=========================================

The flow ended at -50.4 ps setup at SS (TNS -1,044 ps) on the following
path.

::

  Startpoint: u_registers/slot_cycles[3]$_SDFFE_PP0P_ (cfg_clk)
  Endpoint: u_schedule/slot_length[1]$_SDFFE_PP0P_ (core_clk)
    531.03 ^ u_registers/slot_cycles[3]$_SDFFE_PP0P_/QN
    ... 18 cells of u_schedule, most of them LVT ...
   1361.60 v u_schedule/_1590_/Y
                               -50.37   slack (VIOLATED)

The load enable of the new slot length register was decoded from the next
state of the window, at the end of the slot timer's compare chain
(``SLOT_CYCLES`` - 1, the timer compare and the ``UPLINK_CYCLES`` compare),
and it fed sixteen flops. The same chain used to end at the window flop.
The ECO's first round read the path as follows.

::

  ECO func before: setup -50.4 ps (45 endpoints), hold -28.9 ps (62 endpoints), slew 23 pins
  ECO func after clock trim: setup -81.4 ps (20 endpoints), hold -1.2 ps (3 endpoints), slew 23 pins

The ECO repairs setup by sizing and threshold swaps alone, the path's
cells were mostly LVT already, and the flow's own repair had left it, so
the run was stopped. Commit 4d9aeb2 loads the register when the window
flop is high and its one-cycle copy is low, so its enable comes from
registers. The bench, coverage and mutants pass on that RTL.

3. Not run
==========

The top's ECO, both sign-off runs of the top, the views, the clock and
design reports, flat timing, the scan shift and reset simulations of the
final netlists were not run on this RTL.

The flat-timing check of the reset order was tried on the flow's routed top
in func at SS. Its first form read no early arrival at the synchronizer,
because the reset ports are cut for hold, and the log check failed on the
``-inf`` figure. The check now takes that arrival as zero and reads the
following, where the other two failures of that session are the top's setup
(-40.8 ps) and skew (91.2 ps) before the ECO.

::

  FIGURE  flat_reset_divider_func_ss                     46.3 ps
  FIGURE  flat_reset_sync_func_ss                      -431.9 ps
  PASS    flat_reset_order_func_ss                      478.2 ps limit <= 900.0

With 1500 ps assigned to the wire into the divider flop (the self-test case
``reset_order``) the same session gives
``FAIL flat_reset_order_func_ss 2044.2 ps limit <= 900.0``.
