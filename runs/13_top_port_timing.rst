.. ===========================================================================
.. 13_top_port_timing.rst : port paths of the top, flow against sign-off
.. ===========================================================================

Port paths of the top, flow against sign-off
============================================

The whole run top-signoff-3 missed setup by 9.4 ps on 38 station inputs in
func and mbist at SS, where the flow's own timing read +0.2 ps, and flat
timing missed setup by 5.6 ps on 31 ``fw_out_`` ports. The layout was
rebuilt from commit a075e09 and sign-off's timing run alone on it (run
top-timing-4) read the same -9.4 ps.

1 The failing path
------------------

Sign-off's path to the worst endpoint, in ps at SS::

    0.6282 ^ u_status.last_weight[10]$_DFFE_PN0P_/CLK    reference, late
    0.3600   0.9882 v input external delay
    ... eight hold buffers, 235 ps ...
    1.2232 v u_fw_s1_g0.q[19]$_DFF_P_/D
    1.2539 ^ u_fw_s1_g0.q[19]$_DFF_P_/CLK               714 ps later, early
    -0.0094   slack (VIOLATED)

The budget counts from the reference register's late arrival (628 ps) and
the station's early arrival (540 ps) closes the window, 88 ps apart. Of
these, about 58 ps are the 5% late and early derates on a 590 ps clock
latency, which share no common path credit between the reference pin and
the capturing register, and 30 ps are skew. The stations' registers did not
arrive 90 ps before the mean: by sign-off's extraction station 1 of group 0
stood 16.3 ps before it. What closed the window were the eight hold buffers
(235 ps) on a path whose hold at FF had 50.7 ps to spare.

2 Flow against sign-off
-----------------------

On the same routed top:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Reference, late (ps)
     - Station, early (ps)
     - Slack (ps)
   * - sign-off, SS alone
     - u_status.last_weight[10]
     - 628.2
     - 539.9
     - -9.4
   * - flow, SS and FF
     - u_loader.beat_data[111]
     - 608.6
     - 530.7
     - +0.7
   * - flow, SS alone
     - u_loader.beat_data[111]
     - 608.6
     - 530.7
     - +0.7

The flow's session of one corner picked the same register as its session
of two, so on this path the gap did not come from the number of corners. It
came from extraction. Sign-off's mean clock arrival was 588.5 ps, the
flow's 570.0 ps, and the clock nets' capacitance differs by net (the leaf
net of the station: 3.78 fF in the flow, 2.82 fF in sign-off; the root net:
13.7 fF against 15.5 fF). Setting the cut layers' resistance before the
flow's extraction, as sign-off does, left the flow's SPEF unchanged byte
for byte, so that was taken out again.

The gap is held by a margin instead: every top repair stage (placement,
clock tree, global route, ECO) adds 15 ps to each port budget of func and
mbist (``port_margin`` in ``constraints/bfd_top.sdc``), while sign-off, the
reports and the views read the budgets as they stand.

3 Hold and the ECO
------------------

With the margin the ECO's slow-corner pass, which sees no fast corner, first
took the stations' hold at FF from 17.4 ps to 0.8 ps, and then, free to size
every cell for area, resized 1,428 cells for two setup endpoints and left
them at -3.2 ps. It now keeps every buffer, cell place and the clock tree
and changes only the cells of failing paths (``-few_cells``). The rebuilt
top (commit 1a00597) reads in the flow:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func, mbist
     - 14.9
     - 37.2
     - 173.4
     - 15.9
   * - shift
     - 99.7
     - 37.2
     - 413.4
     - 15.9

4 Clock arrival at the port registers
-------------------------------------

Arrival of each group of top registers against the mean of all top
registers, in sign-off's extraction at SS (midway between early and late),
before (layout of a075e09, mean 588.5 ps) and after (layout of 1a00597, mean
561.1 ps). The partitions' clock pins are not registers of the top and are
not in the mean. Each partition's own registers stand behind its pin by the
partition's insertion delay, which its timing view gives and to which the
top's tree is balanced.

.. list-table::
   :header-rows: 1

   * - Group (port registers)
     - Before, mean (min) ps
     - After, mean (min) ps
   * - station 1, groups 0, 1, 2 (``fw_in_``)
     - -16.3 (-24.8), -12.9 (-24.6), +5.3 (+2.3)
     - -2.7 (-4.0), +3.4 (+2.7), -0.6 (-1.5)
   * - station 3, groups 0, 1, 2 (``fw_out_``)
     - -5.1 (-11.7), +4.1 (+1.0), -5.4 (-7.0)
     - -30.9 (-31.4), -9.8 (-12.4), -20.4 (-23.3)
   * - u_loader (``rd_`` inputs)
     - +7.5 (+0.1)
     - +8.2 (+0.9)
   * - u_unloader (``host_`` outputs)
     - -15.7 (-19.7)
     - -10.5 (-15.4)
   * - u_regs, its core_clk registers
     - +6.0 (+3.9)
     - +1.8 (+0.4)

The tree was not given a target of its own for the port registers: the
station inputs, which decided the miss, came within 4 ps of the mean, and
the outputs of station 3 of group 0 moved to 31 ps before it, inside
sign-off's bound at ports of 5% of the period. That group is the first to
watch on a later layout.

5 Flat timing
-------------

Flat timing of both levels on the rebuilt top (``make check-flat-timing``,
run flat-timing-5, reference unchanged) passes in every mode and corner::

    func_SS             5.7          0.0      0       28.7          0.0      0  pass
    func_FF           171.7          0.0      0        7.5          0.0      0  pass
    shift_SS           99.7          0.0      0       28.7          0.0      0  pass
    shift_FF          413.4          0.0      0        7.5          0.0      0  pass
    PASS flat_timing: worst setup 5.7 ps, worst hold 7.5 ps over 6 of 6 runs

Sign-off's own figures on this layout are in record 15.
