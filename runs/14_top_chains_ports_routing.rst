.. ===========================================================================
.. 14_top_chains_ports_routing.rst : top chains, port buffers, global route
.. ===========================================================================

Top chains, port buffers and global route
=========================================

1 Chains across the die
-----------------------

The placed setup figure of top-route-3 read -501.7 ps. Its worst paths were
chain hops from the west end zone to the east end zone, such as
``u_loader.c_word`` to ``u_unloader.fifo`` SI. The chains were cut into
horizontal bands of the whole die, so a band that held loader and unloader
flops but nothing between them ran 587 um from one to the other, and the
scan flop's SI setup arc is timed in func with ``scan_en`` held at 0.

The stitch (``flow/top/scan_stitch.tcl``) now keeps each chain within one
zone: the west end zone, the stations' edge strips, or the spine with the
east end zone, whose chains run out along the spine, through the east zone
and back. The fabric clock keeps the two chains, 78 and 79, that the
constraints time against hclk, and the stitch stops if they are not the
last two. No exception was added on the SI pins: the hops are now short
enough to be timed as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-5
   * - Longest hop (um)
     - 587 (west to east end zone)
     - 255 (between the stations' south and north strips)
   * - Longest hop of the spine and east zone chains (um)
     - (no such chains)
     - 91
   * - Chains
     - 16 of 357 to 604 flops
     - 16 of 357 to 612 flops
   * - Placed setup WNS, func, ideal clocks (ps)
     - -501.7
     - +31.9

2 Port buffers and the scan enable
----------------------------------

top-signoff-3 failed ``port_buffers`` on 22 ``scan_out`` ports driven
straight from the partitions' pins. Placement now buffers every output
port that a partition pin drives, at the port, as it did inputs. The first
sign-off timing of that layout (run top-timing-4b, layout of e62f09f) then
failed slew on 113 scan enable pins (341.5 ps against the
Liberty limit of 320 ps at ``u_load_hop.data_q[61]`` SE): the clock-tree,
global-route and ECO stages held ``scan_en`` by case analysis around
``repair_design``, which then skips the net. Each of them now releases it
for that repair. top-timing-5 and top-signoff-6 pass ``electrical``
(19 of 19 items).

3 Global route
--------------

top-route-3 left two M2 edges a track short beside the partitions' pin rows
at x = 216 um. On the new layout they are gone, and one M7 edge in the
spine at the north partitions' pin row (228 to 230 um, 139 to 141 um) was a
track short, with M7 5% used over the die after the partitions' own M7
straps took a tenth of its tracks over them. M7's global-route reserve went
from 0.15 to 0.05, which cleared that edge. One M7 edge is still reported,
at x = 401.3 um, y = 5.7 um, where the gcell row that straddles the south
partitions' edge has no M7 capacity left and one net crosses it::

    violation type: Vertical congestion
        srcs: net:net11504
        comment: capacity:0 usage:1 congestion:1
        bbox = (401.2800, 5.7000) - (401.8500, 6.2700) on Layer -

The only supply shape in that gcell's neighbourhood is the partition
grid's VDD strap from y = 6.21 um, outside the gcell in x, and no pin,
blockage or obstruction lies in it, so the cause was not found. The
detailed router routed the net with no violation. The item stays in
``signoff/pending`` as ``bfd_top_groute_overflow``.
