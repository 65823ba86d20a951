.. ===========================================================================
.. 18_release_1_1.rst : release 1.1 from a clean checkout
.. ===========================================================================

Release 1.1 from a clean checkout
=================================

Release 1.1 is commit d6722ad. It carries the top's layout of record 17
and the bench's new ``bcast`` checks. A fresh clone of it, with ``build/``
a link to an empty folder, was built and judged in this order (run
release-1.1):

1. ``make bfd_core bfd_top top-layout handoff``, 17 minutes: both levels
   from RTL to GDS, the top's ECO, equivalence of the routed netlists, the
   early drop run, the floorplan checks and the hand-off views. Both final
   DEFs are byte for byte those of the layouts that top-signoff-9 and
   core-signoff-8 judged. The build was started from commit 2ae0fc0, which
   differs from d6722ad only in ``runs/signoff.csv``, and the clone was
   brought to d6722ad before the sign-off runs.
2. ``signoff run signoff/bfd_core.toml --release`` (6 jobs, 21 minutes)::

       PASS  lock         2 of 2 items passed
       PASS  record       16 of 16 items passed
       SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

3. ``signoff run signoff/bfd_top.toml --release`` (8 jobs, 39 minutes) and,
   beside it, ``make checks``::

       PASS  lock         2 of 2 items passed
       PASS  ir           2 of 2 items passed
       PASS  drc          3 of 3 items passed
             note: the deck ran on 271 of the die's 1352 windows
       PASS  record       18 of 18 items passed
       SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

       PASS scan_shift bfd_top: 80 chains of at most 612 flops shift exactly
       PASS mbist_gate: 72 macros as expected in clean 2574 cycles ...
       PASS flat_timing: worst setup 10.8 ps, worst hold 10.6 ps over 6 of 6 runs

Every project check passed (``make checks`` exit 0). These steps are those
of ``make signoff``, with the sign-off runs given ``--release``.

The release figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - bfd_core
     - bfd_top
   * - Setup, worst (ps)
     - +43.1
     - +6.9
   * - Hold, worst (ps)
     - +9.5
     - +14.6
   * - Power on the workload (mW, estimate)
     - 84.7
     - 704.9
   * - Static drop, worst rail
     - 0.56%
     - 1.87%
   * - Die area (um2)
     - 11,461
     - 133,252
   * - Cells synthesized
     - 24,750
     - 30,352
   * - Global-route edges over capacity
     - 0
     - 0

``signoff/pending`` is empty. What the release leaves open is listed in the
README, section 3.
