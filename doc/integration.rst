.. ===========================================================================
.. integration.rst : hand-off notes for the chip that places the decoder
.. ===========================================================================

=======================
Ulexite-BFD integration
=======================

1 Design
========

Ulexite-BFD is delivered as one hard block, ``bfd_top``, which the SSD
controller places twice. The block is a rectangle of 516.240 x 258.120 um,
long side east-west, fixed at RTL freeze. It contains eight hardened copies
of the partition ``bfd_core`` (``u_core0`` to ``u_core7``) in two rows
around a horizontal spine, and the top-level logic in the spine, the
channels, the edge strips and the two end zones. The two instances in the
controller share no signal, clock or reset inside the block, and each is
integrated as described here.

The function, the ports and the registers are given in the documents
*Ulexite-BFD decoder specification* and *Ulexite-BFD interface*. The test
structures are described in *Ulexite-BFD test architecture*.

Both kit SRAM macros (``fakeram7_128x64`` and ``fakeregfile_128x64``) have
a typical Liberty only. Every figure in this document that rests on them,
through a macro's timing arcs or its power, is an estimate and is marked
so.

2 Hand-off views
================

2.1 Building the views
----------------------

``make handoff`` builds the views of both levels from the routed databases
and writes them to ``build/handoff/bfd_core/`` and ``build/handoff/bfd_top/``.
It first builds whatever view of a level is missing or out of date (its
GDS, abstract and Liberty). Every text view carries a header in its own
comment syntax that names the make target and stage script that made it,
the commit, the database and the corner. Each folder also holds a manifest
(``bfd_core.manifest``, ``bfd_top.manifest``) with one line a file: its
size, its SHA-256 and what made it. The GDS has no header, so the manifest
is its record.

2.2 Partition
-------------

The views of ``bfd_core`` are listed below. The chip needs them only where
it times or checks the block flat, since the top's own views already stand
for the eight copies.

==================  =======================  ==================  =================================================
View                File                     Corner              Rests on
==================  =======================  ==================  =================================================
Layout              ``bfd_core.gds``         none                Routed DEF and the kit's cell layouts
Abstract            ``bfd_core.lef``         none                Routed database, obstructions on every layer
                                                                 that the partition uses (M1 to M6)
Timing, slow        ``bfd_core_SS.lib``      SS, 0.63 V, 100 C   Routed database and its SPEF, ``func``
                                                                 constraints, kit Liberty of the corner and
                                                                 the typical-only macro Liberty
Timing, typical     ``bfd_core_TT.lib``      TT, 0.70 V, 25 C    As above
Timing, fast        ``bfd_core_FF.lib``      FF, 0.77 V, 0 C     As above
Netlist             ``bfd_core.v``           none                Routed database, fill and taps included
Parasitics          ``bfd_core_SS.spef``,    one extraction,     Routed DEF, extracted as sign-off extracts
                    ``_TT``, ``_FF``         named for each      with the kit's single set of extraction
                                             corner              rules
Constraints         ``bfd_core.func.sdc``,   every               ``constraints/bfd_core.*.sdc``, flattened on the
                    ``.mbist``, ``.shift``                       routed DEF and SPEF
==================  =======================  ==================  =================================================

Every partition port is registered inside the partition, so no arc of
the timing views passes through a macro. The paths into and out of the
macros lie inside the partition, and their slack is an estimate (83.4 ps at
worst in ``func`` against the 40 ps required, run checks-7).

2.3 Top level
-------------

The views of ``bfd_top`` are listed below. They are the views that the chip
places.

==================  =======================  ==================  =================================================
View                File                     Corner              Rests on
==================  =======================  ==================  =================================================
Layout              ``bfd_top.gds``          none                Routed DEF, the kit's cell layouts and the
                                                                 partition's layout in all eight places
Abstract            ``bfd_top.lef``          none                Routed database, obstructions on every layer
                                                                 that the top uses (M1 to M9)
Timing, slow        ``bfd_top_SS.lib``       SS, 0.63 V, 100 C   Routed database and its SPEF, ``func``
                                                                 constraints, kit Liberty and the partition's
                                                                 Liberty of the corner
Timing, typical     ``bfd_top_TT.lib``       TT, 0.70 V, 25 C    As above
Timing, fast        ``bfd_top_FF.lib``       FF, 0.77 V, 0 C     As above
Netlist             ``bfd_top.v``            none                Routed database, fill and taps included, the
                                                                 partitions as instances of ``bfd_core``
Parasitics          ``bfd_top_SS.spef``,     one extraction,     Routed DEF, extracted as sign-off extracts
                    ``_TT``, ``_FF``         named for each      with the kit's single set of extraction
                                             corner              rules, top nets only
Constraints         ``bfd_top.func.sdc``,    every               ``constraints/bfd_top.*.sdc``, flattened on the
                    ``.mbist``, ``.shift``                       routed DEF and SPEF with the partition's views
==================  =======================  ==================  =================================================

2.4 Reading the views
---------------------

The kit ships no layout for either SRAM macro. Both stay empty cells with
their outline in the GDS of each level, and the project's DRC and LVS take
them as black boxes. The chip must merge its own macro layouts, or carry the
same black boxes, before its own checks.

Each Liberty view is written in a session with its corner alone, from the
``func`` constraints with the port drivers left out, so the chip adds its
own drivers. The views hold no ``mbist`` or ``shift`` arcs. The chip times
those modes on the netlist, the SPEF and the SDC of the mode.

The ASAP7 kit has one set of extraction rules with no minimum or maximum
variant. The three SPEF files of a level therefore hold the same extraction,
and only the Liberty read with each differs. The hand-off stops if the
rules ever hold more than one model, so that a corner is never labelled
with another corner's extraction.

The SDC of each mode is the project's source constraints replayed on the
routed design, with every variable resolved and every object query checked
against it. The port budgets of the source count from the mean clock
arrival at the level's registers, which a procedure of the sign-off command
finds. The flattened file instead names one reference register for each
clock as a fixed ``-reference_pin`` (the register nearest the mean at SS,
TT and FF) and declares every clock propagated. It therefore reads in any
timer without the repository or the sign-off command. The top's files need
the routed netlist of ``bfd_top``, the kit Liberty, the partition's Liberty
of the corner and the top's SPEF.

3 Die and pins
==============

3.1 Outline
-----------

The regions of the die are listed below, in um from its south-west corner.
The north row holds ``u_core0`` to ``u_core3`` from west to east in R0, and
the south row ``u_core4`` to ``u_core7`` in MX, so every partition's pin
edge faces the spine.

=========================  ==================  ==================
Region                     x                   y
=========================  ==================  ==================
West end zone              0 to 25.920         0 to 258.120
Partition column 0         25.920 to 135.324   rows
Channel A                  135.324 to 144.192  6.210 to 251.910
Partition column 1         144.192 to 253.596  rows
Channel B                  253.596 to 262.464  6.210 to 251.910
Partition column 2         262.464 to 371.868  rows
Channel C                  371.868 to 380.736  6.210 to 251.910
Partition column 3         380.736 to 490.140  rows
East end zone              490.140 to 516.240  0 to 258.120
South edge strip           25.920 to 490.140   0 to 6.210
South row                  columns             6.210 to 110.970
Spine                      25.920 to 490.140   110.970 to 147.150
North row                  columns             147.150 to 251.910
North edge strip           25.920 to 490.140   251.910 to 258.120
=========================  ==================  ==================

A partition is 109.404 x 104.760 um. The channels are 8.868 um wide and
carry wires only.

3.2 Pins
--------

The 1,010 signal pins are placed by edge as listed below, with their
positions along the edge in um. Pins on the west and east edges are on M4,
and pins on the north and south edges on M5. The positions are those of the
routed layout that top-signoff-9 signs off.

=====  =====  ==================================================  =================
Edge   Count  Pins                                                Position
=====  =====  ==================================================  =================
West   255    ``rd_valid``, ``rd_ready``, ``rd_last``,            y 2.4 to 108.5
              ``rd_data`` (131 in all)
West          ``core_rst_n``, ``hresetn``, ``test_mode``,         y 114.7 to 130.3
              ``scan_en``, ``core_clk``, ``hclk``
West          ``ahb_`` (86)                                       y 149.6 to 226.7
West          ``scan_in[79:64]``, ``scan_out[79:64]``             y 227.6 to 255.7
East   83     ``host_`` (83)                                      y 71.7 to 186.4
South  336    ``fw_in_`` group 0, 1 and 2 (91, 91 and 90)         over channels A,
                                                                  B and C
South         Chains of ``u_core4..7`` (16 pins each)             3.7 to 37.5 um
                                                                  into each column
North  336    ``fw_out_`` group 0, 1 and 2 (91, 91 and 90)        over channels A,
                                                                  B and C
North         Chains of ``u_core0..3`` (16 pins each)             3.7 to 37.5 um
                                                                  into each column
=====  =====  ==================================================  =================

The input and the output of each ``fw_`` bit share one M5 track, every
other track over the channel of its group, so a bit runs straight from south
to north. The groups are given in the specification, section Pass-through.
The chain pins of a partition lie above or below the west part of its own
column, so each chain runs straight through the edge strip.

3.3 Routing layers
------------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
the block's power grid only. The chip must route no signal over the block.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, both taken from ports on the west edge at the
spine. Neither is divided or generated inside the block. The clocks are
listed below.

============  ================  ==========  ===================================================
Clock         Functional        Scan shift  Reaches
============  ================  ==========  ===================================================
``core_clk``  667 ps, 1.5 GHz   10 ns       Trunk along the spine to every partition's clock
                                            pin at the middle of its spine edge, and up the
                                            channels to the pass-through stations
``hclk``      1,428 ps, 700     10 ns       Register block and the fabric halves of the
              MHz                           crossings in the west end zone
============  ================  ==========  ===================================================

The two clocks are asynchronous, and the function holds at any phase and
ratio between them. The figures that the interface document gives in
``hclk`` cycles (sections 5.2, 8.1, 8.2, 9.2 and 9.3) hold with ``core_clk``
at 667 ps and ``hclk`` at 1,336 to 1,428 ps. Other ratios keep the function
but not those figures.

``hclk`` may stop between AHB-Lite transfers, once the data phase of the
last one has ended, for any length of time with ``hresetn`` high. While it
is stopped, the shadow copy that each decode needs waits for it, so a frame
that has been accepted does not start its decode, and later beats wait with
``rd_ready`` low. A decode or unload already started and an MBIST run go on.
``core_clk`` must run whenever ``core_rst_n`` is high. Stopping it outside
reset is outside this specification.

The block's own constraints use 20 ps of setup
uncertainty, 8 ps of hold uncertainty and a 5% OCV derate. The clock gates
inside the partitions are the kit's ICG behind the wrapper ``clock_gate``.
From release 1.3 each macro clock pin also has a gate of its own, with a
driver, behind the wrapper ``macro_clock_gate``. These gates hang off the
partition's clock tree at leaf level and stay inside the partition, so the
chip sees no change at the clock pins.

The mean clock arrivals that sign-off measured are listed below. The top's
figures run from the clock port to the top's own registers. The
partition's figure runs from its clock pin to its registers. The top's tree
is balanced to that delay, so a partition's registers and the top's own see
the clock together.

====================================  ========  ========  ========  ==============
Mean clock arrival                    SS (ps)   TT (ps)   FF (ps)   Run
====================================  ========  ========  ========  ==============
``core_clk``, port to top registers   559.0     408.3     321.2     top-signoff-9
``hclk``, port to top registers       154.6     108.2     82.2      top-signoff-9
``core_clk``, partition pin to its    243.6     171.2     130.8     core-signoff-5
registers
====================================  ========  ========  ========  ==============

The port registers of ``core_clk`` stand within 17.0 ps of the mean at SS,
and those of ``hclk`` within 1.6 ps (top-signoff-9). Sign-off bounds this
spread at 5% of the period. The partitions' pins are reached 336 to 345 ps
after the ``core_clk`` port at SS, so their registers see the clock 21 to
29 ps after the mean of the top's registers.

4.2 Resets
----------

``core_rst_n`` and ``hresetn`` are active low and may be asserted at any
time. The core reset is released by a reset synchronizer in each domain,
so the chip can release it from any clock. It reaches each partition
through the synchronizer, one spine register and the partition's edge
register. The end zones take a registered copy of the release and leave
reset one ``core_clk`` cycle after the hub.

``hresetn`` is the AHB-Lite bus reset. The chip must release it after a
rising edge of ``hclk``, within the AHB budget of section 5, as AMBA 3
AHB-Lite (section 7.1.2) requires of the system. The register block takes
that release without a synchronizer, so it takes an address phase at the
next ``hclk`` edge, and it holds ``ahb_hreadyout`` high while ``hresetn``
is low. A release of ``hresetn`` that misses that budget is outside the
specification.

Each reset must be held low for at least 8 ``hclk`` cycles and at least 16
``core_clk`` cycles, alone or together, with both clocks running. The
longest item that a reset must clear sets this figure, as listed below. The
specification derives it in its section on resets.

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

A shorter pulse, or a reset released while a clock is stopped, is outside
the specification. What each reset does alone at the ports is given in the
interface document, section Resets. The ``fw_`` pass-through has no reset
and keeps forwarding through both.

In ``shift`` mode ``test_mode`` takes both resets straight from their ports
to the flops, so both must be held high while the chains shift.

5 Port budgets
==============

Each budget is the part of the clock period that belongs to the chip. It is
counted from the mean arrival of the clock at the block's registers, not
from the clock port, so the block's insertion delay is not charged to the
chip. For an input, the chip's data must reach the pin no later than the
budget after that mean arrival. For an output, the chip has the budget from
the same mean arrival for its wire and its capturing register's setup. The
minimum delay is 0 in every case, so the chip's data must not change before
the mean arrival. The flattened SDC names the register that stands for the
mean (section 2.4). At SS the mean of ``core_clk`` lies 559.0 ps after the
edge at its port (top-signoff-9), so an ``rd_`` input, for example, must
reach its pin within 844 ps of the edge at the ``core_clk`` port.

The budgets in ``func`` and ``mbist`` are listed below. The budget of a
stream covers its ready signal too, which runs the other way. The last
column is the time left inside the block after the budget and the setup
uncertainty.

==============================================  ==========  =====  ===========  ===========
Ports                                           Clock       Edge   Budget (ps)  Inside (ps)
==============================================  ==========  =====  ===========  ===========
Flash read, ``rd_*``                            core_clk    West   285          362
Host output, ``host_*``                         core_clk    East   320          327
Pass-through, ``fw_in_*`` and ``fw_out_*``      core_clk    S, N   360          287
AHB-Lite, ``ahb_*``, and ``hresetn``            hclk        West   640          676
``test_mode``, ``scan_en``                      core_clk    West   360          287
Chains 0 to 77, ``scan_in`` and ``scan_out``    core_clk    N,S,W  360          287
Chains 78 and 79                                hclk        West   360          956
``core_rst_n``                                  none        West   bound        section 8
==============================================  ==========  =====  ===========  ===========

The core reset is asynchronous, and sign-off times it by the bound of one
``hclk`` period in section 8 alone. ``hresetn`` is timed as an AHB input,
and by the same bound where it enters ``core_clk``. The scan inputs are
timed for setup in ``shift`` only, because ``scan_en`` holds them off every
register in the other modes.

In ``shift`` every port has a budget of 3 ns against the 10 ns clocks.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
with a load of 5 fF, so the chip must drive at least as strongly and load no
more.

The partitions' own ports have budgets of 250 ps on the spine edge and
420 ps for the chains on the outer edge, which the top's logic meets. They
stay inside the block and ask nothing of the chip.

6 Power
=======

6.1 Grid
--------

The block has one supply pair, VDD and VSS, at 0.70 V typical. Its grid is
listed below from the bumps down.

=====================  ======  ==================  ==============  ===========================
Level                  Layer   Width (um)          Pitch a rail    Placed
=====================  ======  ==================  ==============  ===========================
Top                    M9      1.6                 5.2 um          Vertical, over the die
Top                    M8      1.6                 5.2 um          Horizontal, over the die
Top, over partitions   M7      0.544               5.4 um          A VDD and a VSS strap
                                                                   straddle each partition's
                                                                   centre
Top, own rows          M7      0.544               10.8 um         Spine, end zones, strips
Top, own rows          M6, M5  0.288, 0.12         10.8, 5.4 um    Spine, end zones, strips
Top, own rows          M2, M1  0.018               followpins      Every row
Partition              M6      0.288               5.4 um          Horizontal, 20 a rail, the
                                                                   partition's supply pins
Partition              M5      0.12                5.4 um          Vertical, and over the macros
Partition              M2, M1  0.018               followpins      Every row
=====================  ======  ==================  ==============  ===========================

Straps of one rail on M8 and M9 keep 1.0 um from the other rail, the
spacing of wide metal. The partition's M7 straps take vias to every M6
supply pin that they cross and to M8, because sign-off feeds a partition's
current into the pins nearest its centre.

6.2 Bump plan
-------------

The block is fed from bumps directly above it, and sign-off takes each bump
as a 16 um pad on the M9 straps of its rail. Each rail's bumps stand on a
square grid of 36 um, and the two rails are staggered by half a pitch in
both directions, so neighbouring pads keep 2 um between them. The pad
centres are listed below, in um from the die's south-west corner.

====  ======================  ============  ===========  =====  ===========
Rail  Centre                  i             j            Pads   Feed points
====  ======================  ============  ===========  =====  ===========
VDD   (18 + 36i, 18 + 36j)    0 to 13       0 to 6       98     2,709
VSS   (36 + 36i, 36 + 36j)    0 to 13       0 to 5       84     2,376
====  ======================  ============  ===========  =====  ===========

Each pad feeds every M9 strap of its rail under it at points 2 um apart.
The points stand in ``signoff/bfd_top.power.toml``, generated from the
routed grid by ``flow/top/power_sources.py``. The chip's bumps must land on
these positions, because the drop figures hold only for them.

6.3 Static drop
---------------

The static drop limit is 3% of the supply per rail, measured from the
bumps. It is shared between the levels because their drops add. A
partition, fed over its own M6 pins right under the grid, takes 0.75%, and
the top's grid from the bumps to the partitions' pins takes 2.25%. The drop
of the package and of the bumps themselves is the chip's. The split and the
measured drops are listed below. Every figure is an estimate, because the
macros' power is the 3 mW a macro that the limits count.

===========================  ======  ================  ================  ==============
Level                        Share   VDD               VSS               Run
===========================  ======  ================  ================  ==============
Partition, pins to cells     0.75%   0.537% (3.8 mV)   0.557% (3.9 mV)   core-signoff-5
Top, bumps to the            2.25%   1.875% (13.1 mV)  1.573% (11.0 mV)  top-signoff-9
partitions' pins
Sum, at most                 3%      2.41%             2.13%
===========================  ======  ================  ================  ==============

The top's worst drop on VDD lies at the pins of ``u_core7`` and on VSS at
those of ``u_core1``. The partition's worst lies at its decision macro
``u_dec2``. The two worst points of a rail are not one node, so the sum is
an upper bound.

The top's grid was sized by the early drop run of the placed top, which
takes sign-off's resistances and its feed points. On the layout built from
commit fe3bf87 it read 1.88% on VDD and 1.59% on VSS (run top-route-8),
with an allowance of 54.4 mW for the top's cells and 84.7 mW for each
partition. The run record *Top power grid redesigned from the drop split*
gives the split of the drop by layer that led to this grid.

6.4 Power on the workload
-------------------------

Sign-off computes each level's power at TT from the activity of the
testbench's workload run (sustained three-iteration decodes with a
broadcast interval of 2) in ``func``. The activity comes from a simulation
without cell delays, so glitch power is left out. The figures are listed
below.

=================================  ============  =============================
Item                               Release 1.2   Release 1.3
=================================  ============  =============================
One partition, in all              84.7 mW       49.6 mW
One partition, its nine macros     73.4 mW       38.6 mW
One partition, logic and clock     11.3 mW       10.9 mW
Top's own cells                    27.3 mW       26.5 mW
Block, in all                      705.0 mW      423.0 mW
=================================  ============  =============================

The top counts each partition at the figure of the partition's own run. The
figures of release 1.2 are those of core-signoff-5 for the partition, of
top-signoff-9 for the top's own cells and of release-1.2 for the block.

Every figure is an estimate, because the macros' power is what their
typical Liberty and the limit of 3 mW a macro give. In release 1.2 the
macros drew 587 mW of the block's 705.0 mW, and 45.2 mW of each partition's
73.4 mW went to the 12 macro clock pins, which the macro Liberty charges on
every edge whether the macro is enabled or not. Release 1.3 gates each
macro clock pin with its own enable, which is expected to save about 32 mW
a partition and to bring the block near 450 mW. That saving rests on the
same Liberty. A compiled SRAM gates its clock inside with its chip enable,
so on silicon the gates would save less at the macro and would still save
the power of the gated clock net.

7 Test access
=============

The block has three modes, set by two static ports as listed below.

=========  =============  ===========  ================================================
Mode       ``test_mode``  ``scan_en``  Operation
=========  =============  ===========  ================================================
``func``   0              0            Decoding, both clocks at full rate
``mbist``  0              0            Functional clocks, collars testing the macros
``shift``  1              1            Scan shift, both clocks at 10 ns
=========  =============  ===========  ================================================

``test_mode`` forces every clock gate open, takes both resets from their
ports and holds MBIST idle. ``scan_en`` selects the scan input of every
flop. Both must be held low in functional use.

The 80 scan chains map to ``scan_in`` and ``scan_out`` as listed below.
Each chain holds at most 800 flops and lies within one clock domain, and
the chains link each flop's ``QN`` to the next scan input, so the data
inverts at every flop.

=========================  ========  ==========  ======  ==============
Chains                     Pins      Clock       Edge    Flops a chain
=========================  ========  ==========  ======  ==============
``u_core{i}`` chain j      [8i + j]  core_clk    North   552 to 555
(i = 0 to 3)
``u_core{i}`` chain j      [8i + j]  core_clk    South   552 to 555
(i = 4 to 7)
Spine and east end zone    [71:64]   core_clk    West    601 to 612
West end zone              [76:72]   core_clk    West    605
Edge strips                [77]      core_clk    West    544
West end zone              [79:78]   hclk        West    357, 358
=========================  ========  ==========  ======  ==============

The lengths are those of the layout built from commit 1a00597, as the test
architecture document gives them. On the layout of fe3bf87 the top's
chains hold 357 to 612 flops as well (run checks-7), and the lengths of
single chains were not compared. The chip may concatenate chains of one
domain. A chip that joins chains of different domains must add its own
lockup latch.

MBIST runs over AHB-Lite in 2,574 ``core_clk`` cycles by the count of
MBIST_STATUS, on the RTL and on the routed netlists (runs bench-rtl-4 and
mbist-gate-4). The steps are:

1. Check that STATUS reads idle (bit 0).
2. Write MBIST_CTRL with bit 0 set. The write gets OKAY once the core domain
   has taken the start, and ERROR where the decoder is not idle or the core
   domain is in reset.
3. Poll MBIST_STATUS until done (bit 0) is set. ``rd_ready`` stays low
   meanwhile.
4. Read any_fail (MBIST_STATUS bit 2) and the 72 fail bits in MBIST_FAIL0 to
   MBIST_FAIL2. The cycle count of the run is in MBIST_STATUS [31:16].

The bit order of the fail registers is given in the test architecture
document, section Results per macro.

8 Timing exceptions
===================

The block's constraints carry the exceptions listed below, and no others.
The chip must keep them when it times the block flat. The flattened SDC of
each mode holds them as they stand.

=============================================  ================================  ===========================================
Exception                                      Paths                             Reason
=============================================  ================================  ===========================================
``set_max_delay 667 -ignore_clock_latency``    From the fabric side's access     Asynchronous clocks. The data is held
and ``set_false_path -hold``                   request, index, shadow            stable while its handshake is open, and
                                               acknowledge and shadow data       the bound lets it settle before the
                                               registers into ``core_clk``, and  synchronized level that qualifies it.
                                               from release 1.2 its write flag
                                               and write data registers
``set_max_delay 667 -ignore_clock_latency``    From the core side's access       As above, in the other direction
and ``set_false_path -hold``                   acknowledge, error, read data
                                               and shadow request registers
                                               into ``hclk``
``set_max_delay`` of one ``hclk`` period       From ``core_rst_n``, and from     Reset assertion is asynchronous, and
(1,336 ps, 10 ns in ``shift``),                ``hresetn`` into ``core_clk``     release passes a synchronizer. The reset
``-ignore_clock_latency``, and                                                   is held for 8 ``hclk`` cycles, so one
``set_false_path -hold``                                                         period bounds its spread.
``set_false_path -setup`` in ``func`` and      From ``scan_in``                  With ``scan_en`` low no scan input
``mbist``                                                                        reaches a register, as the equivalence
                                                                                 proof of the routed top shows. Hold stays.
``set_case_analysis`` on ``test_mode`` and     Every mode                        Each mode times only its own paths
``scan_en``
``set_case_analysis`` on each collar select    Partition, every mode             The collar select is a register, so
                                                                                 ``func`` and ``mbist`` differ only there
10% derate on ``fakeram7_128x64`` and          Macro arcs                        Both macros have a typical Liberty only
``fakeregfile_128x64``
=============================================  ================================  ===========================================

Any other path between ``core_clk`` and ``hclk`` stays timed as
synchronous, so an unlisted crossing shows as a failing path. A clock group
between the two clocks, or a false path over the whole crossing, would remove
these bounds, and the chip's SDC must not declare one.

9 Sign-off state
================

Both levels pass the project's sign-off. The partition ended SIGNOFF PASS
in run core-signoff-5 (commit 1a00597), repeated with the same figures in
core-signoff-8 (commit 31df4b3, with the bench's new checks). The top ended
SIGNOFF PASS in run top-signoff-9 (commit fe3bf87), from a clean clone with
the locked limits compared. The main figures are listed below. The top
times each partition by its Liberty views, and the project's flat timing of
both levels (run checks-7) passes every mode at SS and FF with 10.8 ps of
setup and 10.6 ps of hold at worst.

==========================  ==========================  ==========================
Figure                      ``bfd_core``,               ``bfd_top``,
                            core-signoff-8              top-signoff-9
==========================  ==========================  ==========================
Checks                      28 passed                   29 passed
Setup, ``func`` and         +43.1 ps at SS              +6.9 ps at SS, ``rd_last``
``mbist``                                               into the loader
Setup, ``shift``            +6,673 ps at SS             +120.9 ps at SS
Hold, every mode            +9.5 ps at FF               +14.6 ps at FF
Die area                    11,461.2 um2                133,251.9 um2
Power on the workload       84.7 mW, estimate           704.9 mW, estimate
Static drop, VDD and VSS    0.537%, 0.557%, estimate    1.875%, 1.573%, estimate
Throughput                                              18.53 Gb/s (1,393 cycles a
                                                        codeword)
==========================  ==========================  ==========================

The partition's worst setup path runs between two registers of its weight
sum and touches no macro. Both die areas are within their limits (11,462 and
133,252 um2).

10 Open items
=============

The items below stay open after these runs. None of them changes a figure
or a rule of this document.

* The partitions' registers see ``core_clk`` 21 to 29 ps after the mean of
  the top's registers at SS, because the top's tree reaches their pins
  about 25 ps later than the partition's own mean insertion delay asks.
  Sign-off and flat timing pass with it.
* Sign-off's DRC judged 271 of the top's 1,352 windows, as it draws them,
  and the rest of the top was not judged by it. The deck ran on 36 of the
  partition's 121 windows in core-signoff-5.

11 Restrictions
===============

The chip must observe these rules:

* Hold each reset low for at least 8 ``hclk`` cycles with both clocks
  running, and never release a reset while either clock is stopped.
* Hold ``test_mode`` and ``scan_en`` low in functional use.
* Shift the chains at 100 MHz or less, with both resets held high.
* Route no signal over the block and place no cell inside its outline.
  Keep 23 nm clear of its north and south edges, where the top's GDS
  reaches past the abstract.
* Place the supply bumps on the pad positions of section 6.2.
* Supply or black-box the layouts of both SRAM macros before DRC and LVS.
* Keep the exceptions of section 8, and declare no clock group between
  ``core_clk`` and ``hclk``.
* Treat ``fw_`` as a plain pipeline of exactly three ``core_clk`` cycles
  with no handshake, no reset and no forwarding in ``shift``.

12 Release 1.3
==============

12.1 Changes for the chip
-------------------------

Release 1.3 recovers power on the function of release 1.2. Both levels are
built again from the RTL, which from this release holds CORE_ENABLE, on the
same floorplan, outline, pins, power grid and constraints. Each macro clock
pin in the partitions gets its own clock gate. The changes that the chip
sees, against release 1.2, are listed below.

=======================  ==========================================================
Item                     Release 1.3
=======================  ==========================================================
Register map             No change. CORE_ENABLE stays at ``0x024`` as in release
                         1.2 (interface, section Core enables).
Ports and pins           No change to any port, pin, pin position or pin order
                         (section 3.2)
Outline and placement    No change to the outline or to the placement of the
                         partitions (section 3.1)
Partition ``bfd_core``   Built again from the RTL with 12 macro clock gates. All
                         its views change (section 2.2).
Top ``bfd_top``          Built again from the RTL with CORE_ENABLE. Its views are
                         written from its own routed database (section 2.3).
Timing constraints       The top's own mode files, ``constraints/bfd_top.*.sdc``,
                         name the slave's write flag and write data as crossing
                         registers (section 8)
Scan chains              The 26 flops of CORE_ENABLE are stitched with the rest,
                         each into a top chain of its own clock, on the same pins.
                         The top's chains hold 362 to 613 flops.
Power                    Lower on the workload, as an estimate (section 6.4)
=======================  ==========================================================

12.2 Building the views
-----------------------

``make handoff`` builds the views of both levels of release 1.3 from their
routed databases, as section 2 describes. There are no ECO views. The top's
views rest on its own routed database in ``build/bfd_top/``, and its GDS
merges the partition's layout of the same build.

The views of release 1.2 are built from that release's own commit,
``f349d79``. In a clean checkout of it with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilds both levels of release 1.1,
makes the CORE_ENABLE ECO on the routed top and signs off all three.
``make eco-handoff`` then writes the ECO top's views to
``build/eco/handoff/``, beside the partition's views of release 1.1.

12.3 Timing constraints
-----------------------

The crossing exception of section 8 stands in the top's own constraints,
``constraints/bfd_top.sdc``, which every mode file reads. Its fabric-side
registers now include ``u_regs.u_slave.access_write_q`` and
``u_regs.u_slave.access_write_data_q``, bounded at 714 ps into
``core_clk`` without clock latency and with no hold check, like the access
request that qualifies them. In release 1.2 these two registers had
constraints files of their own beside the released ones. The flattened SDC
of each mode holds the exception with the others.

12.4 Sign-off state
-------------------

The measured figures in sections 2 to 9, apart from the power of section
6.4, are those of release 1.1 and its runs until the runs of release 1.3
replace them. Release 1.3 adds two goals to the locked limits, a workload
power of at most 60.0 mW for ``bfd_core`` and at most 510.0 mW for
``bfd_top``.

13 Release 1.4
==============

13.1 Changes for the chip
-------------------------

Release 1.4 is a speed grade of release 1.3 with ``core_clk`` at 667 ps
(1.5 GHz) at SS, 0.63 V, 100 C. The outlines, pins and pin sides, macros,
power grid, bump plan and chains are those of release 1.3, so the block
drops into the same footprint. The port budgets are the chip's own delays
and do not change, so the time left inside the block falls by 47 ps on
every ``core_clk`` port (section 5). The ``core_clk``/``hclk`` crossings
are bounded by one ``core_clk`` period, now 667 ps (section 8). The
constraints time ``hclk`` at 1,336 ps, the ratio at which the testbench
runs it, which also covers the 700 MHz of the chip. The function at the
pins is unchanged cycle for cycle, and a codeword takes 1,393 cycles, 19.84
Gb/s at 667 ps.

Release 1.3 is rebuilt at 714 ps from its own commit, ``63a1f94``, by
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout with an empty
build folder.

13.2 Clock arrivals
-------------------

The top's tree now reaches each partition's clock pin earlier by the
partition's measured mean insertion delay, so the registers of both levels
see the clock together. The mean arrivals that sign-off measured on the
release's layouts are listed below (runs core-signoff-12 and
top-signoff-12). The top's figure is the mean over the registers of both
levels, timed flat.

====================================  ========  ========  ========
Mean clock arrival                    SS (ps)   TT (ps)   FF (ps)
====================================  ========  ========  ========
``core_clk``, port to registers       544.0     397.5     312.7
``hclk``, port to top registers       157.1     109.7     83.5
``core_clk``, partition pin to its    227.1     159.8     122.7
registers
====================================  ========  ========  ========

Timed flat (flat-timing-12), the partitions' registers average 0.4 ps before
the top's own at SS and 1.2 ps after them at FF, where release 1.3 had them
13.5 ps and 1.3 ps before. The station, read and host port registers lie
from 6.7 ps before to 4.2 ps after the mean at SS (``make top-port-clock``,
top-route-18). Sign-off reads every register on a port path, the scan
chains' ends included, within 9.6 ps of the mean at SS, 11.8 ps at TT and
12.3 ps at FF, against its bound of 33 ps. At SS the mean of ``core_clk``
lies 544.0 ps after the edge at its port, so an ``rd_`` input, for example,
must reach its pin within 829 ps of the edge at the ``core_clk`` port.

13.3 Sign-off state
-------------------

Both levels pass the project's sign-off at 667 ps with the locked limits of
release 1.4, and the project's flat timing passes every mode at SS and FF.
The main figures of the release's layouts are listed below.

==========================  ==========================  ==========================
Figure                      ``bfd_core``                ``bfd_top``
==========================  ==========================  ==========================
Setup, ``func`` and         +33.2 ps at SS              +8.8 ps at SS
``mbist``
Hold, every mode            +9.7 ps at FF               +11.4 ps at FF
Flat timing, both levels    setup +12.6 ps at SS        hold +10.4 ps at FF
Power on the workload       52.1 mW, estimate           446.1 mW, estimate
Static drop                 0.43%, estimate             1.15%, estimate
Throughput                                              19.84 Gb/s (1,393 cycles a
                                                        codeword)
==========================  ==========================  ==========================

14 Spare cells
==============

.. include:: spare_map.rst

15 Release 1.5
==============

15.1 Changes for the chip
-------------------------

Release 1.5 keeps the RTL, outlines, pin sides, pins, macros, grid and
period of release 1.4, so it drops into the same footprint. Both levels
hold spare cells for metal-only changes (section 14). The hand-off SPEF of
each level is its routed DEF extracted as sign-off extracts it, so the
parasitics that chip integration reads are those that signed the block
off. The partition's timing views and its measured clock insertion, which
the top's tree is aligned on, come from the same extraction.

15.2 Clock arrivals
-------------------

The mean arrivals that sign-off measured on the layouts of release 1.5 are
listed below (run release-1.5). The top's figure is the mean over the
registers of both levels, timed flat.

====================================  ========  ========  ========
Mean clock arrival                    SS (ps)   TT (ps)   FF (ps)
====================================  ========  ========  ========
``core_clk``, port to registers       532.8     381.4     294.8
``hclk``, port to top registers       164.9     121.5     96.4
``core_clk``, partition pin to its    220.2     154.1     117.6
registers
====================================  ========  ========  ========

The station, read and host port registers lie from 9.1 ps before to 5.1
ps after the mean at SS (``make top-port-clock``, top-route-25), and
sign-off reads every register on a port path, the scan chains' ends
included, within 13.1 ps of the mean, against its bound of 33 ps. At SS
the mean of ``core_clk`` lies 532.8 ps after the edge at its port, so an
``rd_`` input, for example, must reach its pin within 818 ps of the edge at
the ``core_clk`` port (829 ps in release 1.4).

15.3 Sign-off state
-------------------

Both levels pass the project's sign-off at 667 ps with the locked limits,
and the project's flat timing passes every mode at SS and FF. The main
figures of the release's layouts are listed below (run release-1.5).

==========================  ==========================  ==========================
Figure                      ``bfd_core``                ``bfd_top``
==========================  ==========================  ==========================
Setup, ``func`` and         +25.2 ps at SS              +11.8 ps at SS
``mbist``
Hold, every mode            +8.3 ps at FF               +0.4 ps at FF
Flat timing, both levels    setup +5.4 ps at SS         hold +3.2 ps at FF
Power on the workload       51.7 mW, estimate           441.8 mW, estimate
Static drop                 0.42%, estimate             1.14%, estimate
Spare cells                 13 clusters, 195 cells      24 clusters, 384 cells
Throughput                                              19.84 Gb/s (1,393 cycles a
                                                        codeword)
==========================  ==========================  ==========================

16 Release 1.6
==============

16.1 Changes for the chip
-------------------------

Release 1.6 keeps the outlines, pin sides, pins, macros, grid and period of
release 1.5, so it drops into the same footprint. Its changes at the pins
are listed below.

==================  ==========================================================
Item                Change
==================  ==========================================================
``hresetn``         Released on a rising edge of ``hclk``, within the AHB
                    budget of 640 ps, as AMBA 3 AHB-Lite requires of the
                    system (section 4.2). It may still be asserted at any
                    time. It is timed as an ``hclk`` input.
``ahb_hreadyout``   High, with ``ahb_hresp`` low, while ``hresetn`` is low.
``ahb_hready``      May come from a bus multiplexer. A transfer taken at the
                    first ``hclk`` edge after ``hresetn`` rises completes
                    normally.
Reset length        At least 8 ``hclk`` cycles and at least 16 ``core_clk``
                    cycles, and ``hresetn`` high for at least 2 ``hclk``
                    cycles between two assertions.
==================  ==========================================================

16.2 Clock arrivals
-------------------

The mean arrivals that sign-off measured on the layouts of release 1.6 are
listed below (runs core-signoff-13 and top-signoff-13).

====================================  ========  ========  ========
Mean clock arrival                    SS (ps)   TT (ps)   FF (ps)
====================================  ========  ========  ========
``core_clk``, port to registers       560.1     409.8     323.6
``hclk``, port to top registers       166.1     121.3     95.7
``core_clk``, partition pin to its    239.7     169.1     129.7
registers
====================================  ========  ========  ========

Sign-off reads every register on a port path of the top, the scan chains'
ends included, within 21.8 ps of the mean at SS, against its bound of 33
ps. The station, read and host port registers lie from 21.8 ps before to
7.3 ps after the mean at SS (top-route-31). At SS the mean of ``core_clk``
lies 560.1 ps after the edge at its port, so an ``rd_`` input, for
example, must reach its pin within 845 ps of the edge at the ``core_clk``
port.

16.3 Sign-off state
-------------------

Both levels pass the project's sign-off at 667 ps with the locked limits,
and the project's flat timing passes every mode at SS and FF. The main
figures of the release's layouts are listed below (runs core-signoff-13,
top-signoff-13 and checks-10).

==========================  ==========================  ==========================
Figure                      ``bfd_core``                ``bfd_top``
==========================  ==========================  ==========================
Setup, ``func`` and         +28.1 ps at SS              +13.6 ps at SS
``mbist``
Hold, every mode            +9.5 ps at FF               +1.3 ps at FF
Flat timing, both levels    setup +15.7 ps at SS        hold +2.4 ps at FF
Power on the workload       51.3 mW, estimate           438.4 mW, estimate
Static drop                 0.39%, estimate             1.14%, estimate
Spare cells                 13 clusters, 195 cells      24 clusters, 384 cells
Throughput                                              19.84 Gb/s (1,393 cycles a
                                                        codeword)
==========================  ==========================  ==========================

17 Release 1.7
==============

17.1 Changes for the chip
-------------------------

Release 1.7 keeps the outlines, pin sides, pins, macros, grid, period and
partition of release 1.6, and lays out the top again from its mended RTL,
so it drops into the same footprint. Nothing changes at the pins but the
answer of a core access under the core reset, listed below.

==================  ==========================================================
Item                Change
==================  ==========================================================
Core access         One whose answer has reached the register block when
                    ``core_rst_n`` falls completes with that answer, never
                    with one changed by the reset: a read with a value that
                    the register held, a refused MBIST start with ERROR.
                    Every ERROR takes two cycles (interface, section 5.2).
Access latency      The agent acknowledges two ``core_clk`` edges after it
                    loads the answer, so a core access takes up to about one
                    ``hclk`` cycle longer. The longest seen by the project's
                    checks is 12 wait states, within the interface's 16.
==================  ==========================================================

17.2 Clock arrivals
-------------------

The mean arrivals that sign-off measured on the layouts of release 1.7 are
listed below (runs core-signoff-14 and top-signoff-14).

====================================  ========  ========  ========
Mean clock arrival                    SS (ps)   TT (ps)   FF (ps)
====================================  ========  ========  ========
``core_clk``, port to registers       568.3     411.0     320.2
``hclk``, port to top registers       167.0     122.4     96.8
``core_clk``, partition pin to its    239.7     169.1     129.7
registers
====================================  ========  ========  ========

Sign-off reads every register on a port path of the top, the scan chains'
ends included, within 10.8 ps of the mean at SS, against its bound of 33
ps. The station, read and host port registers lie from 10.7 ps before to
7.2 ps after the mean at SS (top-route-32). At SS the mean of ``core_clk``
lies 568.3 ps after the edge at its port, so an ``rd_`` input, for
example, must reach its pin within 853 ps of the edge at the ``core_clk``
port.

17.3 Sign-off state
-------------------

Both levels pass the project's sign-off at 667 ps with the locked limits,
and the project's flat timing passes every mode at SS and FF. The main
figures of the release's layouts are listed below (runs core-signoff-14,
top-signoff-14 and checks-11).

==========================  ==========================  ==========================
Figure                      ``bfd_core``                ``bfd_top``
==========================  ==========================  ==========================
Setup, ``func`` and         +28.1 ps at SS              +26.2 ps at SS
``mbist``
Hold, every mode            +9.5 ps at FF               +0.7 ps at FF
Flat timing, both levels    setup +11.0 ps at SS        hold +2.2 ps at FF
Power on the workload       51.3 mW, estimate           438.5 mW, estimate
Static drop                 0.39%, estimate             1.14%, estimate
Spare cells                 13 clusters, 195 cells      24 clusters, 384 cells
Throughput                                              19.84 Gb/s (1,393 cycles a
                                                        codeword)
==========================  ==========================  ==========================
