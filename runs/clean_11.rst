.. ============================================================================
.. clean_11.rst  make signoff with the flat session of the swap stage
.. ============================================================================

=================================================================
Run clean_11: make signoff on fb1ca9b from an empty build folder
=================================================================

Run ``clean_11`` is ``make signoff`` on fb1ca9b in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this run, the ECO and the threshold-swap stage
included. Against run ``clean_10``'s f3271ae it changes only the flow:

* The threshold-swap stage first swaps top cells on the paths under 5 ps
  of setup slack at SS in the flat top with every lane, as the flat timing
  check loads it (``flow/swap/flat_swap.tcl``, ``scripts/flat_load.tcl``),
  with the cells on nets under 20 ps of hold slack at FF guarded as timed
  flat and against the lanes' views. This is the first attempt at the flat
  boundary miss of ``clean_10`` (``runs/clean_10.rst``, section 10).
* The ECO's rounds route every signal net from their guides at once
  (``ECO_ROUTE_ATTEMPTS``), the attempt that routed both rounds of
  ``clean_10`` after the incremental attempts stopped on DRT-1231.

The RTL, constraints and the flows' settings are those of ``clean_10``.

1. Status
=========

The run was started and has not ended; no step's result is recorded here
yet.
