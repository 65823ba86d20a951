.. ===========================================================================
.. 17_top_route_port_clock.rst : top global route, port clock, outline
.. ===========================================================================

Top global route, port registers' clock and outline
===================================================

Three items of the top were left open by release 1.0: one M7 gcell edge over
capacity at global route, no clock-tree target for the port registers, and
a GDS that reached past its abstract's outline. All three were fixed in the
layout of commit fe3bf87, which top-signoff-9 judged.

1 Global route
--------------

The one edge over capacity in top-route-5 lay at x = 401.3 um, y = 5.7 um,
at the south edge of ``u_core7``. Its net ran from ``rebuffer11504`` in
the spine down across the partition on M7 to ``rebuffer8418`` in the south
strip, on the path from ``u_feed3.data_q[19]`` to the ``bc_data[19]`` pins
of ``u_core3`` and ``u_core7``. That path went down to the south strip, east
along it and back up the east channel to the spine::

    u_feed3.data_q[19]  SDFHx1   (400.0, 117.7)  spine
    rebuffer8418        BUFx3    (401.7,   5.4)  south strip
    _32163_             INVx1    (410.3,   5.1)  south strip
    load_slew10764      BUFx3    (491.3,  18.4)  east channel
    rebuffer6003        BUFx3    (491.3, 105.6)  east channel
    u_core7/bc_data[19], u_core3/bc_data[19]     spine, x = 452

``_32163_`` is the inverter behind the feed register's QN. The regions took
only the registers and their fan-in cones, so 24 such cells, which drive
partition pins or ports, joined no region, and the placer kept them out of
the spine's regions. The net then met the top's M7 strap at x = 401.6 um,
which ended 72 nm from the partition and filled the whole gcell column
there.

Three changes went into the next run:

* Logic behind a unit's registers that ends at partition pins or ports now
  joins the region of its driver (``flow/top/regions.py``): 1,033 more
  cells, 896 of them the scan flops' output inverters. No synthesized cell
  is left without a region at placement.
* The top's M7 straps end 0.5 um short of each partition's north and south
  edges (``-halo`` of the partition grid), so a net that comes down over a
  partition on M7 can change layers in the gcell at its edge.
* The south stations' boxes were 98 to 103% full once the repair's buffers
  on their long wires had joined them (GPL-0301 in the first run), so they
  are 15 um wide.

That run cleared the M7 edge but left two M2 edges one track over their
adjusted capacity at x = 216 um, y = 143.6 and 144.8 um, three microns
below ``u_core1``'s pin row, where flops of ``u_bc_hop_w``, ``u_chain_w``
and ``u_capture1`` and their slew buffers stood::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (216.0300, 143.6400) - (216.6000, 144.2100) on Layer -
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks;
    all have free tracks.

Global placement now holds a 4 um band beside each partition's spine-facing
pin row to 30% density (``flow/top/place.tcl``). The legalizer takes such a
band for a hard blockage and failed on the taps under it (DPL-0033), so the
bands are removed before detailed placement. Global route then read 0 edges
over capacity, and it has since on every layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (1a00597)
     - top-route-8 (fe3bf87)
   * - Gcell edges over capacity
     - 1 (M7)
     - 0
   * - Setup at global route, SS (ps)
     - (not kept)
     - -1.2
   * - Synthesized cells in no region at placement
     - 24
     - 0
   * - Detour of all driver-to-sink paths over straight lines (mm)
     - 335.4
     - 292.6
   * - Sinks reached more than 100 um out of the way
     - 763
     - 770
   * - Nets routed over a partition for more than 20 um
     - 101
     - 99

The detours were measured from the global-route DEF by a scratch script
that is not part of the project. Nets still cross the partitions on M7 (75
of them, 5 clock nets), which the router allows above the partitions, and
the tightest area, (228, 117) to (230, 120) um, stays at 111% of what
detailed routing can fill. The causes of the remaining detours were not
looked into.

2 Port registers' clock
-----------------------

The port budgets count from the mean clock arrival of the top's registers.
The tree builder balances on its own wire estimate, and on the routed top
of 1a00597 station 3 of group 0 stood 31 ps before that mean. A step of the
first ECO pass (``flow/top/port_clock.tcl``) now measures each clock leaf
that drives port registers only (those that take an ``rd_``, ``host_ready``
or ``fw_in_`` input or drive an ``rd_ready``, ``host_`` or ``fw_out_``
output), on the routed top's extracted wires at SS. A leaf more than 12 ps
early gets one buffer ahead of its driver, about 25 ps, before the ECO's
repairs. The step ran first at global route, where the estimate read the
stations' leaves 5 to 13 ps earlier than extraction did. Its 19 buffers
left the stations 6 to 26 ps late once routed, so it moved to the ECO. On
fe3bf87 three leaves of station 3 got a buffer.

Arrival of each group of port registers against the mean of all 8,454
core-clock registers of the top, midway between early and late, at SS, in
sign-off's extraction (the 1a00597 figures are those of record 13, the
fe3bf87 figures come from top-signoff-9's SPEF, read by a scratch script):

.. list-table::
   :header-rows: 1

   * - Group
     - 1a00597, mean (min) ps
     - fe3bf87, mean (min, max) ps
   * - station 1, group 0 (``fw_in_``)
     - -2.7 (-4.0)
     - +14.1 (+12.9, +15.4)
   * - station 1, group 1
     - +3.4 (+2.7)
     - -8.7 (-14.1, -5.8)
   * - station 1, group 2
     - -0.6 (-1.5)
     - -11.0 (-17.0, -5.9)
   * - station 3, group 0 (``fw_out_``)
     - -30.9 (-31.4)
     - -5.4 (-7.6, -2.2)
   * - station 3, group 1
     - -9.8 (-12.4)
     - +4.6 (-5.3, +10.2)
   * - station 3, group 2
     - -20.4 (-23.3)
     - -6.6 (-16.0, +10.4)
   * - ``u_loader`` (``rd_`` inputs)
     - +8.2 (+0.9)
     - +4.0 (-1.0, +9.4)
   * - ``u_unloader`` (``host_`` outputs)
     - -10.5 (-15.4)
     - -9.0 (-12.2, -5.0)
   * - ``u_regs``, core-clock registers
     - +1.8 (+0.4)
     - +0.9 (-2.3, +2.6)

Every group now lies within 17 ps of the mean, against 31.4 ps before. The
step judges the flow's extraction, which read the stations of groups 1 and
2 of station 1 about 7 ps later than sign-off's does, so a leaf that the
flow saw at -10 ps was left as it stood.

The partitions' registers stand behind their clock pins by the partition's
own mean arrival, 243.5 ps at SS in core-signoff-6's extraction. On
fe3bf87 the pins are reached at 336.1 to 344.9 ps, so the partitions'
registers see the clock 20.6 to 29.4 ps after the top's mean of 559.0 ps.
In the flow's extraction of 1a00597, with the same partition mean, the sum
stood 2 to 30 ps after the mean. The tree puts the pins about 218 ps ahead
of the top's mean, about 25 ps less than the partition's own mean. Why the
tree and the partition's view differ by that much was not looked into. The
offset was measured here and not changed: the
top's sign-off times the partitions through their views and passes, and
flat timing of both levels passes (section 4).

3 Outline
---------

The top's rows began and ended on the die's north and south edges, so the
rails there and their via stacks reached 9 to 23 nm past the outline
(516.24 x 258.12 um) that the abstract gives. The core now starts and ends
one row inside the die, and the GDS's box equals the outline. The edge
strips keep 20 rows each, and the station boxes there are 15 um wide.

4 Results
---------

top-signoff-9 judged the layout of fe3bf87 from a clean clone with the
lock compared, with the bench of commit fa0e29a, and ended SIGNOFF PASS::

    PASS  lock         2 of 2 items passed
    PASS  slack        69 of 69 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bfd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The partition's layout did not change. core-signoff-8 judged it again with
the new bench and ended SIGNOFF PASS (28 passed) with the figures of
core-signoff-6. ``make checks`` on the same layouts (run checks-7) passed,
flat timing among them::

    PASS flat_timing: worst setup 10.8 ps, worst hold 10.6 ps over 6 of 6 runs,
    no gap or unmatched constraint

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (1a00597)
     - top-signoff-7 (9c1f22e)
     - top-signoff-9 (fe3bf87)
   * - Setup, worst (ps)
     - +2.3
     - +8.9
     - +6.9 (``rd_last`` to ``u_loader.state[1]``)
   * - Hold, worst (ps)
     - +15.2
     - +8.1
     - +14.6
   * - Drop VDD / VSS
     - 1.89% / 1.56%
     - (not read)
     - 1.87% / 1.57%
   * - Power (mW)
     - 704.1
     - 703.9
     - 704.9
   * - Wire (um)
     - 651,215
     - 651,340
     - 646,255
   * - Flat timing setup / hold (ps)
     - +5.7 / +7.5
     - (not run)
     - +10.8 / +10.6
   * - SLVT share, worst level
     - 5.99%
     - (not run)
     - 7.44%

top-signoff-7 judged the layout of 9c1f22e, with the zero-overflow global
route and the port clock step at global route, and passed; its bench was
that of 177094b. A whole run on the layout of 31df4b3 (top-signoff-8) was
stopped after its timing and simulation checks had passed, when the port
clock step moved to the ECO.

The port clock step and the zero overflow rest on the extraction and
congestion of this layout. The offset between the partitions' registers and
the top's mean (section 2) and the remaining detours (section 1) are open.
The clock-tree stage's own summary read setup -237 to -310 ps at SS on the
layouts with the pin-row bands, against -30 ps without them. Its log shows
the hold repair, which runs with the scan enable free, resizing 18,572
cells while it repaired the setup of shift paths timed at the functional
period. Global route's repair brought setup back to -1.2 ps. Whether that
resizing made the difference was not looked into.
