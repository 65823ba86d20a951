.. ===========================================================================
.. 19_eco_core_enable.rst : CORE_ENABLE ECO on the released top
.. ===========================================================================

CORE_ENABLE ECO on the released top
===================================

Release 1.2 adds the CORE_ENABLE register as a functional ECO on the routed
database of release 1.1 (specification, section 15). ``make eco`` starts
from ``build/bfd_top/6_final.odb`` as ``make top-layout`` rebuilds it, which
was checked byte for byte against release 1.1 (DEF MD5 ``83509e51``, GDS
MD5 ``5fde3446``) after the flow's shared scripts changed for this ECO. The
run of record is eco-3, from the commit that this record lands in.

1 Targets set before the layout run
-----------------------------------

The goals of ``signoff/bfd_top_eco.toml`` were set from the first patch,
which added 816 cells and removed 558, a functional count of 1,374. The
allowance for repair was derived as about 24 buffers on the eight enable
wires from the west end zone to the hub, 66 hold buffers on the new flops'
inputs, 16 buffers on the new enables' fan-out and 20 on existing nets that
the new cones load, 126 in all, and set at 150. The target is therefore at
most 1,524 cells added and removed, fill apart, with no start cell moved.
It was not moved after any run.

2 Three attempts
----------------

The table below lists the three layout runs of the ECO. Each figure comes
from the ECO's change report (``build/eco/reports/eco_summary.rpt``).

========  =============  ===========  ============  ===========  ===============
Run       Patch added    Patch        Repair added  Cells        Flow slack, SS
          (fill apart)   removed      (hold)        changed      setup / FF hold
========  =============  ===========  ============  ===========  ===============
eco-1     806            558          506 (146)     1,870        +11.0 / +5.3 ps
eco-2     806            558          363 (2)       1,727        +8.1 / +15.9 ps
eco-3     806            325          134 (1)       1,265        +15.0 / +5.2 ps
========  =============  ===========  ============  ===========  ===============

In eco-1, 146 hold buffers stood mostly on paths from the slave's new write
flag and write data registers (``hclk``) to the agent's ``core_enable_q``
(``core_clk``). The released constraints list the crossing registers by
name, and these two were new, so the paths were timed as synchronous. The
ECO's own constraints files (``constraints/bfd_top_eco.*.sdc``) read the
released ones and add the two registers to the crossing list, with the
released bound of 714 ps and no hold check. Repair then added 2 hold
buffers.

eco-2 still added 361 buffers in repair, and 169 of them sat 1 to 2 um
from an x1 flop that drove a leaf of a new cone. The patch had removed 244
buffers, 233 of which were copies of such leaves that the released repair
had placed towards the old cones' gates. The new cone of each register read
the leaf at its flop again, so repair had to buffer the same wires anew.
In eco-3 ``flow/eco/functional_patch.py`` finds, for each changed register,
the buffered copies of leaves that its old routed cone read, and joins the
new cone's gates to the same copies. 218 copies are joined at 429 pins, and
the removed cells fall to 325. The routed netlist is again proved
EQUIVALENT to the patched RTL.

3 The patch of record
---------------------

The functional patch compares 21,889 endpoints of the released and the
patched synthesized top. 125 registers change, 26 of them new. The cells
that it adds and removes are listed below by kind.

=====================  =====  ===========================================
Kind                   Cells  Notes
=====================  =====  ===========================================
New flops              26     ``DFFASRHQNx1``, each with asynchronous set or
                              reset
Scan multiplexers      26     ``AO22x1``, one for each new flop
Logic                  754    The new cones, as synthesized
Repair buffers         134    133 for slew, load and wire, 1 for hold
Removed logic          325    The old cones, with 11 of their buffers
=====================  =====  ===========================================

806 nets are created and 325 destroyed, and 1,431 are touched. The router
routed 1,578 nets again and moved 188 others. Every new cell stands within
23.6 um of the centre of its pins. The table below gives where the new
cells went.

==============================  =====  ======
Region                          Patch  Repair
==============================  =====  ======
West end zone (x < 25.9 um)     147    24
Spine, x = 25.9 to 100 um       138    38
Spine, x = 100 to 200 um        21     21
Spine, x = 200 to 300 um        499    51
Spine, x = 300 to 400 um        1      0
==============================  =====  ======

The slave's and the agent's cells stand in the west end zone and at the
spine's west end, and the hub's and the comparator's in the spine around
``u_hub``. The picture ``runs/bfd_top_eco_layout.png`` marks them.

Each new flop joined the nearest top chain of its own clock, as listed
below. Every other flop keeps its place in its chain, and the longest top
chain has 620 flops.

=====  ============  =========  ======  =====
Chain  Clock         New flops  Before  After
=====  ============  =========  ======  =====
68     ``core_clk``  8          612     620
69     ``core_clk``  1          612     613
76     ``core_clk``  8          605     613
79     ``hclk``      9          357     366
=====  ============  =========  ======  =====

4 Timing before and after
-------------------------

The flow's final reports time the released top and the ECO top in each mode
at SS and FF, with the same constraints for both except the ECO's crossing
additions. Worst slack in ps:

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      15.1          15.0         34.0         33.9
func   FF      161.5         161.2        5.5          5.2
mbist  SS      15.1          15.0         34.0         33.9
mbist  FF      161.5         161.2        5.5          5.2
shift  SS      113.8         53.4         34.0         33.9
shift  FF      410.3         382.9        5.5          5.2
=====  ======  ============  ===========  ===========  ==========

Shift loses 60 ps at SS on the new scan multiplexers' paths, with 53 ps
left.

5 Sign-off of the ECO top
-------------------------

``signoff run signoff/bfd_top_eco.toml --record`` (8 jobs, 40 minutes) ran
on the database of eco-3 while the bench patch still lacked the run
``enable_wait``, which the bench entry already named, so bench, coverage and
gate-level simulation failed on that one entry. Every other check passed::

    PASS  frozen       6 of 6 items passed, 273 s
            note: placement: frozen.except allows 325 changes
    PASS  slack        69 of 69 items passed, 525 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 2362 s
            note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL bfd_top-eco (not signed off): 27 passed; failed: bench,
    coverage, gatesim; not applicable: antenna, rebuilt, faults, record

With the bench patch applied again (``make eco-src``), ``--only
bench,coverage,gatesim,mutants --record`` renewed those checks' figures.
Both runs together are eco-signoff-1. The goals and frozen figures were:

=================  =====  ======================
Figure             Value  Bound
=================  =====  ======================
cells_added        940    recorded
cells_removed      325    recorded
eco_cells_changed  1,265  at most 1,524
cells_moved        0      at most 0
cells_resized      0      recorded
nets_rerouted      2,091  recorded
=================  =====  ======================

Sign-off counts 2,091 nets rerouted, against the flow's 1,578 routed again,
because it also counts the nets that the router moved and those whose fill
changed around them.

The table below compares the sign-off figures of the released top
(top-signoff-9) with those of the ECO top (eco-signoff-1).

==========================  =============  =============
Figure                      Release 1.1    ECO top
==========================  =============  =============
Setup, worst (ps)           +6.9           +7.9
Hold, worst (ps)            +14.6          +14.5
Power on the workload (mW)  704.9          705.0
Static drop, VDD / VSS      1.87% / 1.57%  1.87% / 1.57%
Cell area, top (um2)        7,725.4        7,784.7
Wire length (um)            646,255        660,324
Cells synthesized, top      30,352         30,611
==========================  =============  =============

6 Not checked here
------------------

The release run (``runs/20_release_1_2.rst``) repeats every step from a
clean checkout. The ECO's coverage and mutants checks stay out of CI for
their time.
