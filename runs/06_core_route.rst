.. ===========================================================================
.. 06_core_route.rst : partition clock tree and routing
.. ===========================================================================

Partition clock tree and routing
================================

The partition's clock tree, global route and detailed route were first run
by hand on the placed database (run core-route-trial). Detailed routing left
9 router violations. All of them sat at x = 92.30 um on M4, where the stacked
macros of the east column touched: the route to the upper macro's lowest read
pin, 48 nm above its edge, shorted to the macro below and to VSS. A gap of
0.96 um between the stacked macros was then written into the macro placement,
and the stages were put under make (commit 0ef2b31, run core-route-1).

The table gives func at the slow and fast corners for run core-route-1.

===========  ===============  ===========  ============  ===============  ========  ==========
Stage        SS setup WNS     SS hold      FF setup      FF hold WNS      Overflow  Router DRC
===========  ===============  ===========  ============  ===============  ========  ==========
4_cts        25.4 ps          25.1 ps      162.5 ps      8.3 ps           none      none
5_1_groute   20.6 ps          29.3 ps      158.9 ps      10.4 ps          0         none
5_2_route    45.9 ps          9.9 ps       180.4 ps      -7.4 ps          0         0
===========  ===============  ===========  ============  ===============  ========  ==========

After routing, hold fails at FF by 7.4 ps (TNS -55.2 ps) on 20 macro input
pins, which need 50 ps of hold. The wire delay that repair estimates before
routing is far slower than extraction on these short data paths (52 ps
against 17 ps on one path into ``u_weak1``'s ``addr_in[3]``), so repair sees
about 33 ps of slack where there is none. A global-route hold margin of 25 ps
gave -7.5 ps. Estimating with the kit's extraction rules at global route gave
-6.6 ps but left 0.5 ps at SS and one track of overflow, so neither was kept.
The miss stays listed in signoff/pending and is the next fix, as an ECO on the
routed database.

The router found no antenna net and no wiring fault. The stages took 32 s
(tree), 25 s (global route) and 19 s (detailed route) on 8 threads. The
picture of the routed partition is ``bfd_core_route.png``.

Not run in this record: MBIST and shift modes after the tree, the TT
corner, and DRC and LVS of the GDS.
