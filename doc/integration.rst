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
long side east-west, fixed at RTL freeze. It contains
eight hardened copies of the partition ``bfd_core`` (``u_core0`` to
``u_core7``) in two rows around a horizontal spine, and the top-level logic
in the spine and the two end zones. The two instances in the controller share
no signal, clock or reset inside the block, and each is integrated as
described here.

The function, the ports and the registers are given in the documents
*Ulexite-BFD decoder specification* and *Ulexite-BFD interface*. The test
structures are described in *Ulexite-BFD test architecture*.

2 Deliverables
==============

The views are built by the root Makefile from a clean checkout with the
installed tools. ``make handoff`` gathers them under ``build/handoff/``, one
folder a level, and ``make signoff`` rebuilds both levels, runs the sign-off
command on each and then the project's own checks. The views are listed
below, with the file that each level's build leaves under ``build/``.

=============================  ===============================================  ===============
View                           File                                             Target
=============================  ===============================================  ===============
Partition GDS                  ``bfd_core/6_final.gds``                         ``core-gds``
Partition LEF                  ``bfd_core/views/bfd_core.lef``                  ``core-views``
Partition Liberty by corner    ``bfd_core/views/bfd_core_{SS,TT,FF}.lib``       ``core-views``
Partition netlist, routed      ``bfd_core/6_final.v``                           ``core-final``
Partition SPEF                 ``bfd_core/6_final.spef``                        ``core-final``
Top GDS, partitions included   ``bfd_top/6_final.gds``                          ``top-gds``
Top LEF                        ``bfd_top/views/bfd_top.lef``                    ``top-views``
Top Liberty by corner          ``bfd_top/views/bfd_top_{SS,TT,FF}.lib``         ``top-views``
Top netlist, routed            ``bfd_top/6_final.v``                            ``top-final``
Top SPEF                       ``bfd_top/6_final.spef``                         ``top-final``
SDC, top, by mode              ``constraints/bfd_top.{func,mbist,shift}.sdc``   source files
SDC, partition, by mode        ``constraints/bfd_core.{func,mbist,shift}.sdc``  source files
=============================  ===============================================  ===============

Each Liberty view is written in a session with its corner alone, from the
routed database and its SPEF, with the port drivers left out of the SDC.
The SDC files are the source and are read as they stand, once per mode.
Each one sources the SDC procedures of the installed sign-off command for
``at_mean_arrival`` (section 4), so the chip's timer must be able to read
them too. The sign-off state of each level is given in the README and in
``signoff/pending``.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, both taken from ports on the west edge at the
middle of the spine. Neither is divided or generated inside the block. The
clocks are listed below.

============  ================  ==========  ===================================================
Clock         Functional        Scan shift  Reaches
============  ================  ==========  ===================================================
``core_clk``  714 ps, 1.4 GHz   10 ns       Trunk along the spine to every partition's clock
                                            pin at the middle of its spine edge, and up the
                                            channels to the pass-through stations
``hclk``      1,428 ps, 700     10 ns       Register block and the fabric halves of the
              MHz                           crossings in the west end zone
============  ================  ==========  ===================================================

The two clocks are asynchronous, and the block makes no assumption about
their phase or ratio. The block's own constraints use 20 ps of setup
uncertainty, 8 ps of hold uncertainty and a 5% OCV derate. The clock gates
inside the partitions are the kit's ICG behind the wrapper ``clock_gate``.
The clock latency of the top's tree is not measured yet, because the top has
no clock tree yet.

3.2 Resets
----------

``core_rst_n`` and ``hresetn`` are active low. Each is asserted
asynchronously and released by a reset synchronizer in its own domain, so
the chip can drive them from any clock. The core reset reaches each
partition through the synchronizer, one spine register and the partition's
edge register.

Each reset must be held low for at least 8 ``hclk`` cycles (11.43 ns, 16
``core_clk`` cycles), alone or together, with both clocks running. The
specification derives this figure in its section on resets. A shorter pulse,
or a reset released while a clock is stopped, is outside the specification.
What each reset does alone at the ports is given in the interface document,
section Resets. The ``fw_`` pass-through has no reset and keeps forwarding
through both.

In ``shift`` mode ``test_mode`` takes both resets straight from their ports
to the flops, so both must be held high while the chains shift.

4 Port budgets
==============

Each budget is the part of the clock period that belongs to the chip. It is
counted from the mean arrival of the clock at the block's registers, not
from the clock port, so the block's insertion delay is not charged to the
chip. For an input, the chip's data must reach the pin no later than the
budget after that mean arrival. For an output, the chip has the budget from
the same mean arrival for its wire and its capturing register's setup. The
minimum delay is 0 in every case, so the chip's data must not change before
the mean arrival. Before the top has a clock tree, the budgets count from
the clock edge at the port.

The budgets in ``func`` and ``mbist`` are listed below. The budget of a
stream covers its ready signal too, which runs the other way. The last
column is the time left inside the block after the budget and the setup
uncertainty.

==============================================  ==========  =====  ===========  ===========
Ports                                           Clock       Edge   Budget (ps)  Inside (ps)
==============================================  ==========  =====  ===========  ===========
Flash read, ``rd_*``                            core_clk    West   285          409
Host output, ``host_*``                         core_clk    East   320          374
Pass-through, ``fw_in_*`` and ``fw_out_*``      core_clk    S, N   360          334
AHB-Lite, ``ahb_*``                             hclk        West   640          768
``core_rst_n``, ``test_mode``, ``scan_en``      core_clk    West   360          334
``hresetn``                                     hclk        West   360          1,048
Scan chains, ``scan_in`` and ``scan_out``       core_clk    N,S,W  360          334
==============================================  ==========  =====  ===========  ===========

In ``shift`` every port has a budget of 3 ns against the 10 ns clocks. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_R`` and every output with a load of 5 fF, so
the chip must drive at least as strongly and load no more.

The partitions' own ports have budgets of 250 ps on the spine edge and
420 ps for the chains on the outer edge, which the top's logic meets. They
stay inside the block and ask nothing of the chip.

5 Physical
==========

5.1 Pins
--------

The pins are placed by edge as listed below. Pins on the west and east
edges are on M4, and pins on the north and south edges on M5.

=====  =====  =====================================================================
Edge   Count  Pins
=====  =====  =====================================================================
West   255    ``rd_`` (131) south of the spine, ``core_clk`` and ``hclk`` at the
              middle of the spine, resets, ``test_mode`` and ``scan_en`` beside
              them, ``ahb_`` (86) and the top's chains (32) north of the spine
East   83     ``host_`` around the spine, beside the unloader
South  336    ``fw_in_`` (272) over the three inner channels, chains of
              ``u_core4..7`` (64) at each partition's outer edge
North  336    ``fw_out_`` (272) over the three inner channels, chains of
              ``u_core0..3`` (64) at each partition's outer edge
=====  =====  =====================================================================

The input and the output of each ``fw_`` bit share one M5 track, every
other track over the channel of its group, so a bit runs straight from south
to north. The group of each bit is given in the specification, section
Pass-through.

5.2 Routing layers
------------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
the block's power mesh only. The chip must therefore route no signal over
the block.

5.3 Power
---------

The block has one supply pair (VDD and VSS). Its mesh on M8 and M9 is fed
from bumps directly above it. The M9 straps are 1.0 um wide and stand in
pairs, each rail's straps 40 um apart and the two rails 20 um apart, with
the first strap 20 um from the west edge. The M8 straps are 1.0 um wide at a
20 um pitch. M7 straps at a 10.8 um pitch take the supply down to the
partitions' M6 pins and to the grid of the top's own cells.

Sign-off takes the bumps as pad-sized source regions (16 um) on the M9
straps, 40 um apart on each rail, with the two rails staggered by half a
pitch in both directions. The chip's bumps must land on those positions,
because the drop figures hold only for them.

The static drop limit is 3% of the supply per rail, measured from the
bumps. It is shared as 0.75% inside a partition and 2.25% in the top's
grid, because the drops of the two levels add. The drop of the package and
the bumps themselves is the chip's. Each macro is counted at 3 mW, so the
72 macros alone draw 216 mW, and the plan expects about 2.5 W/mm2 over the
block (333 mW). The bump pitch and the M8 and M9 widths were set by an
early static drop run of the placed top at the typical corner, which gave
the drops listed below for run ci-2 of the run table. The load is an
estimate with no clock tree and default activity.

====  =====  =========  ===========
Rail  Bumps  Worst      Top's share
====  =====  =========  ===========
VDD   78     1.88%      2.25%
VSS   72     1.58%      2.25%
====  =====  =========  ===========

The ir check of sign-off has not run at either level yet, and the block's
power is not measured yet.

6 Test access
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
Each chain holds at most 800 flops and lies within one clock domain.

==========================  ============================  ==========  ==========
Pins                        Chain                         Domain      Edge
==========================  ============================  ==========  ==========
[8i + j], i = 0..3          ``u_core{i}`` chain j         core_clk    North
[8i + j], i = 4..7          ``u_core{i}`` chain j         core_clk    South
[79:64]                     Top chains                    core_clk    West
                                                          or hclk
==========================  ============================  ==========  ==========

The layout flow shares the 16 top chains between the two domains by their
flop counts and writes the domain of each chain to its placement report
(``reports/scan_chains.txt`` of the level). The chip may concatenate chains
of one domain. A chip that joins chains of different domains must add its
own lockup latch.

MBIST runs over AHB-Lite, and a run takes 2,577 ``core_clk`` cycles in the
RTL testbench. The steps are:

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

7 Timing exceptions
===================

The block's constraints carry the exceptions listed below, and no others.
The chip must keep them when it times the block flat.

=============================================  ================================  ===========================================
Exception                                      Paths                             Reason
=============================================  ================================  ===========================================
``set_max_delay 714 -ignore_clock_latency``    From the fabric side's access     Asynchronous clocks. The data is held
and ``set_false_path -hold``                   request, index, shadow            stable while its handshake is open, and
                                               acknowledge and shadow data       the bound lets it settle before the
                                               registers into ``core_clk``       synchronized level that qualifies it.
``set_max_delay 714 -ignore_clock_latency``    From the core side's access       As above, in the other direction
and ``set_false_path -hold``                   acknowledge, error, read data
                                               and shadow request registers
                                               into ``hclk``
``set_max_delay 1428 -ignore_clock_latency``   From ``core_rst_n`` and           Reset assertion is asynchronous, and
and ``set_false_path -hold``                   ``hresetn``                       release passes a synchronizer. The reset
                                                                                 is held for 8 ``hclk`` cycles, so one
                                                                                 period bounds its spread.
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

8 Restrictions
==============

The chip must observe these rules:

* Hold each reset low for at least 8 ``hclk`` cycles with both clocks
  running, and never release a reset while either clock is stopped.
* Hold ``test_mode`` and ``scan_en`` low in functional use.
* Shift the chains at 100 MHz or less, with both resets held high.
* Route no signal over the block and place no cell inside its outline.
* Place the supply bumps on the block's source regions.
* Keep the exceptions of section 7, and declare no clock group between
  ``core_clk`` and ``hclk``.
* Treat ``fw_`` as a plain pipeline of exactly three ``core_clk`` cycles
  with no handshake, no reset and no forwarding in ``shift``.
