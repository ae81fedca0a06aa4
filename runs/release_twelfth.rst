Twelfth clean-checkout run of make signoff
==========================================

This run started ``make signoff`` with the Makefile's defaults (8 threads)
from a fresh clone at aa3f5e6, with an empty ``build/`` folder and an empty
``HOME``, pinned to seven cores (8 to 14). A second clean-checkout run at
1213a27 was started beside it on cores 0 to 7. Both routing stages reached
detailed routing together, and the kernel's out-of-memory killer stopped
the one at 1213a27 when the two held 33 GB each; nothing of that run is
used. Detailed routing of this block alone peaks at 45 GB, so only one run
fits the machine's 48 GB at a time.

The ECO round ended with setup +24.1 ps and hold -5.2 ps at FF, no pin
over the slew or capacitance limits, no clock net over 55 ps and no router
violation. The touch-up stage repaired hold (10 hold buffers, 20 nets
touched); its partial route stopped on DRT-1231 at
``g_lane[0].u_lane/g_channel[0].hi_1[4]$_DFF_P_/SE``, a scan input of a flop
it had not touched, and it then routed every net again from the guides.
The later stages, the sign-off command and the project's own checks had
not ended when this record was written, and it gives no figure of theirs.

Change under test
-----------------

The ECO round's clock-slew repair had hung the far loads of a lane gate
clone's leaf (``clknet_1_1__leaf_u_clkrst/g_cg_lane[0].u_cg.u_icg_clone_78``)
on a buffer one level below the leaf driver. On the ECO database of 52498e7
(``release_eleventh.rst``) that buffer clocked its two registers at 351.0
and 352.8 ps, the block's latest, against a mean of 292.7 ps and a next
latest register of 335.5 ps. The repair now moves such loads to a clone of
the driver, fed from the driver's own input nets and placed among them, so
that they stay at the tree level of the driver's other loads. A repeater
that repair put on a clock wire still gets a tree buffer below it.

Outside the flow, on this run's clock-tree database with placement
estimates and the split distance lowered to 20 um so that the repair had
leaves to work on, three leaves driven by the strongest tree buffer were
treated (``/var/cache`` harness, not committed). Where the leaf buffer is
fed by a tree buffer, the moved loads came earlier (348.9 to 344.3 ps and
338.5 to 335.7 ps) and the loads left on the leaf 1 to 2 ps later. Where
the leaf buffer is fed by a repeater that the clock-tree stage put on its
long input wire (``clkbuf_3_6__f_clk_regs_repeater``), every load of the
leaf came 11 to 13 ps later (348.8 to 360.8 ps), because the clone
lengthened the repeater's wire. The repair does not yet weigh the two
choices by timing; this weakness stands.

In this run the ECO round found the same leaf at 115.1 ps of slew at SS
and moved its two far loads to the driver's clone::

  flow: eco: clock net clknet_1_1__leaf_u_clkrst\/g_cg_lane\[0\].u_cg.u_icg_clone_78 at 115.1 ps, 2 loads further than 30 um moved onto the driver's clone eco_clock_clone_0

Stages
------

=================  ========  ===================================
Stage              Time (s)  Result
=================  ========  ===================================
floorplan          108
scan               9
global placement   780       setup -77.5 ps
placement          70        setup +62.1 ps
clock tree         2,350     setup +23.4 ps, hold +7.5 ps FF;
                             registers 285.1 to 341.4 ps,
                             mean 316.7 ps (estimated)
routing            7,220     setup +8.6 ps, 0 router violations
ECO round          5,770     before: setup -21.7 ps, hold -7.2 ps,
                             46 slew pins, one clock net over
                             55 ps; after: setup +24.1 ps, hold
                             -5.2 ps, none over a limit, 0 router
                             violations; round kept
=================  ========  ===================================

The clock-tree figures equal those of 52498e7. The routed block differs
from that run's, whose extraction read setup +13.3 ps before the ECO round:
the routing stage here ran on seven cores, at first beside the other run.
