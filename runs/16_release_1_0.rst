.. ===========================================================================
.. 16_release_1_0.rst : release 1.0 from a clean checkout
.. ===========================================================================

Release 1.0 from a clean checkout
=================================

Release 1.0 is commit 49a3875. A fresh clone of it, with ``build/`` a link
to an empty folder, was built and judged in this order (run release-1.0):

1. ``make bfd_core bfd_top top-layout handoff``, 15 minutes: both levels
   from RTL to GDS, the top's ECO, equivalence of the routed netlists, the
   early drop run, the floorplan checks and the hand-off views. Both final
   DEFs are byte for byte those of the layouts that top-signoff-6 and
   core-signoff-6 judged.
2. ``signoff run signoff/bfd_core.toml --release`` (6 jobs, 18 minutes)::

       PASS  lock         2 of 2 items passed
       SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

3. ``signoff run signoff/bfd_top.toml --release`` (8 jobs, 36 minutes) and,
   beside it, ``make checks``::

       PASS  ir           2 of 2 items passed
       PASS  drc          3 of 3 items passed
             note: the deck ran on 271 of the die's 1352 windows
       PASS  record       18 of 18 items passed
       SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

       PASS scan_shift bfd_top: 80 chains of at most 612 flops shift exactly
       PASS mbist_gate: 72 macros as expected in clean 2574 cycles ...
       PASS flat_timing: worst setup 5.7 ps, worst hold 7.5 ps over 6 of 6 runs

Every project check passed (``make checks`` exit 0). These steps are those of
``make signoff``, with the sign-off runs given ``--release``.

The release figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - bfd_core
     - bfd_top
   * - Setup, worst (ps)
     - +43.1
     - +2.3
   * - Hold, worst (ps)
     - +9.5
     - +15.2
   * - Power on the workload (mW, estimate)
     - 84.7
     - 704.1
   * - Static drop, worst rail
     - 0.56%
     - 1.89%
   * - Die area (um2)
     - 11,461
     - 133,252
   * - Cells synthesized
     - 24,750
     - 30,352

What the release leaves open is listed in record 15, section 4, and in the
README.
