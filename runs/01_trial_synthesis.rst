.. ===========================================================================
.. 01_trial_synthesis.rst : first synthesis and the sizing parameter
.. ===========================================================================

Trial synthesis and NODES_PER_CYCLE
===================================

The first synthesis of the full RTL (commit f857a6a, slow corner, RVT, LVT
and SLVT offered, registers kept) gave the counts below. The partition came
out below the specification's 32,000 cells at the top of the accepted range
of ``NODES_PER_CYCLE``, so the parameter stays at 64, the value in the range
nearest to that estimate. No smaller value was synthesized.

The table lists the counts of the first synthesis and of the netlist of run
ci-2 (commit 646f977).

==========  ==============  ===============  ==============  ===============
Level       First cells     First registers  ci-2 cells      Ceiling
==========  ==============  ===============  ==============  ===============
bfd_core    24,096          4,360            24,759          64,000
bfd_top     34,213          8,962            30,409          50,000
==========  ==============  ===============  ==============  ===============

The top's count includes the eight partition boxes. With eight copies of the
partition the design holds about 228,000 synthesized cells, against the
281,000 that the specification's estimates of 32,000 cells a core and
25,000 at the top give. The partition has about 4,440 registers against
the specification's 3,600: the syndrome banks take 2,048, the wrappers and
the collar controller about 740, and the port registers 294.

The flow's SLVT share script (``tests/slvt_share.py``) read 4.64% in the
placed partition, 5.11% in the top and 4.71% over the design (limit 28%).
