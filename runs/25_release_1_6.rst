.. ===========================================================================
.. 25_release_1_6.rst : four fault repairs of release 1.6
.. ===========================================================================

Four fault repairs of release 1.6
=================================

Release 1.6 mends four faults that release 1.5 shows on legal input, at
both levels, and lays both levels out again from the RTL on the released
floorplan, outlines, pins, grid, period and limits. The figures below come
from the runs named in ``runs.csv``: core-route-8 to core-route-12 for the
partition, top-route-26 to top-route-31 for the top, core-signoff-13 and
top-signoff-13 for the sign-off that wrote the record, and release-1.6 for
the release run.

1 Faults and checks
-------------------

Each fault has a check of its own, written from the fault's description
apart from its repair and seen to fail on release 1.5's RTL. The checks and
their verdicts before and after are listed below.

========================  ==================================================  ======================================
Check                     Release 1.5's RTL                                   Release 1.6
========================  ==================================================  ======================================
``check-codewords``       FAIL: 68 results, 53 successes, 37 unlike the       PASS: 53 successes, 0 unlike the
                          codeword, 0 unlike the model                        codeword, 0 unlike the model
``check-ahb-reset``       FAIL: 75 of 75 runs, HREADYOUT low at all 816       PASS: 75 runs, 375 transfers, and
                          edges in reset, writes at edge 1 lost, reads 0;     275 runs with synchronizer outputs
                          10 hangs with the handshake's synchronizer late     held late
``check-framing-wait``    FAIL: 11 problems, rd_ready high for 3,937 cycles   PASS: 5 results in order, rd_ready
                          of the wait, A's last 8 beats with C's status       low in every framing-error wait
``check-reset-crossing``  FAIL: 22 pairs (start_pending_q into rd_ready,      PASS
                          start_delay and the load hop, the write data into
                          core_enable_q, and others)
Locked benches            FAIL: 12 of 12 runs on ahb_hreadyout in reset       PASS: 16 of 16 items
========================  ==================================================  ======================================

The decision word (partition). A step read its decision word in S0 as the
hard word in iteration 0 and as the decision memory's word later, and wrote
that word with its flips at the end of S3. A stride that revisits a column
in iteration 0 took the hard word again on the second visit and wrote the
error back, and a stride whose column comes back within the flip loop (0,
96, 144 and 192 after reduction) wrote over the flips of steps i-3 to i-1,
while every syndrome bank applied them. Each step now writes its flips onto
the newest word of its column. Within the flip loop that word is still in
its bank's write data register, which keeps the last word written to its
bank, because the columns of one period lie in different banks. Iteration
0 of a revisiting stride reads the decision memory, which its copy pass
filled, and the first three steps after the copy pass take the hard word.
What a step sees, decision word and syndrome rows alike, is still the state
after step i-4. Strides 72 and 216 need no forwarding, since the earlier
visit's write lands one cycle before the read. The model's tests now hold
every success to the encoded codeword and the syndrome to the decisions.

The AHB-Lite slave (top). Its registers left reset two ``hclk`` edges after
``hresetn`` rose, and its request flop through a second synchronizer, while
an address phase from a bus multiplexer was taken at the first edge. Every
``hclk`` register but HREADYOUT and HRESP now resets synchronously while
``hresetn`` and its copy through ``u_fabric_assert_sync`` are both low, so
all leave reset at the first edge after a release that the system makes on
an ``hclk`` edge, as AHB-Lite requires. HREADYOUT and HRESP take ``hresetn``
asynchronously and are high and low in reset. ``hresetn`` is timed as an
``hclk`` input with the AHB budget of 640 ps.

The results owed (top). The status block counted a frame one cycle after
the loader's state could act on it, so after a one-beat frame LOAD_ERROR
tested a count without that frame. The loader's first-beat signal is now
the count's input, STATUS idle also falls in that cycle, and the unloader
asserts that no job arrives while its queue is full.

The fabric reset's assertion (top). The core halves of the handshakes were
cleared through a reset synchronizer that asserts asynchronously, which
registers on the core reset alone sampled between edges. They now see the
fabric reset through ``u_fabric_alive_sync`` on ``core_clk``, assertion
and release alike, and the data that cross have no reset.

The change of STATUS idle made the loader's own idle term in the MBIST grant
redundant: the checks' self-test case that dropped it no longer failed. A
short proof by k-induction (outside the project, resting on two assumed
facts about the hub and the unloader) showed STATUS idle to imply the
loader's idle. ``check-mbist-race`` now also writes MBIST starts while a
result is owed, which fails an RTL without STATUS idle in the grant, and the
self-test case drops that term instead.

2 The partition's area
----------------------

The forwarding logic took the routed partition from 64.8% to 65.3%, over
the one point around 64% that the routed check allows. Four changes were
tried, each from its reason, on the same RTL. The routed figures are listed
below.

==============  ============================================  ==========  ===========  ============================
Run             Change                                        Cells       Utilization  Setup (SS)
==============  ============================================  ==========  ===========  ============================
core-route-8    none (synthesis at medium effort)             4,289 um2   65.3%        +17.2 ps
core-route-9    write data registers held by clock gates      4,319 um2   65.6%        +26.7 ps
                instead of multiplexers
core-route-10   placement keeps none of its own repairs       not routed               -46.6 ps on the global route
core-route-11   area recovery above 70 ps of setup slack      4,289 um2   65.3%        +17.1 ps
core-route-12   synthesis at high effort                      4,229 um2   64.8%        +20.4 ps
==============  ============================================  ==========  ===========  ============================

With the clock gates synthesis gave only 3.3 um2 less area, and the
routed partition held 72 um2 of cones that the layout tool rebuilt, 24 um2
more hold cells and 15 um2 more clock buffers. Without the placer's own
repairs the tree step read -93.8 ps. The recovery asked for 70 ps of
slack, and found every candidate below it. At high effort synthesis gave
38.6 um2 less area (6,397.7 against 6,436.3 um2, macros included), and the
routed partition holds 64.8% with its 13 spare clusters, 4 um2 under
release 1.5's cells. The partition is now
synthesized at high effort, the top at medium (``tools/tools.mk``).

3 The top's layouts
-------------------

Six layouts of the top were built before the release layout. Each is
listed below with the cause that the next one answered.

============  ==================================================  ==========================================
Run           Layout                                              Result
============  ==================================================  ==========================================
top-route-26  the slave's and crossings' repairs alone, on        routed, every mode met (+8.5 ps at SS)
              release 1.5's partition, six threads
top-route-27  all four repairs, partition core-route-8            -103.5 ps at the global route gate: an
                                                                  HB4xp67 on host_ready's path
top-route-28  input port nets kept from delay cells through       -134.7 ps at the gate: delay cells
              every buffer                                        behind the first inverter
top-route-29  the same on release 1.5's partition                 -20.6 ps at the gate, station inputs
                                                                  padded for hold
top-route-30  partition core-route-12                             global route +4.4 ps; hold -0.3 ps at
                                                                  FF on the final extraction
top-route-31  the ECO's hold pass on a reference extraction       every mode met, +13.5 ps setup at SS
                                                                  and +1.5 ps hold at FF
============  ==================================================  ==========================================

Setup repair on the global route had put a buffer between ``host_ready``
and its port buffer. The delay-cell pass of hold repair keeps the input
ports' nets out, but it followed only hold buffers from the port, so the
nets behind the new buffer lost their protection and took an HB4xp67 (113
ps at SS). The kept nets are now followed through every buffer. In
top-route-28 the delay cells then went behind the first inverter of the
same path. On the global route estimates of these layouts the host and
station port registers lay away from the register mean where the tree
step had put them, so their paths were padded for hold at FF and lost
setup at SS. Which layouts passed the gate changed with the partition's
netlist, and the cause of the spread was not found.

In top-route-30 the third ECO pass saw a station input of ``u_fw_s1_g0`` at
+6.7 ps of hold at FF on the layout tool's extraction and left it, and the
final extraction read -0.3 ps. The pass now times its input on an
extraction made as sign-off makes it (``5_4_eco_reference.spef``), which
read the worst hold at +3.7 ps and took it to +1.5 ps on the final one.

4 Results against release 1.5
-----------------------------

The layouts of release 1.6 (core-route-12, top-route-31) are listed below
against those of release 1.5 (core-route-7, top-route-25). Sign-off's
figures come from core-signoff-13 and top-signoff-13, and flat timing from
checks-10.

=============================  ==================  ==================  ==================  ==================
Figure                         bfd_core, 1.5       bfd_core, 1.6       bfd_top, 1.5        bfd_top, 1.6
=============================  ==================  ==================  ==================  ==================
Cells synthesized              25,089              25,244              30,866              30,909
Cell area (sign-off)           4,233.4 um2         4,228.6 um2         7,701.4 um2         7,679.0 um2
Routed utilization             64.8%               64.8%
Hold cells                     1,561, 99.9 um2     1,406, 89.9 um2     4,726, 361.3 um2    4,915, 378.8 um2
Setup, sign-off (SS)           +25.2 ps            +28.1 ps            +11.8 ps            +13.6 ps
Hold, sign-off (FF)            +8.3 ps             +9.5 ps             +0.4 ps             +1.3 ps
Worst macro path (SS)          120.6 ps            75.9 ps
Power, workload (TT)           51.7 mW             51.3 mW             441.8 mW            438.4 mW
Static drop                    0.42%               0.39%               1.14%               1.14%
Scan chains                    578 to 585          581 to 586          364 to 616          363 to 616
Port registers at SS                                                   -9.1 to +5.1 ps     -21.8 to +7.3 ps
Sign-off's port skew (SS)                          13.7 ps             13.1 ps             21.8 ps
Excepted endpoints                                                     2,730               1,984
=============================  ==================  ==================  ==================  ==================

Flat timing across both levels reads setup +15.7 ps and hold +2.4 ps in
every mode at SS and FF (+5.4 and +3.2 ps in release 1.5), and the SLVT
share is 11.70% at worst (8.19%). The partition's clock insertion grew from
220.2 to 239.7 ps at SS with the netlist of high effort. At the top,
``hresetn`` is now timed as an ``hclk`` input, so its paths left the
excepted endpoints. The worst macro path fell to 75.9 ps, above its 40 ps.


5 Sign-off
----------

Both levels of core-route-12 and top-route-31 were signed off with
``signoff run --record`` (core-signoff-13, 21 min, and top-signoff-13, 46
min), which compared everything but the record and wrote the record
afresh. Both ended SIGNOFF PASS with the locked limits. The top's excepted
endpoints fell from 2,730 to 1,984 and its exceptions rose from 9 to 11,
with ``hresetn`` now timed in ``hclk``, so the record of release 1.5 would
not have held. Short excerpts of the reports::

    SIGNOFF PASS bfd_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=25244 cell_area_um2=4228.6 power_mw=51.274 setup_slack_ns=0.028094
             hold_slack_ns=0.009535                                      (bfd_core)
    SIGNOFF PASS bfd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=30909 cell_area_um2=7679 wire_length_um=6.6422e+05 power_mw=438.37
             setup_slack_ns=0.013628 hold_slack_ns=0.001335 excepted_endpoints=1984   (bfd_top)
    port_skew/func/SS/core_clk 0.021766 ns (at most 0.03335), u_fw_s3_g2.q[61]
    PASS flat_timing: worst setup 15.7 ps, worst hold 2.4 ps over 6 of 6 runs
    PASS utilization: 64.8% of the 108.32 x 103.68 um core, 63% to 65% allowed
    PASS reset_crossing: no register outside the fabric reset samples an asynchronous change of hresetn

The release run release-1.6 built a clean clone of 6089f0a, which carries
the new record, with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release`` (108 min, beside a CI run). It
ended SIGNOFF PASS at ``bfd_core`` (29 passed) and ``bfd_top`` (30 passed)
with the locked limits and the records compared, and every project check
passed. Both levels' synthesized and final netlists and DEFs were byte for
byte those of core-route-12 and top-route-31::

    PASS  record       16 of 16 items passed          (bfd_core)
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed          (bfd_top)
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` on a clean clone of 14c5d24 with an empty HOME passed 22 steps
and failed the flow gate on the placed top's setup (section 6). On a clean
clone of f74ecc2, which lists that figure, it passed 23 of 23 steps in 28
minutes (ci-16).

6 What failed or went unchecked
-------------------------------

* The CI's flow gate failed on a clean clone of 14c5d24 (22 steps passed, 1
  failed): the placed top reads -42.23 ps of setup with ideal clocks, on
  the scan output path from ``u_feed0.ctrl_q[7]``, which the stitch put at
  the end of chain 69, to its west-edge pin. The tree stage repairs it, and
  sign-off reads the top's output setup at +89.0 ps. The figure stands in
  ``signoff/pending`` under ``bfd_top_place_setup``.
* The port registers of the top lie from 21.8 ps before to 7.3 ps after
  the register mean at SS, 195 of 771 of them more than 10 ps from it
  (stations 1 and 3 of groups 1 and 2, and the unloader's host registers),
  against -9.1 to +5.1 ps in release 1.5. Timing is met on every port path.
  The spread on the global route estimates of these layouts, which padded
  their paths for hold, was not explained.
* The top's hold at FF is +1.3 ps in sign-off and flat timing's worst hold
  +2.4 ps, thin margins.
* Which top layouts passed the global route gate changed with the
  partition's netlist (top-route-27 to top-route-30); the flow's fixes
  answer the two causes that were found, not the spread.
* The data of a core read that completes OKAY although ``core_rst_n`` has
  fallen is free (interface, section 5.2): the agent's read word and error
  flag have no reset, and the take can pulse when the request and
  acknowledge clear at slightly different instants. A refused MBIST start
  in that window can lose its error flag, which can give a one-cycle ERROR
  response. The reset crossing check sees this class for the core reset
  (378 pairs, sorted by reading the RTL, not by proof) but does not fail
  on it.
* The reset crossing check assumes that ``hresetn`` has been high for two
  ``hclk`` edges before it falls, which the interface now requires, and it
  does not follow the loop from HREADYOUT through the bus multiplexer.
* The proof that STATUS idle implies the loader's idle was run by hand
  outside the project and rests on two assumed facts about the hub and
  the unloader.
* No committed bench case exercises strides 0, 96, 144 or 192. The model
  tests and ``check-codewords`` cover them; with these strides a decode
  almost never succeeds, so the codewords check sees no success there.
* Of the hand-run proofs of ``tb/equivalence``, only the core enable
  proofs and the core control pair (drain_bit proved, broadcast_bit a
  counterexample, with the controller's two new outputs compared) were run
  again for release 1.6.
* Carried over: the partition's control mutants at the bar of sign-off's
  draw, ``check-port-enables`` compares enables only, sign-off's drc
  samples windows, power rests on typical-only macro Liberty.
