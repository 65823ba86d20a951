.. ===========================================================================
.. 03_top_global_route.rst : spine congestion of the placed top
.. ===========================================================================

Top-level global route
======================

The first global route of the placed top (commit 8d99fd4) overflowed by
12,105 tracks. The loader's and the register block's wiring crowded the
west end zone, and the broadcast hops and state chains sat midway between
end zone and hub, so both buses crossed the hub's cut twice. The spine was
tiled into regions from the end zones to the hub, the hops and chains were
moved to the inner partition positions, the west and east hops to the outer
channel crossings, and the channels were narrowed from 11.9 um to 8.9 um to
give the end zones 25.5 um. Channels carry only the pass-through and power,
and stay under the 12 um limit.

The table compares the router's overflow and the placed setup slack.

============  ==========  =====================  ============================
Run           Overflow    Placed WNS (SS)        Busiest spine cut
============  ==========  =====================  ============================
top-groute-1  12,105      not read               not read
top-groute-2  205         -28.4 ps               1,548 of 1,735 tracks (89%)
ci-2          229         +30.0 ps               1,458 of 1,735 tracks (84%)
============  ==========  =====================  ============================

Lines of the ci-2 report (``build/bfd_top/reports/4_groute_spine.txt``)::

    M2     horizontal         125%   229.4, 116.0            32%
    M4     horizontal         127%   230.0, 114.9            47%
    M6     horizontal         118%   228.3, 113.1            43%
    Busiest cut across the spine: 1458 horizontal wires at x = 219.7 um

The remaining overflow sits at the cut between position 1 and the hub, where
about 800 signals enter the hub from the west (loader hop, west hop,
broadcast, state chain and status), close to the specification's count of
about 840 at that cut (section Spine tracks). It stays listed in
signoff/pending. The map is
``bfd_top_spine_congestion.png``. Nothing past global route has been run at
the top. The per-layer gcell figures use the script's own capacity estimate;
only the overflow is the router's.
