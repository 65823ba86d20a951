.. ===========================================================================
.. 02_core_placement.rst : partition placement timing
.. ===========================================================================

Partition placement
===================

The first placed partition (commit f857a6a) missed func at the slow corner
by 17.6 ps with ideal clocks. The worst paths ran from the syndrome banks'
rotated check registers into the decision stage's flip register, through the
unsatisfied count and the threshold compare. A light setup repair ahead of
legalization (``repair_timing -setup``, 10 ps margin) was added to the
placement stage, and the core's S1 and S2 were rebalanced in the RTL (the
coarse half of the rotation moved into S2, the flip formed from at-least
levels).

The table compares the placed func figures at the slow corner.

==================  ==========  ===========  =============  =================
Run                 Setup WNS   Setup TNS    Hold WNS       Worst macro path
==================  ==========  ===========  =============  =================
core-place-1        -17.6 ps    not read     not read       not read
core-place-2        +19.4 ps    0            -10.1 ps       57.3 ps (u_dec1)
ci-2                +28.5 ps    0            -9.0 ps        127.3 ps (u_weak1)
==================  ==========  ===========  =============  =================

Lines of the ci-2 report (``build/bfd_core/reports/3_place_func.rpt``)::

    3_place func SS: setup WNS 28.5 ps, TNS 0.0 ps, hold WNS -9.0 ps
      u_dec1.u_macro                           into    138.7  out of    374.9
      u_weak1.u_macro                          into    127.3  out of    352.3

The hold misses are expected before the clock tree and are repaired after
it. The macro paths rest on the kit's typical-only macro views with a 10%
derate, so they are estimates. Utilization at placement was 61.6% of a
108.3 x 103.7 um core (target 64% on the routed partition).
