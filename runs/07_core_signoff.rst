.. ===========================================================================
.. 07_core_signoff.rst : first whole sign-off run of the partition
.. ===========================================================================

First whole sign-off run of the partition
=========================================

The first whole ``signoff run signoff/bfd_core.toml`` (run core-signoff-1,
commit 9d11589 with the routed partition of ``make bfd_core``, 4 jobs, about
45 minutes) gave SIGNOFF FAIL. Most failing lines were pending rows written
before the partition was routed, under which nothing failed any more: timing
(setup and hold at every corner and mode), routing, antenna, parasitics,
power, equivalence, the RTL comparison, gate simulation, drc and lvs all
passed. Those rows were removed.

Lines of the report::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between:
            bc_valid, ctl_resume, ctl_send, ctl_stop, ctl_unload
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 0.83729 % (at most 0.75), 5.86 mV at
            clkbuf_macro_u_hard1_u_macro (89.37, 81)
    PASS  crossings    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            runs/signoff.csv has no row for bfd_core

The figures of the run are listed below.

=====================  ==============
Figure                 Value
=====================  ==============
Setup slack            +31.1 ps
Hold slack             +10.5 ps
Synthesized cells      24,750
Core area              11,231 um2
Cell area              4,104 um2
Power (workload)       84.7 mW
codeword_cycles        1,393
mbist_cycles           2,577
=====================  ==============

Three misses are left, each in signoff/pending: five partition inputs that
reach logic before a buffer (the flow's port buffering skips them), the VSS
drop of 0.84% against the partition's 0.75% share near the north macros, and
the run record, which needs a whole run with ``--record``. The run's figures
rest on typical-only macro views and are estimates where macros take part.
