.. ============================================================================
.. top_eco.rst  ECO stage on the routed top
.. ============================================================================

=====================================
Run top_eco_1: ECO on top_route_3
=====================================

The ECO stage (``make top-eco``, ``flow/eco.mk`` and ``flow/eco/``) was run
once on the routed database of ``top_route_3`` with eight threads. Its
functional round extracted the database, read the functional constraints at
SS and FF and repaired what sign-off had found::

    ECO func before: setup 3.1 ps (0 endpoints), hold -21.8 ps (102 endpoints), slew 0 pins, capacitance 0 pins
    ECO func after hold repair: setup 3.1 ps (0 endpoints), hold 15.0 ps (0 endpoints), slew 0 pins, capacitance 0 pins
    ECO func inserted 799
    ECO func rerouted 1586

Detailed routing of the 1,586 changed nets went from 1,647 violations to 348
in its first optimization pass and then stopped on a pin without access
point, in both attempts on a different scan enable pin of the receive
buffer's registers::

    [ERROR DRT-1231] Pin u_chain_path/u_link_rx/tag\[63\]\[3\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_chain_path/u_link_rx/input_data\[6\]$_DFF_P_/SE does not have access point

The stage's third attempt reroutes every signal net from the kept guides,
which takes about as long as the flow's own detailed routing. It was
stopped before it ended, so the shift-mode round, the final database and
the GDS of the ECO were not made in this run, and sign-off judged the
database of ``top_route_3`` itself.

The repair put 799 buffers on 102 endpoints, chains of delay where the
input ports' registers needed 20 to 35 ps. Why the two scan enable pins lost
their access points was not traced. A delay cell at each input port
register placed before routing is a cheaper remedy for these misses, and a
balance of the tree on extracted parasitics would remove part of their
cause, since the registers' clock came 20 ps after the mean once routed.
