.. ===========================================================================
.. 26_release_1_7.rst : core reset answer repair of release 1.7
.. ===========================================================================

Core reset answer repair of release 1.7
=======================================

Release 1.7 mends one fault of the register block that release 1.6 shows
when ``core_rst_n`` falls in the last ``hclk`` cycle of a core access, and
lays out the top again from the RTL on the released floorplan, outlines,
pins, grid, period and limits. The partition is unchanged (core-route-12).
The figures below come from the runs named in ``runs.csv``: top-route-32
for the top's layout, top-signoff-14 and core-signoff-14 for the sign-off
that wrote the records, checks-11 for the project's checks, gap-2 and
correlation-1 for the register means and the final extraction, and
release-1.7 for the release run.

1 Fault and check
-----------------

The agent took a request while ``fabric_alive & access_req_sync &
~access_ack_q & ~start_pending_q`` was high and loaded its answer, the read
word and the error flag, into registers without reset. When the core reset
fell, its clear reached ``access_ack_q`` and ``u_access_req_sync`` at
slightly different instants. With the acknowledge cleared first, the take
rose for that skew, and a ``core_clk`` edge inside it loaded the answer
again from a partly cleared core domain while the slave, which had already
seen the acknowledge, read it. A STATUS read of ``0x0000_3501`` completed
OKAY with ``0x0000_3001``, and a refused MBIST start completed OKAY.

The new check, ``check-core-reset-answer``, was written from the rule of the
interface apart from the repair. It lists every register of ``bfd_regs``
that the core reset clears, forces each bit, and each modelled status bit,
to its reset value at its own instant within a window, and sweeps that
window over a STATUS read and a refused start. Its verdicts are listed
below.

===========================  ==================================================  ====================================
Check                        Release 1.6's RTL                                   Release 1.7
===========================  ==================================================  ====================================
``check-core-reset-answer``  FAIL: 7 of 6,219 runs (hclk 1,336 ps) and 11 of     PASS: 6,889 and 7,364 runs, at most
                             6,649 (1,428 ps), OKAY reads of ``0x0000_3001``,    10 wait states, also with a window
                             ``0x0000_0101``, ``0x0000_1401`` and                of 720 ps
                             ``0x0000_1501``, refused starts with OKAY
Locked benches               PASS: 16 of 16 items                                PASS: 16 of 16 items
===========================  ==================================================  ====================================

The take is now ``fabric_alive & access_req_sync & armed_q``. ``armed_q`` is
cleared by the take and by the core reset, and set again only by a low
request, so every term is a flop that the core reset clears to 0, and a
clear that reaches them at different instants can end a take but never
start one. The acknowledge rises two ``core_clk`` edges after the load
(``answer_loaded_q``, ``answer_settled_q``), so an answer taken from a
partly cleared domain is never acknowledged. The reach of the clear was
measured on the layout (section 2).

Four forms came before this one. The table below lists each with the
check that rejected it.

============================================  ============================================================
Form                                          Result
============================================  ============================================================
Armed flag set by a low request, cleared by   Locked bench FAIL in ``reset_core`` and ``enable_reset``:
a high one and while ``fabric_alive`` is      accesses caught by the core reset ended OKAY 3.1 to 4.1
low; acknowledge synchronizer on ``hclk``     ``hclk`` cycles after it, beyond the bench's bound of 3
without the core reset
The same with the synchronizer as before      ``check-ahb-reset`` FAIL: 2 of 75 and 34 of 275 runs hung,
                                              the first access after a fabric release waiting on a flag
                                              that only a low request sets
The flag no longer cleared while              ``check-ahb-reset`` FAIL: 21 of 275 runs hung, the request
``fabric_alive`` is low                       having cleared the flag before ``fabric_alive`` rose
The flag cleared only by a take, the          every check passed; dropped because the measured spread of
acknowledge one edge after the load           the clear (668 ps at SS, section 2) reached one ``core_clk``
                                              cycle
============================================  ============================================================

With the new take, the self-test's flaw of an acknowledge raised while
``fabric_alive`` is low no longer lost a write, because the write was taken
when ``fabric_alive`` rose, after the slave had ended it. ``check-ahb-reset``
now requires the enables at the agent's output to hold a CORE_ENABLE write's
value at the edge that ends it with OKAY, and its skew run holds
``fabric_alive`` up to twelve edges late, where the flaw fails (2 of 300
runs).

2 The reach of the core reset's clear
-------------------------------------

Sign-off times the release of each clear pin as recovery and removal, but
not its assertion, on which the two edges rely. ``make top-reset-arrival``
walks each clear pin of a ``core_clk`` register of the top back through
the reset flops to ``u_core_rst_sync`` and counts the arrival against the
register's own clock, the agent's handshake flops on their slow paths and
every other register on its fast paths. Its figures on top-route-32::

    reset arrival SS: 502 clear pins on core_clk, handshake latest 150.0 ps
        (u_regs.u_agent.answer_loaded_q), other earliest -518.2 ps (u_hub.ctl_resume), spread 668.2 ps
    reset arrival FF: 502 clear pins on core_clk, handshake latest 70.5 ps
        (u_regs.u_agent.answer_loaded_q), other earliest -290.0 ps (u_hub.ctl_resume), spread 360.5 ps

The hub's registers take the core reset straight from ``core_rst_sync_n``,
while the agent takes it through the west end zone's copy
(``u_west_rst``), so the spread is about one ``core_clk`` cycle at SS and
under two. With a limit of 600 ps the target fails.

3 The top's layout
------------------

One layout of the top was built (top-route-32), with the partition of
release 1.6. Its figures against the release layout of 1.6 are listed below.

=============================  ==================  ==================
Figure                         bfd_top, 1.6        bfd_top, 1.7
=============================  ==================  ==================
Cells synthesized (sign-off)   30,909              30,903
Global route, setup at SS      +4.4 ps             -1.6 ps
Setup, sign-off (SS)           +13.6 ps            +26.2 ps
Hold, sign-off (FF)            +1.3 ps             +0.7 ps
Hold cells                     4,915               4,885
Power, workload (TT)           438.4 mW            438.5 mW
Static drop                    1.14%               1.14%
Wire length                    664,224 um          694,537 um
Port registers at SS           -21.8 to +7.3 ps    -10.7 to +7.2 ps
Port registers beyond 10 ps    195 of 771          35 of 771
Sign-off's port skew (SS)      21.8 ps             10.8 ps
Excepted endpoints             1,984               1,990
Placed setup, ideal clocks     -42.23 ps           +30.44 ps
=============================  ==================  ==================

The global route read -1.6 ps at SS, within the gate's floor of -10 ps,
and the ECO passes on the routed database closed it. The worst hold is a
flash write station input (``fw_in_tag[11]`` into ``u_fw_s1_g2``), the
class that was thinnest in release 1.6 too. The placed top's setup with
ideal clocks is positive again, so the CI's flow gate needs no pending row,
and ``signoff/pending`` is empty. The wire length grew by 4.6%, beyond the
record's 2%, so the top's record was written again. Flat timing reads setup
+11.0 ps and hold +2.2 ps in every mode at SS and FF (checks-11), and the
levels' register means lie 5.4 ps apart at SS and 4.2 ps at FF (gap-2).
On the final extraction sign-off's timer equals sign-off within 0.1 ps at
every entry, and the layout tool's timer reads the top's setup 10.1 ps
(SS) and 6.8 ps (FF) low on scan output paths from a partition's view
(correlation-1), as it did in release 1.5.

4 Sign-off
----------

The top of top-route-32 was signed off with ``signoff run --record``
(top-signoff-14, 43 min). Every check passed but ``levels``, which found
the partition's sign-off report older than the register block's RTL,
because the partition's configuration reads the whole RTL folder. The
partition, whose layout is core-route-12, was signed off again with
``--record`` (core-signoff-14), and ``levels`` then passed. Short excerpts
of the reports::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bfd_core: build/signoff/bfd_core/report.json says PASS, but changed since: rtl/bfd_regs_agent.sv
    figures: synth_cells=30903 cell_area_um2=7678 wire_length_um=6.9454e+05 power_mw=438.47
             setup_slack_ns=0.026203 hold_slack_ns=0.000671 excepted_endpoints=1990   (bfd_top)
    hold/func/FF 0.000671 ns (at least 0), fw_in_tag[11] to u_fw_s1_g2.q[85]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.010759 ns (at most 0.03335), u_unloader.host_data[49]$_DFFE_PP_/CLK
    PASS flat_timing: worst setup 11.0 ps, worst hold 2.2 ps over 6 of 6 runs
    PASS core_reset_answer: hclk 1336 ps 6889 runs 0 failed; hclk 1428 ps 7364 runs 0 failed
    reset arrival SS: 502 clear pins on core_clk, ... spread 668.2 ps

The release run release-1.7 built a clean clone of 5e13ae0, which carries
the new records, with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release`` (84 min, beside a CI run). It
ended SIGNOFF PASS at ``bfd_core`` (29 passed) and ``bfd_top`` (30 passed)
with the locked limits and the records compared, and every project check
passed. Both levels' synthesized and final netlists and DEFs were byte for
byte those of core-route-12 and top-route-32::

    PASS  record       16 of 16 items passed          (bfd_core)
    SIGNOFF PASS bfd_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed            (bfd_top)
    PASS  record       18 of 18 items passed          (bfd_top)
    SIGNOFF PASS bfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` on a clean clone of 5e13ae0 with an empty HOME passed 24 of 24
steps in 22 minutes (ci-17).

5 What failed or went unchecked
-------------------------------

* Three earlier forms of the repair failed checks (section 1): the locked
  bench's bound on an OKAY after the core reset, and hangs after a fabric
  release in ``check-ahb-reset``.
* The self-test's flaw of an acknowledge raised while ``fabric_alive`` is
  low passed ``check-ahb-reset`` on the new agent until the harness checked
  the enables at the end of each CORE_ENABLE write and held
  ``fabric_alive`` twelve edges late.
* The top's hold at FF is +0.7 ps in sign-off and +2.2 ps in flat timing,
  thin margins, on flash write station inputs.
* The station, read and host port registers lie from 10.7 ps before to 7.2
  ps after the register mean at SS, 35 of 771 of them beyond the plan's 10
  ps. Timing is met on every port path.
* ``top-reset-arrival`` takes each reset flop's clear-to-output delay as its
  clock-to-output delay, and reads the delays of the release paths that
  sign-off times, slow against fast at one corner. The partitions take the
  core reset synchronously and are not in it.
* ``check-core-reset-answer`` models the status registers in its testbench,
  reads only STATUS and starts MBIST, and spreads the clear over 60 ps by
  default. With 720 ps it passes the agent with a one-edge acknowledge as
  well, because the acknowledge synchronizer, which the core reset also
  clears, stops the answer, so no check shows the need for the second edge.
  No run writes CORE_ENABLE or reads CORE_WEIGHT under the skewed reset.
* The slave's ``ack_seen_q`` samples the acknowledge synchronizer, which the
  core reset clears between ``hclk`` edges, so that one register can go
  metastable when the reset falls. Taking the reset off the synchronizer
  widened the OKAY window beyond the locked bench's bound (section 1).
* The proofs of ``tb/equivalence/enable_mutants.py`` were run again on the
  new agent (every proof ended as expected); the other hand-run proofs were
  not, since the partition did not change.
* Carried over: the proof that STATUS idle implies the loader's idle ran
  by hand outside the project; no committed bench case for strides 0, 96,
  144 and 192; the partition's control mutants at the bar of sign-off's
  draw; ``check-port-enables`` compares enables only; sign-off's drc
  samples windows; power rests on typical-only macro Liberty.
