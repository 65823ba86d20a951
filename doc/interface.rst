.. ===========================================================================
.. interface.rst : ports, protocols and registers of Ulexite-BFD
.. ===========================================================================

=====================
Ulexite-BFD interface
=====================

1 Top-level ports
=================

The top level ``bfd_top`` has the ports listed below. The budget is the
input or output delay that the constraints apply in ``func`` and ``mbist``
modes. In ``shift`` mode every port has a budget of 3 ns.

=========================  ===  =====  ==========  =====  =======  ====================================
Port                       Dir  Width  Clock       Edge   Budget   Use
=========================  ===  =====  ==========  =====  =======  ====================================
``core_clk``               in   1                  West            Core clock, 667 ps
``hclk``                   in   1                  West            Fabric clock, 1,428 ps
``core_rst_n``             in   1      async       West   360 ps   Core domain reset, active low
``hresetn``                in   1      hclk        West   640 ps   Fabric domain reset, active low
``rd_valid``               in   1      core_clk    West   285 ps   Read beat valid
``rd_ready``               out  1      core_clk    West   285 ps   Read beat accepted
``rd_data``                in   128    core_clk    West   285 ps   [63:0] lower read, [127:64] upper
``rd_last``                in   1      core_clk    West   285 ps   Last beat of a frame
``host_valid``             out  1      core_clk    East   320 ps   Result beat valid
``host_ready``             in   1      core_clk    East   320 ps   Result beat accepted
``host_data``              out  64     core_clk    East   320 ps   Decision word
``host_last``              out  1      core_clk    East   320 ps   Last beat of a result
``host_status``            out  16     core_clk    East   320 ps   Result status (section 3.2)
``fw_in_valid``            in   1      core_clk    South  360 ps   Flash write valid
``fw_in_tag``              in   15     core_clk    South  360 ps   Flash write tag
``fw_in_data``             in   256    core_clk    South  360 ps   Flash write data
``fw_out_valid``           out  1      core_clk    North  360 ps   ``fw_in_valid`` three cycles later
``fw_out_tag``             out  15     core_clk    North  360 ps   ``fw_in_tag`` three cycles later
``fw_out_data``            out  256    core_clk    North  360 ps   ``fw_in_data`` three cycles later
``ahb_hsel``               in   1      hclk        West   640 ps   Slave select
``ahb_haddr``              in   12     hclk        West   640 ps   Byte address
``ahb_htrans``             in   2      hclk        West   640 ps   Transfer type
``ahb_hwrite``             in   1      hclk        West   640 ps   Write when high
``ahb_hsize``              in   3      hclk        West   640 ps   Transfer size
``ahb_hwdata``             in   32     hclk        West   640 ps   Write data
``ahb_hready``             in   1      hclk        West   640 ps   Bus ready
``ahb_hreadyout``          out  1      hclk        West   640 ps   Slave ready
``ahb_hresp``              out  1      hclk        West   640 ps   ERROR when high
``ahb_hrdata``             out  32     hclk        West   640 ps   Read data
``test_mode``              in   1      static      West   360 ps   Test mode
``scan_en``                in   1      static      West   360 ps   Scan shift enable
``scan_in``                in   80     both        N/S/W  3 ns     Scan chain inputs (section 6)
``scan_out``               out  80     both        N/S/W  3 ns     Scan chain outputs (section 6)
=========================  ===  =====  ==========  =====  =======  ====================================

The ``core_clk`` ports are sampled or driven by registers in the top's
``core_clk`` domain, and the ``ahb_`` ports by registers in the ``hclk``
domain.
In functional use ``test_mode`` and ``scan_en`` are held low.

2 Flash read stream
===================

2.1 Transfer
------------

The ``rd_`` port is a valid/ready stream. A beat transfers at a rising edge
of ``core_clk`` where ``rd_valid`` and ``rd_ready`` are both high.
``rd_valid`` may be low between beats, and the source need not hold a beat
that has not transferred. ``rd_data`` and ``rd_last`` are read only in a
transfer.

Each beat carries one block column, in order from column 0. The hard word
is ``rd_data[63:0]``, the read at the lower shifted level. The weak flags
are ``rd_data[63:0] ^ rd_data[127:64]``, set where the two reads differ.
Bit ``j`` of beat ``c`` is codeword bit ``64c + j``.

2.2 Frames
----------

A frame is the sequence of beats up to and including the one with
``rd_last`` high. A frame of 288 beats is decoded. A frame of any other
length is not decoded and returns a framing-error result (section 3.3).
Beats past the 288th are dropped. A frame whose 288th beat lacks
``rd_last`` simply goes on into the next beats, which then belong to the
same long frame, until a beat with ``rd_last`` ends it. The beat count is
cleared by each ``rd_last`` and by ``core_rst_n``.

2.3 Ready
---------

``rd_ready`` is low in each of these cases:

* while ``core_rst_n`` is low and until the core domain and all cores are
  out of reset,
* from the transfer of a good frame's last beat until its decode has ended,
  which includes the wait for the shadow copy and for the unload of the
  previous result,
* from the transfer of the last beat of a frame with a framing error until
  the results of all frames before it have been delivered,
* in the cycle after the edge on which the core domain takes an MBIST start,
  and from a granted start until MBIST is done.

``rd_ready`` is high in every other cycle. It falls on the edge that
transfers a beat with ``rd_last``, whatever the frame's length, so no beat
is transferred in the cycle after the last beat of a frame.

The number of ``core_clk`` edges after the end of each case by which
``rd_ready`` has risen is listed below. Where cases overlap, it rises after
the last of them has ended.

=================================================  ===============================
End of the case                                    Edges until ``rd_ready`` high
=================================================  ===============================
``core_rst_n`` rises                               Within 16 (section 9.2)
``ctl_stop`` of the decode reaches the             0, the same edge
partitions (section 10.1)
Last beat of the last earlier result transfers     5
on ``host_``
Last beat of a framing-error frame transfers,      2
with no earlier result owed
A refused MBIST start is taken                     1
MBIST done rises in the core domain, where         1, so ``rd_ready`` is high
MBIST_STATUS reads it                              before a read that returns
                                                   done completes
=================================================  ===============================

The load of one frame overlaps the unload of the previous result.

3 Host output stream
====================

3.1 Transfer
------------

The ``host_`` port is a valid/ready stream. A beat transfers at a rising
edge of ``core_clk`` where ``host_valid`` and ``host_ready`` are both high.
Once ``host_valid`` is high it stays high, with ``host_data``,
``host_last`` and ``host_status`` unchanged, until the beat transfers. Only
``core_rst_n`` can withdraw a beat that has not transferred.

A decoded result is 256 beats. Beat ``w`` (0 to 255) carries the winner's
decision word of block column ``w``, so bit ``j`` of ``host_data`` is
codeword bit ``64w + j``, and ``host_last`` is high on beat 255.
``host_status`` is the same on all beats of a result. Results leave in the
order of their frames, framing errors included. ``host_ready`` may be held
low for any time, and the decoder then stalls without losing data.

3.2 Result status
-----------------

The status word has the fields listed below.

=======  ============  =====================================================
Bits     Field         Value
=======  ============  =====================================================
[15]     frame_error   1 for a framing-error result
[14]     success       1 where the winner's weight is 0
[13:11]  winner        Index of the unloaded core
[10:7]   iterations    Boundary k at which the decode ended (1 to 15)
[6:0]    weight        Winner's weight at k, saturated at 127
=======  ============  =====================================================

3.3 Framing-error result
------------------------

A framing-error result is one beat with ``host_data`` 0, ``host_last`` 1
and ``host_status`` ``16'h8000``. It carries no data, changes no
CORE_WEIGHT register, and takes its place in frame order.

4 Flash write pass-through
==========================

The ``fw_`` bus has no handshake and no reset. In each cycle the value of
``fw_in_valid``, ``fw_in_tag`` and ``fw_in_data`` is driven on
``fw_out_valid``, ``fw_out_tag`` and ``fw_out_data`` three ``core_clk``
cycles later, whatever the value of ``fw_in_valid``. The three stations
forward in ``func`` and ``mbist`` modes and through ``core_rst_n``,
``hresetn`` or both. After power-up the outputs are known three cycles
after the inputs are known. In ``shift`` mode the stations are on scan
chains and the bus does not forward.

5 AHB-Lite slave
================

5.1 Transfers
-------------

The register block is an AHB-Lite slave on ``hclk`` with a 32-bit data bus
and a 12-bit address. An address phase is taken at a rising edge of
``hclk`` where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high
(NONSEQ or SEQ). IDLE and BUSY transfers get OKAY with no wait and no
effect. The write data is taken in the data phase. ``ahb_hready`` may be
the slave's own ``ahb_hreadyout``, as the testbench ties it, or the output
of a bus multiplexer.

``hresetn`` is the bus reset. It may be asserted at any time, and must be
released after a rising edge of ``hclk`` within the budget of section 1,
as AMBA 3 AHB-Lite (section 7.1.2) requires of the system. The slave takes
an address phase from the next ``hclk`` edge on.

Only word transfers are accepted (``ahb_hsize`` = 2 with ``ahb_haddr[1:0]``
= 0). Any other size or alignment and an unmapped address get an ERROR
response and have no effect. A write to a read-only register is ignored and
gets OKAY with no wait. An ERROR response takes two cycles:
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
``ahb_hrdata`` is defined only in the last cycle of an OKAY read.

5.2 Fabric and core registers
-----------------------------

ID, DECODE, CORE_SCHED and CORE_THRESH are fabric registers in the ``hclk``
domain. They answer with no wait state and are reset by ``hresetn``.

The other registers are core registers, held in the ``core_clk`` domain and
reset by ``core_rst_n``. A core access is a read of a core register, a
write of CORE_ENABLE or an MBIST start (a write of MBIST_CTRL with bit 0
set). It holds ``ahb_hreadyout`` low while a handshake passes through the
crossing and back, and completes within 16 ``hclk`` cycles. A read returns
a value that the register held in one ``core_clk`` cycle during the access.

A core access gets ERROR where the core domain is in reset when the access
is made, or enters reset before the access completes, unless its answer
has already reached the register block, which sees ``core_rst_n`` through
synchronizers. Such an access completes with the answer that the core
domain gave before the reset, which never changes once given. A read gets
OKAY with a value that the register held, a refused MBIST start gets
ERROR, and a CORE_ENABLE write or an accepted MBIST start gets OKAY and is
undone by the reset (section 9.2). This happens only where the access
ends less than two ``hclk`` cycles after ``core_rst_n`` has reached every
register of the register block (measured at ``core_clk`` 668 ps with
``hclk`` at 1,336 and 1,428 ps).
Every ERROR response of a core access takes the two cycles of section 5.1.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low,
as AMBA 3 AHB-Lite (section 7.1.2) requires. Every register of the block
leaves reset on the first ``hclk`` edge after ``hresetn`` rises, so a
transfer whose address phase is taken at that edge completes normally.

6 Test ports
============

``test_mode`` and ``scan_en`` are high in ``shift`` mode, where both clocks
run at 10 ns. ``test_mode`` forces the clock gates open, takes both resets
straight from their ports and holds MBIST idle. The 80 scan chains map to
the pins as listed below. The RTL ties ``scan_out`` to 0, and the flow
stitches the chains, each of at most 800 flops.

================================  ================================  ==========
Pins                              Chain                             Die edge
================================  ================================  ==========
``scan_in[8i+j]``, i = 0..3       ``u_core{i}.scan_in[j]``          North
``scan_in[8i+j]``, i = 4..7       ``u_core{i}.scan_in[j]``          South
``scan_in[79:64]``                Top chains                        West
``scan_out``                      Same mapping as ``scan_in``       Same
================================  ================================  ==========

7 Register map
==============

7.1 Map
-------

The registers are listed below with their reset values. An address not
listed is unmapped. The reset value of a core register is the value after
``core_rst_n``, and that of a fabric register the value after ``hresetn``.

==============  ==============  ======  ======  ===============
Address         Register        Access  Domain  Reset value
==============  ==============  ======  ======  ===============
``0x000``       ID              RO      fabric  ``0x4246_4401``
``0x004``       DECODE          RW      fabric  ``0x0000_0023``
``0x008``       STATUS          RO      core    ``0x0000_0001``
``0x00C``       RESULT          RO      core    ``0x0000_0000``
``0x010``       MBIST_CTRL      WO      core    reads 0
``0x014``       MBIST_STATUS    RO      core    ``0x0000_0000``
``0x018``       MBIST_FAIL0     RO      core    ``0x0000_0000``
``0x01C``       MBIST_FAIL1     RO      core    ``0x0000_0000``
``0x020``       MBIST_FAIL2     RO      core    ``0x0000_0000``
``0x024``       CORE_ENABLE     RW      core    ``0x0000_00FF``
``0x040+16i``   CORE_SCHED(i)   RW      fabric  see 7.6
``0x044+16i``   CORE_THRESH(i)  RW      fabric  ``0x0012_3344``
``0x048+16i``   CORE_WEIGHT(i)  RO      core    ``0x0000_0000``
==============  ==============  ======  ======  ===============

The index ``i`` runs from 0 to 7, so the per-core groups span ``0x040`` to
``0x0BC``, and ``0x04C+16i`` is unmapped. Bits not listed in a register
read 0 and ignore writes. CORE_ENABLE exists from release 1.2. In earlier
releases its address is unmapped and an access to it gets ERROR.

7.2 ID and DECODE
-----------------

ID reads the fixed value ``0x4246_4401``. DECODE holds the values common to
all cores, listed below.

======  ==============  =====  ==============================================
Bits    Field           Reset  Use
======  ==============  =====  ==============================================
[3:0]   max_iter        3      Iteration limit, 0 is taken as 1
[7:4]   bcast_interval  2      Boundaries between state broadcasts, 0 = none
======  ==============  =====  ==============================================

7.3 STATUS and RESULT
---------------------

STATUS has the fields listed below.

=======  ==================  ====================================================
Bits     Field               Value
=======  ==================  ====================================================
[0]      idle                No MBIST runs and each accepted beat has its result
                             delivered (loader, decode, unload and output empty)
[1]      mbist_running       MBIST runs
[2]      mbist_done          Same as MBIST_STATUS [0]
[3]      frame_error_seen    A framing-error result was delivered since ``core_rst_n``
[15:8]   results             Results delivered since ``core_rst_n``, mod 256
=======  ==================  ====================================================

A result is delivered when its last beat transfers on ``host_``, and all
results count, framing errors included. Both registers show a result from
the fourth ``core_clk`` edge after the edge at which its last beat transfers,
and a core access taken by the core domain from then on reads it. RESULT has
the fields listed below.

=======  ==============  ========================================================
Bits     Field           Value
=======  ==============  ========================================================
[15:0]   status          ``host_status`` of the last result delivered
[27:16]  weight          Winner's weight of that result, unsaturated, 0 for a
                         framing error
=======  ==============  ========================================================

7.4 MBIST registers
-------------------

A write of MBIST_CTRL with bit 0 set starts MBIST (section 8.3). A write
with bit 0 clear gets OKAY after one wait state and has no effect. A read
returns 0 with no wait. Neither of these needs the core domain.
MBIST_STATUS has the fields listed below.

=======  ==========  ============================================================
Bits     Field       Value
=======  ==========  ============================================================
[0]      done        A run has finished, cleared by the next start
[1]      running     A run is in progress
[2]      any_fail    OR of the 72 fail bits, valid with done
[31:16]  cycles      ``core_clk`` cycles of the last run from its accepted start
                     to done, saturating at 65,535. During a run, the cycles
                     counted so far
=======  ==========  ============================================================

MBIST_FAIL0 holds fail bits 31 to 0, MBIST_FAIL1 bits 63 to 32 and
MBIST_FAIL2 bits 71 to 64 in its bits [7:0]. Fail bit ``9 x core + m`` is
set where macro ``m`` of that core miscompared, with ``m`` 0 to 2 for
``u_dec0..2``, 3 to 5 for ``u_hard0..2`` and 6 to 8 for ``u_weak0..2``. The
fail bits are cleared by a start and are valid once done is set. A run ends
after 65,535 cycles at the latest, and all nine macros of a core that has not
reported done by then are marked failed.

7.5 Core enables
----------------

CORE_ENABLE selects the cores that take part in a decode, so that firmware
can leave out a partition whose macro failed MBIST. Its field is listed
below.

======  ======  ========  ==================================================
Bits    Field   Reset     Use
======  ======  ========  ==================================================
[7:0]   enable  ``0xFF``  Bit ``i`` set enables core ``i`` (``u_core<i>``)
======  ======  ========  ==================================================

CORE_ENABLE is a core register. A write is a core access like a read, and
takes effect in the core domain before its OKAY response, so a read after
it returns the new value. A write is accepted during a decode too, and the
decoder takes the value once at the start of each decode (section 8.2).
Only ``core_rst_n`` restores the reset value. A fabric reset alone keeps the
value (section 9.3), so it cannot bring a failed partition back into the
decode. A value of 0 reads back as 0 and is taken by the decoder as
``0xFF``, so that a decode always has a core.

With one core enabled a decode makes no state broadcast, whatever
bcast_interval holds. With all eight enabled, as after reset, the decoder
behaves as in release 1.1. The decoding rule with disabled cores is given
in the specification, section Hub decisions.

A disabled core takes no part in the result. It is never the winner, so the
winner field of ``host_status`` and of RESULT never names it, and it never
sends its state or unloads. It still takes each load and broadcast and runs
the decode, so its CORE_WEIGHT register still shows its latest boundary
report. A disabled partition whose status outputs never rise, as after an
MBIST time-out, does not hold up the decoder, and its CORE_WEIGHT keeps the
last report that it made.

A disabled core whose own weight reaches 0 is the exception. Every core goes
idle at the boundary where its own weight reaches 0 and reports no later
boundary (specification, section Boundaries). An enabled core at weight 0
ends the decode there. A disabled one stops by itself while the decode goes
on with the enabled cores, and its CORE_WEIGHT keeps that last report, with
its boundary ``k`` and a weight of 0.

A disabled core can also stop at a broadcast boundary. A core whose stride
shares a factor with 288 starts each decode with one pass over every column
in order, which copies its hard words and reports no boundary, so it runs
one iteration (288 cycles) behind a core whose stride visits every column.
Disabled, such a core can reach a broadcast boundary after the hub has
resumed the cores there. It then waits at that boundary for the hub's next
resume or the end of the decode, because the hub resumes the cores only at
its own broadcast boundaries, also with one core enabled. Its CORE_WEIGHT
can therefore stop at a broadcast boundary before the one at which the
decode ends.

MBIST tests all 72 macros whatever CORE_ENABLE holds, and leaves the
register unchanged. After a run that sets any_fail, firmware leaves out
each core that holds a failed macro in the steps below.

1. Read MBIST_FAIL0 to MBIST_FAIL2 once MBIST_STATUS shows done.
2. Find the core of each fail bit that is set. Fail bits ``9i`` to
   ``9i + 8`` belong to core ``i``.
3. Read CORE_ENABLE, clear the bit of each such core and write the value
   back.
4. Offer the next frame after the OKAY response of that write. Its decode
   and every later one leave those cores out.

Where every core holds a failed macro, step 3 writes 0, which enables all
eight cores. The decoder then has no good core, and its results can be
wrong.

7.6 Per-core registers
----------------------

CORE_SCHED(i) and CORE_THRESH(i) hold the configuration of core ``i``. The
decoding rule that uses them is given in the specification, section
Decoding rule. Their fields are listed below.

==============  =======  ==========  ======================================
Register        Bits     Field       Reset
==============  =======  ==========  ======================================
CORE_SCHED(i)   [8:0]    start       36 x i
CORE_SCHED(i)   [24:16]  stride      1, 5, 7, 11, 13, 17, 19, 23 for i = 0..7
CORE_THRESH(i)  [3:0]    thr0        4
CORE_THRESH(i)  [7:4]    thr1        4
CORE_THRESH(i)  [11:8]   thr2        3
CORE_THRESH(i)  [15:12]  thr3        3
CORE_THRESH(i)  [18:16]  w_strong    2
CORE_THRESH(i)  [22:20]  w_weak      1
==============  =======  ==========  ======================================

The reset values of CORE_SCHED are listed below.

====  =======  ===============
Core  Address  Reset value
====  =======  ===============
0     0x040    ``0x0001_0000``
1     0x050    ``0x0005_0024``
2     0x060    ``0x0007_0048``
3     0x070    ``0x000B_006C``
4     0x080    ``0x000D_0090``
5     0x090    ``0x0011_00B4``
6     0x0A0    ``0x0013_00D8``
7     0x0B0    ``0x0017_00FC``
====  =======  ===============

CORE_WEIGHT(i) holds the boundary report that core ``i`` made last, listed
below. A recount after a state broadcast and a framing error leave it
unchanged. At the end of a decode each core's register holds its own last
report, which for a core out of step with the slowest enabled core can lie
one boundary past the boundary at which the decode ended, or before it. The
weight of a report made after a state broadcast that the core took in the
middle of an iteration is free.

=======  ======  ==================================================
Bits     Field   Value
=======  ======  ==================================================
[11:0]   weight  Weight ``w_k`` at the core's last boundary (0 to 2,048)
[19:16]  k       That boundary
=======  ======  ==================================================

8 Concurrent requests
=====================

8.1 Configuration
-----------------

A write of DECODE, CORE_SCHED or CORE_THRESH changes the register at once,
and a read returns the new value. The decode that runs is not affected,
because its CONFIG beats are formed only from the shadow.

The shadow is copied in one ``hclk`` cycle after the last beat of a good
frame is accepted and within 16 ``hclk`` cycles of it. Every write that
completed before the copy is used by that frame's decode, and every later
write by a later decode. A fabric reset that finds the copy pending or in
flight makes the core side repeat it after the reset. The repeated copy
takes the fabric registers as it finds them, which hold the writes
completed after the reset (section 9.3). The outcome of a write near decode
start, with no fabric reset in between, is listed below, and is the same
for all cores.

===================================================  =====================
Write completes                                      Used by
===================================================  =====================
Before the last beat of the frame is accepted        This decode
16 or more ``hclk`` cycles after that beat           Next decode
In between                                           This decode or the
                                                     next, order free
===================================================  =====================

No decode ever uses old values for some cores and new ones for others, or a
mix of fields from before and after one write. A framing error makes no
copy.

8.2 Core enables
----------------

CORE_ENABLE is not copied into the shadow. The hub takes its value once for
each decode, with max_iter and bcast_interval, in the cycle in which it
takes the frame's last CONFIG beat, and keeps it to the end of that decode.
That cycle is the decode start. A write during a decode therefore takes
effect at a later decode. The outcome of a write near decode start is listed
below. The ``hclk`` edges are counted from the acceptance of the frame's
last ``rd_`` beat, so edge 1 is the first rising edge of ``hclk`` after it.

==================================================================  =================
Write                                                               Used by
==================================================================  =================
Completes before the last beat of the frame is accepted             This decode
Address phase taken at ``hclk`` edge 14 after that beat or later    Next decode
In between                                                          This decode or
                                                                    the next, order
                                                                    free
==================================================================  =================

The limit of 14 edges was measured on the RTL of release 1.2 by the
testbench's ``enable_race`` run, whose check uses it as the constant
``ENABLE_LATE_HCLK`` (``tb/bfd_tb_pkg.sv``). In that run the latest
write that its own frame's decode used had its address phase at edge 13,
and so had the earliest write that went to the next decode. A probe added to
the same run saw decode start 30 ``core_clk`` cycles (21.42 ns) after the
last beat, and saw each write reach the CORE_ENABLE register in the core
domain 3.57 to 4.28 ns after the ``hclk`` edge that took its address phase.
Edge 14 lies more than 13 ``hclk`` periods (18.56 ns) after the beat, so its
write arrives more than 22.13 ns after the beat, at least one ``core_clk``
cycle after decode start.

Release 1.4 keeps the decode start 30 ``core_clk`` cycles after the last
beat (20.01 ns at 667 ps), because the registers that take the ``rd_``
pins add no cycle to the load. A probe of the same kind, in every run of
the testbench and its extra bench at a period of 0.667 ns with ``hclk`` at
1.336 ns, saw each decode start 30 cycles after the last beat, apart from
the repeated shadow copies below. The earliest write with its address phase
at edge 14 or later reached the register 31 cycles after the beat, one
cycle after decode start, so the limit of 14 edges stands.

A fabric reset that finds the shadow copy pending or in flight, in the time
from the last beat to decode start, is the exception, as it is for the
configuration (section 9.3). The shadow copy is then repeated after the
reset, and decode start waits for it. A fabric reset after the copy has
been taken leaves this decode's configuration as programmed, and a
CORE_ENABLE write after it follows the rule above. A repeated copy moves
decode start later than 30 ``core_clk`` cycles after the last beat, so a
write whose address phase is taken after such a reset can still be used by
this decode at edge 14 or later. Its outcome is this decode or the next,
order free.

No decode uses some bits of the old value and some of the new, because the
hub takes all eight bits in one cycle. A framing error takes no value.

8.3 MBIST and decoding
----------------------

MBIST and decoding exclude each other. The core domain decides an MBIST
start in two steps. The edge that takes the start lowers ``rd_ready``. On
the next edge the start is granted if the decoder is idle and no beat was
transferred on the edge that took it, and is answered ERROR otherwise. A
refused start holds ``rd_ready`` low for that one cycle only, and a frame
in progress goes on after it. The outcomes are listed below.

===========================================================  ========================
Request                                                      Outcome
===========================================================  ========================
MBIST start while idle                                       OKAY, MBIST runs
MBIST start while not idle (frame, decode, unload, output    ERROR, no effect on the
or MBIST in progress)                                        decoder
MBIST start taken on the edge that transfers the first beat  ERROR, the frame is
of a frame                                                   accepted and decodes
MBIST start while ``core_rst_n`` is low                      ERROR
Frame offered from the cycle after the edge that takes a     Waits with ``rd_ready``
start that is granted, until done                            low, then decodes
===========================================================  ========================

The OKAY response of an accepted start comes after the core domain has
granted it, so a frame offered after that response always waits for MBIST.
After MBIST the macros hold test patterns, which the next load and its
iteration 0 overwrite.

8.4 Frames and output
---------------------

The outcome of each irregular frame is listed below. In each case the
next frame starts at the beat after the one with ``rd_last``, and a good
frame that follows decodes correctly.

===========================================  ===================================
Frame                                        Outcome
===========================================  ===================================
288 beats, ``rd_last`` on the last           Decoded result of 256 beats
Fewer than 288 beats                         Framing-error result
More than 288 beats                          Beats past the 288th dropped,
                                             framing-error result
No ``rd_last`` on beat 288                   The beats run on into one long
                                             frame, one framing-error result
===========================================  ===================================

When ``host_ready`` is low, the unloader's FIFO fills, the winner's unload
stops for lack of credits, the next decode waits to start, and the loader
lowers ``rd_ready`` once its frame is loaded. No beat is lost or reordered.

8.5 Register reads
------------------

A read of a core register while the decoder changes it returns either the
old or the new value, order free, and never a mix of the two within one
register. Reads of different registers are not taken at one instant.

9 Resets
========

9.1 Minimum length
------------------

Each reset must be held low for at least 8 ``hclk`` cycles and at least 16
``core_clk`` cycles, with both clocks running, alone or together. The
specification derives this figure in its section on resets. Once released,
``hresetn`` must stay high for at least 2 ``hclk`` cycles before it is
asserted again. A shorter pulse is outside this specification.

9.2 Core reset alone
--------------------

While ``core_rst_n`` is low, the whole core domain returns to its reset
state: loader, hub, cores, unloader, MBIST sequencer and results, and the
core halves of the crossings. The outcome at each port is listed below.

=============  =================================================================
Port           During ``core_rst_n`` and after it
=============  =================================================================
``rd_``        ``rd_ready`` is low. A frame in progress is dropped with no
               result, and the next beat accepted is beat 0 of a frame.
``host_``      ``host_valid`` is low. A result in progress is cut off, and the
               rest of it is not sent.
``ahb_``       Fabric registers keep their values and answer normally. A core
               access gets ERROR, also one that was waiting when the reset
               began. One whose answer was already back completes with that
               answer instead where it ends less than two ``hclk`` cycles
               after ``core_rst_n`` reaches the register block (section
               5.2).
``fw_``        Keeps forwarding with a latency of three cycles.
MBIST          A run stops. Afterwards MBIST_STATUS and the fail bits read 0.
CORE_ENABLE    Returns to ``0x0000_00FF``, so the next decode uses all eight
               cores.
=============  =================================================================

After the reset the decoder is idle, STATUS reads ``0x0000_0001``, and the
next good frame decodes with the configuration held in the fabric
registers. A ``rd_`` beat offered in the first cycle after ``core_rst_n``
rises waits with ``rd_ready`` low and is accepted within 16 ``core_clk``
cycles. A core access whose address phase is taken in the first ``hclk``
cycle after ``core_rst_n`` rises gets ERROR, because the core domain is
still in reset. One taken six or more ``hclk`` cycles after the rise
completes normally. One in between gets ERROR or completes, order free, and
never hangs.

9.3 Fabric reset alone
----------------------

While ``hresetn`` is low, the register block and the fabric halves of the
crossings return to their reset state, and the configuration registers take
their reset values. A transfer in progress is abandoned, and
``ahb_hreadyout`` is high. The core domain goes on as listed below.

=====================  ===========================================================
Activity               During ``hresetn`` and after it
=====================  ===========================================================
Decode and unload      Go on undisturbed with the configuration already copied.
Frame loading          Goes on. A shadow copy that was pending or in flight is
                       repeated after the reset. That decode then uses the
                       fabric registers as the repeated copy finds them (their
                       reset values, or a write completed after the reset),
                       order free.
MBIST                  A run goes on, and its results are kept.
MBIST start in flight  Takes effect before the reset reaches the core domain or
                       not at all, and never starts after the reset ends.
Core registers         Keep their values (STATUS, RESULT, MBIST, CORE_WEIGHT).
CORE_ENABLE            Keeps its value, so the cores that it disables stay out
                       of every later decode. A write in flight takes effect
                       once or not at all, and never after the reset ends. A
                       write after the reset can still reach a decode whose
                       shadow copy was repeated (section 8.2).
``fw_``                Keeps forwarding.
=====================  ===========================================================

A transfer whose address phase is taken at the first ``hclk`` edge after
``hresetn`` rises completes normally, with no wait state for a fabric
register. The release must come on an ``hclk`` edge (section 5.1).

9.4 Both resets
---------------

When both resets are low together, everything but the pass-through stations
returns to its reset state, whatever the state before. The stations keep
forwarding. After both rise, a transfer is taken as in section 9.3. A fabric
register access completes normally, and a core register access follows
the rule of section 9.2, counted from the rise of ``core_rst_n``. A ``rd_``
beat waits as in section 9.2.

9.5 Crossing transfers
----------------------

A reset in any cycle of a transfer between the clocks ends that transfer on
both sides. A core access gets ERROR under ``core_rst_n`` (apart from the
answered access of section 5.2) or is abandoned under ``hresetn``. An
MBIST start or a write of CORE_ENABLE takes effect once or not at all. A
shadow request is repeated. No toggle left over from before a reset is
taken as a new request after it.

10 Partition ports
==================

10.1 Ports
----------

The partition ``bfd_core`` has the ports listed below. Every port is on
``core_clk`` and on the spine edge except the scan ports, which lie on the
outer edge. Each input and output is registered inside the partition at
its edge. From release 1.4 the ``bc_`` inputs also reach the macro port
registers through the LOAD and DEC write decode, which gives no path from
a port to a macro or to an output.

================  ===  =====  ============================================================
Port              Dir  Width  Use
================  ===  =====  ============================================================
``core_clk``      in   1      Clock
``rst_n``         in   1      Synchronous reset, active low, from one spine register
``core_id``       in   3      Core index, tied at the top
``test_mode``     in   1      Clock gates open, MBIST held idle
``scan_en``       in   1      Scan shift enable, read only by scan flops after insertion
``scan_in``       in   8      Chain inputs, outer edge
``scan_out``      out  8      Chain outputs, outer edge, tied 0 in RTL
``bc_valid``      in   1      Broadcast beat valid
``bc_kind``       in   3      Beat kind (section 10.2)
``bc_addr``       in   9      Beat address (section 10.2)
``bc_data``       in   128    Beat data (section 10.2)
``ctl_start``     in   1      Pulse, start a decode
``ctl_stop``      in   1      Pulse, end the decode now
``ctl_resume``    in   1      Pulse, go on after a broadcast boundary
``ctl_send``      in   1      Pulse, send the state as 160 ``st_`` beats
``ctl_unload``    in   1      Pulse, unload decision words 0 to 255 under credits
``ctl_credit``    in   1      Pulse, one more unload credit
``mbist_start``   in   1      Pulse, run MBIST
``st_valid``      out  1      State or unload beat valid
``st_addr``       out  9      Beat address (section 10.3)
``st_data``       out  128    Beat data (section 10.3)
``sts_boundary``  out  1      Pulse, boundary reached, ``sts_iter`` and ``sts_weight`` valid
``sts_iter``      out  4      Boundary k
``sts_weight``    out  12     Weight ``w_k`` (0 to 2,048)
``sts_done``      out  1      Level, core idle (not iterating, sending, unloading or testing)
``mbist_done``    out  1      Level, MBIST finished, cleared by ``mbist_start`` and reset
``mbist_fail``    out  9      Level, fail bit per macro, valid with ``mbist_done``
================  ===  =====  ============================================================

All ``st_`` outputs are 0 while the core is not sending. The hub drives
``ctl_send``, ``ctl_unload`` and ``ctl_credit`` to one core and the other
pulses to all cores, and ``bc_`` and ``ctl_`` reach all cores through the
same number of registers.

10.2 Broadcast beats
--------------------

The broadcast beat kinds are listed below. A core ignores DEC and SYND
beats while it is the sender.

====  ======  ==============  ==================================================
Kind  Name    ``bc_addr``     ``bc_data``
====  ======  ==============  ==================================================
0     LOAD    Column 0..287   [63:0] hard word, [127:64] weak flags
1     SYND    Beat b 0..15    [63:0] ``S_g[2q]``, [127:64] ``S_g[2q+1]``, b = 4g + q
2     CONFIG  Core index      Configuration of that core, layout below
3     DEC     Beat j 0..143   [63:0] decision word of column j, [127:64] of j + 144
====  ======  ==============  ==================================================

A load sends 288 LOAD beats for columns 0 to 287, 16 SYND beats and 8
CONFIG beats, then ``ctl_start``. A core takes the CONFIG beat whose
``bc_addr`` equals ``core_id``. Its data has the layout listed below, with
every other bit 0.

=========  ==============
Bits       Field
=========  ==============
[8:0]      start
[24:16]    stride
[35:32]    thr0
[39:36]    thr1
[43:40]    thr2
[47:44]    thr3
[50:48]    w_strong
[54:52]    w_weak
[59:56]    max_iter
[63:60]    bcast_interval
=========  ==============

10.3 State and unload beats
---------------------------

The ``st_addr`` ranges are listed below.

==========  ==================================================================
st_addr     Beat
==========  ==================================================================
0..143      DEC beat, same layout as on ``bc_``
144..159    SYND beat b = st_addr - 144, same layout as on ``bc_``
256..511    Unload word w = st_addr - 256 in [63:0], [127:64] = 0
==========  ==================================================================

On ``ctl_unload`` the core sets its credit count to ``UNLOAD_CREDITS`` (the
unloader's FIFO depth, in ``bfd_pkg``) and sends words 0 to 255 of its
decision memory, at most one per cycle, each costing one credit. Each
``ctl_credit`` pulse returns one credit. The hub sends a new ``ctl_start``
only after the unloader has received the previous winner's last word.

10.4 Boundary reports
---------------------

A core pulses ``sts_boundary`` once per boundary, with ``sts_iter`` = k and
``sts_weight`` = ``w_k``. The hub latches the report of each core and
decides only once every enabled core has reported the same k, as the
specification states in its section on hub decisions. A core is enabled by
its bit in CORE_ENABLE (section 7.5).
