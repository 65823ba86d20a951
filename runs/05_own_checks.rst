.. ===========================================================================
.. 05_own_checks.rst : scan shift, reset X-check and SLVT share
.. ===========================================================================

Project checks on the placed netlists
=====================================

The project's own checks of ``tests/tests.mk`` were run on the placed
netlists of run ci-2 (commit 646f977, simulation template of the next
commit). Each of them was seen to fail once on a bad input when it was
written.

The results are listed below.

==================  ====================================================  ======
Check               Result                                                Time
==================  ====================================================  ======
check-scan-core     8 chains of at most 555 flops shift exactly, 1,238    9 s
                    cycles, four states
check-scan-top      80 chains (64 through the partitions) of at most      29 s
                    604 flops shift exactly, 1,336 cycles, four states
check-xcheck-top    no control output unknown after reset, RTL of         1 s
                    bfd_top, 600 samples, four states
check-xcheck-core   no control output unknown after reset, synthesized    2 s
                    bfd_core, 400 samples, four states
check-slvt          4.64% partition, 5.11% top, 4.71% in all (limit 28%)  1 s
==================  ====================================================  ======

Not run: ``check-macro-slack`` and ``check-mbist-gate``, whose scripts are
not written yet. The macro path slack above comes from the placement
report of the flow instead (``02_core_placement.rst``). The scan shift ran on
placed netlists, not routed ones.
