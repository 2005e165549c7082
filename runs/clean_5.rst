.. ============================================================================
.. clean_5.rst  Fifth whole make signoff, a repeat on a11541e
.. ============================================================================

==========================================================
Run clean_5: make signoff from a fresh clone on a11541e
==========================================================

Run ``clean_5`` is ``make signoff`` in a fresh clone with an empty build
folder on commit a11541e, in one pass with no step run by hand. Against
``clean_4`` (c710af8) the commit changes no RTL, constraint or flow file. It
adds the lane's own bench to the lane's sign-off configuration
(``runs/lane_mutants.rst``), the lane's ports to the design specification
and records. The run ended ``signoff: 18 passed, 0 failed`` in 198 minutes
on 15 cores.

1. Result
=========

Both levels repeat ``clean_4`` exactly. The routed DEF of the lane, of the
top after its flow and of the top after the ECO stage have the same MD5 sums
as in ``clean_4``, and the sign-off figures of the top are the same except
the bench's simulation time. The steps are given in the following table.

==========================  ======  ========  =================================================
Step                        Result  Time, s   Note
==========================  ======  ========  =================================================
lane_gds                    pass    937
lane_signoff                pass    406       SIGNOFF PASS ucn_lane, 27 checks passed
scan_shift_lane             pass    12
reset_four_state_rtl        pass    127
writer_sim                  pass    0
checks_self_test            pass    31
top_gds                     pass    3880
top_eco                     pass    4335
scan_shift_top              pass    177
reset_four_state_final      pass    735
top_signoff                 pass    1329      SIGNOFF PASS ucn_top, 29 checks passed
clock_reports               pass    111
design_reports              pass    13
reports_self_test           pass    90
flat_timing                 pass    924
flat_self_test              pass    94
views                       pass    1416
views_self_test             pass    19
==========================  ======  ========  =================================================

Each level passed one check more than in ``clean_4``: the lock
comparison, which ``clean_4`` left out because its clone had no locked
limits beside it. The lane's mutants are those of run ``lane_mutants_2``
(0, 91, 92 and 108 survive, 102 is caught by the lane's own bench).

The clock and design reports differ from those of ``clean_4`` only in the
database path on their first line. The Liberty views hold the same 1,202
timing groups at each corner, written in another order, and the chip SDC
under ``constraints/chip`` is unchanged. ``runs/signoff.csv``, renewed by
``--record``, is unchanged.

2. Not run
==========

``signoff run --release`` was not repeated on this run's databases. They
are the same layouts as ``clean_4``'s, on which both levels passed it, and
the lane's passed again at f9e470a (``runs/lane_mutants.rst``).
