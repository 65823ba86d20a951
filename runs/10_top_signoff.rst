.. ===========================================================================
.. 10_top_signoff.rst : whole sign-off runs of the top level
.. ===========================================================================

Whole sign-off runs of the top level
====================================

The first whole run (top-signoff-1) judged the layout of top-route-2. Every
timing, routing, grid, power and drop check passed, and the run failed on
unread AHB inputs, 47 unbuffered input ports, two exception comments and a
GDS whose south row stood a partition height too low (record 08).

The second whole run (top-signoff-3, 8 jobs, commit 80b0aa4 to 9456029 on
the layout of top-route-3) read the GDS merged anew, in which every cell
under ``bfd_core`` matches the partition's own GDS. LVS traced it clean, and
the lines of the report that decided something were::

    PASS  lvs          7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 22 ports meet logic with no buffer or pad between:
          scan_out[10], scan_out[11], scan_out[12], scan_out[14], scan_out[15]
          and 17 more
    FAIL  slack        67 of 69 items passed
          fail setup/func/SS: -0.009378 ns (at least 0), fw_in_data[19] to
          u_fw_s1_g0.q[19]$_DFF_P_/D; 38 of 18597 endpoints miss, by 0.1136 ns
          in all
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 9.7074 % (at most 2.25), 68 mV at u_core1
          fail drop/VSS: 7.2979 % (at most 2.25), 51.1 mV at u_core6
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed

The three misses are rows of ``signoff/pending``.

* The partitions' chain outputs reach the top's ``scan_out`` ports from the
  partitions' pins with no buffer between. The flow buffers inputs only.
* The station inputs have a window of about 10 ps between their 360 ps
  input budget at SS and their hold at FF, because their clock arrives about
  90 ps before the mean arrival that the budgets count from. Sign-off's
  timing, on its own extraction, reads 9.4 ps worse than the flow's.
* The drop run of the first whole run met 2.25% while the partition's own
  run, and so its power, was still being made. In this run each partition
  draws its measured 84.7 mW (73.4 mW in its macros by their Liberty, where
  the grid was sized for 3 mW a macro), and the mesh from the bumps to the
  partitions' M6 pins drops 9.7% on VDD.

The run ended after 61 minutes, most of them in drc::

    PASS  drc          3 of 3 items passed
          note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    ERROR record       runs/signoff.csv has no row for bfd_top
    SIGNOFF FAIL bfd_top (not signed off): 26 passed; failed: ir, slack,
    electrical, record

The deck judged a sample of 271 windows, not the whole die. The run was not
made with ``--record``, since its figures would change with the fixes of the
three misses, so ``record`` is listed too. Its figures were 704.6 mW on the
workload, 7,757 um2 of top-level cells, 660,340 um of wire, setup -9.4 ps
and hold +15.8 ps.
