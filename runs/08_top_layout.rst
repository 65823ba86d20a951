.. ===========================================================================
.. 08_top_layout.rst : top level from placement to GDS
.. ===========================================================================

Top level from placement to GDS
===============================

The top was taken from its placed trial through clock trees, global and
detailed route, an ECO and GDS. Each idea was judged at placement or global
route (about two minutes a run at 4 threads). The runs of this record were
made in the working tree between commits 0fb7ebe and f463db1, and the table
names them top-groute-3 to top-groute-11 in ``runs/runs.csv``.

Congestion and timing at placement and global route
---------------------------------------------------

The first rerun on the routed partition's views overflowed by 1,021 tracks,
not in the spine but in the north-west corner. A map of that corner showed
the west zone's top-right bins at nearly full rows (77 buffers in 8 um2) and
some 340 repair buffers in the north edge strip beside it. They were the
scan enable's tree. Added cells join no region, and a buffer that drives only
buffers had no region to join, so legalization pushed the tree's inner
levels out of the zone. The stations also stood in 24 um boxes under pins
that span 8.7 um, which sent their wires sideways through the edge gcells.

Placement then failed setup by 48 to 90 ps on the recovery of the core reset
release, from the synchronizer at the hub to the loader and register block
up to 370 um away, through a tree of 25 buffers. The RTL now gives each end
zone a registered copy of the release (``bfd_zone_reset``, commit 6b14d46),
released one cycle after the hub.

===========================================  ===========  ===========  ===========
Change (run)                                 Overflow     Placed WNS   Groute WNS
===========================================  ===========  ===========  ===========
Rerun on routed views (top-groute-3)         1,021        -88.4 ps     not kept
Buffer trees join regions level by level     88           -53.3 ps     -46.4 ps
(top-groute-4)
End-zone reset copies, kit bypass (-5)       53           +32.8 ps     +27.3 ps
Any load-sharing cell joins within 24 um     5            -138.6 ps    -78.2 ps
(-6, taken back)
Placement spread again after the repair      6            +8.8 ps      +28.0 ps
(top-groute-7)
M2 reserve 0.25 at global route, then        0            not kept     -7.0 ps
clock trees and repair (top-route-1)
===========================================  ===========  ===========  ===========

A spine reserve given to the placer through region adjustments raised the
overflow to 4,806 tracks, because the router subtracts a region's adjustment
from the layer's rather than replacing it. The global router alone now keeps
5% of M4 and M6.

Clock trees
-----------

With the regions kept, the tree builder found no room for its buffers
outside them (CTS-0951) and built a tree with 525 ps of skew. The regions
are removed once placement stands. The trunk is estimated as M6 wire and
routed on M4 to M7, which brought the partitions' clock pins 50 ps sooner
(latency 293 to 554 ps, the partitions' pins first by their 240 ps of
insertion delay). The timer still reads the top's registers about 100 ps
apart, derates included, and the port budgets, counted from one register
near the mean, pay for that on the paths of the end zones and stations.

The first tree stage's repair chased the shift paths at the functional
period (-628 ps), since scan_en was left free. Setup is now repaired with
scan_en held, and hold with it free.

Detailed route and ECO
----------------------

Detailed routing gave 0 router violations and 0 antenna nets in every run.
The last misses were fixed by a scripted ECO on the routed database: the
routes are extracted, setup and hold are repaired with both corners loaded,
then setup again with the slow corner alone, new cells are legalized with
the others locked, and only their nets are routed again (417 nets in the
second version, against 22,556 before the locking).

Two findings shaped it. Annotated inside a session of two corners, the
extraction read the slow corner 90 ps worse than the same SPEF read back for
each corner, so the SPEF is now read back. With two corners loaded, the port
budgets count from another reference register than in a session of one (the
register nearest the mean at every corner), about 5 ps apart, so the second
pass runs with the slow corner alone.

Sign-off's first whole run of the top, on the layout of top-route-1, passed
every timing, routing, grid, power and IR check, and failed on four points:
eight unread AHB inputs (now under ``[[allow]]`` with their reason), 47 ports
that met logic without a buffer (now buffered), two exception comments, and
the GDS, in which the mirrored south row stood one partition height too low.
The GDS writer had looked for the partition's LEF relative to the DEF's
folder and made a dummy cell of no size. Its DRC was not looked at.
