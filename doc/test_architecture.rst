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
in parallel at 1.4 GHz. The result is one pass/fail bit for each macro,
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
  shifts.
* It bypasses every reset synchronizer (``bfd_reset_sync``), so
  ``core_rst_n`` and ``hresetn`` reach the flops straight from their ports.
  The tester holds both high during shift, and the asynchronous flops then
  shift like any other.
* It holds the MBIST sequencer and every collar controller idle, so no
  collar takes over a macro while patterns shift.

``test_mode`` reaches the partition's clock gates without an edge register,
because a scan flop in its path would toggle it during shift.

2.3 Chains
----------

The 80 chains are listed below. The RTL ties every ``scan_out`` to 0, and
the flow stitches the chains by location after global placement.

======================  ======  ===========  ===========  ================================
Level                   Chains  Pins         Domain       Edge of the pins
======================  ======  ===========  ===========  ================================
``u_core0`` to          32      [31:0]       core_clk     North, at each partition's
``u_core3``                                               outer edge
``u_core4`` to          32      [63:32]      core_clk     South, at each partition's
``u_core7``                                               outer edge
Top level               16      [79:64]      core_clk     West
                                             and hclk
======================  ======  ===========  ===========  ================================

Chain ``j`` of ``u_core{i}`` uses ``scan_in[8i + j]`` and
``scan_out[8i + j]``. A partition's eight chains each take one vertical
stripe of its flops, walking down the west half of the stripe and back up
the east half, so that both ends lie at the partition's outer edge. Its
scan pins lie on that edge and run straight through the 6 um edge strip to
the die pins, so no partition chain runs along the spine.

The top's chains are stitched per clock domain. Each domain takes the number
of chains that the 800-flop limit needs, and the spare chains go one by one
to the domain with the longest chains. Each chain takes one horizontal band
of its domain's flops and starts and ends near its pins on the west edge.
No chain ends on the first stage of a synchronizer.

Because every chain holds the flops of one clock only, no chain needs a
lockup latch. The chains link each flop's ``QN`` to the next scan input, so
the data inverts at every flop, which the shift simulation and any pattern
tool must follow.

2.4 Chain lengths
-----------------

The chain lengths of the placed levels (run ci-2 of the run table) are
listed below. Every chain stays well within the limit of 800 flops, and the
floorplan check holds each chain to that limit and finds every scan flop on
a chain.

==========================  ======  ===================
Level                       Chains  Longest chain
==========================  ======  ===================
``bfd_core``                8       555 flops
``bfd_top``, own chains     16      604 flops
==========================  ======  ===================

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
same operations through their one port.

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
bit is valid once MBIST_STATUS shows done, and a start clears it.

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
done through the partition's edge and the spine add about 20 cycles. A run
therefore takes about 2,580 ``core_clk`` cycles, about an eighth of the
limit of 20,000 cycles.

The testbench run ``mbist`` measures the run as the time that ``rd_ready``
stays low and prints it as ``FIGURE mbist_cycles``. It also checks that
MBIST_STATUS counts the same run within 8 cycles. On the RTL of run ci-2
(commit 646f977) it measured 2,577 cycles, as derived.

4 Results
=========

The MBIST and scan runs are listed below with their state, as recorded in
the run table and the project's targets table.

===============================================  ========================================
Run                                              State
===============================================  ========================================
Testbench run ``mbist`` on the RTL               Passed in run ci-2, 2,577 cycles, all
                                                 72 fail bits 0, and a decode after
                                                 MBIST correct
Testbench runs ``exclusion`` and                 Passed, as all twelve bench runs do,
``reset_fabric`` on the RTL                      with MBIST started beside traffic and
                                                 resets
MBIST on the synthesized netlists                Not run, because its script is not
                                                 written yet
MBIST on the routed netlist                      Not run, because the top is not routed
                                                 yet
Scan shift through every chain, placed           Passed in four states on all 80 chains
netlists of both levels                          (partition 1,238 cycles, top 1,336
                                                 cycles)
Scan shift on the routed netlists                Not run
===============================================  ========================================

No run injects a fault into a macro model, so the fail path and the bit order
of section 3.4 have been seen only with every bit at 0. Mutation testing
shows this too, because mutants of a collar's fail clear and of the
sequencer's fail reset survive the bench. The requirement that the full run
passes on the routed netlist within 20,000 cycles is not yet met.
