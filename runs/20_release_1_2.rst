.. ===========================================================================
.. 20_release_1_2.rst : release 1.2 from a clean checkout
.. ===========================================================================

Release 1.2 from a clean checkout
=================================

Release 1.2 is commit f349d79. It carries the CORE_ENABLE ECO of record
(eco-3, ``runs/19_eco_core_enable.rst``). A fresh clone of it, with
``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 113 minutes, with exit status 0 (run
release-1.2). The steps of that target are listed below.

1. ``make bfd_core bfd_top top-layout handoff eco``: both released levels
   from RTL to GDS with their hand-off views, then the ECO on the released
   top. The three final DEFs are byte for byte those of the layouts that
   core-signoff-8, top-signoff-9 and eco-signoff-1 judged (MD5 ``3a3f5032``,
   ``83509e51`` and ``567448ff``).
2. ``signoff run signoff/bfd_core.toml --release`` beside ``make checks``.
3. ``signoff run signoff/bfd_top.toml --release``.
4. ``signoff run signoff/bfd_top_eco.toml --release`` beside ``make
   eco-checks``.

The sign-off verdicts, each with the locked limits compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2151 s
            note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

    PASS  frozen       6 of 6 items passed, 260 s
            note: placement: frozen.except allows 325 changes
    PASS  bench        16 of 16 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfd_top-eco: 31 passed; not applicable: antenna, rebuilt,
    faults

The project's checks on the released levels and on the ECO top, from the
same run::

    PASS flat_timing: worst setup 10.8 ps, worst hold 10.6 ps over 6 of 6 runs
    PASS scan_shift bfd_top: 80 chains of at most 620 flops shift exactly,
         each on one clock, 1368 cycles (four states)
    PASS mbist_gate: 72 macros as expected in clean 2574 cycles ... timeout
         65535 cycles ... on build/eco/6_final.v and build/bfd_core/6_final.v
    PASS flat_timing: worst setup 9.6 ps, worst hold 10.9 ps over 6 of 6 runs
    PASS disabled_core netlist: u_core2 disabled and silent, 16 results
         equal to the model, no unknown output in 24735 samples
    PASS disabled_core rtl: u_core2 disabled and silent, 16 results equal
         to the model, no unknown output in 24735 samples

The first flat timing line is the released top's, the second the ECO
top's. Every check of ``make checks`` and ``make eco-checks`` passed.

The release figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - bfd_core
     - bfd_top (1.1)
     - bfd_top-eco (1.2)
   * - Setup, worst (ps)
     - +43.1
     - +6.9
     - +7.9
   * - Hold, worst (ps)
     - +9.5
     - +14.6
     - +14.5
   * - Power on the workload (mW, estimate)
     - 84.7
     - 704.9
     - 705.0
   * - Static drop, worst rail
     - 0.56%
     - 1.87%
     - 1.87%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - Mutants caught, all and control
     - 30 of 30, 15 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Cells added and removed by the ECO
     -
     -
     - 1,265 (at most 1,524)

``signoff/pending`` is empty. What the release leaves open is listed in the
README, section 3.
