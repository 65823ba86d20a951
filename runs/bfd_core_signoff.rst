.. ===========================================================================
.. bfd_core_signoff.rst : first whole sign-off run of the routed partition
.. ===========================================================================

Partition sign-off
==================

1 Verdict
---------

The first whole run read the routed DEF and GDS of commit 9d11589 and ended
``SIGNOFF FAIL``. Most failures were pending rows under which nothing failed
any more (antenna, lvs, rtl, parasitics, slack, routing, equiv, power,
clocks, gatesim, drc), and those rows were removed. The lines that decided
the next work were::

    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
          bc_valid, ctl_resume, ctl_send, ctl_stop, ctl_unload
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 0.83729 % (at most 0.75), 5.86 mV at
          clkbuf_macro_u_hard1_u_macro (89.37, 81)
    ERROR record       runs/signoff.csv has no row for bfd_core

Its figures were func setup slack +31.1 ps at SS, hold slack +10.5 ps at
FF, 234,160 um of signal wire and 84.7 mW.

2 Fixes
-------

The clock tree stage now puts a BUFx2 between each input port and the gates
that it feeds where the port reaches more than edge registers. Eight
control inputs got one. The global route then left one gcell edge a track
short, and a layer adjustment of 0.18 in place of 0.20 cleared it. The
routed design keeps no router violation and meets setup and hold in every
mode (SS setup +23.5 ps, FF hold +10.8 ps by the flow's SPEF).

The VSS drop sits where the east column's macros and their BUFx16f clock
buffer share the rails beside the 0.96 um gap. It stays on the pending list
with its figure.

3 Not run
---------

After the fixes only electrical, slack, ir and routing were run again::

    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    OPEN  ir           fail drop/VSS: 0.82357 % (at most 0.75)

Setup slack was then +27.8 ps and hold slack +10.7 ps. The other checks
were not run on this layout, and the record row needs a whole run with
``--record``, which was not made.
