.. ============================================================================
.. clean_10.rst  make signoff of the partner timeout, empty build
.. ============================================================================

=================================================================
Run clean_10: make signoff on f3271ae from an empty build folder
=================================================================

Run ``clean_10`` is ``make signoff`` on f3271ae in a fresh clone, a clean
checkout with no local change, with ``build`` linked to an empty folder, so
that every stage runs in this pass, the ECO and the threshold-swap stage
included. Against run ``clean_8``'s 95e5465 it holds the partner timeout
(cc7d2ef, design review F10), the LEF abstract with the block's own
footprint and the generated run tables of the integration notes (ec3cbc3),
and the legalizer's reach in the top's tree step (f3271ae, ``clean_9.rst``).

1. Progress
===========

The run has not finished. This record is completed from its step results
(``build/signoff_steps/*.result``) when it ends. If the end of a working
session stops it, it is continued in the same build folder from its last
finished stage, and the continuation is recorded here.
