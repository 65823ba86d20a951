.. ===========================================================================
.. 09_core_signoff_pass.rst : partition signed off
.. ===========================================================================

Partition signed off
====================

The partition's macro clock buffers had stood at the bare east end of one
VSS rail, fed from one side only, which gave the 0.82% static VSS drop. Each
buffer now stands on the nearest M5 strap of the core grid outside its
macro's halo (commit bce7b72). The outline was then fixed at a core width of
108.324 um, and the GDS is written without timestamps so that a rebuild
gives the same file.

A whole run with ``--record`` (run core-signoff-2, 4 jobs, 36 minutes)
passed every check but ``record``, whose pending row was still there, and
wrote ``runs/signoff.csv``. With the row gone, the next whole run
(core-signoff-3, on the same build) ended::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bfd_core: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

The figures of run core-signoff-3 are listed below.

=====================  ==============  =====================  ==============
Figure                 Value           Figure                 Value
=====================  ==============  =====================  ==============
Setup slack, func SS   +43.1 ps        Hold slack, func FF    +9.5 ps
Clock skew             13.1 ps         Clock latency, SS      243.6 ps
Utilization, routed    63.7%           Core                   108.324 x 103.680 um
Cell area              4,108 um2       Macro area             3,010 um2
Static IR drop         0.56% (VSS)     Power, workload        84.7 mW
Lines, branches        100%, 100%      Mutants                93.3% (control 70%)
Router violations      0               DRC violations         0
=====================  ==============  =====================  ==============

The control mutants stand exactly at their bar of 70%. Their survivors are
mostly MBIST paths that only a failing memory would exercise, and the bench
can't reach inside the design to plant one.
