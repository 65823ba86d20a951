.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=========================
Ulexite-BFD design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was shown with a failing case and recomputed from the plan's
own figures, and the specification carries its fix. Rows R1 to R9 come from
the first review. Rows S1 to S3 come from a second review of the revised
plan.

A finding is rated High where it breaks ordinary decoding, a sign-off
target or data that only passes through, or where it hangs the decoder. It
is rated Medium where an error case, a misuse, a reset or the pin plan fails
in a way that ordinary traffic does not meet. The findings are listed below
with the run that covers each.

+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| Row | Severity | Failing case                             | Fix, or reason for none                  | Covered by               |
+=====+==========+==========================================+==========================================+==========================+
| R1  | High     | The last column of iteration k enters S0 | Each core starts no step at a boundary   | Bench run ``early``,     |
|     |          | in cycle T and its weight is final only  | until its own weight is final (at most 8 | data and status against  |
|     |          | near T + 7. Columns of iteration k + 1   | cycles) and decides locally. The hub     | the model                |
|     |          | that enter S0 in T + 1 and T + 2 reach   | only ends the other cores. The update    |                          |
|     |          | S4 and write decision and syndrome       | timing is stated in steps, so step i     |                          |
|     |          | before any cancel. With a next threshold | sees the updates of steps i - 4 and      |                          |
|     |          | at or below ``w_weak`` a corrected bit   | earlier.                                 |                          |
|     |          | flips back, so the status reports weight |                                          |                          |
|     |          | 0 while the unloaded word has errors.    |                                          |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R2  | High     | The weight is kept only as a running     | Each core recounts its weight as the     | Bench run ``bcast``,     |
|     |          | sum. After a copy from core 0 (weight    | popcount of the 16 syndrome beats that   | every core's boundary    |
|     |          | 12) into core 3 (weight 40), core 3      | it receives, after the load and after    | weight against the model |
|     |          | still reads 40 and reads 28 once all 12  | every broadcast.                         |                          |
|     |          | errors are cleared, so the decode never  |                                          |                          |
|     |          | ends. After a load the sum has no        |                                          |                          |
|     |          | starting value.                          |                                          |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R3  | High     | A spine of 20 um offers 416 M4 and 312   | Spine of 36 um with about 980 usable     | Top-level global route   |
|     |          | M6 tracks. The cut west of the hub needs | tracks, die about 512 x 256 um. Station  | with zero spine overflow |
|     |          | 700 to 816 wires, counting the loader    | 2 split into three groups where the      | and its congestion map,  |
|     |          | bus, ``bc_``, ``st_``, partition scan,   | inner channels cross the spine.          | floorplan check of spine |
|     |          | status and the detour of the             | Partition chains leave on the north and  | height and pin sides     |
|     |          | pass-through to a central station 2.     | south edges. The specification's recount |                          |
|     |          |                                          | of the busiest cut, with the per-core    |                          |
|     |          |                                          | MBIST wires and the register status, is  |                          |
|     |          |                                          | about 840 wires.                         |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R4  | High     | 17 Gb/s allows at most 1,518 cycles per  | The unload of a codeword overlaps the    | Bench run ``workload``   |
|     |          | codeword. A serial decode of about 1,450 | load of the next, since iteration 0 of a | with ``FIGURE            |
|     |          | cycles with one 160-beat broadcast and   | stride that visits every column reads    | codeword_cycles``, held  |
|     |          | its selection takes about 1,620 cycles   | its decisions from the hard word. The    | by the throughput goal   |
|     |          | (15.9 Gb/s), and with two broadcasts     | workload uses a broadcast interval of 2, | of the limits            |
|     |          | about 1,796 (14.4 Gb/s).                 | and the budget comes to about 1,400      |                          |
|     |          |                                          | cycles.                                  |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R5  | Medium   | The west edge needs ``rd_`` (131),       | End zones of 18 um give the west pins    | Pin placement script and |
|     |          | ``ahb_`` (86), clocks, resets, test pins | the full die height. Partition chains    | the floorplan check of   |
|     |          | and 2K scan pins with K of at least 65,  | take north and south pins, which leaves  | pin sides and counts     |
|     |          | so at least 353 pins, against about 208  | 255 pins on the west edge.               |                          |
|     |          | slots in a band of 20 um.                |                                          |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R6  | Medium   | An MBIST run started in iteration 2      | An MBIST start while the decoder is not  | Bench run ``exclusion``, |
|     |          | takes over all 72 macros, and the decode | idle gets an ERROR response.             | the decode still correct |
|     |          | unloads garbage with a normal status. A  | ``rd_ready`` stays low from the accepted | and the frame decoded    |
|     |          | frame offered during MBIST sees          | start until MBIST is done. A start in    | after MBIST              |
|     |          | ``rd_ready`` high and its writes are     | the cycle of a frame's first beat loses  |                          |
|     |          | lost.                                    | to the frame.                            |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R7  | Medium   | A core reset while an MBIST start toggle | Both halves of every handshake are reset | Bench runs               |
|     |          | is in a synchronizer leaves the two      | by either reset, synchronized into the   | ``reset_core``,          |
|     |          | halves unequal, and MBIST starts after   | other domain. The configuration is       | ``reset_fabric``,        |
|     |          | the release. A fabric reset alone after  | copied into a shadow in one ``hclk``     | ``reset_both`` (each     |
|     |          | MBIST reports a stale done. A            | cycle at decode start.                   | reset in every cycle of  |
|     |          | configuration write during decode start  |                                          | a crossing transfer) and |
|     |          | reaches only some cores.                 |                                          | ``config_race``          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R8  | Medium   | A frame of 287 beats ends with           | ``rd_last`` always ends a frame and      | Bench run ``framing``,   |
|     |          | ``rd_last`` on beat 286, and every later | clears the count. A frame of any other   | each bad frame followed  |
|     |          | frame is shifted by one beat until       | length is not decoded and gives a        | by a good one            |
|     |          | reset.                                   | status-only result with a framing error. |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| R9  | High     | The macros alone draw 216 mW, about 2.4  | Pad-sized source regions on the M9       | Early static drop run at |
|     |          | W/mm2 over a partition before logic      | straps. The bump pitch and the M8 and M9 | the top before the grid  |
|     |          | power. The kit's measured point (1.6     | strap widths are sized by an early drop  | is frozen, and the ir    |
|     |          | W/mm2, one source point per bump, bumps  | run at the top. The limit is split as    | check of sign-off at     |
|     |          | 50 um apart per rail) read 2.7% at the   | 0.75% for a partition and 2.25% for the  | both levels              |
|     |          | top, above the top's share and close to  | top, because a partition fed over its    |                          |
|     |          | the whole limit of 3%.                   | own pins drops far less.                 |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| S1  | High     | A core cut off in mid-iteration could be | The hub latches each core's weight per   | Bench run ``early``,     |
|     |          | unloaded instead of the core that        | boundary and decides on a boundary only  | with a winner at a       |
|     |          | converged. Core 5 stops on weight 0 at   | once all eight cores have reported it.   | higher index than a core |
|     |          | boundary 1, while core 1 goes on into    |                                          | that went on             |
|     |          | the next iteration and its running       |                                          |                          |
|     |          | weight also reaches 0 a few steps later. |                                          |                          |
|     |          | A hub that compares the current weights, |                                          |                          |
|     |          | or weights of different boundaries,      |                                          |                          |
|     |          | picks core 1 on the lower index and      |                                          |                          |
|     |          | unloads a state cut off in               |                                          |                          |
|     |          | mid-iteration.                           |                                          |                          |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| S2  | High     | A fabric reset alone during the shadow   | The core side repeats the request after  | Bench run                |
|     |          | handshake of decode start loses the      | the fabric domain leaves reset, and that | ``reset_fabric``, reset  |
|     |          | request, and the decoder waits for the   | decode uses the reset values.            | during the shadow        |
|     |          | copy for ever.                           |                                          | request                  |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| S3  | High     | A decoder reset could drop flash write   | The stations have no functional reset    | Bench run                |
|     |          | data in the pass-through, which belongs  | and keep forwarding through every        | ``passthrough``, also    |
|     |          | to another path of the controller.       | decoder reset.                           | across ``core_rst_n``    |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+

The bench runs are those of the specification, section Verification, and
each ends with ``BENCH PASS``. The flow runs are the top-level global route,
the floorplan check, the early drop run and the ir check of sign-off. The
result of each run is recorded under ``runs/`` as the run is made. This
table claims no result.

2 Items found sound
===================

The reviewers also recomputed these items and found them sound: the MBIST
length (10 x 128 x 2 = 2,560 cycles), the scan chain lengths (about 450
flops per partition chain), the macro columns (100.8 um and 86.4 um within
104 um) and their orientations, the 160-beat broadcast with two banks per
beat, the column coverage of an odd stride that is no multiple of 3, the
macro read path (218 ps x 1.1 within 714 ps), the hops of the pass-through
and the partition area at 64%.

3 CORE_ENABLE change
====================

The CORE_ENABLE change of release 1.2 was reviewed against the released
specification, interface and RTL before it was made, and its findings are
listed below with the fix that the change carries and the run that covers
each.

+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| Row | Severity | Failing case                             | Fix, or reason for none                  | Covered by               |
+=====+==========+==========================================+==========================================+==========================+
| E1  | High     | A partition that timed out in MBIST      | The hub leaves a disabled core out of    | Project check            |
|     |          | never raises its done or boundary        | its waits at decode start and at each    | ``check-disabled-core``, |
|     |          | outputs. With that core disabled, a hub  | boundary, and out of the end decision,   | one disabled partition's |
|     |          | that still waits for all eight done bits | the broadcasts and the unload. Its       | status outputs forced to |
|     |          | never starts a decode, so no result      | weight enters the comparator as all      | 0, sustained decodes in  |
|     |          | leaves. The core's weight slot has no    | ones, so no unknown hub state reaches an | a four-state simulation  |
|     |          | reset and stays unknown.                 | output.                                  | on the RTL and on the    |
|     |          |                                          |                                          | routed top, results      |
|     |          |                                          |                                          | against the model (in    |
|     |          |                                          |                                          | release 1.2 the patched  |
|     |          |                                          |                                          | RTL and the ECO's routed |
|     |          |                                          |                                          | netlist)                 |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| E2  | High     | With the register in the fabric domain   | CORE_ENABLE is a core register, written  | Bench run                |
|     |          | and reset by ``hresetn``, a fabric reset | and read through the core access, reset  | ``enable_reset``, with   |
|     |          | alone sets it back to 0xFF, while the    | by ``core_rst_n`` only and kept through  | ``hresetn`` alone with a |
|     |          | fail bits, which are core registers,     | a fabric reset alone.                    | core disabled (value     |
|     |          | still name the failed core. That core    |                                          | kept, core stays out),   |
|     |          | rejoins the decode and can win with a    |                                          | ``core_rst_n`` alone     |
|     |          | wrong word.                              |                                          | (reads 0xFF) and a write |
|     |          |                                          |                                          | in the first cycle after |
|     |          |                                          |                                          | each reset (in release   |
|     |          |                                          |                                          | 1.2 a patched copy of    |
|     |          |                                          |                                          | the bench)               |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| E3  | Medium   | The new ``hclk`` flops sit in the west   | Each new flop joins the nearest top      | ``check-scan`` and       |
|     |          | end zone, where ``core_clk`` chains      | chain of its own clock, and every chain  | ``check-chains`` on the  |
|     |          | pass. Stitched into the nearest chain,   | stays at 800 flops or fewer.             | routed top (in release   |
|     |          | an ``hclk`` flop joins a ``core_clk``    |                                          | 1.2 on the ECO's routed  |
|     |          | chain, which then mixes clocks in shift. |                                          | netlist)                 |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| E4  | High     | A cone cut from the synthesized netlist  | The synthesized netlists serve only to   | In release 1.2,          |
|     |          | and joined at a register's D pin         | find the changed registers and outputs.  | equivalence of the ECO's |
|     |          | bypasses the scan multiplexer in front   | Cones are replaced in the routed netlist | routed netlist with the  |
|     |          | of a flop with an asynchronous reset, or | at the functional input of each scan     | patched RTL, and         |
|     |          | names cells that timing repair has       | multiplexer, and old cells that only the | ``check-scan`` on that   |
|     |          | rebuilt. Equivalence or scan shift then  | old cone used are removed.               | netlist. From release    |
|     |          | fails.                                   |                                          | 1.3 the change is in the |
|     |          |                                          |                                          | RTL and no cone is cut.  |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+
| E5  | Medium   | ECO targets set from the functional cell | Fill is removed before the ECO, placed   | In release 1.2, the      |
|     |          | count alone leave out the repair buffers | again after it and counted apart. Cells  | goals and frozen table   |
|     |          | that the new paths need and the fill on  | added and removed are bounded by the     | of ``bfd_top-eco`` in    |
|     |          | the free sites beside the hub, so the    | functional count plus an allowance for   | its whole sign-off run.  |
|     |          | run must exceed them.                    | repair buffers, derived before the run.  | From release 1.3 there   |
|     |          |                                          |                                          | is no ECO.               |
+-----+----------+------------------------------------------+------------------------------------------+--------------------------+

Release 1.3 folds the change into the RTL and the bench. Its bench runs and
project checks are those of the specification, section Verification, and
the specification's section on release 1.2 says how that release is
rebuilt. This table claims no result.

4 Macro clock gating of release 1.3
===================================

The macro clock gating of release 1.3 was reviewed before it was made,
against the requirements, the plan with its section on release 1.3, the
memory wrappers, the clock gate wrapper, the macro models and Liberty, the
clock tree step, the macro-slack check and the power measurement of
sign-off. The review is kept as *Design review of the architecture plan*,
section *Review of the macro clock gating change (release 1.3)*. It
recomputed the power figures (45.2 mW of macro clock pins a partition, about
2.8 to 3.5 pins active a cycle, 52.7 mW a partition and 449 mW for the
block) and found both power goals consistent and reachable. Its findings are
listed below with the fix that the change carries and the run that covers
each.

+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| Row | Severity | Failing case                           | Fix, or reason for none                | Covered by                   |
+=====+==========+========================================+========================================+==============================+
| P1  | High     | The macro models counted a planted     | The models count a window in           | The locked bench, every run, |
|     |          | fault's window in edges of the macro's | ``core_clk`` periods from time 0, from | first on the RTL with        |
|     |          | own clock. Gated, ``u_core6.u_dec0``   | the simulation time and the run's      | CORE_ENABLE folded in and    |
|     |          | sees only its MBIST reads, so the      | period (``+period_ns``, 0.714 ns by    | the new models, then on the  |
|     |          | fault from edge 3,300 in the ``mbist`` | default).                              | gated RTL (16 of 16 bench    |
|     |          | run never turns on and fail bit 54     |                                        | items pass on each), and on  |
|     |          | stays clear. The windows of the        |                                        | both routed netlists in      |
|     |          | ``bcast`` and ``enable_fault`` runs    |                                        | sign-off's gatesim check     |
|     |          | are missed as well.                    |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| P2  | High     | The clock tree step of release 1.2     | The clock tree step takes each gate's  | Equivalence of the routed    |
|     |          | takes every macro clock pin off the    | clock pin off the root before the tree | partition, and the layout    |
|     |          | root and hangs all pins of a macro on  | and hangs it afterwards on the input   | check                        |
|     |          | one new BUFx16f off a register leaf.   | net of the nearest register leaf, with | ``check-macro-clock-gates``  |
|     |          | Run as before, it leaves the new gates | the gate and its driver beside the     | (every macro clock pin       |
|     |          | driving nothing and puts ``rclk`` and  | macro's pins. Each gated net keeps its | driven through its own gate) |
|     |          | ``wclk`` on one ungated net, so        | own pin.                               | with its self-test           |
|     |          | equivalence fails and the partition    |                                        |                              |
|     |          | still draws 84.7 mW.                   |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| P3  | High     | The project's clock gate wrapper       | Each macro clock pin has its own       | Sign-off's slew and clock    |
|     |          | ``clock_gate`` holds an ICGx1 alone.   | wrapper ``macro_clock_gate``, in which | slew items on the routed     |
|     |          | Driving a macro clock pin of 25 fF it  | a BUFx16f (``u_driver``) behind the    | partition                    |
|     |          | would give 237 ps of slew at TT and    | ICGx1 (``u_icg``) drives the pin. Its  |                              |
|     |          | 385 ps at SS, against 60 ps at clock   | delay counts in the pin's latency.     |                              |
|     |          | pins and the cell's own limit of 320   |                                        |                              |
|     |          | ps.                                    |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| P4  | Medium   | The macro pins are clocked about 70 ps | The gated pins keep at least the       | The macro-slack check        |
|     |          | after the registers in release 1.2,    | latency of release 1.2, counted        | (``check-macro-slack``) at   |
|     |          | and the worst macro path (83.4 ps) is  | through the gate and its driver. The   | SS in ``func``, at least 40  |
|     |          | an input path that uses this latency.  | specification states the latency and   | ps, and hold at FF in        |
|     |          | With the gated pins balanced with the  | the hold buffers that it costs.        | sign-off                     |
|     |          | registers, as first planned, it would  |                                        |                              |
|     |          | keep about 13 ps, under the 40 ps      |                                        |                              |
|     |          | required.                              |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| P5  | Medium   | The macro-slack check reports only     | The macro-slack check measures each    | ``check-macro-slack`` with   |
|     |          | paths into and out of the macros' own  | gate's enable pin as an input path of  | the enable pins, and its     |
|     |          | pins, and sign-off asks no more than   | its macro, held to the same 40 ps.     | self-test, which must fail   |
|     |          | non-negative clock gating slack, so a  |                                        | on a bad enable path         |
|     |          | gate enable at +10 ps would pass both. |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+

The review also checked these items and found them sound. The enables are
already driven one bank at a time, so the gates close on unused banks. The
gate enables have no hold problem at FF. The read register and the collar compare
stay on the ungated clock, and the flip loop keeps four cycles. No cycle
reads and writes one address of a register file, so separate read and
write gates keep its behaviour. Every enable source is reset, so every gate
is closed when reset ends. Sign-off sets aside the enable mutants that only
change idle macro pins, and twelve gates a partition add negligible area.

The bench runs are those of the specification, section Verification. The
project checks are make targets, and each must fail on a bad input in the
checks' self-test. Of the covering runs, only the bench results of P1 on
the two RTL versions are claimed here.

5 Speed grade of release 1.4
============================

The 1.5 GHz speed grade was reviewed before it was made, against the
requirements, the plan with its section on release 1.4, the released
specification, interface and integration notes, the constraints, the
release 1.3 run record, the locked limits and the loader, top and memory
wrapper RTL. The review is kept as *Design review of the architecture
plan*, section *Review of the 1.5 GHz speed grade (release 1.4)*. It
recomputed the throughput (1,417 cycles a codeword give 19.50 Gb/s), the
power (51.1 mW a partition and 437 mW for the block), the port paths at 667
ps and the unload credit loop, and found them sound. Its findings are
listed below with the fix that release 1.4 carries and the check or run that
covers each.

+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| Row | Severity | Failing case                           | Fix, or reason for none                | Covered by                   |
+=====+==========+========================================+========================================+==============================+
| S1  | High     | Taking each gate's clock 34 to 49 ps   | Every gate enable is registered one    | ``check-macro-slack`` with   |
|     |          | earlier, so that the macro pins sit    | cycle ahead in a flop of the gate's    | the enable pins on the       |
|     |          | near the register mean, moves the      | own wrapper, so the enable path is     | routed partition at 667 ps   |
|     |          | enable's capture point with it. The    | clock-to-output and the collar         | (at least 40 ps), the macro  |
|     |          | worst enable (95.9 ps at 714 ps, 48.9  | multiplexer. The gap table takes the   | clock gate check, and        |
|     |          | ps at 667 ps) would fall to 15 ps or   | macro rows at the planned clock        | equivalence of the routed    |
|     |          | below 0, and a gap table taken on the  | arrival (register mean plus 15 ps).    | partition with the RTL       |
|     |          | clocks of release 1.3 would not show   |                                        |                              |
|     |          | it.                                    |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| S2  | High     | ``rd_ready`` is a flop, but the        | No skid buffer. The loader state and   | The locked bench runs        |
|     |          | same-cycle accept feeds the MBIST      | the grant work from registered copies  | ``exclusion``, ``framing``   |
|     |          | grant. With a skid buffer and a grant  | of the pins. Only the one-gate accept  | and ``workload`` at 667 ps,  |
|     |          | from its registered state, a start     | term reaches the ``rd_ready`` flop.    | the loader's assertions,     |
|     |          | taken on the edge that takes beat 0 is | The grant takes two steps: a start     | ``check-mbist-race``, and    |
|     |          | granted while beat 0 waits in the      | forces ``rd_ready`` low, and one cycle | flat timing of the ``rd_``   |
|     |          | skid, and ``exclusion`` fails. A skid  | later it is granted or answered ERROR. | paths                        |
|     |          | ready from occupancy alone also takes  |                                        |                              |
|     |          | the next frame's beat 0 after          |                                        |                              |
|     |          | ``rd_last``.                           |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| S3  | Medium   | The enable runs write CORE_ENABLE at   | The decode start keeps its cycle (30   | The locked ``enable`` runs   |
|     |          | ``hclk`` edge 14 after a frame's last  | cycles after the last beat), because   | and the extra bench          |
|     |          | beat, landing at core cycle 32 at the  | the matrix entry is looked up one      | (``enable_fabric``,          |
|     |          | earliest against a decode start at 30. | cycle ahead behind the input           | ``enable_lag``) at 667 ps    |
|     |          | A second register stage between        | registers.                             |                              |
|     |          | ``rd_`` and the decode start fails     |                                        |                              |
|     |          | ``enable_race`` and ``enable_fabric``. |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| S4  | Medium   | The ``core_clk``/``hclk`` crossings    | The bounds are written from the        | Sign-off's ``sdc`` and       |
|     |          | were bounded by a literal 714 ps, 47   | functional core period in the          | ``crossings`` items at 667   |
|     |          | ps looser than one ``core_clk`` period | constraints.                           | ps, and a reading of the     |
|     |          | at 667 ps.                             |                                        | constraints                  |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| S5  | Low      | The plan's figures were off: hold      | The plan's section was corrected, and  | The release 1.4 run record's |
|     |          | buffers, the inter-level offset (which | the gap step measured the offset and   | gap table and its before and |
|     |          | dated from release 1.1) and the macro  | the pin arrivals before the clock plan | after table                  |
|     |          | pin latency of release 1.2.            | was fixed.                             |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+

The review also found that the spare top chains take the new flops within
800, and that the enable flops, about 12 a partition, fit in the area that
the returned hold buffers free.

6 ECO-ready base of release 1.5
===============================

Release 1.5 places spare cells at both levels, repairs hold with the kit's
delay cells where setup allows, and takes each level's final timing, views
and hand-off parasitics from an extraction made as sign-off makes it. The
change was reviewed before it was made, against the plan's section on
release 1.5, release 1.4's run records and routed databases, the flow's
hold repair and the top's scan stitch. The review is kept as *Design review
of the architecture plan*, section *Review of the ECO-ready base (release
1.5)*. Its findings are listed below with the fix that release 1.5 carries
and the check or run that covers each.

+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| Row | Severity | Failing case                           | Fix, or reason for none                | Covered by                   |
+=====+==========+========================================+========================================+==============================+
| T1  | High     | With the delay cells allowed, hold     | Hold repair runs in two passes at both | ``check-macro-slack`` on the |
|     |          | repair takes them for every end. Into  | levels: delay cells alone where setup  | routed partition (at least   |
|     |          | a macro pin a delay cell is three      | keeps 70 ps after them, then buffers.  | 40 ps), sign-off's slack at  |
|     |          | times as slow as a buffer at SS, so    | At the top, the input ports' nets and  | both levels on the 1.5       |
|     |          | macro input paths and the top's        | the hold cells on them take no delay   | layouts, and the run         |
|     |          | station paddings would lose their      | cell, and the routed ECO repairs with  | record's hold cell table     |
|     |          | setup slack.                           | buffers alone.                         |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| T2  | Medium   | The delay cells save little area, and  | The saving was measured on a hold      | ``check-utilization`` at one |
|     |          | 16 clusters with their scan hops could | rebuild of core-route-6 and the        | point on the routed          |
|     |          | put the partition over 65%, which the  | partition takes the 13 clusters that   | partition, seen to fail at   |
|     |          | floorplan check, at six points, would  | it pays for. The routed utilization    | 65.1% in the self-test       |
|     |          | pass.                                  | check holds one point.                 | (``utilization_one_point``)  |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| T3  | Medium   | Repairs on a separate extraction miss  | Repairs stay on the flow's extraction, | The run record's correlation |
|     |          | the nets that they insert, and the     | with margins set from the correlation  | table (``make correlation``) |
|     |          | views, measured insertion, flat timing | table. Each final DEF is extracted     | for both levels at SS and FF |
|     |          | and hand-off SPEF stayed on the flow's | once as sign-off extracts it, and that |                              |
|     |          | extraction.                            | SPEF feeds the final reports, views,   |                              |
|     |          |                                        | insertion, flat timing and hand-off.   |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| T4  | Medium   | A state bit added from a spare SDFHx1  | Each top cluster holds one DFFASRHQNx1 | ``check-spares`` on the      |
|     |          | and a reset gate clears only at the    | behind its AO22x1 scan multiplexer,    | routed top (the self-test    |
|     |          | next edge, so equivalence with patched | with SETN and RESETN on the cluster's  | case ``spares_reset_low``    |
|     |          | RTL fails on the reset.                | TIEHI.                                 | fails), and the metal-only   |
|     |          |                                        |                                        | ECO that follows             |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| T5  | Low      | The top's stitch classed a cell as     | A cell of no group that stands in an   | ``check-spares`` holds every |
|     |          | "edge" by its station group alone, so  | edge strip is classed as edge, so a    | spare flop to its zone (the  |
|     |          | a spare in an edge strip would join a  | strip spare joins its strip's chain.   | case ``spares_strip_chain``  |
|     |          | spine chain about 214 um away.         |                                        | fails), ``check-chains``,    |
|     |          |                                        |                                        | and the test architecture's  |
|     |          |                                        |                                        | chain table                  |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+

The measurements changed two of the review's premises. Hold repair did not
take one cell for the whole run: on core-route-6 it mostly replaced a
BUFx2 with an HB1xp67 and collapsed longer buffer chains, saving 29.0 um2
of hold cells and 23.9 um2 of cells in all. At the top the margin alone
could not keep delay cells off the station inputs, because repair pads an
end that misses hold whatever setup is left.

7 Fault repairs of release 1.6
==============================

Release 1.6 mends four faults of release 1.5 that legal input shows. Each
is listed below with its failing case, the fix that release 1.6 carries
and the check that covers it. The fix of U2 changes the plan's rule that
each reset is released by a reset synchronizer in its own domain, since
``hresetn`` must now be released on an ``hclk`` edge. No review of the
repairs was made before they were built.

+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| Row | Severity | Failing case                           | Fix, or reason for none                | Covered by                   |
+=====+==========+========================================+========================================+==============================+
| U1  | High     | With stride 2 and start 36 x i, a      | A step writes its flips onto the       | check-codewords (successes   |
|     |          | codeword with one bit of an even user  | newest word of its column, which for a | against the encoded codeword |
|     |          | column inverted: the second visit of   | stride that comes back within the flip | at strides 0, 2, 3, 8, 9,    |
|     |          | the column in iteration 0 took the     | loop is still in its bank's write data | 72, 96, 144 and 290), model  |
|     |          | hard word again and wrote the error    | register, and iteration 0 of a stride  | tests, bench case sparse     |
|     |          | back, while the syndrome kept the      | that revisits columns reads the        |                              |
|     |          | flip, so the result reported success   | decision memory that its copy pass     |                              |
|     |          | with weight 0 and one word wrong.      | filled. The flip loop stays four       |                              |
|     |          | Strides whose column comes back within | cycles.                                |                              |
|     |          | the flip loop (0, 96, 144, 192) lost   |                                        |                              |
|     |          | flips the same way.                    |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| U2  | High     | With ahb_hready from a bus             | hresetn is released on an hclk edge,   | Locked benches' fabric reset |
|     |          | multiplexer, an address phase taken at | as AHB-Lite requires of the system,    | check, check-ahb-reset       |
|     |          | the first hclk edge after hresetn rose | and every hclk register leaves reset   | (first-edge accesses at five |
|     |          | found the slave still in reset behind  | at that edge. HREADYOUT and HRESP take | phases, synchronizer outputs |
|     |          | its synchronizers: a DECODE write was  | hresetn asynchronously and are high    | held late)                   |
|     |          | lost with OKAY, a read returned 0, and | and low in reset, and every other hclk |                              |
|     |          | with the two synchronizers one edge    | register resets synchronously once a   |                              |
|     |          | apart a STATUS read hung the bus.      | two-flop synchronizer has seen the     |                              |
|     |          | HREADYOUT was low in reset.            | assertion.                             |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| U3  | High     | A one-beat frame behind a result held  | A frame is counted from the loader's   | check-framing-wait           |
|     |          | on the host port: the loader tested    | first-beat signal, so the loader's     | (host_status on every beat,  |
|     |          | the results owed before the count held | test always includes it. The unloader  | rd_ready in every            |
|     |          | the frame, so rd_ready reopened, and a | asserts that no job arrives while its  | framing-error wait)          |
|     |          | third queued job overwrote the status  | queue is full.                         |                              |
|     |          | of the held result.                    |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| U4  | Medium   | hresetn falling near a core_clk edge   | The core halves see the fabric reset   | check-reset-crossing (no     |
|     |          | cleared the core halves of the         | through a two-flop synchronizer on     | register outside the fabric  |
|     |          | handshakes between edges: an MBIST     | core_clk, assertion and release alike, | reset samples a register     |
|     |          | start reached the sequencer but not    | and the data that cross have no reset. | that it changes between      |
|     |          | the loader's rd_ready, so beats were   |                                        | edges)                       |
|     |          | taken into macros under test, and a    |                                        |                              |
|     |          | CORE_ENABLE write could load 0.        |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+

8 Fault repair of release 1.7
=============================

Release 1.7 mends one more fault of the register block, found after
release 1.6 in the crossing of the core reset. It is listed below like the
rows of section 7. No review of the repair was made before it was built.

+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
| Row | Severity | Failing case                           | Fix, or reason for none                | Covered by                   |
+=====+==========+========================================+========================================+==============================+
| U5  | Medium   | core_rst_n falling in the last hclk    | The agent takes a request through a    | check-core-reset-answer      |
|     |          | cycle of a core access: its clear      | flag that the take and the core reset  | (each register cleared at    |
|     |          | reached the agent's acknowledge flop   | clear and only a low request sets, so  | its own instant around every |
|     |          | before the request synchronizer, so    | a skewed clear can end a take but      | core_clk edge of a STATUS    |
|     |          | the agent took the request again and   | never start one. The acknowledge rises | read and a refused MBIST     |
|     |          | reloaded its answer while the slave    | two edges after the load, so an answer | start), top-reset-arrival    |
|     |          | read it. A STATUS read completed OKAY  | taken from a partly cleared core       | (spread of the clear against |
|     |          | with 0x0000_3001, which STATUS never   | domain is never acknowledged.          | those two edges)             |
|     |          | held, and a refused MBIST start        |                                        |                              |
|     |          | completed OKAY.                        |                                        |                              |
+-----+----------+----------------------------------------+----------------------------------------+------------------------------+
