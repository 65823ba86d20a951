.. ===========================================================================
.. bfd_core_route.rst : partition clock tree and routing runs
.. ===========================================================================

Partition clock tree and routing
================================

1 Clock tree and macro clock pins
---------------------------------

The tree is built from BUF cells alone, with a 25 ps skew bound, after the
twelve macro clock pins are taken off the clock net. Hung straight on the
nearest register leaf, each macro pin (25 fF, the load of about 50 register
pins) slowed its leaf and was clocked up to 95 ps after the registers around
it. Each macro now gets its own BUFx16f beside its pins, driven from the
input net of the nearest ungated register leaf, so it sits at leaf depth.

The worst hold skew with one buffer a macro still reads::

     216.09 source latency bc_data_q[33]$_DFF_P_/CLK ^
    -310.42 target latency u_hard2.u_macro/clk ^

The macros are clocked about 70 ps after the registers. That helps the
paths into them and costs hold buffers on their inputs, and the paths out of
them keep over 330 ps, so the buffer was left at this size.

2 Global route overflow
-----------------------

At a layer adjustment of 0.25 the final global route kept two gcell edges a
track short after every round, and a route with 150 rounds ended the same::

    Total          1155324        404866           35.04%             1 /  1 /  2

With 0.20 both the first and the final route end at zero overflow.

3 Router violations at the east macro column
--------------------------------------------

The first detailed route left 9 violations after 6 rounds, all on M4 where
two channel macros of the east column abut::

    violation type: Short
        srcs: net:_04881_ inst:u_weak0.u_macro
        bbox = (92.3040, 39.4560) - (92.3770, 39.4800) on Layer M4

The macro's lowest read pin (``rd_out[0]``) lies 48 nm above its bottom
edge, so its access wire touched the macro below and its own VSS rail. The
column now has a gap of 0.96 um (20 M4 tracks) between macros, and the next
route ended with no violation.

4 Figures
---------

The table gives the func figures of each stage. Setup and hold are at the
slow (SS) and fast (FF) corner, with the 8 ps hold uncertainty of the
constraints included. The stages up to global route are timed on estimated
wires with the test pins free, the final one from its own SPEF in every
mode, where func and mbist read the same worst paths.

=================  =======  =======  =======  =======  ========  ======
Stage              SS WNS   SS hold  FF WNS   FF hold  Overflow  Router
=================  =======  =======  =======  =======  ========  ======
Clock tree         +25.4    +25.1    +164.3   +10.1    n/a       n/a
First global       -5.3     +25.6    +161.2   +8.5     0         n/a
Global, repaired   +20.6    +29.3    +158.9   +10.4    0         n/a
Final (SPEF)       +26.5    +28.1    +163.5   +10.5    0         0
=================  =======  =======  =======  =======  ========  ======

All figures are in ps. The macro views are typical only, so every figure is
an estimate. The worst macro path keeps 54.8 ps in func (into ``u_dec1``).
The routed partition has 7,150 um2 of cells at 64% utilization, and the
flow inserted 1,179 hold buffers in all, most of them on scan inputs.

5 Not checked here
------------------

Hold inside the partition under flat timing at the top was not run. The
10 ps margin beyond the hold uncertainty rests on the 4 to 6 ps loss seen on
earlier blocks.
