.. ============================================================================
.. clean_9.rst  make signoff of the partner timeout, empty build
.. ============================================================================

=============================================================
Run clean_9: make signoff on ec3cbc3 from an empty build folder
=============================================================

Run ``clean_9`` is ``make signoff`` on ec3cbc3 in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this pass, the ECO and the threshold-swap stage
included. It was started at 23:49 (machine time) on the day of commit
ec3cbc3.

ec3cbc3 holds two changes against run ``clean_8``'s 95e5465:

* The partner timeout in ``ucn_schedule`` (commit cc7d2ef, design review
  F10). It changes the top's RTL alone, so the lane's inputs are those of
  ``clean_8``.
* The LEF abstract with the block's own footprint and the integration
  notes' run tables (commit ec3cbc3). They change the views step and the
  notes, not the flows.

1. Progress
===========

The run has not finished. This record is completed from its step results
(``build/signoff_steps/*.result``) when it ends. If it is stopped, it is
continued in the same build folder from its last finished stage, and the
continuation is recorded here.
