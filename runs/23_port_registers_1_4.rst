.. ===========================================================================
.. 23_port_registers_1_4.rst : the top's port registers at the clock mean
.. ===========================================================================

The top's port registers at the clock mean (release 1.4)
========================================================

The plan's section on release 1.4 asks for the station, read and host port
registers to be clocked within 10 ps of the mean clock arrival that the port
budgets count from, at SS. The release 1.4 run of 937d178 left them within
17.6 ps in sign-off (its bound is 30 ps), and the record of that run
(``runs/22_release_1_4.rst``) listed the item as open. This record gives the
cause, the four layouts that were tried and their figures, and the sign-off
of the one that was kept. Runs: top-route-15 to top-route-18, flat-timing-12,
top-signoff-12 and release-1.4-2 in ``runs.csv``. The partition did not
change: its layout is that of core-route-6, and core-signoff-12 is its
sign-off again in the same build.

1 Measure and cause
-------------------

``make top-port-clock`` extracts the final DEF with the open tool's
extractor, the kit's rules and the kit's cut resistances, as sign-off does,
and lists each of the 771 registers at the named ports (``rd_``, ``host_``,
``fw_in_`` and ``fw_out_``) with its offset from the mean of the top's
registers. Its extremes at SS matched sign-off's port skew item on the
layout of release 1.4 within 0.1 ps (the report reads -17.7 ps where
sign-off reads -17.6 ps at ``u_unloader.skid_valid``).

On the release 1.4 layout (top-route-14, the DEF of the release run):

==========================  =========================  ===================
Corner                      Port registers             Beyond 10 ps at SS
==========================  =========================  ===================
SS                          -17.7 to +10.0 ps          97
FF                          -10.8 to +13.2 ps
==========================  =========================  ===================

The 97 were all 96 of the unloader's host registers, 10.4 to 17.6 ps early
on 24 leaves, and one loader register at +10.02 ps. Two causes were found:

* The port clock step tuned only leaves that clock port registers alone.
  60 of the 90 leaves with a port register also clock other registers of the
  same unit, among them every leaf of the unloader, so the host registers
  were never tuned. On each such leaf the other registers lay within 1 ps of
  the port registers.
* The step measured on the layout tool's extraction. On the same DEF, rules
  and cut resistances that extraction put the registers' mean 20 ps before
  the open tool's (523.4 against 543.2 ps at SS), and each port leaf's
  offset from 6 ps below to 7 ps above the open tool's, region by region:
  the loader's leaves read +4 to +5 ps in the flow and +9 to +10 ps in
  sign-off, a station's -1 ps and -8 ps. Timed by either tool's timer, the
  open tool's extraction gave the same arrivals within 0.1 ps, so the
  difference lies in the extraction.

2 Layouts tried
---------------

Each layout was built from the placed top of release 1.4 (the tree step
and all after it), with the partition's views unchanged. The port figures
are those of the measure above on each final DEF; setup and hold are the
flow's own reports (``func``, setup at SS, hold at FF).

==============  ==================================================  =================  ==========  ======  ======
Run             Change                                              Port registers,    Beyond      Setup   Hold
                                                                    SS                 10 ps       (ps)    (ps)
==============  ==================================================  =================  ==========  ======  ======
top-route-14    release 1.4                                         -17.7 to +10.0     97          14.4    2.2
top-route-15    leaves with other registers tuned too                -10.1 to +4.0      8           13.9    4.5
top-route-16    as 15, tolerance 2 ps in place of 4 ps              -6.8 to +11.4      43          14.5    0.8
top-route-17    as 15, the ECO measures on the open tool's          -10.3 to +4.3      8           14.9    5.5
                extraction and sizes the tree step's buffer too
top-route-18    as 17, and the buffer above a group of port leaves  -6.7 to +4.2       0           13.7    4.7
                sized with them
==============  ==================================================  =================  ==========  ======  ======

* top-route-15 took the host registers to 0.4 to 5.2 ps early. The 8 left
  were one station's registers (``u_fw_s1_g2``) on two leaves, 10.0 to
  10.1 ps early, which the flow's extraction read about 3 ps early.
* top-route-16 tightened the tolerance on the same measures. Two other
  leaves of that station, each behind a buffer of the tree step, then ended
  at +11 ps in sign-off's extraction (+9 ps on the flow's), and the ECO
  could size only the leaf drivers, not those buffers. Tolerance 2 ps was
  not kept.
* top-route-17 made the ECO read the open tool's extraction of the routed
  DEF (``flow/top/reference_spef.tcl``, stage ``5_2_route_reference.spef``)
  for the port clock step only; the repairs keep the flow's extraction. Its
  reading of the two station leaves (-10.0 and -10.3 ps) matched the final
  measure, but their BUFx8 drivers read 14 to 21 ps early at every larger
  size and 2 ps late at BUFx4, whose 57 ps slew passes the step's limit of
  40 ps.
* top-route-18 sizes, on the routed top, the buffer above a group of port
  leaves when it clocks those leaves alone: each size is tried with the
  leaves' own buffers sized again beneath it, and the set whose worst leaf
  lies least off the mean at SS and FF is kept. Six groups were tried. The
  station's parent went from BUFx12f to BUFx16f, with its four leaves then
  within 5.7 ps at both corners; one group of three leaves of another
  station stayed 5 to 7 ps early at SS and 12 ps early at FF, where no size
  of its parent helped.

top-route-18 is the layout of commit 86a792c, built again byte for byte in
the main build. Its global route ended with no gcell edge over capacity,
and detailed routing with no violation. It holds 4,268 hold buffers
(2,485 after the tree, 726 at global route, 1,057 in the ECO), against
4,336 in top-route-14. At FF its port registers lie from -12.3 to +9.5 ps.

3 Both levels together
----------------------

Flat timing of core-route-6 and top-route-18 (flat-timing-12, ``make
checks``) passed every mode at SS and FF: worst setup +12.6 ps, worst hold
+10.4 ps (flat-timing-11: +13.2 and +11.9 ps). The partitions' registers
average 0.4 ps before the top's at SS and 1.2 ps after them at FF
(``make flat-gap``), against +1.5 and +2.0 ps in flat-timing-11.

4 Sign-off
----------

``make signoff-bfd_core`` on the unchanged partition (core-signoff-12) and
``make signoff-bfd_top`` on top-route-18 (top-signoff-12) both ended SIGNOFF
PASS, the top's record compared with the figures of top-signoff-11 and
passed; ``runs/signoff.csv`` now holds those of top-signoff-12. ``make
checks`` passed every check (checks-9). Lines from the reports::

    PASS  slack        69 of 69 items passed            (bfd_top)
    PASS  clocks       24 of 24 items passed            (bfd_top)
    PASS  goals        4 of 4 items passed              (bfd_top, 446.12 mW, 19.84 Gb/s)
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing: worst setup 12.6 ps, worst hold 10.4 ps over 6 of 6 runs
    PASS slvt_share: at most 10.77% SLVT at every level and in all, limit 28%

Sign-off's port skew items of ``func`` read::

    port_skew/func/SS/core_clk  0.009648 ns (at most 0.03335), u_loader.syndrome[0][6][48]$_DFF_P_/CLK
                                at 0.5537, mean 0.544; 0 of 782 port registers over
    port_skew/func/FF/core_clk  0.01231 ns (at most 0.03335), u_fw_s1_g1.q[88]$_DFF_P_/CLK
                                at 0.3004, mean 0.3127; 0 of 782 port registers over

against 17.6 ps at SS (``u_unloader.skid_valid``) in top-signoff-11. The
register at the SS extreme ends a scan chain (it drives ``scan_out[76]``);
the named port registers lie within 6.7 ps at SS.

==================================  ==============  ==============
Figure                              top-signoff-11  top-signoff-12
==================================  ==============  ==============
Setup, every mode, SS               +9.0 ps         +8.8 ps
Hold, every mode, FF                +11.7 ps        +11.4 ps
Port skew, SS / FF                  17.6 / 13.1 ps  9.6 / 12.3 ps
Mean ``core_clk`` arrival, SS       543.2 ps        544.0 ps
Hold buffers (flow's count)         4,336           4,268
SLVT share, top alone               9.67%           10.77%
Power, block, TT workload           445.7 mW        446.1 mW
Top's own cells                     28.7 mW         29.1 mW
Static drop, VDD                    1.15%           1.15%
Wire length                         658,242 um      658,040 um
==================================  ==============  ==============

The worst setup path of the top is the station input ``fw_in_data[254]``
into ``u_fw_s1_g2.q[72]`` (+8.8 ps).

5 Release
---------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of cdea36b with an empty build folder (release-1.4-2), took 94
minutes and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed in it, and the DEFs and netlists of both levels
were byte for byte those of core-route-6 and top-route-18. Its flow printed
the port report::

    Port registers: 771, at SS -6.7 to +4.2 ps, FF -12.3 to +9.5 ps; 0 beyond 10 ps at SS

6 What failed or went unchecked
-------------------------------

* The port report lists and counts, and judges nothing; the 10 ps is the
  plan's figure, and sign-off's own bound is 30 ps.
* Sign-off's port skew item also counts the first and last flops of the
  scan chains, whose paths from ``scan_in`` and to ``scan_out`` exist in
  ``func`` too. They are not port registers of the plan's kind and the step
  does not tune them.
* At FF the port registers lie within 12.3 ps of the mean; the plan's
  figure is for SS.
* The flow's extraction still differs from sign-off's by up to 7 ps a leaf
  in the repairs, which the port margins of the repairs absorb.
