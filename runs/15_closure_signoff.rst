.. ===========================================================================
.. 15_closure_signoff.rst : both levels signed off on the redesigned top
.. ===========================================================================

Both levels signed off on the redesigned top
============================================

The layout of commit 1a00597 (run top-route-5) carries the fixes of this
pass: the top's chains stay within a zone, every output that a partition
pin drives has a buffer at its port, the scan enable's tree is repaired for
slew at every stage, the top's grid was redesigned (record 12), and the
repairs aim 15 ps beyond each port budget (record 13). The partition's
layout is that of earlier runs, with its scan port budget now first in
``signoff/bfd_core.toml``.

Both whole runs were made from a clean clone of the repository, whose build
folder held only these layouts.

1 Partition
-----------

core-signoff-5 (commit 1a00597) ended::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bfd_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not compared there, because the clone had no lock beside it.
core-signoff-6 (commit ad83366) repeated the whole run with ``--record``
and the lock compared (``PASS lock``); its figures equal those already in
``runs/signoff.csv``: setup +43.1 ps, hold +9.5 ps, 84.7 mW.

2 Top
-----

top-signoff-6 (commit ad83366, 8 jobs, about 37 minutes) ended SIGNOFF PASS with
``--record``. The lines that decided the earlier misses::

    PASS  electrical   19 of 19 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 2709 points of
          power.sources; VSS at the 2376 points of power.sources
    PASS  drc          3 of 3 items passed
          note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bfd_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

The lock of this run was not compared either, for the same reason as in
core-signoff-5. The release runs compare it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (949a257 layout)
     - top-signoff-6 (1a00597 layout)
   * - Setup, worst (ps)
     - -9.4 (38 station inputs)
     - +2.3 (station 1 inputs, fw_in_tag[0])
   * - Hold, worst (ps)
     - +15.8
     - +15.2
   * - Static drop VDD / VSS
     - 9.71% / 7.30%
     - 1.89% / 1.56%
   * - Ports without a buffer
     - 22
     - 0
   * - Power on the workload (mW)
     - 704.6
     - 704.1
   * - Wire length (um)
     - 660,340
     - 651,215
   * - Mutants killed
     - 28 of 30
     - 28 of 30

The drc deck judged 271 of the die's 1,352 windows, a fifth of the die, as
it draws them; the rest was not judged by it.

3 Project checks
----------------

Every project check passed on these layouts (``make checks`` in the same
clone, run checks-6): scan shift through all 8 partition chains and 80 top
chains, the four-state reset check at both levels, SLVT at most 5.99%,
macro path slack 83.4 ps (estimate), MBIST on the routed and synthesized
netlists with the clean, fault and time-out runs, floorplan (25 checks),
utilization 63.7%, chains of 552 to 612 flops, channels, and flat timing
(setup +5.7 ps, hold +7.5 ps in every mode and corner, record 13).

4 Left open
-----------

* Global routing of the top ends with one M7 edge short
  (``bfd_top_groute_overflow``); the detailed router routed it with no
  violation.
* The top's rows start on the die's north and south edges, so its M2 rails,
  their vias and the row cells' layers reach 5 to 23 nm past the outline
  that its abstract gives. The partition's outline matches its GDS.
* The clock of station 3 of group 0 arrives 31 ps before the mean of the
  top's registers (record 13), inside sign-off's bound at ports. The tree
  has no target of its own for the port registers.
* Mutants survive the draws of both runs. At the top: the collar fail
  register's reset value and the ``!sender`` term of ``bfd_core``. At the
  partition: ``since_broadcast[2]`` stuck at 0, the ``drain`` reset value,
  and four in the MBIST collars (the drain end condition, ``running`` as
  the background's condition, and ``read_pending`` stuck at 1 in a
  two-port and a single-port wrapper). The fault runs killed three others
  (``tests/README.rst``); no test seen from the ports was found for these.
