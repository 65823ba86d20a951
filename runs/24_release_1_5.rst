.. ===========================================================================
.. 24_release_1_5.rst : the ECO-ready base of release 1.5
.. ===========================================================================

The ECO-ready base of release 1.5
=================================

Release 1.5 keeps the RTL, function, outlines, pin sides, macros, power
grid, period and limits of release 1.4 and adds spare cells at both levels,
hold repair with the kit's delay cells, and final timing, views and
hand-off parasitics taken from an extraction made as sign-off makes it. The
figures below come from the runs named in ``runs.csv``: hold-1 for the
measured saving, spare-trial-1 for the trial of one cluster a level,
core-route-7 for the partition, top-route-19 to top-route-25 for the top,
top-slack-1 for the sign-off slack of top-route-23, and release-1.5 for the
release run.

1 Hold repair and the cluster count
-----------------------------------

Hold repair runs in two passes at both levels (``flow/hold_repair.tcl``).
The first allows only the kit's delay cells (HB1xp67 to HB4xp67, regular
Vt) with every buffer barred, under a setup margin of 70 ps, and the second
repairs what is left with buffers as before. The margin keeps the macro
input paths above their 40 ps: in core-route-6 they lost up to 33 ps from
the repair's estimate to the routed extraction.

The saving was measured first on core-route-6's placement, with the tree,
routing and repairs run again and nothing else changed (hold-1, counted by
``flow/hold_cells.py``). The repair did not take one cell for the whole
run. It mostly put an HB1xp67 (four sites) where a BUFx2 (five sites) had
stood, and collapsed longer buffer chains into larger delay cells.

==================================  ======================  ======================
Partition                           core-route-6            hold-1
==================================  ======================  ======================
Hold cells                          1,336, 107.60 um2       1,223, 78.64 um2
Buffers / delay cells               1,336 / 0               130 / 1,093
Chains of three or more             104                     7
Cells in all                        4,221.5 um2             4,197.6 um2
Routed utilization                  64.7%                   64.5%
Worst macro path (SS)               99.0 ps                 61.9 ps
==================================  ======================  ======================

The cells in all fell by 23.9 um2, which pays for 13 clusters of 1.84 um2,
so the partition's plan keeps the first 13 points of its grid
(``flow/spares/plan.py``).

At the top, the station inputs held only 1.4 to 31 ps of setup at SS on
release 1.4's global route and the flash data inputs 2.8 to 41 ps, where
the smallest delay cell adds about 52 ps at SS and 21 ps at FF. The repair
pads an end that misses hold whatever setup is left, so the margin could
not keep delay cells off them: given delay cells, the station inputs left
detailed routing at -2.5 ps of hold at FF, which the ECO could not mend.
The input ports' nets and the hold cells already on them are therefore
kept out of the delay-cell pass, and the routed ECO repairs with buffers
alone.

2 Spare cells
-------------

``flow/spares.tcl`` places each cluster of the level's plan in the two
neighbouring rows nearest its target, clear of every placed cell, the
macro and partition halos, the pin channels and, at the top, the station
boxes, the channel columns and the bands beside the partition pin rows,
before global placement. The cells are LOCKED (FIXED in the DEF) and
dont_touch, as are the tie nets. Every logic input is on the cluster's
TIELO, the top's reset flop has SETN and RESETN on the TIEHI, and the
flops take their cluster's clock port, which the tree builder hangs on the
nearest register leaf. The stitches join them by location, and the top's
stitch now classes a cell of no group that stands in an edge strip as edge.

Before the clusters were spread, both levels were built with the first
cluster of each plan and sign-off's structure, equivalence and netlist
simulation checks ran on the placed DEFs (``make spare-trial``,
spare-trial-1). No spare entry was needed in either configuration::

    bfd_core  PASS structure  6 of 6 items passed
              PASS equiv      6 of 6 items passed
              PASS gatesim    24 of 24 items passed
    bfd_top   PASS structure  7 of 7 items passed
              PASS equiv      6 of 6 items passed
              PASS gatesim    24 of 24 items passed

The spare count and area of each level are listed below (release-1.5).

========  ========  =====  ==========  ======================================
Level     Clusters  Cells  Area (um2)  Spare flops and their chains
========  ========  =====  ==========  ======================================
bfd_core  13        195    23.9        26, in the eight partition chains
bfd_top   24        384    47.6        48: 12 in the edge strips' chain, 4
                                       on ``hclk`` chains, the rest in the
                                       west, spine and east chains
========  ========  =====  ==========  ======================================

``make check-spares`` passes on both routed DEFs of release-1.5: 13
clusters of 15 cells in 53 items at the partition and 24 clusters of 16
cells in 97 items at the top. The top's cluster adds the reset flop's scan
multiplexer to the mix, so its area is 47.6 um2 against the plan's 44 um2.

3 Final extraction
------------------

``flow/reference_spef.tcl`` extracts each level's final DEF with OpenROAD's
extractor, the kit's rules and the kit's cut resistances. On release 1.4's
DEFs its SPEF equals sign-off's but for the date line, at both levels. It
is ``6_final.spef``, which the final reports, the partition's views and
measured insertion, the gap tables, the port clock report, flat timing and
the hand-off read. The layout tool's own extraction stays as
``6_final_flow.spef``. The timed reports read a routed stage's SPEF before
the constraints as well as after, as sign-off does, because the register
that the port budgets count from is chosen by its clock arrival.

The correlation table (``make correlation`` on the layouts and sign-off
reports of release-1.5) gives the worst slack in ``func`` in ps on the
flow's extraction, on the final extraction in the layout tool's timer and
in sign-off's timer, and in sign-off. Sign-off's ``mbist`` figures equal
``func`` at both levels.

========  ======  =====  ==========  ==========  ===================  ========  ================
Level     Corner  Check  Flow        Final       Final, sign-off's    Sign-off  Final - sign-off
                         extraction  extraction  timer
========  ======  =====  ==========  ==========  ===================  ========  ================
bfd_core  SS      setup  +19.9       +25.1       +25.2                +25.2     +0.0
bfd_core  SS      hold   +18.0       +18.8       +18.8                +18.8     +0.0
bfd_core  FF      setup  +129.3      +125.0      +133.9               +133.9    -8.9
bfd_core  FF      hold   +9.2        +8.4        +8.3                 +8.3      +0.0
bfd_top   SS      setup  +5.8        +11.6       +11.8                +11.8     -0.2
bfd_top   SS      hold   +31.0       +32.5       +30.8                +30.8     +1.7
bfd_top   FF      setup  +141.8      +138.7      +145.9               +145.9    -7.2
bfd_top   FF      hold   +3.6        +0.7        +0.4                 +0.4      +0.3
========  ======  =====  ==========  ==========  ===================  ========  ================

The final extraction in sign-off's timer agrees with sign-off exactly at
every entry. In the layout tool's timer it agrees within 3 ps but at setup
at FF, 8.9 ps low in the partition and 7.2 ps low at the top, where the
worst end is a scan output (``scan_out[6]`` of the partition, ``scan_out[61]``
of the top). The delay of such an output names a reference register. The layout tool times
that register as a capturing clock (early arrival with the reconvergence
credit for setup, late less the credit for hold), where sign-off's timer
times it as a launching clock, so the layout tool reads such outputs worse
by the register's early-to-late spread less the credit.

The flow's margins were set from the same comparison on release 1.4's
layouts, each with its figure in a comment. The partition's setup margin
fell from 10 to 5 ps, because the flow's extraction read setup at SS 0.3 to
10.4 ps below sign-off's at each of 580 near-critical registers and never
above, and its hold margin from 10 to 8 ps, because that extraction read
hold at FF at most 2.7 ps above sign-off's at any register. The top keeps
its margins.

4 The top's layout
------------------

Seven layouts of the top were built on the partition of core-route-7 before
the release layout. Each is listed below with the cause that the next one
answered.

============  ==================================================  ==========================================
Run           Layout                                              Result
============  ==================================================  ==========================================
top-route-19  spares, two-pass hold, final extraction             hold -12.0 ps at FF on the final
                                                                  extraction: a station leaf in the south
                                                                  strip hung on a buffer in the spine
top-route-20  a port leaf on a detour moves above its parent      one M4 edge at x = 210 um a track over
                                                                  after global routing
top-route-21  pin row bands of 12 um                              one M4 edge at x = 210 um a track over
top-route-22  every round of congestion removal                   the router still ended at round 18 with
                                                                  the same edge over
top-route-23  bands of 8 um again, no M4 reserve                  routed clean, hold -0.3 ps at FF on the
                                                                  final extraction, -0.6 ps in sign-off
                                                                  (top-slack-1)
top-route-24  a third ECO pass, fast corner alone                 hold +6.0 ps at FF in the pass, setup
                                                                  -10.8 ps at SS: each buffer, legalized
                                                                  9 um off its flop, took about 40 ps
top-route-25  the third pass with both corners                    every mode met at SS and FF
============  ==================================================  ==========================================

The tree builder had paired the station leaf of ``u_fw_s1_g0`` in the south
strip with a leaf in the spine, so its clock ran 109 um up to the spine and
back, and read -6.4 ps at SS and +11.7 ps at FF against the register mean
on estimates, past any size of its buffer. The port clock step now moves
such a leaf onto the net above its parent and brings it back to the mean
with up to three buffers, and it read -0.8 and +1.7 ps.

The overflowing M4 edge lay in the spine's busiest stretch beside the hub,
which was already at 86% of its tracks across the cut in release 1.4. In
three layouts it ended a track over with free tracks, and M4, which carries
the spine's long straight buses, keeps no global-route reserve now.

In the routed ECO's session of two corners the hold repair stopped short of
its margin at the station inputs, which the reports of one corner read at
+4.3 ps on the flow's extraction and -0.3 ps on the final one. A third pass
repairs hold again with both corners after the slow corner's pass, with the
data nets of registers within 20 ps of setup at SS kept out. In
top-route-25 it resized two cells and moved the worst station input to
+0.7 ps at FF. That margin is thin.

5 Results against release 1.4
-----------------------------

The layouts of release-1.5 are listed below against those of release 1.4
(core-route-6, top-route-18). The flow's figures are read on the final
extraction.

=============================  ==================  ==================  ==================  ==================
Figure                         bfd_core, 1.4       bfd_core, 1.5       bfd_top, 1.4        bfd_top, 1.5
=============================  ==================  ==================  ==================  ==================
Spare clusters, cells, area                        13, 195, 23.9 um2                       24, 384, 47.6 um2
Cell area (sign-off)           4,221.5 um2         4,233.4 um2         7,593.7 um2         7,701.4 um2
Routed utilization             64.7%               64.8%
Hold cells                     1,336, 107.6 um2    1,561, 99.9 um2     4,281, 335.5 um2    4,726, 361.3 um2
Of them delay cells            0                   1,354, 84.3 um2     0                   1,385, 81.9 um2
Hold cells at macro inputs     326, 27.0 um2       344, 23.8 um2
Hold cells at partition pins                                           205, 17.3 um2       191, 12.7 um2
Setup, sign-off (SS)           +33.2 ps            +25.2 ps            +8.8 ps             +11.8 ps
Hold, sign-off (FF)            +9.7 ps             +8.3 ps             +11.4 ps            +0.4 ps
Worst macro path (SS)          99.0 ps             120.6 ps
Power, workload (TT)           52.1 mW             51.7 mW             446.1 mW            441.8 mW
Static drop                    0.43%               0.42%               1.15%               1.14%
Scan chains                    580 to 581          578 to 585          362 to 613          364 to 616
Port registers at SS                                                   -6.7 to +4.2 ps     -9.1 to +5.1 ps
=============================  ==================  ==================  ==================  ==================

The SLVT share is 8.19% at worst (10.77% in release 1.4), and flat timing
across both levels reads setup +5.4 ps and hold +3.2 ps in every mode at SS
and FF (+12.6 and +10.4 ps in release 1.4).

The partition lands at 64.8% with its 13 clusters, within one point of 64%
and 0.1 point above release 1.4's 64.7%. Its hold cells count 1,561
against 1,223 in hold-1: the 26 spare flops' scan hops and a different tree
and chain order take cells of their own. The top's hold cells rose from
4,281 to 4,726, 26.0 um2 more. Of their chains, 692 end on a register's D
pin against 509 in release 1.4, and 258 on a synthesized inverter against
29, while those on a scan input fell from 1,061 to 856. The cause of the
rise was not found.

6 Sign-off
----------

The release run release-1.5 built a clean clone of 746d01f with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` (77 min). It
rebuilt the partition byte for byte as core-route-7, passed every project
check, and ended ``SIGNOFF PASS bfd_core`` (29 passed, records compared).
The top passed every check but the record::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 2730, recorded as 2728 (within 0.02)
            fail wire_length_um: 6.87e+05, recorded as 6.5804e+05 (within 1.32e+04)
    SIGNOFF FAIL bfd_top (not signed off): 29 passed; failed: record

The spare clusters and the new layout moved the top's wire length 4.4% and
its excepted endpoints by two. Both figures were recorded again on the same
layouts with ``signoff run signoff/bfd_top.toml --only routing,exceptions
--record`` (e30a5d2). Every other recorded figure is still release 1.4's
and lies within 2% of release 1.5's.

The release run release-1.5-2 built a clean clone of d577239, which carries
the new record, with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release`` (75 min). It ended SIGNOFF PASS at
``bfd_core`` (29 passed) and ``bfd_top`` (30 passed) with the locked limits
and the records compared, and every project check passed. Both levels'
DEFs and netlists were byte for byte those of release-1.5. A first attempt
of the same commit stopped in the partition's views when the build disk
filled, and was started again on an empty build folder.

Short excerpts of release-1.5's reports::

    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        69 of 69 items passed, 656 s          (bfd_top)
    figures: ... cell_area_um2=7701.4 wire_length_um=6.87e+05 power_mw=441.83 period_ns=0.667
             setup_slack_ns=0.011794 hold_slack_ns=0.000405        (bfd_top)
    PASS flat_timing: worst setup 5.4 ps, worst hold 3.2 ps over 6 of 6 runs
    PASS spares bfd_core: 13 clusters of 15 cells as planned, 53 items
    PASS spares bfd_top: 24 clusters of 16 cells as planned, 97 items
    PASS utilization: 64.8% of the 108.32 x 103.68 um core, 63% to 65% allowed
    PASS scan_shift bfd_top: 80 chains of at most 616 flops shift exactly, 1360 cycles


7 What failed or went unchecked
-------------------------------

* The top's hold cells rose by 445 (26.0 um2) instead of falling, and the
  cause was not found.
* The partition's utilization is 64.8%, within one point of 64% but 0.1
  point above the aim of release 1.4's 64.7%.
* The top's worst hold at FF is +0.7 ps on the final extraction, a thin
  margin, and the third ECO pass reached it by resizing two cells rather
  than by its buffers.
* The delay cells do not keep the 70 ps margin to the end of their stage.
  At the top, with the scan enable held, the paths through them ended with
  13.7 ps of setup at SS after the global route's repairs. The partition's
  figure, read with the scan enable free, was 27.8 ps there. The partition's
  macro paths keep 120.6 ps (``check-macro-slack``).
* The spare layout check does not read dont_touch, which the DEF does not
  carry. It prints the distance of each cluster from its plan and each
  spare flop's hop to its chain neighbours without judging them. At the
  top the strips' chain hops 252 um between the south and north strips.
* The top's hold at FF is +0.4 ps in sign-off and flat timing's worst hold
  +3.2 ps, both at station inputs, where release 1.4 kept +11.4 and +10.4
  ps.
* The record holds release 1.4's figures but for the two recorded again;
  a full ``--record`` run of both levels was not made.
* The register means of both levels were not measured flat for release
  1.5 (``make flat-gap``).
