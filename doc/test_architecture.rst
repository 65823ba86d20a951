.. ===========================================================================
.. test_architecture.rst : scan and memory BIST of Ulexite-BFD
.. ===========================================================================

==============================
Ulexite-BFD test architecture
==============================

1 Design
========

The logic of Ulexite-BFD is tested by scan and its 72 SRAM macros by memory
BIST. Every flop of the design, the pass-through stations included, is a
mux-D scan flop on a chain of at most 800 flops, and every chain stays within
one clock domain. One MBIST sequencer at the top starts a collar controller
in each of the eight partitions, and all partitions test their nine macros
in parallel at 1.5 GHz. The result is one pass/fail bit for each macro,
read over AHB-Lite.

The design has three modes, set by two static ports as listed below.

=========  =============  ===========  ================================================
Mode       ``test_mode``  ``scan_en``  Operation
=========  =============  ===========  ================================================
``func``   0              0            Decoding, both clocks at full rate
``mbist``  0              0            Functional clocks, collars testing the macros
``shift``  1              1            Scan shift, both clocks at 10 ns (100 MHz)
=========  =============  ===========  ================================================

2 Scan
======

2.1 Scan cells
--------------

The RTL contains plain flops, and the layout flow makes them scan flops
after the floorplan. Each plain flop (``DFFHQN``) is replaced under its own
name by the kit's mux-D scan flop (``SDFH``) of the same drive and threshold
voltage, whose ``SE`` pin takes ``scan_en``. A flop with an asynchronous set
or reset (``DFFASRHQN``) has no scan twin in the kit, so it keeps its cell
and gets a scan multiplexer (``AO22x1``) in front of its ``D`` pin, selected
by ``scan_en``. Such flops exist only in the top level (loader, hub,
unloader, register block, spine registers and synchronizers). The partition
resets synchronously and has none.

2.2 Test mode
-------------

``test_mode`` does three things:

* It drives the ``SE`` pin of every clock gate (the kit's ICG behind
  ``clock_gate``), which holds the gate open, so every flop behind a gate
  shifts. From release 1.3 this includes the gate in front of each macro
  clock pin (``macro_clock_gate``), so every macro sees the shift clock
  whatever the enables that are being shifted hold.
* It bypasses every reset synchronizer of the core reset
  (``bfd_reset_sync``), so ``core_rst_n`` reaches the flops straight from
  its port, as ``hresetn`` does in every mode. The tester holds both high
  during shift, and the asynchronous flops then shift like any other.
* It holds the MBIST sequencer and every collar controller idle, so no
  collar takes over a macro while patterns shift.

``test_mode`` reaches the partition's clock gates, the macro clock gates
among them, without an edge register, because a scan flop in its path would
toggle it during shift.

2.3 Chains
----------

The 80 chains are listed below. The RTL ties every ``scan_out`` to 0, and
the flow stitches the chains by location after global placement.

=========================  ======  ========  ==========  ===================================
Chains                     Count   Pins      Clock       Flops and pins
=========================  ======  ========  ==========  ===================================
``u_core0..3``             32      [31:0]    core_clk    Partition, pins on the north edge
``u_core4..7``             32      [63:32]   core_clk    Partition, pins on the south edge
Spine and east end zone    8       [71:64]   core_clk    Hub, spine pipeline, MBIST
                                                         sequencer, stations 2, unloader
West end zone              5       [76:72]   core_clk    Loader, result status, core side
                                                         of the register block
Edge strips                1       [77]      core_clk    Stations 1 and 3
West end zone              2       [79:78]   hclk        Register block
=========================  ======  ========  ==========  ===================================

Chain ``j`` of ``u_core{i}`` uses ``scan_in[8i + j]`` and
``scan_out[8i + j]``. A partition's eight chains each take one vertical
stripe of its flops, walking down the west half of the stripe and back up
the east half, so that both ends lie at the partition's outer edge. Its
scan pins lie on that edge and run straight through the 6 um edge strip to
the die pins, so no partition chain runs along the spine.

The top's 16 chains have their pins on the west edge, above the spine. Each
stays within one zone, so no chain hops between the end zones across the
die. The west end zone and the edge strips have chains of their own. The
spine shares its chains with the east end zone: each takes one horizontal
band of the spine's flops, runs east along the spine, through a band of the
east end zone and back west. The edge-strip chain runs east through the
three stations 1 in the south strip and back west through the three
stations 3 in the north strip. Within a clock and zone, each group gets the
chains that the 800-flop limit needs, and the spare chains go one by one to
the group with the longest chains. No chain ends on the first stage of a
synchronizer.

Because every chain holds the flops of one clock only, no chain needs a
lockup latch. The chains link each flop's ``QN`` to the next scan input, so
the data inverts at every flop, which the shift simulation and any pattern
tool must follow.

2.4 Chain lengths
-----------------

The chain lengths below are those of the stitching reports
(``reports/scan_chains.txt`` of each level) of the layouts of release 1.7
(core-route-12, top-route-32), spare flops included. Every chain is within the limit of 800 flops.

==========================  ======  =============  =======
Chains                      Count   Flops a chain  Flops
==========================  ======  =============  =======
Partition (each copy)       8       581 to 586     4,683
Spine and east end zone     8       610 to 616     4,922
West end zone, core_clk     5       603, 607       3,031
Edge strips                 1       556            556
West end zone, hclk         2       363            726
Design                      80      363 to 616     46,699
==========================  ======  =============  =======

The spare flops (the specification's section on spare cells) are stitched
by location with the others: a partition's 26 into its eight chains, and
the top's 48 each into a chain of its own clock and zone. The 24 of the
spine's clusters fall in one band of the spine and take chain 68, the 12
of the edge strips take the strips' chain 77, and the four of the register
block's clusters take ``hclk`` chain 78.

2.5 Chains of the core enables
------------------------------

CORE_ENABLE adds 26 flops to the top level, 17 on ``core_clk`` and 9 on
``hclk``, which the specification lists in its section on the register
block. Every one has an asynchronous set or reset, so each keeps its
``DFFASRHQN`` cell and gets a scan multiplexer (``AO22x1``) in front of its
``D`` pin (section 2.1). In release 1.2 the ECO stitched them into the
nearest top chains of their own clocks (68, 69, 76 and 79), which then held
358 to 620 flops. From release 1.3 they are in the RTL and the flow
stitches them by location with every other flop, each into a top chain of
its own clock. The top's chains of release 1.3 hold 362 to 613
flops.

2.6 Shift simulation
--------------------

The shift check (``tests/scan/scan_shift.py``, make target ``check-scan``)
runs on a level's netlist. It traces every chain from its ``scan_in`` pin
through each flop's scan input and ``QN``, across buffers and inverters, to
the ``scan_out`` pin of the same index, and fails on a broken chain, a
chain over 800 flops, a flop on no chain or on two, and a top pin that
carries anything other than its own partition chain. It then writes a
harness that holds ``test_mode``, ``scan_en`` and the resets high and the
other inputs low, and drives both clock ports with one 10 ns clock. Every
chain shifts at once a stream of alternating bits, walking ones and random
bits, 128 bits longer than the longest chain. Each ``scan_out`` is sampled
every cycle and must stay unknown until its first bit can arrive, and then
give the stream exactly, inverted where the chain holds an odd number of
inversions.

The simulator runs in four states from an unknown start, with the kit's
cell models and the project's macro models and no back-annotated delays.
SLVT and LVT cells are simulated by their RVT models, since the two differ
only in timing. The top is simulated with the partition's netlist in all
eight copies, so its run shifts all 80 chains.

3 MBIST
=======

3.1 Structure
-------------

The MBIST sequencer (``bfd_mbist_seq``) sits with the hub at the middle of
the spine. An accepted start from the register block reaches it through the
crossing, and it sends one start pulse through the spine to all eight
partitions at once. In each partition the pulse passes the edge register to
the collar controller (``bfd_collar_ctrl``), which drives one collar bus to
all nine memory wrappers. The bus is registered again at each wrapper,
because it crosses the partition.

Each partition returns ``mbist_done`` and ``mbist_fail[8:0]`` on ports of
its own, registered at its edge. The sequencer first waits for every done of
an earlier run to fall, then for all eight to rise, and takes the 72 fail
bits. A partition that has not reported done after 65,535 cycles has all
nine of its macros marked failed, so a run always ends.

MBIST and decoding exclude each other. A start while the decoder is not idle
gets an ERROR response, and ``rd_ready`` stays low from the accepted start
until done. The interface document gives the full rules in its section on
MBIST and decoding.

3.2 Algorithm
-------------

Each controller runs March C- on its nine macros in parallel, with the same
operation on every macro in each cycle. The elements are listed below, where
0 is the background pattern and 1 its inverse.

=======  =========  ===========  ==========
Element  Order      Operations   Per word
=======  =========  ===========  ==========
M0       up         w0           1
M1       up         r0, w1       2
M2       up         r1, w0       2
M3       down       r0, w1       2
M4       down       r1, w0       2
M5       up         r0           1
=======  =========  ===========  ==========

The march runs twice, first with the solid background (all 0) and then with
the checkerboard background (``0x5555_5555_5555_5555``). It covers all 128
words of each macro, the 32 words that the function leaves unused included.
The register files are written through their write port and read through
their read port, one operation per cycle. The single-port macros take the
same operations through their one port. A bridge between two neighbouring
bits of one word is seen only under the checkerboard, since the solid
background holds both bits equal.

3.3 Collars
-----------

Each collar sits in the memory wrapper (``ram_1p_128x64`` or
``ram_2p_128x64``). A registered select (``collar_active``) switches the
macro's inputs between the function and the collar bus with one
multiplexer. The collar compares the registered read data ``rdata_q``, the
same register that feeds the core's S2 stage, against the expected pattern,
which follows the read through two registers of its own. A miscompare sets a
sticky fail bit that the next start clears. The collar therefore adds no
pipeline stage to any functional memory path.

From release 1.3 each macro clock pin is gated by the enable of its port:
the chip enable of a single-port macro, and the read and write enables of a
register file. Each gate takes the enable that its macro pin receives after
the collar multiplexer, so an MBIST access opens the gate of the port that
it uses, exactly as a functional access does, and the march runs at 1.5 GHz
as before. The read data register and the compare stay on the ungated
``core_clk``. A gate that failed to open would leave its macro unclocked,
and the next read of that port would miscompare and set the macro's fail
bit.

From release 1.4 each gate's enable is a register of its own in the
wrapper, loaded one cycle ahead. It loads the collar bus's operation while
``bist.active`` is set and the functional enable otherwise, both taken
ahead of the wrapper's own bus registers, so it holds in each cycle what
the collar multiplexer gives the macro pin. An assertion in each wrapper checks that
equality in every cycle after the first reset. The gate registers take
both the collar bus and the functional enables in every mode, so these
register paths are timed in ``func`` and ``mbist`` alike.

The collar select is held by case analysis in each mode, so ``func`` times
only the functional paths into the macros and ``mbist`` only the collar's.

3.4 Results per macro
---------------------

The fail bit of macro ``m`` of core ``c`` is bit ``9c + m`` of the 72-bit
result, with ``m`` as listed below.

=====  ============
m      Macro
=====  ============
0..2   ``u_dec0..2``
3..5   ``u_hard0..2``
6..8   ``u_weak0..2``
=====  ============

The register block holds the result in three registers, listed below. A fail
bit is valid once MBIST_STATUS shows done, and a start clears it. A fabric
reset keeps the result, and a core reset clears it.

=============  =========  =============  ================================================
Register       Bits       Fail bits      Macros
=============  =========  =============  ================================================
MBIST_FAIL0    [31:0]     31 to 0        Cores 0 to 2, and core 3 macros 0 to 4
MBIST_FAIL1    [31:0]     63 to 32       Core 3 macros 5 to 8, cores 4 to 6, core 7
                                         macro 0
MBIST_FAIL2    [7:0]      71 to 64       Core 7 macros 1 to 8
=============  =========  =============  ================================================

MBIST_STATUS bit 2 is the OR of all 72 bits, and bits [31:16] give the
``core_clk`` cycles of the last run.

3.5 Run length
--------------

March C- takes 10 operations a word, so one background takes 10 x 128 =
1,280 cycles and both take 2,560. The start's path from the sequencer
through the spine, the partition's edge register and the two collar bus
registers, the drain of the last compares (six cycles) and the return of
done through the partition's edge and the spine add 14 cycles. A run takes
2,574 ``core_clk`` cycles by the count of MBIST_STATUS, about an eighth of
the limit of 20,000 cycles, on the RTL and on the routed netlists alike
(section 4).

3.6 Planted faults
------------------

The project's macro models take a fault by plusarg, so that the fail path
and the bit order can be seen. ``+fault<N>=<instance>,<word>,<bit>,<kind>``
plants a fault in the macro whose parent's path ends in ``<instance>``
(``u_core2.u_weak1``), so the same plusarg finds the macro in the RTL and in
the netlists. A fault is a bit stuck at 0 (``stuck0``) or 1 (``stuck1``), or
a bridge that reads bits ``<bit>`` and ``<bit> + 1`` as their AND. Two more
fields limit the fault to a span of ``core_clk`` periods, counted from time
0 with the run's period (``+period_ns``, 0.667 ns in the runs of release 1.4), so that a
fault can come and go between two runs. The span is not counted in edges
of the macro's own clock, which its gate leaves out whenever the macro is
idle. The testbench reads the same plusargs and expects exactly the fail
bits of the faults planted over a whole run. The ``bcast`` run uses a window of this kind outside MBIST, to corrupt a word
that a core sends in a state broadcast (``tests/README.rst``).

The gate-level MBIST check (``tests/mbist_gate/``, make target
``check-mbist-gate``) runs its own harness, which drives AHB-Lite alone,
starts MBIST, polls MBIST_STATUS and reads the three fail registers. Its
time-out run holds one partition's ``mbist_done`` port low with a force,
which names the same port in the RTL and in the netlists.

3.7 Checks of the gated clocks
------------------------------

Besides the bench runs, three project checks cover the macro clock gates,
as listed below. Each must fail on a bad input in the checks' self-test.

===========================  ===============================================
Check                        Holds
===========================  ===============================================
``check-macro-clock-gates``  Every macro clock pin of the routed partition
                             is driven through its own gate
``check-xcheck``             No macro clock pin is unknown after reset, in
                             the four-state simulation
``check-macro-slack``        Each gate's enable keeps 40 ps of setup slack at
                             SS in ``func``, as an input path of its macro
===========================  ===============================================

4 Results
=========

4.1 Runs
--------

The runs below were made at commit 1a00597, in the simulator in four
states, on the RTL and on the routed netlists (``6_final.v``) of the layout
built from the same commit. The testbench runs take their arguments from the
bench entry of ``designs/bfd_top.json``, and the gate harness takes its
runs from ``tests/mbist_gate/mbist_gate.py``.

=============  ==============================  ========  ===============  ========  =======
Run            Case                            Subject   Fail bits        Cycles    Result
=============  ==============================  ========  ===============  ========  =======
bench-rtl-4    ``mbist``, first run            RTL       25               2,574     pass
bench-rtl-4    ``mbist``, second run           RTL       6, 13, 54        2,574     pass
bench-rtl-4    ``exclusion``, MBIST with a     RTL       41, 47           2,574     pass
               frame waiting
bench-rtl-4    ``reset_core``, before any      RTL       28               2,574     pass
               reset
bench-rtl-4    ``reset_fabric``, kept by a     RTL       3, 71            2,574     pass
               fabric reset
mbist-rtl-4    ``clean``                       RTL       none             2,574     pass
mbist-rtl-4    ``faults``                      RTL       9, 31, 62        2,574     pass
mbist-rtl-4    ``timeout``                     RTL       19, 54 to 62     65,535    pass
mbist-gate-4   ``clean``                       Routed    none             2,574     pass
mbist-gate-4   ``faults``                      Routed    9, 31, 62        2,574     pass
mbist-gate-4   ``timeout``                     Routed    19, 54 to 62     65,535    pass
=============  ==============================  ========  ===============  ========  =======

Each run read exactly the fail bits listed, which are those of its planted
faults, and all other bits at 0. In ``mbist`` of bench-rtl-4, a bridge
planted in ``u_core0.u_weak1`` only while the solid background ran left bit
7 at 0, as it must. The same run measured ``rd_ready`` low for 2,577 cycles
(``FIGURE mbist_cycles 2577``), and a decode after MBIST came out correct.
``reset_core`` also checks that a core reset clears the result.
``reset_fabric`` also asserts a fabric reset at every second cycle of an
MBIST start, and checks that the start is either taken whole or lost. All
twelve runs of bench-rtl-4 passed. The gate harness counted 2,580 cycles
from its start write to the done that it read.

The scan shift runs on the routed netlists are listed below.

=============  ==========  ========  ==============  ========  =======
Run            Level       Chains    Longest chain   Cycles    Result
=============  ==========  ========  ==============  ========  =======
scan-gate-4    bfd_core    8         555             1,238     pass
scan-gate-4    bfd_top     80        612             1,352     pass
=============  ==========  ========  ==============  ========  =======

4.2 Fail bits
-------------

The 72 fail bits are listed below by core and macro, each with the runs
that read it at 1. A bit with no run beside it read 0 in every run of
section 4.1. The runs are named by the letters below, all at commit
1a00597.

* a: bench-rtl-4, ``mbist``, first run
* b: bench-rtl-4, ``mbist``, second run
* c: bench-rtl-4, ``exclusion``
* d: bench-rtl-4, ``reset_core``
* e: bench-rtl-4, ``reset_fabric``
* f: ``faults`` of mbist-rtl-4 and mbist-gate-4
* t: ``timeout`` of mbist-rtl-4 and mbist-gate-4

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Core
     - ``u_dec0``
     - ``u_dec1``
     - ``u_dec2``
     - ``u_hard0``
     - ``u_hard1``
     - ``u_hard2``
     - ``u_weak0``
     - ``u_weak1``
     - ``u_weak2``
   * - 0
     - 0
     - 1
     - 2
     - 3 e
     - 4
     - 5
     - 6 b
     - 7
     - 8
   * - 1
     - 9 f
     - 10
     - 11
     - 12
     - 13 b
     - 14
     - 15
     - 16
     - 17
   * - 2
     - 18
     - 19 t
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25 a
     - 26
   * - 3
     - 27
     - 28 d
     - 29
     - 30
     - 31 f
     - 32
     - 33
     - 34
     - 35
   * - 4
     - 36
     - 37
     - 38
     - 39
     - 40
     - 41 c
     - 42
     - 43
     - 44
   * - 5
     - 45
     - 46
     - 47 c
     - 48
     - 49
     - 50
     - 51
     - 52
     - 53
   * - 6
     - 54 b t
     - 55 t
     - 56 t
     - 57 t
     - 58 t
     - 59 t
     - 60 t
     - 61 t
     - 62 f t
   * - 7
     - 63
     - 64
     - 65
     - 66
     - 67
     - 68
     - 69
     - 70
     - 71 e

Every partition and every macro position has had its bit read at 1 in at
least one run, and the bridge in ``u_core6.u_weak2`` (f) was caught by the
checkerboard. Every planted fault lies in words 96 to 127, which the
function leaves unused.

4.3 Not run
-----------

The MBIST and shift runs on the netlists simulate function only, without
delays, so at-speed MBIST rests on the timing of the ``mbist`` mode in the
layout flow and in sign-off. The synthesized netlists were not simulated
here (``check-mbist-gate-synth``). No capture patterns were generated or
simulated, so the stuck-at coverage of scan is not measured. The macro
models are the project's own, since the kit ships none, and the faults
planted in them stand in for real defects.

The runs of section 4.1 and the chain lengths of section 2.4 are those of
release 1.1. On release 1.3 the bench's ``mbist`` run passed on the RTL
with CORE_ENABLE folded in and on the gated RTL, with the same fail bits and
2,577 cycles of ``rd_ready`` low. The MBIST check on the routed netlists of
release 1.3 took 2,574 cycles in the clean and fault runs (run checks-8).
