.. ===========================================================================
.. 11_project_checks.rst : project checks on the routed netlists
.. ===========================================================================

Project checks on the routed netlists
=====================================

``make checks`` ran on the routed partition and the routed top of run
top-route-3 (commit 949a257). Every check first ran on a broken input of its
own in ``make checks-selftest`` (14 broken inputs, each failed for its flaw,
and 9 unbroken twins passed; ``tests/README.rst`` lists them). The verdict
lines are listed below.

=====================  ====================================================================
Check                  Verdict line
=====================  ====================================================================
Scan shift             PASS, partition 8 chains of at most 555 flops and top 80 chains of
                       at most 604 flops shift exactly (four states)
Four-state reset       PASS, no control output unknown after reset (top RTL, 600 samples;
                       partition netlist, 400 samples)
SLVT share             PASS, at most 6.72% at every level and in all, limit 28%
Macro path slack       PASS, worst 83.4 ps on the paths of 9 macros, limit 40 ps
                       (estimates, typical-only macro models)
MBIST, routed          PASS, 72 macros in 2,574 cycles on both routed netlists
MBIST, synthesized     PASS, 72 macros in 2,574 cycles
Floorplan              PASS, 25 of 25 checks on the placed layouts
Utilization            PASS, 63.7% of the 108.32 x 103.68 um core, fill left out
Chains                 PASS, partition 8 chains of 552 to 555 flops, top 16 of 357 to 604
Channels               PASS, 6 channels of 8.868 um, limit 12 um
Flat timing            FAIL, 2 of 6 runs: setup -5.6 ps in func and mbist at SS
=====================  ====================================================================

Flat timing read both final netlists, the top's SPEF and the partition's
SPEF for each of the eight copies (``read_spef -path``), one session a mode
and corner. Its figures are listed below.

==========  ============  ============  ==========
Run         Setup WNS     Setup TNS     Hold WNS
==========  ============  ============  ==========
func SS     -5.6 ps       -56.5 ps      +28.7 ps
func FF     +160.7 ps     0             +10.9 ps
mbist SS    -5.6 ps       -56.5 ps      +28.7 ps
mbist FF    +160.7 ps     0             +10.9 ps
shift SS    +69.1 ps      0             +28.7 ps
shift FF    +397.2 ps     0             +10.9 ps
==========  ============  ============  ==========

The 31 failing endpoints are ``fw_out_`` ports, from station 3 of group 1
(for example ``u_fw_s3_g1.q[47]`` to ``fw_out_data[138]``). The top's own
timing, with the partitions as their Liberty views, gives these paths
+0.2 ps. Flat timing counts the port budgets from the register nearest the
mean clock arrival among all 44,665 registers, the partitions' included,
and the top's timing among its own 9,169, so the two reference points
differ. The miss is listed as ``flat_timing_setup``. Inside the partitions
flat hold is +10.9 ps, against +9.5 ps for the partition alone.
