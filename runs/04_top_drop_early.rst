.. ===========================================================================
.. 04_top_drop_early.rst : early static drop of the top grid
.. ===========================================================================

Early static drop of the top grid
=================================

The top grid was sized by an early static drop run at the typical corner
(0.70 V), with 2.5 W/mm2 over the die (333 mW), 3 mW for each macro, a
uniform share for each partition, and pad-sized source regions of 16 um under
bumps on the M9 straps. The limit is the top's share, 2.25%.

The sweep of run top-drop-1 (commit 832524d) is listed below.

==========  =============  ==========  ========
Bump pitch  M8/M9 width    M5 pitch    VSS drop
==========  =============  ==========  ========
40 um       1.6 um         21.6 um     4.27%
40 um       1.6 um         10.8 um     1.83%
40 um       1.6 um         5.4 um      1.12%
40 um       0.6 um         10.8 um     1.94%
50 um       1.6 um         10.8 um     1.92%
60 um       1.6 um         10.8 um     2.27%
==========  =============  ==========  ========

The local M5 spacing sets the drop far more than the bump pitch or the mesh
width. The grid was fixed at 40 um bumps, 1.0 um M8 and M9 straps and M5
straps every 10.8 um (VDD 1.82%, VSS 1.83%).

With the netlist of commit ac40624 the same grid read VDD 2.52%, over the
share, and the top's flow stopped there. Following the sweep, the M5 pitch
was halved to 5.4 um (commit 646f977). Run ci-2 then read::

    Net     Bumps   Worst (mV)      Share    Limit
    VDD        78        13.16      1.88%    2.25%
    VSS        72        11.04      1.58%    2.25%

The load is an estimate with no clock tree and default activity. The
sign-off drop check on the routed top has not been run.
