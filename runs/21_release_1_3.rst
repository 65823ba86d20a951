.. ===========================================================================
.. 21_release_1_3.rst : macro clock gating and the layouts of release 1.3
.. ===========================================================================

Macro clock gating and the layouts of release 1.3
=================================================

Release 1.2 was signed off at 705.0 mW on the workload. Each partition drew
84.7 mW, and 45.2 mW of it went to the twelve macro clock pins, which the
kit's macro Liberty charges 1.345 pJ on every edge, enabled or not. Release
1.3 gates each pin with its own enable and builds both levels again from RTL,
with the CORE_ENABLE change of release 1.2 folded into the sources. The
figures below come from the runs named in ``runs.csv``: core-route-3,
core-signoff-9 and core-signoff-10 for the partition, top-groute-8 to
top-groute-13, top-route-9 to top-route-11 and top-signoff-10 for the top,
checks-8a, checks-8 and flat-timing-8 for the project checks, and
release-1.3.

Function first
--------------

The folded RTL with the new macro models passed every run of the locked
bench (``signoff run ... --only lock,design,bench``: 16 of 16 items, codeword
1,393 cycles, MBIST 2,577 cycles), and so did the gated RTL afterwards, with
the same cycle counts. The models now count a planted fault's window in core
clock periods from time 0, so the ``mbist`` run's fault on ``u_core6.u_dec0``
from cycle 3,300 still turns on although that macro's read clock is gated.
Sign-off's gate-level runs of the routed partition then passed all 24 items.

Partition
---------

The clock tree step of release 1.2 took the macro pins off the root and hung
each macro on a new BUFx16f. It now takes each gate's clock pin off the root
instead, hangs it on the input net of the nearest register leaf after the
tree is built, and places gate and driver beside the macro's pins. The
layout check ``check-macro-clock-gates`` holds the structure on the placed,
clock tree and routed DEFs and fails on the DEF of release 1.2. The cost is
in hold repair, because the macro pins are now clocked later than the
registers that feed them.

The partition's figures before and after are listed below (release 1.2 from
core-signoff-8, which release-1.2 repeated byte for byte).

===================================  ==============  ==============
Figure                               Release 1.2     Release 1.3
===================================  ==============  ==============
Power on the workload, TT            84.70 mW        49.57 mW
Macros (fixed 27 mW included)        73.41 mW        38.65 mW
Clock network                        3.67 mW         3.22 mW
Sequential                           4.75 mW         4.74 mW
Combinational                        2.87 mW         2.96 mW
Leakage                              1.19 mW         1.18 mW
Setup slack, sign-off                +43.1 ps        +37.0 ps
Hold slack, sign-off                 +9.5 ps         +7.9 ps
Worst macro path, SS func            83.4 ps         50.5 ps
Worst gate enable, SS func           none            95.9 ps
Macro pins after the register mean   -2 to +18 ps    +49 to +64 ps
Hold buffers, routed                 1,165           1,877
Cells synthesized                    24,750          24,806
Utilization, routed without fill     63.7%           64.2%
===================================  ==============  ==============

The macro pins' latency is measured at SS against the mean arrival of the
registers (the middle of early and late). By their late arrival the gated
pins sit 73 to 89 ps after the mean. At FF they sit 24 to 36 ps after it.
The worst macro path is an input path into ``u_dec1``, which lost slack to
the hold buffers in front of the macro inputs (982 of the 1,877).

The toggle rate of each macro clock pin on the workload, from sign-off's
activity of core-signoff-10, is listed below as rising edges per core clock
cycle. Before the gates every pin had 1.

============================  =====================
Pins                          Edges per cycle
============================  =====================
``rclk`` of ``u_dec0..2``     0.139 each
``wclk`` of ``u_dec0..2``     0.257 each
``clk`` of ``u_hard0..2``     0.264 each
``clk`` of ``u_weak0..2``     0.264 each
All twelve                    2.77
============================  =====================

The sign-off verdict of the partition, with its figures recorded::

    PASS  power        3 of 3 items passed, 596 s
    PASS  gatesim      24 of 24 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bfd_core: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Partition views
---------------

The first top built on the gated partition passed its own stages, but the
flat timing check failed hold at FF::

    func_FF hold path: -5.00 fw_in_data[45] u_fw_s1_g0.q[45]$_DFF_P_/D
    FAIL flat_timing: 3 of 6 runs fail, worst setup 3.5 ps, worst hold -5.0 ps

The partition's timing view had taken the gated macro pins into its clock
tree paths, so its latest path at FF rose from 134 to 154 ps. The top's
tree reaches each partition pin that much ahead of its own registers, so the
partitions' registers were clocked early, and the flat mean arrival, which
they dominate, fell about 70 ps before the station 1 registers. Every
partition port is registered at its edge and no port path runs through a
macro, so the view is now written with the gated macro clocks cut from its
session. Its clock tree paths at FF are then 101 to 124 ps.

Top global route
----------------

The top's global route stopped the flow on the way, each time read from the
paths and the congestion report:

* top-groute-8: one M4 gcell edge over and setup -14.6 ps (with the
  repairs' 15 ps port margin) at the pass-through outputs. The worst path
  carried three hold buffers (112 ps at SS) that hold repair had put on a
  path with 10 ps of setup left.
* top-groute-9 and top-groute-10 tried a second setup repair after hold
  repair, at 10 and then 20 ps of margin. The final global route read the
  same outputs 20 ps worse than the repair's estimate, and setup stayed at
  -10.7 and -12.7 ps. Both were dropped.
* top-groute-11: hold repair now keeps the setup margin. No overflow and
  setup +1.0 ps. Routed to GDS (top-route-9), this top failed flat hold as
  described above (checks-8a).
* top-groute-12, with the new partition views: one M4 edge over again at
  (228, 120) um, 7 to 12 um beside ``u_core5``'s pin row, the tightest
  place of release 1.2 as well (110%). The low-density band beside each pin
  row was widened from 4 to 8 um, and the route then had no overflow and
  setup -5.7 ps with the port margin (top-groute-13).

Top ECO and flat timing
-----------------------

The routed top of top-groute-13 (top-route-10) passed every project check
but one, and flat timing read one station 1 input 0.2 ps short of hold at
FF::

    func_FF hold path: -0.23 fw_in_data[231] u_fw_s1_g2.q[49]$_DFF_P_/D

The routed top's own report read the same endpoint at +5.9 ps. Flat timing
counts the partitions' registers in the mean arrival that the port budgets
start from, and reads the station 1 inputs about 6 ps worse, so the top's
ECO stage on the routed database now keeps 12 ps of hold instead of 5. The
rebuilt top (top-route-11, in a clean clone) then passed flat timing::

    PASS flat_timing: worst setup 5.3 ps, worst hold 11.6 ps over 6 of 6 runs,
         no gap or unmatched constraint

Top sign-off
------------

The whole sign-off of top-route-10, with its figures recorded, passed with
the locked limits (top-signoff-10). The block draws 423.0 mW on the
workload, each partition counted at its own 49.57 mW::

    PASS  slack        69 of 69 items passed, 995 s
    PASS  drc          3 of 3 items passed, 2672 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bfd_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The top's figures before and after are listed below (release 1.2 from
release-1.2, which repeated top-signoff-9).

===================================  ==============  ==============
Figure                               Release 1.2     Release 1.3
===================================  ==============  ==============
Power on the workload, TT            704.94 mW       423.04 mW
Partitions (eight)                   677.63 mW       396.56 mW
Top's own cells                      27.31 mW        26.48 mW
Top clock network                    9.18 mW         8.20 mW
Top sequential                       15.22 mW        15.27 mW
Top combinational                    2.91 mW         3.01 mW
Static drop, worst rail              1.87%           1.10%
Setup slack, sign-off                +6.9 ps         +16.1 ps
Hold slack, sign-off                 +14.6 ps        +2.7 ps
Hold buffers, routed top             5,988           7,364
===================================  ==============  ==============

The top's figures of release 1.3 are those of top-route-10. The top of the
release (top-route-11) differs from it only in the hold buffers that the
ECO stage's larger margin adds.

Release 1.3
-----------

Release 1.3 is commit 63a1f94. A fresh clone of it, with ``build/`` a link
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 76
minutes with exit status 0 (run release-1.3). Its two final DEFs are byte
for byte those of core-route-3 and top-route-11 (MD5 ``3d7dc8aa`` and
``06896fab``). The sign-off verdicts, with the locked limits and the
recorded figures compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The top of the release has setup +13.7 ps and hold +13.5 ps in sign-off,
7,679 hold buffers, 423.05 mW and 1.10% of static drop. The project's
checks of the same run all passed, among them::

    PASS flat_timing: worst setup 5.3 ps, worst hold 11.6 ps over 6 of 6 runs
    PASS macro_slack: worst 50.5 ps on the paths of 9 macros and their 12
         gate enables, limit 40 ps (estimates, typical-only macro models)
    PASS macro_clock_gates: 12/12/12 macro clock pins in 3 DEFs, each
         driven through its own gate
    PASS mbist_gate: 72 macros as expected in clean 2574 cycles ...
         timeout 65535 cycles ... on build/bfd_top/6_final.v and
         build/bfd_core/6_final.v (four states)
    PASS scan_shift bfd_top: 80 chains of at most 613 flops shift exactly,
         1354 cycles, 96 macro clock pins rise in each (four states)
    PASS xcheck bfd_top: no control output or macro clock pin unknown
         after reset
    PASS disabled_core netlist: u_core2 disabled and silent, 16 results
         equal to the model
    PASS extra_bench: 2 of 2 runs passed on the RTL

Not run or not judged: sign-off leaves the extra bench out at a release
(``make checks`` ran it), sign-off's drc judged a sample of its windows,
and the macro figures rest on the typical-only macro Liberty and are
estimates.
