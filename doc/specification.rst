.. ===========================================================================
.. specification.rst : block specification of Ulexite-BFD
.. ===========================================================================

=================================
Ulexite-BFD decoder specification
=================================

1 Design
========

Ulexite-BFD is the retry decoder of a 3D NAND SSD controller. It decodes a
page that failed first-pass decode from two reads at shifted read levels,
with an ensemble of eight bit-flipping LDPC decoders working on the same
codeword. The controller holds two instances, shared by its 16 flash channels.
The design is built in ASAP7 with a core clock of 1.5 GHz.

Both reads enter as one 128-bit valid/ready stream (``rd_``). The loader
forms a hard bit and a weak flag for each codeword bit, computes the initial
syndrome and broadcasts codeword and syndrome to eight identical flipping
cores. Each core decodes with its own thresholds and column schedule. At a
programmed interval of iterations the core with the lowest syndrome weight
is copied into the other seven, which then go on from its state. When a core
reaches weight 0, or the iteration limit is reached, the best core's 256
user words leave on a 64-bit valid/ready stream (``host_``) with a status
word. An AHB-Lite slave on the fabric clock holds configuration, MBIST
control and results. From release 1.2 it also holds one enable bit per
core, with which firmware leaves a core whose macro failed MBIST out of the
decode. A 272-bit flash write bus (``fw_``) crosses the block
through three pipeline stations and is not otherwise used.

The design has two levels. The top level ``bfd_top`` contains the loader,
the broadcast hub, the comparator tree, the unloader, the register block,
the clock-domain crossing, the MBIST sequencer and the pass-through
stations. The partition ``bfd_core`` contains one flipping core with its
nine SRAM macros and its MBIST collar controller. It is hardened once and
placed eight times as ``u_core0`` to ``u_core7``, with no parameter
override. The ports and registers are given in the document *Ulexite-BFD
interface*.

The sizing parameter ``NODES_PER_CYCLE`` (bit nodes per core per cycle) is
set to 64 in the package ``bfd_pkg``. The accepted range is 32 to 64, but
all figures in this document are for 64, which processes one block column
per cycle.

2 Code
======

2.1 Base matrix
---------------

The code is the project's own quasi-cyclic LDPC code, with 64-bit
circulants and column weight 4. Its sizes are listed below.

====================================  ==================================
Item                                  Value
====================================  ==================================
Codeword                              18,432 bits (288 block columns)
User bits                             16,384 (block columns 0 to 255)
Parity bits                           2,048 (block columns 256 to 287)
Rate                                  0.889
Checks                                2,048 (32 block rows)
Row groups                            4 of 8 block rows
Circulants per block column           4, one in each row group
Block columns per block row           36
Rank of H                             2,045
Generator seed                        21
====================================  ==================================

Block column ``c`` has one circulant in each row group ``g`` (0 to 3), in
block row ``8g + r_g(c)`` with shift ``s_g(c)`` (0 to 63). Bit ``j`` of
column ``c`` is codeword bit ``64c + j``, and within a 64-bit word bit ``j``
is counted from the least significant end. Bit ``j`` of column
``c`` joins check ``(j + s_g(c)) mod 64`` of block row ``8g + r_g(c)``.

Two rotations are used throughout.

=============  ======================================  ====================
Name           Definition                              Effect
=============  ======================================  ====================
rotl(v, s)     rotl(v, s)[k] = v[(k - s) mod 64]       bit j moves to j + s
rotr(v, s)     rotr(v, s)[j] = v[(j + s) mod 64]       bit j + s moves to j
=============  ======================================  ====================

Row ``r`` of syndrome bank ``g`` is the 64-bit word ``S_g[r]``. For a word
vector ``x`` the syndrome is ``S_g[r]`` = XOR over all columns ``c`` with
``r_g(c) = r`` of ``rotl(x_c, s_g(c))``.

Because each row group covers every column once, the 512 checks of any
group add up to the all-ones vector. The four groups therefore give three
dependent rows, and the rank of H cannot exceed 2,045. The generated code
reaches that bound.

2.2 Generator and encoder
-------------------------

The matrix comes from the code generator ``model/gen_code.py``. It places
the block rows of each group by a balanced random permutation, which gives
each block row 36 columns, and then draws the shifts column by column,
rejecting any shift that would close a 4-cycle. It tries seeds from 1 upward
and keeps the first whose parity part (block columns 256 to 287) has the
full rank of 2,045, which a systematic encoder needs. The run gives seed 21.
The generator writes the package ``rtl/bfd_matrix_pkg.sv``, whose function
``column_entry(c)`` returns a 36-bit entry for each column as listed below.
Columns 288 to 511 return 0. The generator run with ``--check`` fails when
the committed package differs from a fresh generation.

=========  ==========
Bits       Field
=========  ==========
[5:0]      s_0(c)
[8:6]      r_0(c)
[14:9]     s_1(c)
[17:15]    r_1(c)
[23:18]    s_2(c)
[26:24]    r_2(c)
[32:27]    s_3(c)
[35:33]    r_3(c)
=========  ==========

The encoder of the reference model places the user bits in block columns 0
to 255 and solves the parity part for columns 256 to 287 by back
substitution on an echelon basis. Because the parity part has rank 2,045 on
2,048 bits, three parity bits are not pivots, and the encoder sets them to
0. The testbench takes its codewords from the model, and the hardware needs
no encoder.

3 Decoding rule
===============

3.1 Configuration
-----------------

The schedule and thresholds are set per core, and two values are common
to all cores. The decode takes them from the configuration shadow
copied at its start (section 8.3).

===============  =====  =====================================================
Value            Bits   Use
===============  =====  =====================================================
start            9      First column, taken mod 288 (288 is subtracted once)
stride           9      Column step, taken mod 288 like start
thr[0..3]        4      Thresholds of iterations 0, 1, 2 and 3 or later
w_strong         3      Channel weight where a strong hard bit disagrees
w_weak           3      Channel weight where a weak hard bit disagrees
max_iter         4      Iteration limit, common, 0 is taken as 1
bcast_interval   4      Boundaries between state broadcasts, common, 0 = none
===============  =====  =====================================================

3.2 Flip rule
-------------

In each iteration a core takes 288 steps, one block column per cycle. Step
``i`` (0 to 287) visits column ``c_i``, with ``c_0 = start`` and ``c_(i+1)
= c_i + stride``, less 288 where the sum reaches 288. A stride that is odd
and not a multiple of 3 visits each column once. Any other stride revisits
columns, and hardware and model both follow the same formula.

A column that such a stride never visits must still unload its hard word.
A decode with such a stride therefore starts with one pass over every
column in order, which copies the hard words into the decision memory
without a flip. The pass reports no boundary and is not an iteration, so
that core runs 288 cycles behind a core whose stride visits every column.

The iteration index ``it`` counts iterations since the start of the decode
and is not reset by a broadcast. The threshold of iteration ``it`` is ``T =
thr[min(it, 3)]``.

Each column has a decision word, which is its hard word when a decode
starts. For step ``i`` on column ``c`` the core computes, for each group
``g``, ``u_g = rotr(S_g[r_g(c)], s_g(c))``, and takes the decision word
``dec`` of ``c`` as section 3.3 gives it. For each bit ``j``:

* ``unsat = u_0[j] + u_1[j] + u_2[j] + u_3[j]`` (0 to 4),
* ``chan = 0`` where ``dec[j]`` equals ``hard[j]``, else ``w_weak`` where
  ``weak[j]`` is set and ``w_strong`` where it is clear,
* ``flip[j] = 1`` where ``unsat + chan >= T``.

Every step, iteration 0 included, applies its flips to the decision word
and to the syndrome. The decision word of ``c`` becomes its newest value XOR
``flip``, and each bank ``g`` applies ``S_g[r_g(c)] ^= rotl(flip,
s_g(c))``. The syndrome is therefore always the
syndrome of the decision words, and a weight of 0 means that the decision
words form a codeword.

3.3 Update timing
-----------------

The flip loop is four cycles long, and the rule is stated in steps. Within
an iteration one step enters S0 per cycle with no stall. Step ``i`` sees the
updates of steps 0 to ``i - 4`` and none of steps ``i - 3``, ``i - 2`` and
``i - 1``, in its syndrome rows and in its decision word alike, so that
``unsat`` and ``chan`` describe one state.

No update is ever lost. Each bank applies its update as a read-modify-write
of the current row at S4, and each step builds its new decision word on the
newest word of its column, which also holds the flips of steps ``i - 3`` to
``i - 1``. Only a stride whose greatest common divisor with 288 is 96 or
more (0, 96, 144 and 192 after the reduction) comes back to a column within
three steps, where the word seen and the newest word differ. A stride of 72 or 216 comes back
after exactly four steps, and its step sees the word of the last visit.

A core pauses at each iteration boundary, and all updates of an iteration,
syndrome and decision alike, are seen by the next iteration.

3.4 Boundaries
--------------

Boundary ``k`` follows the last step of iteration ``k - 1``, and ``k`` counts
the iterations completed (1 to 15). At each boundary the core starts no step
until its own weight ``w_k``, the popcount of all 2,048 syndrome bits, is
final. It reports ``k`` and ``w_k`` to the hub and then applies the first
rule that holds:

1. If ``w_k = 0`` or ``k = max_iter``, the core stops and waits.
2. If ``bcast_interval`` is not 0 and ``k`` is a multiple of it, the core
   waits for the hub to resume it.
3. Otherwise the core starts iteration ``k`` by itself.

The top's round trip is therefore only in the loop at a broadcast or at the
end.

The syndrome weight is never carried over from an earlier codeword or core.
Each core counts it afresh as the popcount of the 16 syndrome beats that it
receives, after the load and after each state broadcast that it takes, and
then keeps it as a running sum of the weight changes of S4.

3.5 Hub decisions
-----------------

The hub decides with the enabled cores only, which are those set in the
CORE_ENABLE value that it takes at decode start (section 7.3). After reset
all eight are enabled. The hub latches the pair ``(k, w_k)`` of each core
per boundary, and decides on boundary ``k`` only once every enabled core has
reported it. Weights of different boundaries are not compared. The winner
of a boundary is the enabled core with the lowest ``w_k``, the lowest index
on a tie. The hub applies the first rule that holds:

1. If the ``w_k`` of some enabled core is 0 or ``k = max_iter``, the decode
   ends at ``k``. The hub stops all cores and unloads the winner.
2. If a broadcast is due at ``k`` and two or more cores are enabled, the
   winner sends its state, the other seven take it and recount their
   weights, and the hub then resumes all cores. With one core enabled the
   hub resumes all cores without a broadcast.
3. Otherwise the hub does nothing, since the cores have gone on by
   themselves.

A core that went on past boundary ``k`` while another stopped there on
weight 0 is stopped by the hub a few cycles into its next iteration. Its
state is not unloaded, because it lost on the latched weight of ``k``. A
disabled core that reaches weight 0 stops by itself (section 3.4), and the
decode goes on with the enabled cores.

3.6 State broadcast
-------------------

A state broadcast carries 160 beats of 128 bits from the sender through the
hub to all cores. The beats are listed below. Each decision beat holds two
words from two different macro banks, which lets the sender read, and the
receivers write, both words in one cycle.

==============  ===========  =============================================
Beat            Bits         Contents
==============  ===========  =============================================
DEC j, 0..143   [63:0]       Decision word of column j
DEC j, 0..143   [127:64]     Decision word of column j + 144
SYND b, 0..15   [63:0]       ``S_g[2q]``, with b = 4g + q
SYND b, 0..15   [127:64]     ``S_g[2q + 1]``
==============  ===========  =============================================

The receivers write both decision words of each DEC beat and all
syndrome rows, and set their weight to the popcount of the 16 SYND beats.
The sender ignores the beats that return to it. A broadcast moves 18,432
decision bits in 144 beats and 2,048 syndrome bits in 16, 160 beats of
128 bits in all.

4 Decode sequence
=================

4.1 Load and start
------------------

The loader accepts a frame of 288 ``rd_`` beats, one block column per beat
in order, and forwards each as a LOAD beat (hard word and weak flags) that
all cores write into their hard and weak macros. It also accumulates the
initial syndrome of the hard word in its own 2,048-bit accumulator. After
the last beat the loader sends 16 SYND beats from the accumulator and 8
CONFIG beats, one per core, from the configuration shadow. The hub forwards
them on ``bc_`` like the LOAD beats. With the last CONFIG beat it takes the
decode parameters and the core enables (section 7.3), and it pulses
``ctl_start`` to all cores once every enabled core reports done. The cores
decode in lockstep, because ``bc_`` and ``ctl_`` reach all cores through
the same number of registers, apart from the copy pass of section 3.2, and
the hub decides per boundary as section 3.5 states.

The ``rd_`` pins reach only input registers and ``rd_ready``. Each cycle
the loader registers the transfer (``rd_valid`` and ``rd_ready``),
``rd_last`` and ``rd_data``, and its beat count, framing, syndrome and
LOAD beats work from these registers one cycle later. The matrix entry of
a column is looked up a cycle ahead, from the count that the registered
beat will have, and the shadow request is raised on the edge that moves
to the drain of a good frame, so the registers add no cycle between the
last beat and the decode start. One term runs from the pins to the
``rd_ready`` register in the same cycle, ``rd_valid & rd_ready &
rd_last``, which lowers ``rd_ready`` on the edge that takes a last beat,
as the interface document requires in its section on ready.

4.2 End and unload
------------------

At the end of a decode the hub stops all cores and unloads the winner. The
winner sends its decision words 0 to 255 (block columns 0 to 255) under
credit flow control to the unloader, whose FIFO feeds ``host_``. The FIFO
depth ``UNLOAD_CREDITS`` is 16 words. It must cover the credit round trip
from the core to the unloader and back (not yet measured), so that an
unload with ``host_ready`` high runs at one word per cycle.

4.3 Overlap of unload and load
------------------------------

The unload of one codeword overlaps the load of the next. The load writes
only the hard and weak macros and the syndrome banks, while the unload reads
only the winner's decision macros through their read port. A core whose
stride visits every column takes its decision words in iteration 0 from the
hard words and needs no decision memory content (section 5).

The first decision write of the next decode must wait for the unload,
because the copy pass and iteration 0 write the decision memory in each
step and would overwrite words that the unload has not yet read. The hub
therefore sends ``ctl_start`` only after the unloader has received the
previous winner's last word. When ``host_`` keeps up, the load (288 beats
and 24 more) takes longer than the unload (256 words), and the wait costs
nothing.

4.4 Framing errors and results owed
-----------------------------------

A frame whose last beat is not its 288th takes the loader to LOAD_ERROR on
the edge after that beat reaches the input registers. The frame is not
decoded, and its result is a single status beat that must leave after the
results of all earlier frames. The result status block (``u_status``)
therefore counts the results owed. A frame is counted from the edge that
takes its first beat out of the loader's input registers, which is the
first edge that can take the loader to LOAD_ERROR, so the count holds the
frame in every cycle that the loader spends in that state, even for a frame
of one beat. A result leaves the count four edges after the host takes its
last beat, when the delivery has returned from the unloader through the
east, middle and west spine registers. At most three results are owed at
once. STATUS idle is clear while any result is owed, and already in the
cycle in which a frame's first beat waits in the input registers.

The loader leaves LOAD_ERROR when the count is 1, which is then the frame's
own result. On that edge it raises ``rd_ready`` and sends the framing-error
job through the hub to the unloader. The unloader holds the status of each
result in a job queue of two entries. A decode starts only after the
unloader holds the previous winner's last word, which it requests only with
that winner's job at the head of the queue, so a decoded job finds at most
one job before it, the previous winner's or one framing-error job. A
framing-error job finds the queue empty, because every earlier result has
been delivered. The unloader asserts that no job arrives at a full queue.
The delays that these paths give ``rd_ready`` are listed in the interface
document, section Ready.

5 Core pipeline
===============

The core pipeline has the stages below, one step entering S0 per cycle. The
stage names serve the designers, and a stage may be split where timing needs
it, provided the flip loop from the syndrome read in S1 to the write in S4
stays at four cycles and the rule of section 3.3 holds.

=====  ==================================================================
Stage  Work
=====  ==================================================================
S0     Schedule counter gives column c, the matrix ROM gives four row
       indices and shifts, and the macro read addresses are presented
S1     Macros return decision, hard and weak words, each bank reads its
       row, and the row is rotated by the column's shift
S2     Unsatisfied count, channel term, threshold compare and flip
       vector, and the new decision word registered for the write port
S3     Flip vector rotated back for each bank, new decision word at
       the write port, taken by the macro at the end of S3
S4     Each bank XORs the rotated flips into its current row, and the
       weight change is formed
S5     Weight changes of the four banks are added
S6     The sum is added into the core's syndrome weight
=====  ==================================================================

The latencies of the RTL are listed below. Those read from the RTL are
fixed by its design. The others are taken from simulation and are not yet
measured.

==========================================  ============================
Latency                                     Cycles
==========================================  ============================
Flip loop, syndrome read to write           4, from the RTL
Macro read, address to ``rdata_q``          2, from the RTL
Boundary pause, last step to next step      8, from the RTL
Partition ports, in and out                 1 each, from the RTL
``ctl_send`` to first ``st_`` beat          not yet measured
Boundary report to ``ctl_resume``           not yet measured
==========================================  ============================

A step reads the decision memory at the end of S0, and the three steps
ahead of it write at the end of their S3, one to three cycles later. A read
that meets a write on one word returns the old word, so the memory gives
the word of section 3.3. The core takes the word that a step sees as listed
below.

==============================================  ==============================
Step                                            Word seen
==============================================  ==============================
Iteration 0 of a stride that visits every       Hard word, because the memory
column once                                     still holds the previous
                                                decode's words
Copy pass, and the first three steps of         Hard word, because a copy
iteration 0 after it                            write is still in flight
Any other step                                  Word read from the memory
==============================================  ==============================

The new decision word is the word seen XOR the flips, except where the
stride comes back to the column after one, two or three steps (0, 144, 96
and 192) and that last visit belongs to the same iteration. The new word is
then built on the word of that visit. While the core runs, the write data
register of each macro bank loads only for a write to its bank and keeps
the last word written there. The columns of one such period lie in
different banks, so the register of the step's own bank holds the word of
the last visit. The selects come from registers set in S1 from the stride
and from the valid and copy tags of the steps in flight, so S2 adds one
multiplexer beside the flip decision, ahead of the XOR with the flips.

6 Memories
==========

Each core holds its codeword state in nine macros and four flop banks.
Macro bank ``b`` (0 to 2) holds block columns ``96b`` to ``96b + 95`` at
word address ``c - 96b``. Words 96 to 127 are unused in function and are
tested by MBIST. The memories of one core are listed below.

===============  =====================  =====  ==================================
Instance         Macro (wrapper)        Count  Contents and use
===============  =====================  =====  ==================================
``u_dec0..2``    fakeregfile_128x64     3      Decision words, read at S0 in
                 (``ram_2p_128x64``)           iterations 1 and later (from
                                               iteration 0 on where the
                                               stride revisits columns), in
                                               a state send and in an
                                               unload, written at the end of
                                               S3 and by DEC beats
``u_hard0..2``   fakeram7_128x64        3      Hard words, written by LOAD
                 (``ram_1p_128x64``)           beats, read in each step
``u_weak0..2``   fakeram7_128x64        3      Weak flags, written by LOAD
                 (``ram_1p_128x64``)           beats, read in each step
Syndrome banks   flops                  4      8 rows of 64 bits each, one
                                               row read at S1 and one row
                                               read-modify-written at S4
===============  =====================  =====  ==================================

The syndrome lives in flops rather than macros because it needs four reads
and four writes per cycle. The wrappers contain the MBIST collar. The collar
multiplexes the macro inputs in test and compares the registered read data
(``rdata_q``) that the function also uses, and it therefore adds no pipeline
stage. A read presented in cycle t is in ``rdata_q`` in cycle t + 2.

From release 1.3 each macro clock pin has a clock gate of its own inside the
wrapper (``macro_clock_gate``), so a macro is clocked only in the cycles in
which it is accessed. The gates are listed below.

=================  ===============  =========  =================  ==============================
Wrapper            Gate             Macro pin  Enable register    Copy of the macro enable pin
=================  ===============  =========  =================  ==============================
``ram_1p_128x64``  ``u_clk_gate``   ``clk``    ``clk_enable_q``   Chip enable (``ce_in``)
``ram_2p_128x64``  ``u_rclk_gate``  ``rclk``   ``rclk_enable_q``  Read enable (``ren_in``)
``ram_2p_128x64``  ``u_wclk_gate``  ``wclk``   ``wclk_enable_q``  Write enable (``wen_in``)
=================  ===============  =========  =================  ==============================

Each gate is the kit's ICGx1 (``u_icg``) followed by a BUFx16f
(``u_driver``) that drives the macro pin. The driver is needed because a
macro clock pin loads about 25 fF, which the ICGx1 alone drives with about
385 ps of slew at SS against the 60 ps allowed at a clock pin. The enable
equals in every cycle the value that the macro's own enable pin receives
after the collar multiplexer, so the function and MBIST open the gate
alike. ``test_mode`` drives the gate's ``SE`` pin and holds every gate open
in scan shift. The read and write clocks of a register file are therefore
separate nets. The read data register and the collar compare stay on the
ungated ``core_clk``, and no latency changes. The flip loop keeps four
cycles, and the collar still adds no stage. Every enable register is reset,
so every gate is closed when reset ends.

From release 1.4 each gate's enable comes straight from a register of its
own beside the gate, because the gate's clock pin is clocked ahead of the
registers and leaves too little time for logic in front of it. The core
delivers every macro enable one cycle ahead (the wrapper ports ``ce``,
``we``, ``ren`` and ``wen``), and the wrapper registers it twice: once for
the macro pin, behind the collar multiplexer, and once for the gate. The
gate's register takes the collar bus ahead of the wrapper's own bus
registers, so it loads the bus's operation while ``bist.active`` is set and
the functional enable otherwise, which is what the collar multiplexer
selects at the macro pin one cycle later. An assertion in each wrapper checks in every cycle after
its first reset that each gate's enable register equals the enable at its
macro pin.

The core forms each enable from the state that its registers take at the
next edge, as listed below for bank ``B``. The running state is that of the
next cycle, which spans every step in flight and ends at the boundary.

=====================  ==========================================  ==========================================
Enable, bank ``B``     Running                                     Not running
=====================  ==========================================  ==========================================
``u_decB`` read        The column issued in this cycle lies in     The next send index is a decision beat
                       bank ``B``, and the next iteration count    (below 144) with a word in bank ``B``, or
                       is 1 or more or the stride revisits         the next unload index lies in bank ``B``
                       columns                                     with a credit left
``u_decB`` write       The step in S2 lies in bank ``B``           A DEC beat for bank ``B`` at the ``bc_``
                                                                   pins, and the core is not the sender in
                                                                   the next cycle
``u_hardB``,           The column issued in this cycle lies in     A LOAD beat for bank ``B`` at the ``bc_``
``u_weakB`` chip       bank ``B``                                  pins
``u_hardB``,           Never                                       A LOAD beat for bank ``B`` at the ``bc_``
``u_weakB`` write                                                  pins
=====================  ==========================================  ==========================================

Every address and data pin of a macro is likewise driven by a register
through the collar multiplexer alone. The core registers each bank's read
address, write address and decision write data, and one address for the
hard and weak macros of the bank, from the same next-cycle state. The
new decision word (section 5) is formed in S2 and taken into the write data
register of its bank at the end of S2, so it reaches the write port in S3
as before. While the core runs, the other two banks' write data registers
keep their words. The LOAD and DEC beats are decoded from the ``bc_`` pins,
so the pins feed these registers as well as the partition's edge registers.
The hard and weak macros take their write data from the edge register
``bc_data_q``. The register file's write mask is tied high.

The kit ships no usable models for either macro, and the project writes its
own behavioral models. The 1RW macro writes when ``ce_in`` and ``we_in`` are
set, reads when ``ce_in`` is set and ``we_in`` clear, and holds its read
data otherwise. The register file writes where ``wmask_in`` is set when
``wen_in`` is set, and reads when ``ren_in`` is set, with the old word
returned when a read and a write meet on one address. Both macros have
typical Liberty only (read data 218 ps after the clock). Their paths carry a
10% derate, and the figures that rest on them are estimates.

7 Top-level units
=================

7.1 Units
---------

The top level contains the units below, each in its own file.

===================  ==============================================================
Unit                 Function
===================  ==============================================================
Loader               Forms hard and weak words, counts beats, detects framing
                     errors and computes the initial syndrome
Broadcast hub        Sends LOAD, SYND, CONFIG and DEC beats to all cores, merges
                     the state outputs, runs the decode per boundary
Comparator tree      Picks the core with the lowest weight of one boundary
Unloader             FIFO with credit return from the winner to ``host_``,
                     status-only results of framing errors, in frame order
Register block       AHB-Lite slave on ``hclk`` with configuration, shadow,
                     MBIST control, results and core enables
Crossing             Handshakes between ``hclk`` and ``core_clk`` behind
                     ``sync_2ff``, reset synchronizers behind ``bfd_reset_sync``,
                     test bypass of each reset behind ``reset_bypass``
MBIST sequencer      Starts the eight collar controllers, collects done and the
                     72 pass/fail bits, counts the cycles of a run
Pass-through         Nine stations ``u_fw_s{1,2,3}_g{0,1,2}`` of
                     ``bfd_fw_station``, three cycles from ``fw_in_`` to
                     ``fw_out_``
===================  ==============================================================

Each core drives its ``st_`` outputs to zero unless it is sending. The hub
therefore merges the eight outputs with two pipelined OR chains, one from
each end of the spine, rather than a central 8:1 multiplexer. Each partition
input and output is registered inside the partition at its edge. Each core
learns its index from a 3-bit tie (``core_id``) at the top and takes the
CONFIG beat addressed to it. The hub drives ``ctl_send``, ``ctl_unload`` and
``ctl_credit`` to one core at a time and the other control pulses to all.

7.2 Register block
------------------

The register block holds the fabric registers and the configuration shadow
on ``hclk`` (``u_slave`` and ``u_config``) and the core registers on
``core_clk`` in its agent (``u_agent``), which sits in the west end zone. An
access to a core register passes through the access handshake of the
crossing, as the interface document states in its section on fabric and
core registers.

From release 1.2 the agent also holds CORE_ENABLE, eight enable bits, one
per core. The register is a core register, like the MBIST results that it
acts on, and is reset to ``0xFF`` by the core reset only. A fabric reset
alone therefore cannot bring a failed partition back into the decode while
the fail bits still name it. A write waits for its data phase, where the
slave holds the eight data bits and a write flag on ``hclk`` and then raises
the access request. The agent loads the enables when it takes the access,
and the slave ends the write only after the agent's acknowledge, so the new
value is in force in the core domain when the OKAY response ends. A read of
the register takes the same path as a read of MBIST_STATUS. The register
reads back as written, 0 included, and its eight bits run to the hub along
the spine, which adds 8 wires to the busiest cut of section 12.7.

The core enables take the registers listed below, 9 flops on ``hclk`` and
17 on ``core_clk``.

======================================  ====  ============  ================
Register                                Bits  Clock         Reset
======================================  ====  ============  ================
``u_regs.u_slave.access_write_q``       1     ``hclk``      none
``u_regs.u_slave.access_write_data_q``  8     ``hclk``      none
``u_regs.u_agent.core_enable_q``        8     ``core_clk``  core, ``0xFF``
``u_hub.enable_q``                      8     ``core_clk``  core, ``0xFF``
``u_hub.single_q``                      1     ``core_clk``  core, 0
======================================  ====  ============  ================

The slave's write flag and write data cross into ``core_clk`` as data
qualified by the access request, and are constrained like the request
(section 8.1). They have no reset, so a fabric reset cannot change them
while the agent can still take the request.

The agent decides an MBIST start from registers only, in two steps, so the
``rd_`` pins never reach the grant. The cycle that takes the start holds
``rd_ready`` low from its edge. In the next cycle the start is granted when
STATUS shows idle and the loader's input registers and beat count hold no
beat of a frame, and is refused otherwise, and the error flag is loaded at
the end of that cycle. The interface document gives the outcomes in its
section on MBIST and decoding.

The agent loads its answer, the read word or the error flag, into
registers without reset and raises the acknowledge two ``core_clk`` edges
later. The access is taken while the synchronized request, a flag that the
take clears and a low request sets again, and the fabric reset's view
``fabric_alive`` are all high. The core reset clears the first two, so a
core reset that reaches the handshake flops at slightly different instants
can stop a take but never starts one, and the answer is not loaded again
before the request falls. An answer that has reached the register block
therefore never changes while the slave reads it.

The two edges between load and acknowledge keep an answer taken from a
partly cleared core domain from being acknowledged. The clear of the core
reset reaches the agent's handshake flops less than two cycles after it
reaches any other ``core_clk`` register of the top (section 8.4), so where
it has reached a source of the answer before the loading edge, it clears
the agent before the acknowledging edge. The
acknowledge synchronizer on ``hclk``, which the core reset also clears, is
a second guard, because an acknowledge must pass both of its stages.

7.3 Broadcast hub
-----------------

The hub takes the CORE_ENABLE value once for each decode, together with the
decode parameters ``max_iter`` and ``bcast_interval``, in the cycle in which
it takes the frame's last CONFIG beat. That cycle is the decode start to
which the interface document refers in its section on concurrent requests.
A value of 0 is taken as ``0xFF``, so a decode is never left without a
core. The hub also notes whether exactly one core is enabled. It holds both
until the next frame's last CONFIG beat, so a write during a decode does
not change it.

The mask takes a disabled core out of every per-core wait and decision of
the hub. What the hub does with each core is listed below.

================  ==========================  ================================
Hub step          Enabled core                Disabled core
================  ==========================  ================================
Decode start      Waits for its ``sts_done``  Not waited for
Boundary ``k``    Waits for its report        Not waited for
Comparator        Weight compared             Weight taken as all ones (4,095)
End of decode     Weight 0 ends the decode    Weight 0 ignored
Winner            Can win, send and unload    Never wins, sends or unloads
Load, broadcasts  Sent to it                  Sent to it
================  ==========================  ================================

A disabled core is still started, loaded, stopped and resumed, and takes
every broadcast. Only the hub's decisions leave it out, so it runs the
decode as before and its reports still update CORE_WEIGHT. Two cases stop
it early. A disabled core whose own
weight reaches 0 goes idle at that boundary, as every core does (section
3.4), while the decode goes on. A disabled core that reaches one of its
broadcast boundaries after the hub's resume for that boundary waits there
for the next resume, which may not come before the decode ends. In both
cases CORE_WEIGHT keeps the report of the boundary where the core stopped.
A partition whose status outputs never rise, as after an MBIST time-out,
cannot hold the decoder either, because the hub never waits for it. Its weight slot in the hub has no reset and can hold an
unknown value. The all-ones term keeps that value out of the comparator,
and its zero flag is masked, so it reaches no output. All ones lies above
any syndrome weight (at most 2,048), and at least one core is enabled, so a
disabled core never wins.

With exactly one core enabled, the hub makes no state broadcast. At a
boundary where a broadcast is due, the cores wait as section 3.4 states,
and the hub resumes them without the 160-beat copy. The broadcast interval
has no other effect in that case. With CORE_ENABLE at its reset value the
hub decides as in release 1.1. MBIST does not use the enables and tests all
72 macros.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The design has two asynchronous clocks, listed below. The constraints name
each clock after its port.

============  ====================  ==========  ====================================
Clock         Functional            Scan shift  Domain
============  ====================  ==========  ====================================
``core_clk``  1.5 GHz (667 ps)      100 MHz     Cores, loader, hub, unloader,
                                                MBIST, stations
``hclk``      700 MHz (1,428 ps)    100 MHz     Register block
============  ====================  ==========  ====================================

The constraints time ``hclk`` at 1,336 ps, the 2.003 core periods at which
the testbench runs it, which also covers 700 MHz. The partition has
``core_clk`` only. Setup uncertainty is 20 ps, hold
uncertainty 8 ps and the OCV derate 5%. Each crossing is a listed
synchronizer or data qualified by one, and is bounded by ``set_max_delay``
of one ``core_clk`` period with ``-ignore_clock_latency``. The configuration
shadow and the status words cross as qualified data, held stable while
their handshake is open, and so do the access index and, for a CORE_ENABLE
write, the slave's write flag and write data. Each such register takes the
bound of the request that qualifies it, with no hold check.

8.2 Modes
---------

The design has three modes, listed below.

=========  =========  ==========  =============================================
Mode       test_mode  scan_en     Operation
=========  =========  ==========  =============================================
``func``   0          0           Decoding, both clocks at full rate
``mbist``  0          0           Functional clocks, collars testing the macros
``shift``  1          1           Scan shift, both clocks at 10 ns
=========  =========  ==========  =============================================

``test_mode`` forces the clock gates open, takes the resets from their
ports with the synchronizers bypassed, and holds MBIST idle. Clock gates are
the kit's ICG, behind the wrapper ``clock_gate`` in the logic and behind
``macro_clock_gate``, with a driver, at each macro clock pin (section 6).
MBIST and decoding exclude each other, as the interface document states in
its section on concurrent requests.

8.3 Configuration shadow
------------------------

When a frame has been fully accepted, the core domain asks the ``hclk``
domain to copy DECODE and all CORE_SCHED and CORE_THRESH registers into a
shadow in one ``hclk`` cycle. The CONFIG beats are formed only from the
shadow. A write during a decode therefore takes effect at the next decode,
for all cores at once. A fabric reset alone while the request is
pending or in flight makes the core side repeat it after the fabric domain
leaves reset, and the decoder cannot hang on it. CORE_ENABLE is a core
register and is not in the shadow. The hub takes it at decode start
(section 7.3).

8.4 Resets
----------

``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously.
The core reset is released by a reset synchronizer in each domain. It
reaches each partition as the synchronous input ``rst_n`` through one
spine register and the partition's edge register. The end zones lie up to
370 um from the core reset synchronizer, too far for its release to reach
them within a cycle. Each zone therefore takes a registered copy of the
release (``bfd_zone_reset``), so the loader, the result status and the core
side of the register block in the west, and the unloader in the east,
leave reset one ``core_clk`` cycle after the hub. Its assertion stays
asynchronous everywhere in the core domain.

Sign-off times the release of each clear pin, not the assertion. The
project's script (``make top-reset-arrival``) therefore walks each clear
pin of a ``core_clk`` register of the top back through the reset flops to
the core reset synchronizer, counting each reset flop's clear as its clock
to output, and takes the arrival against the register's own clock edge. The
agent's handshake flops must see the clear less than two ``core_clk``
cycles (1,334 ps) after the earliest other register, with their slow paths
against its fast ones. On the layout of release 1.7 (run top-route-32) the
spread is 668 ps at SS and 361 ps at FF.

``hresetn`` is the AHB-Lite bus reset, which the system releases after an
``hclk`` edge (AMBA 3 AHB-Lite, section 7.1.2). The register block takes
that release without a synchronizer, so every ``hclk`` register leaves
reset on the next edge and takes an address phase there. Only the flops of
``ahb_hreadyout`` and ``ahb_hresp`` take ``hresetn`` asynchronously, which
holds the slave ready with an OKAY response through the reset. Every other
``hclk`` register resets synchronously while ``hresetn`` and its copy
through a two-flop synchronizer (``u_fabric_assert_sync``) are both low, so
the assertion changes no register between ``hclk`` edges.

Both halves of each crossing handshake are reset by either reset, and each
half sees the reset of the other domain on its own clock edges only. The
core halves are cleared while a two-flop synchronizer of ``hresetn`` on
``core_clk`` (``u_fabric_alive_sync``) reads low, and the agent takes no
access then. The ``hclk`` halves are cleared while ``core_alive``, the core
reset through its synchronizer and a second two-flop synchronizer, reads
low, the same signal that turns a waiting access into an ERROR. A reset of
one side therefore never leaves a toggle that the other side takes as a
request. The data that cross under a handshake (the access index, write
flag and write data, the error flag and read word, and the configuration
shadow) have no reset. No register outside the fabric reset samples one
that the fabric reset clears between edges of its own clock. Apart from
its own reset synchronizer, the acknowledge synchronizer of the access is
the only ``hclk`` register that the core reset clears between ``hclk``
edges. It does so that every access whose acknowledge has not reached the
slave gets ERROR, and the slave reads it through one register of its own.

Each reset must be held low for at least 8 ``hclk`` cycles and at least 16
``core_clk`` cycles with both clocks running. The same figure holds for
both resets, alone or together. A reset must be seen by each synchronizer
that carries it into the other domain, and must clear the pipelines and
handshakes behind it. The table below lists these items and the time each
takes. The longest is an AHB access that waits on the core domain when
``core_rst_n`` falls. The register block sees the core reset through a reset
synchronizer and a two-flop synchronizer on ``hclk`` (up to four edges) and
then ends the access with its two-cycle ERROR response, six ``hclk`` cycles
in all. The figure of 8 leaves two cycles of margin. Both clocks must
run, because release is synchronous.

================  ===================================================  ===============
Reset             Item to clear                                        Time
================  ===================================================  ===============
``core_rst_n``    Core reset synchronizer                              2 ``core_clk``
``core_rst_n``    Spine register and partition edge register           2 ``core_clk``
``core_rst_n``    End-zone copy of the release                         1 ``core_clk``
``core_rst_n``    Register block's view of the core domain             4 ``hclk``
``core_rst_n``    ERROR response of a waiting core access              2 ``hclk``
``hresetn``       Assertion synchronizer of the ``hclk`` registers     2 ``hclk``
``hresetn``       Handshake reset of the core halves                   2 ``core_clk``
Either            Handshake flags and their synchronizers, both sides  2 of each clock
================  ===================================================  ===============

What each reset does at the ports, and what goes on through it, is given in
the interface document, section Resets.

9 Floorplan
===========

9.1 Die
-------

The die is a rectangle of about 512 x 256 um, long side east-west. Its size
is fixed at RTL freeze from a partition utilization of 64%. The north row
holds ``u_core0`` to ``u_core3`` from west to east in orientation R0, and
the south row ``u_core4`` to ``u_core7`` in MX, so the pin edge of each
partition faces the horizontal spine between the rows. The regions of the
first estimate are listed below, in um from the south-west corner.

===========================  ==============  ==============
Region                       x               y
===========================  ==============  ==============
West end zone                0 to 18         0 to 256
Partition column 0           18 to 128       rows
Channel A (pass-through g0)  128 to 140      6 to 250
Partition column 1           140 to 250      rows
Channel B (pass-through g1)  250 to 262      6 to 250
Partition column 2           262 to 372      rows
Channel C (pass-through g2)  372 to 384      6 to 250
Partition column 3           384 to 494      rows
East end zone                494 to 512      0 to 256
South edge strip             18 to 494       0 to 6
South row                    columns         6 to 110
Spine                        18 to 494       110 to 146
North row                    columns         146 to 250
North edge strip             18 to 494       250 to 256
===========================  ==============  ==============

The width is 4 x 110 + 3 x 12 + 2 x 18 = 512 um and the height is 2 x 104
+ 36 + 2 x 6 = 256 um. The channels between partitions are at most 12 um
wide and carry the pass-through and the clock branches to the strips.

9.2 Placement of the top units
------------------------------

The loader, the register block and the crossing sit in the west end zone
beside the ``rd_`` and ``ahb_`` pins. The hub, the comparator tree and the
MBIST sequencer sit at the middle of the spine, where channel B crosses it.
The unloader sits in the east end zone beside the ``host_`` pins. The
CONFIG beats are formed from the shadow in the west end zone and travel to
the hub on the loader's beat bus, and the 328 shadow bits stay out of the
spine.

The top routes horizontally only in the spine, since its M7 over the
partitions is vertical. The spine carries ``bc_`` along both halves, the
two state chains toward the hub, the loader's beat bus, the per-core
``sts_``, ``ctl_`` and ``mbist_`` wires and the status toward the register
block. Section 12.7 checks its tracks.

9.3 Pass-through
----------------

The 272 pass-through bits are split into three groups, one for each inner
channel, and no pass-through bit runs along the spine. The groups are listed
below.

=====  =======  ==================================================  ====
Group  Channel  Bits                                                Size
=====  =======  ==================================================  ====
g0     A        ``fw_in_data[90:0]``                                91
g1     B        ``fw_in_data[181:91]``                              91
g2     C        ``fw_in_valid``, ``fw_in_tag[14:0]``,               90
                ``fw_in_data[255:182]``
=====  =======  ==================================================  ====

Each group has its station 1 in the south strip at the foot of its channel,
its station 2 in the spine where the channel crosses it, and its station 3
in the north strip at the head of the channel. The ``fw_in_`` pins lie on
the south edge below the channels and the ``fw_out_`` pins on the north
edge above them. The bus runs north on M5 and M7 in the channels and on M7
over the partitions, and crosses the spine's horizontal buses. The
stations have no functional reset and keep forwarding through any decoder
reset.

9.4 Pins
--------

The pins are placed by edge as listed below.

===========  ===================================================  =====
Edge         Pins                                                 Count
===========  ===================================================  =====
West         ``rd_`` (131), ``ahb_`` (86), clocks, resets,        255
             ``test_mode``, ``scan_en``, top chains (32)
East         ``host_``                                            83
South        ``fw_in_`` (272), chains of ``u_core4..7`` (64)      336
North        ``fw_out_`` (272), chains of ``u_core0..3`` (64)     336
===========  ===================================================  =====

The end zones of 18 um let the west pins use the full die height, which
gives well over 2,000 slots at two M4 tracks a pin. The clock pins lie on
the west edge at the spine. The top's clock trunk runs along the spine to
each partition's clock pin at the middle of its spine edge, with branches
up and down the channels to the stations in the strips.

9.5 Partition
-------------

A partition is about 110 x 104 um. All its ports lie on the spine edge
(south in its own R0 frame) except ``scan_in[7:0]`` and ``scan_out[7:0]``,
which lie on the outer edge and reach top-level scan pins on the nearest
north or south die edge. The 64 partition chains therefore stay out of the
spine.

The macros line the three outer edges with their pins facing inward. The
three decision macros (8.36 x 33.6 um) stand in a column on the west edge
in MY. Four channel macros (16.72 x 21.6 um) stand in a column on the east
edge in R0, and the other two sit on the north edge in R0 with a pin
channel to the west of each. The syndrome banks and the datapath fill the
middle, with the S1 rotators facing the macro pins.

9.6 Routing layers
------------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

9.7 Spare cells
---------------

Both levels hold clusters of spare cells for metal-only changes. A cluster
stands in two neighbouring rows, fixed before global placement and kept out
of every repair, and its cells are listed below. Every logic input is held
by the cluster's TIELO and every logic output is left open. The flops take
the clock of the logic around them from the nearest register leaf, hold D
at the TIELO and lie on the nearest scan chain of their own clock and zone,
so in ``func`` and ``mbist`` they capture a constant and drive only their
chains.

=====================  ===========================  ===========================
Cell                   Partition cluster            Top cluster
=====================  ===========================  ===========================
INVx2                  2                            2
NAND2x1                2                            2
NOR2x1                 2                            2
AOI22xp5               1                            1
OAI22xp5               1                            1
XOR2xp5                1                            1
AO22x1                 1                            2 (one is the scan
                                                    multiplexer of the reset
                                                    flop)
BUFx4f                 1                            1
SDFHx1                 2                            1
DFFASRHQNx1            0                            1, SETN and RESETN on the
                                                    TIEHI
TIEHIx1, TIELOx1       1 each                       1 each
Cells                  15                           16
Area                   1.837 um2                    1.983 um2
=====================  ===========================  ===========================

The clusters of each level are listed below. The partition's count is set
by the area that the two-pass hold repair saves (section 12.2), so that the
routed partition stays within one point of 64%. The integration notes give
the spare map and the rule for a metal-only change.

==========  ========  =====  ===========  =====================================
Level       Clusters  Cells  Area (um2)   Placement
==========  ========  =====  ===========  =====================================
bfd_core    13        195    23.9         4 x 4 grid, 19.8 x 22.5 um, between
                                          the macro columns, 13 points of it
bfd_top     24        384    47.6         12 along the spine, 40 um apart; 4
                                          in the west end zone (2 on
                                          ``hclk``); 2 in the east end zone;
                                          one beside each of the 6 stations
==========  ========  =====  ===========  =====================================

10 Power
========

10.1 Grid and drop
------------------

Each partition has M1 and M2 followpins, M5 and M6 straps, M5 straps over
the macros' M4 supply rails, and its supply pins on M6. The top has an M8
and M9 mesh fed from bump pads, which sign-off takes as pad-sized source
regions on the M9 straps. The mesh reaches the partitions' M6 pins and the
grid of the top's own cell areas through M7.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A partition, fed over its own M6 pins right under the mesh,
takes 0.75%, and the top takes 2.25%. Each macro is counted at 3 mW, and the
72 macros alone draw 216 mW. That is 1.65 W/mm2 over the die and 2.36 W/mm2
over a partition (27 mW in 0.0114 mm2) before any logic power. The bump
pitch (first estimate 40 um per rail) and the M8 and M9 strap widths are
sized by an early drop run at the top, not taken from the stock grid.

10.2 Power on the workload
--------------------------

Sign-off computes the power of each level at TT from the activity of the
testbench's workload run. In release 1.2 the block drew 705.0 mW, each
partition 84.7 mW and the top's own cells 27.3 mW. The macros take most of
a partition's power, as listed below.

==============================  ========  ====================================
Part of one partition           Power     Basis
==============================  ========  ====================================
Macros, fixed                   27.0 mW   3 mW a macro, as the limits count
Macros, leakage                 1.2 mW    Macro Liberty
Macros, clock pins              45.2 mW   12 pins x 2 edges x 1.345 pJ x
                                          1.4 GHz
Logic and clock                 11.3 mW   Standard cells and clock tree
Partition                       84.7 mW
==============================  ========  ====================================

The macro Liberty charges 1.345 pJ for each edge at a clock pin, whether the
macro is enabled or not. A partition has 12 macro clock pins (``clk`` of
six single-port macros, ``rclk`` and ``wclk`` of three register files), and
few of them serve an access in any cycle. A decode step of bank b reads and
writes ``u_decB`` and reads ``u_hardB`` and ``u_weakB``, 4 pins. A LOAD beat
writes ``u_hardB`` and ``u_weakB``, 2 pins. A DEC beat writes two decision
banks in each receiver and reads two in the sender, 2 pins in each core.
An unload reads one decision bank of the winner, and an idle core uses
none.

The macro clock gates of release 1.3 (section 6) stop the clock at every
pin that no access uses. About 3.5 of the 12 pins toggle in an average cycle
of the workload, so a partition should save about 32 mW and come to about
52 mW, and the block to about 450 mW. The limits hold the workload power to
at most 60.0 mW for ``bfd_core`` and at most 510.0 mW for ``bfd_top``, which
counts each partition at its own run.

The saving is an estimate. It rests on the typical-only macro Liberty, which
charges every edge at a clock pin. A compiled SRAM gates its clock inside
with its chip enable, so in silicon the gates would save less at the macro
and would still save the power of the gated clock net. The figures measured
on the workload are listed below (release 1.2 from its release run, release
1.3 from runs core-signoff-10 and top-signoff-10, release 1.4 at 667 ps from
runs core-signoff-12 and top-signoff-12).

==============================  ===========  ===========  ===========
Item                            Release 1.2  Release 1.3  Release 1.4
==============================  ===========  ===========  ===========
One partition                   84.7 mW      49.6 mW      52.1 mW
Its nine macros                 73.4 mW      38.6 mW      39.4 mW
Its logic and clock             11.3 mW      10.9 mW      12.8 mW
Top's own cells                 27.3 mW      26.5 mW      29.1 mW
Block                           705.0 mW     423.0 mW     446.1 mW
==============================  ===========  ===========  ===========

11 Test
=======

11.1 Scan
---------

Every flop, the stations included, is a mux-D scan flop on a chain of at
most 800 flops. Chains never cross a clock domain, so they need no lockup
latches. Each partition has eight chains stitched by location, about 450
flops each. The top has 16 chains, and the ``hclk`` flops sit on
separate chains. The 80 chains map to the top scan pins as listed
below.

=====================  =============================  ============
Scan pins              Chain                          Die edge
=====================  =============================  ============
[8i + j], i = 0..3     ``u_core{i}`` chain j          North
[8i + j], i = 4..7     ``u_core{i}`` chain j          South
[79:64]                Top chains                     West
=====================  =============================  ============

The RTL ties all ``scan_out`` pins to 0, and the flow stitches the chains.
Flops with an asynchronous reset take their reset from the port in
``shift``, as ``test_mode`` bypasses the synchronizers. The flops of the
core enables (section 7.2) are stitched like every other flop, each into a
top chain of its own clock. The spare flops (section 9.7) are stitched by
location too: a partition's 26 into its eight chains, and the top's 48 each
into a chain of its own clock and zone, those of the edge strips into the
strips' chain.

11.2 MBIST
----------

The MBIST sequencer starts all eight collar controllers at once. Each
controller (``bfd_collar_ctrl``) runs March C- with a solid background (all
0) and a checkerboard background (``0x5555...``) on its nine macros in
parallel at 1.5 GHz, through the write and read ports of the register
files, one operation per cycle. The collar drives the macro's enables
through the multiplexer that the gates of section 6 take their enables
from, so each MBIST access opens the gate of the port that it uses. Each
macro has a pass/fail bit. The fail bit index is ``9 x core + m``, with
``m`` 0 to 2 for ``u_dec0..2``, 3 to 5 for ``u_hard0..2`` and 6 to 8 for
``u_weak0..2``.

March C- takes 10 operations per address (one in the first and last
elements, two in each of the four others). A run therefore takes 10 x 128 x
2 = 2,560 cycles, plus a drain of a few cycles for the last compares and
the round trip through the spine, or about 2,600 cycles. That is well
within the limit of 20,000 ``core_clk`` cycles on the routed netlist.

12 Budgets
==========

12.1 Summary
------------

The budgets for sign-off are listed below. The sections that follow derive
them. The cell and flop counts are measured, as section 12.2 gives.

=====================  ===============================================
Item                   Budget
=====================  ===============================================
Cells, one core        24,750 synthesized, 29,284 routed without fill
                       (estimate 32,000, ceiling 64,000 synthesized)
Cells, top level       30,360 synthesized with the 8 partition boxes,
                       61,079 routed without fill and boxes (estimate
                       25,000, ceiling 50,000 synthesized)
Flops, one core        4,437 (estimate about 3,600)
Core period            667 ps at SS, 0.63 V, 100 C
Macro paths            40 ps of setup slack in ``func``, into and out
                       of every macro and at every macro clock gate's
                       enable
SLVT                   at most 28% of cells, each level and in all
Scan chain             at most 800 flops
MBIST run              at most 20,000 ``core_clk`` cycles
Throughput             at least 19.5 Gb/s (at most 1,417 cycles a codeword)
Static drop            0.75% partition, 2.25% top
Workload power         at most 60.0 mW partition, 510.0 mW top
=====================  ===============================================

12.2 Cells and flops
--------------------

The flop count of one core follows from its state and pipeline registers,
as listed below.

==========================================  ======
Group                                       Flops
==========================================  ======
Syndrome banks (4 x 8 x 64)                 2,048
Registered read data (3 x 64 in wrappers)   192
Rotated syndrome rows, S1 to S2 (4 x 64)    256
Decision word and flips, S2 and S3          128
Rotated flips, S3 to S4 (4 x 64)            256
Edge registers of the ports                 318
Macro port registers                        285
Configuration, schedule, weight, control    about 240
Collar controller                           about 30
Total                                       about 3,760
==========================================  ======

The macro port registers came with release 1.4 (section 6). They hold the
three read addresses, three write addresses and three channel addresses of
7 bits, the three decision write words of 64 bits, and 30 enable registers
in the wrappers. They replace the current-word register of S2 (64 flops),
the S3 bank and word tags (10) and the registered running state (1), so a
core gained 210 flops.

The logic of one core is dominated by eight 64-bit rotators (S1 and S3,
six mux levels each, about 3,100 cells), the read and write multiplexers of
the syndrome banks (about 4,000), the flip logic of S2 (about 1,300), the
weight arithmetic (about 1,300) and the nine collars (about 1,400). With
the flops this is about 18,000 cells before buffering and hold repair, so
the plan of 32,000 holds room for both. The top holds the loader's 2,048-bit
accumulator and its four rotators, 816 station flops, the spine pipeline of
``bc_`` and the state chains, the unloader FIFO and the registers, about
15,000 cells against the 25,000 planned. These estimates give the first
figure of about 281,000 cells for the design (8 x 32,000 + 25,000).

Synthesis and layout have since measured both levels. The counts below are
those of the layout built from commit fe3bf87 (run size-count-5), generated
by ``tests/cell_counts.py`` from each level's synthesized netlist
(``1_synth.v``) and routed DEF (``6_final.def``). A cell is a standard-cell instance. The partition's nine macros are not
cells, and the top's eight partition boxes are listed apart, although
sign-off's synthesized count of 30,360 at the top includes them. The
design is the top with eight copies of the partition. Buffers are every
buffer cell and the inverters that setup repair inserts to buffer (807 in a
partition, none at the top). Taps are the kit's tap cells. Fill (the kit's
filler cells, no decap) is counted apart and left out of every other
figure.

======================  ===========  =========  =======  ======  =========
Level                   Synthesized  Routed     Buffers  Taps    Fill
======================  ===========  =========  =======  ======  =========
``bfd_core``            24,750       29,284     3,283    1,263   116,405
``bfd_top``             30,352       61,079     24,066   5,236   913,978
Design                  228,352      295,351    50,330   15,340  1,845,218
======================  ===========  =========  =======  ======  =========

The synthesized netlists hold no buffer and no tap. The routed buffers are
grouped below by the names that the layout gives them.

===================================  ========  =======  =======
Buffers                              bfd_core  bfd_top  Design
===================================  ========  =======  =======
Clock tree                           505       542      4,582
Hold repair                          1,165     5,988    15,308
Setup repair                         1,592     6,712    19,448
Slew, capacitance and length repair  5         10,700   10,740
Port and scan output buffers         16        124      252
Total                                3,283     24,066   50,330
===================================  ========  =======  =======

The routed design holds 295,351 cells without fill, 14,351 (5.1%) more than
the first figure of 281,000. The partitions come out under their estimate
and the top far over its own, as listed below.

==============================  ========  ========  ==========
Part                            Estimate  Routed    Difference
==============================  ========  ========  ==========
Eight partitions (8 x 29,284)   256,000   234,272   -21,728
Top level                       25,000    61,079    +36,079
Design                          281,000   295,351   +14,351
==============================  ========  ========  ==========

A partition comes out 2,716 cells under its estimate of 32,000. Its
synthesized logic (24,750 cells, 4,437 flops) exceeds the 18,000 estimated
above by about 6,750, but layout adds only 3,283 buffers and 1,263 taps
where the estimate left about 14,000 cells for buffering and hold repair.
Its other cells fall by 12 in layout.

The top comes out 36,079 cells over its estimate of 25,000, for three
reasons. Its synthesized logic (30,352 cells) is twice the 15,000 estimated
above, because it holds 9,169 flops: the loader 2,938, the unloader 1,337,
the register block 757, the hub 652, the spine's pipeline registers 2,520,
the stations 816 and the rest 149. Layout adds 24,066 buffers, of which
10,700 repair slew, capacitance or length and 6,712 setup, where a
partition needs 5 and 1,592. Its rows, which cover the end zones, the
spine, the channels and the edge strips, also take 5,236 taps, which the
estimate did not count. The top's other cells grow by 1,425 in layout, 889
of them scan multiplexers in front of flops with an asynchronous reset and
the rest from cones of logic that timing repair rebuilt.

From release 1.5 hold repair runs in two passes at both levels: the kit's
delay cells (HB1xp67 to HB4xp67, regular Vt) first, where setup keeps 70 ps
after them, then buffers. The top's input port nets take buffers alone, and
its routed ECO repairs with buffers only. The hold cells of release 1.5
(run release-1.5) are listed below against those of release 1.4.

==========  ===========================  ===========================================
Level       Release 1.4                  Release 1.5
==========  ===========================  ===========================================
bfd_core    1,336 buffers, 107.6 um2     207 buffers and 1,354 delay cells, 99.9 um2
bfd_top     4,281 buffers, 335.5 um2     3,341 buffers and 1,385 delay cells, 361.3
                                         um2
==========  ===========================  ===========================================

12.3 Period and macro paths
---------------------------

The macro read path is the tightest fixed path. Its budget, estimated from
the typical-only macro model, is listed below.

===============================================  ======
Item                                             ps
===============================================  ======
Period                                           667
Setup uncertainty                                -20
Macro clock to read data (218 ps, 10% derate)    -240
Wire to ``rdata_q`` and its setup, with OCV      -60
Clock skew between macro and ``rdata_q``         -20
Slack (at least 40 required)                     327
===============================================  ======

The flip loop spends its four cycles on the stages of section 5, with one
syndrome read multiplexer and one rotation in S1, the energy compare in S2
and one rotation in S3, each inside 667 ps.

The write, address and enable paths into the macros pass one collar
multiplexer after an S0 or S3 register. Their slack depends on when the
macro pin is clocked, and the macro clock pins are not balanced with the
registers. In release 1.2 the clock tree step took the macro pins off the
root and hung each macro on a BUFx16f of its own, on the input net of the
register leaf buffer nearest the macro, which clocked the pins about 70 ps
after the registers around them. The worst macro path of the routed
partition (83.4 ps, run checks-7) is an input path that uses this latency.
With the pins balanced it would keep about 13 ps.

From release 1.3 the gate stands where that buffer stood. The clock tree
step takes each gate's clock pin off the root before the tree is built,
hangs it afterwards on the input net of the register leaf buffer nearest
its macro, and places the gate and its driver beside the macro's pins. Each
gated net keeps its own pin. A macro pin is therefore clocked through the
gate and the driver after a leaf-level net, and keeps at least the latency
of release 1.2. Measured on the routed partitions at SS against the mean
arrival of the registers (the middle of early and late), the macro pins of
release 1.2 were clocked 2 ps before to 18 ps after it, and those of
release 1.3 are clocked 49 to 64 ps after it (73 to 89 ps by their late
arrival), each pin later than before. At FF they are 24 to 36 ps after
the mean. The read path out
of the macro gives this latency back, out of the slack of the table above.
The later macro clock also asks more hold time of the input paths, which
hold repair meets with buffers. The routed partition holds
1,165 hold buffers in release 1.2 and
1,877 with the gates.

Each gate's enable is a path into its macro and must keep the same 40 ps of
setup slack in ``func``. It is tighter than the macro enable pin that it
copies, because the gate's clock pin sees the clock before the macro pin
does, by the delay of the gate and its driver. The project's macro-slack
check therefore measures each gate's enable pin as an input path of its
macro, beside the macro's own pins. At SS in ``func`` the worst macro path
has 50.5 ps of slack and the worst gate enable
95.9 ps.

Release 1.4 clocks each macro pin near the mean arrival of the registers,
which takes capture time from every path into a macro and moves each
gate's clock pin earlier still. Every gate enable therefore comes from a
register of its own, and every address, data and enable pin of a macro
from a register through the collar multiplexer alone (section 6). The
logic that stood between those registers and the pins (the running
select, the beat decode of the ``bc_`` port, the send and unload split and
the decision XOR) now stands in front of the registers, in the same stage,
so the flip loop keeps four cycles and the collar adds no stage. The paths
into the port registers are ordinary register paths. Those from the ``bc_``
pins carry the LOAD and DEC decode after the port budget.

12.4 SLVT share
---------------

Synthesis uses the RVT cells by default and the SLVT cells where a path
needs them. The paths that can need them are the flip loop and the macro
paths of each core, about 6,000 cells (rotators, bank multiplexers and S2)
or 24% of the 24,750 synthesized cells of a core. The share stays below
28% even if all of them take SLVT. The project's script measures the share
on the synthesized netlist of each level.

12.5 Throughput
---------------

The ceiling that 19.5 Gb/s gives is 18,432 / (19.5 Gb/s x 667 ps) =
1,417 cycles a codeword (1,518 at 17 Gb/s and 714 ps before release 1.4).
The steps of a three-iteration decode with a broadcast interval of 2, in a
sustained stream with ``host_ready`` high, are listed below. The cycles
were counted at the loader and hub in a simulation of the RTL with the
reset configuration, each step ending on the edge that starts the next.

==================================================  ======
Step                                                Cycles
==================================================  ======
Load, 288 ``rd_`` beats after ``rd_ready`` rises       288
SYND and CONFIG beats to ``ctl_start``                  31
Iteration 1 and boundary 1                             301
Iteration 2 and boundary 2                             295
Selection and 160-beat copy to ``ctl_resume``          174
Iteration 3 and boundary 3 with the end decision       301
``ctl_stop`` and restart of ``rd_ready``                 3
Total                                                1,393
==================================================  ======

The iterations take 864 of these cycles. The unload of 256 words overlaps
the next load and costs nothing while ``host_`` keeps up. The total of
1,393 cycles is 19.84 Gb/s at 667 ps. The workload run of the testbench
measured the same 1,393 cycles a codeword, 18.5 Gb/s at 1.4 GHz (run
bench-rtl-4) and 19.84 Gb/s at 667 ps in release 1.4 (run bench-1.4-1).

12.6 Partition size
-------------------

The partition height follows from its decision macro column. Three macros
of 33.6 um make 100.8 um, and a halo of 1.6 um at each end gives 104 um.
The four channel macros of the east column make 86.4 um, which leaves room
at its north end for the corner. The width follows from the utilization,
as listed below.

==============================================  ==========
Item                                            um2
==============================================  ==========
Decision macros, 3 x 8.36 x 33.6                843
Channel macros, 6 x 16.72 x 21.6                2,167
Cells, 32,000 at about 0.135 um2 each           4,320
Occupied                                        7,330
Partition at 64%, 110 x 104                     11,440
==============================================  ==========

The average of 0.135 um2 a cell takes scan flops at 0.36 um2 for about a
tenth of the cells and small logic cells for the rest. A width of 110 um
leaves 85 um between the two macro columns for the datapath, the syndrome
banks and the two north macros. The routed partition holds 29,284 cells
without fill (section 12.2), and section 14 gives the measured areas that
fixed its outline.

12.7 Spine tracks
-----------------

The spine is 36 um high. It offers 750 M4 tracks (48 nm pitch) and 562 M6
tracks (64 nm pitch), 1,312 in all, of which about 980 are usable once the
power straps, the stations and the hub's cells are taken out. The
busiest cut lies just west of the hub, and its wires are listed below.

==============================================  =====
Bus                                             Wires
==============================================  =====
Loader beat bus to the hub                      141
``bc_`` toward the west cores                   141
West state chain toward the hub                 138
``ctl_``, ``mbist_start`` and ``rst_n``         17
``sts_`` of four cores (4 x 18)                 72
``mbist_done`` and ``mbist_fail`` (4 x 10)      40
Status toward the register block                256
Shadow handshake                                2
Top scan chains                                 about 32
Total                                           about 840
==============================================  =====

The cut uses about 86% of the usable tracks. The top-level global route
must show zero overflow in the spine. The cut east of the hub carries no
loader bus, register status or shadow and is far lighter.

13 Verification
===============

The testbench ``tb/bfd_tb.sv`` (top module ``bfd_tb``, design instance
``dut``) is written from this document and the interface document, and
checks the results against the reference model. It tests the partition
where it stands, as ``dut.u_core0``. Its test cases are generated by
``model/make_cases.py`` into ``tests/cases/``. Its runs are listed below.
Each ends with ``BENCH PASS``, and all of them together take less than 40 s
in Verilator.

=================  =============================================================
Run                Check
=================  =============================================================
``workload``       At least 8 back-to-back three-iteration decodes, interval 2,
                   prints ``FIGURE codeword_cycles N`` and gives the activity
``mbist``          Full MBIST run with pass/fail per macro read back, prints
                   ``FIGURE mbist_cycles N``
``early``          Early end with a next threshold at or below ``w_weak``, and
                   a winner chosen from the latched weights of one boundary
``bcast``          Every core's boundary weight after broadcasts, a sender that
                   ignores its own beats, and intervals of 5 and 9 that leave a
                   decode without flips unchanged
``exclusion``      MBIST start in mid-decode, frame offered during MBIST
``reset_core``     ``core_rst_n`` alone in mid-traffic at minimum length
``reset_fabric``   ``hresetn`` alone in mid-traffic, during the shadow request
                   and in each cycle of a crossing transfer
``reset_both``     Both resets at minimum length from a random start state
``framing``        Frames of 287 and 289 beats and one without ``rd_last``,
                   each followed by a good frame
``backpressure``   Random ``host_ready``, results intact and in order
``config_race``    A configuration write in each cycle around decode start
``passthrough``    ``fw_`` latency of three cycles, also across ``core_rst_n``
=================  =============================================================

The bench also carries the runs of the core enables. Sign-off takes at most
twelve runs, so each of them follows a run of the table above in the same
simulation (``+then=RUN``) and starts from both resets. They are listed
below.

=================  ================  ==========================================
Run                After             Check
=================  ================  ==========================================
``enable_winner``  ``framing``       The reference winner disabled, in an early
                                     end, as a sender and on a tie
``enable_single``  ``passthrough``   One core enabled, no state broadcast
``enable_zero``    ``reset_both``    A value of 0 decodes as ``0xFF`` and reads
                                     back as 0
``enable_race``    ``config_race``   A write near each decode start, with the
                                     outcome of the interface's table
``enable_fault``   ``early``         A decision macro fault found by MBIST,
                                     its core disabled, results correct
``enable_reset``   ``backpressure``  CORE_ENABLE through each reset alone and
                                     the first accesses after it
``enable_wait``    ``bcast``         A lagging disabled core waits at its
                                     broadcast boundary with one core enabled
=================  ================  ==========================================

The bench is locked with the limits, so the workload that sets the activity
for power cannot change, and its list of runs stays as in release 1.2. Two
cases of the core enables run in an extra bench beside it
(``tb/bfd_enable_tb.sv``). Run ``enable_fabric`` writes
CORE_ENABLE after a fabric reset that falls between a frame's last beat and
its decode start, the exception that the interface document gives for
core enables in its section on concurrent requests. Run
``enable_lag`` reads what a lagging disabled core reports
when two or more cores are enabled, where the hub broadcasts while that
core is still inside an iteration.

The project check ``check-disabled-core`` holds the status outputs of one
disabled partition at 0 with a force, as after an MBIST time-out, and runs
sustained decodes in a four-state simulation. Every result must equal the
model's, and no output may be unknown.

The project check ``check-mbist-race`` writes an MBIST start sixteen times,
each with a frame offered one cycle later than before, so that the frame's
first beat falls before, on and after the edge that takes the start. Each
start must be granted or refused as the interface states, a granted MBIST
must end with no fail bit while the frame waits, every result must equal
the model's, and every decode must start within 31 cycles of its last beat.
The loader also asserts that ``rd_ready`` is low after the edge that takes
a last beat or an MBIST start, and that no granted start follows a taken
beat. These assertions run in every simulation of the RTL.

Four project checks hold the rules of release 1.6. ``check-codewords``
decodes codewords of the code with one to three bits inverted, at strides
that revisit columns (0, 2, 3, 8, 9, 72, 96, 144 and 290) as well as the
reset strides, with and without broadcasts, and holds every successful
result to the codeword that was encoded as well as to the model.
``check-framing-wait`` offers one-beat frames behind results that the host
holds back, and checks ``host_status`` on every beat and ``rd_ready`` in
every framing-error wait. The unloader also asserts that no job arrives
while its queue is full. ``check-ahb-reset`` drives the slave through a
bus multiplexer and takes fabric and core accesses at the first ``hclk``
edge after ``hresetn`` rises, released at several phases, alone and with
the core reset. ``check-reset-crossing`` reads the elaborated top and
fails where a register outside the fabric reset samples a register that
the fabric reset changes between the edges of that register's clock.

``check-core-reset-answer`` runs the register block alone and lets the
core reset reach each of its registers and of the status registers at its
own instant, around every ``core_clk`` edge of a STATUS read and of a
refused MBIST start. Every access must complete with a value that STATUS
held or with an ERROR of two cycles, and a refused start never with OKAY.

Some runs also plant faults in the macro models, each given by a plusarg
``+faultN=INSTANCE,WORD,BIT,KIND`` (``stuck0``, ``stuck1`` or ``bridge`` of
bits b and b+1). An optional window gives the fault's first and last cycle,
counted in ``core_clk`` periods from time 0 (``+period_ns``, 0.667 in
the runs of release 1.4) and not in edges of the macro's own clock, which its gate thins
out. ``mbist`` runs MBIST twice, with a stuck bit and, only while the solid
background runs, a bridge that the solid background must not report in the
first run, and three faults in the second run. ``exclusion``,
``reset_core`` and ``reset_fabric`` carry faults in a two-port and a
single-port macro. Each requires exactly the expected bits of the 72-bit
result over AHB-Lite, every other bit 0, and a correct decode after MBIST.
These faults lie in words 96 to 127, which decoding does not use. The test
architecture document gives the bits of each run.

``bcast`` holds bit 0 of word 63 of ``u_core5.u_dec2`` (column 255) at 1
in two windows of core cycles, while core 5 sends its state and before it
reads the word again. When core 5 wins the next boundary it must unload the
hard words intact, since a core ignores the beats that it sends. When core
0 wins instead, its result must show the corrupted bit that it received.

Each memory wrapper holds an assertion that each clock gate's enable
register equals the enable at its macro pin after the collar multiplexer,
in every cycle after the wrapper's first reset. It runs in every run of the
bench and the extra bench, in the simulator and in sign-off's bench check.
Synthesis drops it, and with it the flag that delays it to the first reset,
which only the assertion reads.

``codeword_cycles`` is the number of cycles per codeword in steady state
over the sustained run. The throughput limit is 18,432 / (codeword_cycles x
0.667 ns) of at least 19.5 Gb/s. The results of the runs are recorded under
``runs/`` as they are made.

14 RTL freeze
=============

The RTL was frozen at commit 6b14d46, the last change to ``rtl/`` before
release 1.3. That change came from the top's placed timing and from the
crossings check (end zone copies of the core reset release, and the reset
bypass behind kit cells). From freeze on, a change of the RTL needs a reason from a report, a
review or a failing test, named in its commit. Release 1.2 left the frozen
RTL as it was and made its change as an ECO (section 15).

The partition outline follows from the routed partition's measured areas
(run core-signoff-2), listed below. The core height is fixed by the decision
macro column at 384 rows of 0.27 um, and the width is what a utilization of
64% asks for. The routed partition comes out at 63.7%.

==============================================  ==============
Item                                            Figure
==============================================  ==============
Standard cells, routed, without fill            4,108 um2
Tap cells                                       37 um2
Macros, 3 decision and 6 channel                3,010 um2
Occupied                                        7,155 um2
Core area at 64%                                11,180 um2
Core height, 384 rows                           103.680 um
Core width (flow setting ``fixed_core_width``)  108.324 um
Partition outline with 0.54 um margins          109.404 x 104.760 um
==============================================  ==============

The die outline follows from the partition outline, as listed below. The
channels are 8.868 um wide, under the 12 um limit, and the end zones take
the rest of the width on the track grid.

==============================================  ==============
Item                                            um
==============================================  ==============
Four partitions                                 4 x 109.404
Three channels                                  3 x 8.868
End zones, west and east                        25.920 + 26.100
Die width                                       516.240
Two partition rows                              2 x 104.760
Spine                                           36.180
Edge strips, south and north                    2 x 6.210
Die height                                      258.120
==============================================  ==============

Release 1.3 recovers power on the function of release 1.2. Both levels are
built again from the RTL on the same floorplan, outline, pins, power grid
and constraints. Its changes are listed below with their reasons.

=================  ===========================  ==============================
Item               Change                       Reason
=================  ===========================  ==============================
Core enables       CORE_ENABLE of sections 7.2  Both levels are built again
                   and 7.3 enters the RTL, and  from the RTL, so the function
                   its runs enter the bench     of release 1.2 can no longer
                   (section 13)                 stay a patch on the database
                                                of release 1.1.
Crossing           The slave's write flag and   They cross into ``core_clk``
                   data join the crossing       qualified by the access
                   registers of the top's       request. Timed as synchronous
                   constraints (section 8.1)    they take hold buffers that
                                                the crossing does not need.
Macro clocks       A clock gate and driver at   The macro Liberty charges
                   each macro clock pin         every edge at a clock pin,
                   (section 6)                  and idle pins draw most of a
                                                partition's 45.2 mW of macro
                                                clock power (section 10.2).
Macro models       Fault windows counted in     A gated macro sees few edges
                   ``core_clk`` periods from    of its own clock, so windows
                   time 0 (section 13)          counted in them would miss
                                                the faults of the bench's
                                                ``mbist``, ``bcast`` and
                                                ``enable_fault`` runs.
=================  ===========================  ==============================

Release 1.4 closes the function of release 1.3 with ``core_clk`` at 667 ps.
Each of its changes to the frozen RTL names the report line that asks for
it, and they are listed below with their reasons. The locked bench sees the
function cycle for cycle as before.

=================  ===========================  ==============================
Item               Change                       Reason
=================  ===========================  ==============================
Flash read input   The loader registers the     The top-level flash-read input
                   ``rd_`` transfer,            paths from ``rd_`` to
                   ``rd_last`` and ``rd_data``  ``rd_ready`` and to the loader
                   before its state, only the   state failed setup at 667 ps
                   last-beat term runs from     with the 285 ps port budget.
                   the pins to ``rd_ready``,    The transfer ran through the
                   and an MBIST start is        beat count, the load state and
                   granted one cycle after it   the agent's MBIST grant in the
                   is taken (sections 4.1 and   cycle that took it. No skid
                   7.2)                         buffer is used, so
                                                ``rd_ready`` still falls on
                                                the last beat's edge, and the
                                                decode start keeps its cycle,
                                                which the core enable runs of
                                                the bench depend on.
Gate enables       Each macro clock gate's      The gate's clock pin moves
                   enable comes from a          earlier with the macro pin
                   register beside it, loaded   at the register mean, and an
                   one cycle ahead (section 6)  enable formed by logic after
                                                the collar multiplexer would
                                                fall below the 40 ps of
                                                macro slack.
Macro input pins   Every address, data and      The macro input paths lose
                   enable pin of a macro is     the same capture time, and
                   driven by a register         the worst of release 1.3
                   through the collar           (into the DEC write data,
                   multiplexer alone            the decision read address
                   (section 6)                  and a hard macro's chip
                                                enable) ran through the beat
                                                decode, the transfer state
                                                and the running select.
=================  ===========================  ==============================

Release 1.6 changes the frozen RTL at both levels to mend four faults on
legal input, each shown by a check that fails on release 1.5 (section 13).
The changes are listed below with their reasons.

=================  ===========================  ==============================
Item               Change                       Reason
=================  ===========================  ==============================
Decision word      A step writes its flips      A stride that revisits a
                   onto the newest word of its  column within an iteration
                   column, and iteration 0 of   or within the flip loop
                   a revisiting stride reads    dropped an earlier flip from
                   the decision memory          the decision memory while
                   (sections 3.2 and 3.3)       the syndrome kept it, so a
                                                weight of 0 was reported for
                                                data that is not a codeword.
Fabric release     Every ``hclk`` register but  With ``ahb_hready`` from a
                   the HREADYOUT and HRESP      bus multiplexer, an address
                   flops resets synchronously   phase taken at the first
                   and leaves reset on the      edge after the release was
                   first edge after             lost, or hung the bus, while
                   ``hresetn`` rises (section   the slave waited on its
                   8.4)                         synchronizers.
Fabric assertion   The core halves of the       An asynchronous fabric clear
                   handshakes see the fabric    reached registers that only
                   reset through a              the core reset clears, so an
                   synchronizer on              MBIST start could accept
                   ``core_clk``, and the data   beats into tested macros and
                   that cross have no reset     a CORE_ENABLE write could
                   (section 8.4)                load a value never written.
Results owed       A frame is counted from the  After a one-beat frame,
                   loader's first-beat signal   ``rd_ready`` reopened while
                   (section 4.4)                an earlier result waited,
                                                and a third job overwrote a
                                                queued status.
=================  ===========================  ==============================

Release 1.7 changes the register block's agent to mend one more fault,
shown by ``check-core-reset-answer`` on release 1.6 (section 13). The change
is listed below with its reason.

=================  ===========================  ==============================
Item               Change                       Reason
=================  ===========================  ==============================
Core access        The agent takes a request    The core reset cleared the
answer             through a flag that only a   acknowledge before the
                   low request sets again, and  request synchronizer, so the
                   acknowledges two edges       agent took the request again
                   after the load (section      and reloaded its answer
                   7.2)                         while the slave read it. A
                                                read completed OKAY with a
                                                value that STATUS never
                                                held, and a refused MBIST
                                                start with OKAY.
=================  ===========================  ==============================

15 Release 1.2
==============

Release 1.2 added CORE_ENABLE as a functional ECO on the routed top of
release 1.1, which was signed off and whose RTL, testbench and test cases
stayed frozen. The partition was not changed. The RTL and testbench changes
were patches that the flow applied to copies. The changed cones were cut
into the routed netlist at the functional input of each scan multiplexer,
and only the patch's cells and nets were placed, repaired, stitched into
the chains of their own clocks and routed again. The ECO top had its own
constraints, which added the slave's write flag and data to the crossing
registers, and its own sign-off configuration (``bfd_top-eco``) with the
limits of ``bfd_top``. Its frozen table held the ECO top to the routed
database of release 1.1, and its goals bounded the cells added and removed.
The ECO changed 1,265 cells against its target of 1,524 and moved none.

Release 1.3 folds the change into the RTL and the bench (section 14), and
the ECO's patches, configuration, constraints files, scripts and make
targets have left the main line. Release 1.2 is rebuilt from its own commit
``f349d79``. In a clean checkout of that commit with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilds both levels of release
1.1, makes the ECO and runs sign-off on ``bfd_core``, ``bfd_top`` and
``bfd_top-eco``.
