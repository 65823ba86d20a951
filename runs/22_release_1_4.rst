.. ===========================================================================
.. 22_release_1_4.rst : the 1.5 GHz speed grade of release 1.4
.. ===========================================================================

The 1.5 GHz speed grade of release 1.4
======================================

Release 1.4 closes the design of release 1.3 with ``core_clk`` at 667 ps in
the same outlines, pin sides, macros, grid and chains. The figures below
come from the runs named in ``runs.csv``: gap-1 for the gap, core-route-4,
top-route-12 and flat-timing-9 for the sources of release 1.3 built again at
667 ps, core-route-5, core-route-6, top-route-13, top-route-14,
flat-timing-10 and flat-timing-11 for the fixes, core-signoff-11 and
top-signoff-11 for the sign-off of the layouts of b41b940, and release-1.4.

1 The gap at 667 ps
-------------------

The routed databases of release 1.3 (commit 63a1f94, built again byte for
byte) were timed at 667 ps with no other change, in ``func`` and ``mbist``
at SS and FF, at each level and flat (``make core-gap top-gap flat-gap``,
sorted by ``flow/gap_table.py``; run gap-1). Both modes gave the same
paths, and FF had no setup or hold miss at either level or flat (worst
flat hold +11.6 ps). The failing endpoints of ``func`` at SS are listed
below by class.

===========================================  =========  =========  ==========================================
Class                                        Endpoints  Worst ps   Worst path
===========================================  =========  =========  ==========================================
Partition, weight sum (``u_weight``)         8          -15.2      ``bank_term_q`` to ``weight[7]``
Partition, schedule to syndrome banks        8          -6.1       ``u_sched.read_select`` to ``check_q``
Partition, schedule to weight sum            13         -5.9       ``u_sched.update_select`` to ``groups_q``
Partition, chain output port                 1          -4.6       ``u_weak1.rdata_q`` to ``scan_out[6]``
Partition, schedule to decision and S1       3          -2.9       ``u_sched.s2_shift`` to ``u_decide.flip_q``
Partition, syndrome bank                     1          -0.1       ``word_q`` to ``check_q``
Top, pass-through inputs ``fw_in_*``         256        -33.7      ``fw_in_tag[3]`` to ``u_fw_s1_g2``
Top, host input ``host_ready``               95         -31.8      to ``u_unloader.host_data[44]``
Top, partition chains to ``scan_out``        24         -22.3      ``u_core6/scan_out[0]`` to ``scan_out[48]``
Top, pass-through outputs ``fw_out_*``       149        -20.2      ``u_fw_s3_g1`` to ``fw_out_data[119]``
Top, flash read ``rd_data``, ``rd_valid``    34         -10.8      ``rd_data[4]`` to ``u_loader.a_data[4]``
Top, host outputs ``host_*``                 26         -10.1      ``u_unloader`` to ``host_data[38]``
Top, loader internal                         4          -4.5       ``beat_count[5]`` to ``a_entry[9]``
Flat, partition chains to ``scan_out``       35         -41.7      ``u_core6/u_sched.s0_column[2]``
Flat, pass-through and host ports            597        -40.8      ``u_fw_s3_g1`` to ``fw_out_data[119]``
Flat, inside the partitions                  264        -15.2      as at the partition, eight copies
Flat, macro inputs                           8          -12.1      into ``u_dec1`` write pins
===========================================  =========  =========  ==========================================

The clock arrivals behind these paths were measured midway between early
and late. The partition's registers saw the clock 225.8 ps after its pin at
SS, and its macro pins 49 to 64 ps after that mean. The top's registers
averaged 552.2 ps after the port. Timed flat, the partitions' registers
averaged 538.8 ps, 13.5 ps before the top's (1.3 ps before at FF), because
the top's tree was balanced to the partition view's clock tree path, which
is the latest register with the late derate. The top held 7,679 hold
buffers and the partition 1,877.

The macro rows were also taken at the planned clock arrival of the macro
pins, the register mean plus 15 ps. With the hold buffers of release 1.3
kept, the worst input paths fell to -32.2 ps (``u_dec1``, from
``bc_addr_q[5]``), -20.0 ps (``u_dec0``, from ``send_active``), -18.9 ps
(``u_hard2`` chip enable, from ``bc_kind_q[2]``) and -2.6 ps (``u_hard0``),
and the worst gate enable to 14.4 ps (``u_dec2`` read clock, from
``u_ctrl.iteration``). The output paths kept at least 274.8 ps.

The sources of release 1.3 built again at 667 ps, with no RTL change
(core-route-4, top-route-12), met setup in the partition (+30.3 ps) and
left -10.1 ps at the top, on ``rd_valid`` into ``u_loader.rd_ready`` and
the load state, and -19.1 ps flat on 112 endpoints. The partition's
internal classes were therefore closed by the flow at the new period, and
the RTL changes come from the flash read input (top-route-12,
``rd_valid`` to ``u_loader.rd_ready``) and the planned macro rows above.

2 Fixes
-------

**Crossings and fabric clock.** The ``core_clk``/``hclk`` bounds are
written from the functional period (S4). The testbench runs ``hclk`` at
2.003 core periods, 1,336 ps at 667 ps, and sign-off's bench item failed on
the design description's 1,428 ps, so the fabric clock is described and
timed at 1,336 ps, which also holds at 700 MHz.

**Flash read input (S2, S3).** The loader's state and the MBIST grant work
from registered copies of ``rd_valid``, ``rd_data`` and ``rd_last``; only
``rd_valid & rd_ready & rd_last`` runs from the pins to the ``rd_ready``
flop, and a start is granted or refused one cycle after it is taken. The
decode start keeps its cycle (30 after the last beat), the codeword takes
1,393 cycles as before (19.84 Gb/s), and MBIST holds ``rd_ready`` low for
one more cycle (2,578). ``rd_valid`` now reaches 2 registers instead of 18.
The top went from -10.1 ps to +5.1 ps and flat timing from -19.1 ps to
+17.7 ps (top-route-13, flat-timing-10).

**Macro clock taps (S1).** Each macro's gates are clocked from a tree
buffer of their own, fed from the net two levels above the nearest leaf and
sized by timing each step at SS, so the gates' long wires load a branch and
not the registers' tree. The macro pins moved from +35.2 to +42.8 ps after
the register mean (the old taps at 667 ps, core-route-4) to -0.9 to +11.4
ps, and the partition's hold buffers from 1,563 to 1,134 (core-route-5).

**Registered macro ports (S1).** Every gate enable comes from a register
of its own in the memory wrapper, loaded one cycle ahead, and every
address, data and enable pin of a macro from a register through the collar
multiplexer alone. The logic that stood between the registers and the pins
moved in front of them in the same stage, so the flip loop keeps four
cycles. A wrapper assertion holds each gate register equal to the enable
at its macro pin in every cycle of the bench. Each core gains 210
registers (4,647).

**Inter-level clock.** The top's tree builder reads a run-time copy of the
partition view whose clock tree path holds the partition's measured mean
insertion (``make core-insertion``) with a lead, and each partition pin's
buffer is then sized, or a buffer added, until its registers land nearest
the top's mean at both corners; the port leaves are tuned the same way.
The sign-off views are unchanged. With the offset gone, the top's hold
margins after the tree and on global routes fell from 10 and 20 ps to 0 and
6 ps.

**Global route.** With the registered ports, seven M2 edges west of the
hub were one track short against the reserve of 0.25, with free tracks on
every edge; a reserve of 0.2 leaves no overflow.

The figures before and after are listed below.

===================================  ==============  ==============  ==============
Figure                               Release 1.3     1.3 at 667 ps   Release 1.4
===================================  ==============  ==============  ==============
Partition setup, SS func             +37.0 ps        -15.2 ps        +33.2 ps
Partition hold, FF                   +7.9 ps         +7.9 ps         +9.7 ps
Top setup, SS func                   +13.7 ps        -33.7 ps        +9.0 ps
Top hold, FF                         +13.5 ps        +13.5 ps        +11.7 ps
Flat setup, SS                       +5.3 ps         -41.7 ps        +13.2 ps
Flat hold, FF                        +11.6 ps        +11.6 ps        +11.9 ps
Worst macro path, SS func            50.5 ps         3.5 ps          99.0 ps
Worst gate enable, SS func           95.9 ps         48.9 ps         254.7 ps
Macro pins after the register mean   +49 to +64 ps   same            -0.3 to +15.3 ps
Partition register mean, SS          225.8 ps        same            229.1 ps
Flat offset of the levels, SS, FF    -13.5, -1.3 ps  same            +1.5, +2.0 ps
Hold buffers, partition              1,877           same            1,336
Hold buffers, top                    7,679           same            4,336
Partition registers                  4,437           4,437           4,647
Partition utilization, routed        64.2%                           64.7%
SLVT share, worst level              8.11%                           9.67%
Power, partition, TT workload        49.6 mW                         52.1 mW
Its nine macros                      38.6 mW                         39.4 mW
Its logic and clock                  10.9 mW                         12.8 mW
Top's own cells                      26.5 mW                         28.7 mW
Power, block, TT workload            423.0 mW                        445.7 mW
Throughput                           18.5 Gb/s                       19.84 Gb/s
===================================  ==============  ==============  ==============

The column "1.3 at 667 ps" is the gap run on the databases of release 1.3,
whose hold figures do not depend on the period.

The partition holds 1,336 hold buffers, not the 1,165 of release 1.2 that
the plan expected: 666 of them stand in front of macro inputs, because each
macro pin is now driven straight from a register and the macro Liberty asks
50 ps of hold. The top holds 4,336, against 7,679.

3 Sign-off
----------

``make signoff`` on the layouts of b41b940 (core-signoff-11,
top-signoff-11) passed every check at both levels but the record, which
held the figures of release 1.3, and the top's level item, which follows the
partition's verdict. The record was then written from these runs
(``flow/record_signoff.py``). Lines from the reports::

    PASS  slack        54 of 54 items passed            (bfd_core)
    PASS  mutants      2 of 2 items passed              (bfd_core; control mutants 14 of 20 caught)
    PASS  goals        2 of 2 items passed              (bfd_core, 52.13 mW)
    PASS  slack        69 of 69 items passed            (bfd_top)
    PASS  clocks       24 of 24 items passed            (bfd_top, port skew 17.6 ps)
    PASS  drc          3 of 3 items passed              (bfd_top)
    PASS  goals        4 of 4 items passed              (bfd_top, 445.74 mW, 19.84 Gb/s)
    PASS flat_timing: worst setup 13.2 ps, worst hold 11.9 ps over 6 of 6 runs
    PASS macro_slack: worst 99.0 ps on the paths of 9 macros and their 12 gate enables
    PASS macro_clock_gates: 12/12/12 macro clock pins in 3 DEFs, each driven through its own gate

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of 937d178 with an empty build folder (release-1.4), took 69 minutes
and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed in it, and the DEFs and netlists of both levels
were byte for byte those of core-route-6 and top-route-14.

4 What failed or went unchecked
-------------------------------

* The plan asks for the station, read and host port registers within 10 ps
  of the mean. Sign-off reads them within 17.6 ps at every corner (its bound
  is 30 ps), and the flow's tuning left one unloader leaf 10.9 ps from the
  flat mean at SS, because a buffer is too coarse a step there. The cause was
  found after this run, and the port registers were brought within 10 ps
  of the mean (``runs/23_port_registers_1_4.rst``).
* Timing repair at placement put buffers on the static ``test_mode`` net,
  and later repairs moved the macro gates' test enables behind four
  inverters. A ``set_dont_touch`` on the net before placement did not stop
  it, and kept the net unbuffered at a cost of 272 ps at global route, so it
  was not kept. The macro clock gate check now passes inverter pairs and
  fails on an odd count.
* The partition's control mutants are caught 14 of 20, exactly at sign-off's
  bar. The three new survivors (``u_weak1.ce_q`` stuck at 1, a gate
  register's reset value, its collar operation stuck at 1) only cost power.
  Sign-off strips assertions from mutants, and ``make check-mutant-bench``
  shows each one failing the wrapper's gate assertion in a bench run.
* The locked bench cannot see an extra macro enable. ``make
  check-port-enables`` compares every registered enable with the formula of
  release 1.3 in all twelve runs; addresses and write data are not compared.
* The proofs of ``tb/equivalence`` run by hand, outside CI.
* Sign-off's drc judged a sample of the windows, and the power figures rest
  on the typical-only macro Liberty.
* The top's own report reads hold at FF +2.2 ps on ``host_data`` outputs,
  where sign-off reads +11.7 ps at the top.
