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

Its finished block passes the sign-off command's electrical check, and its
clock check on every item; that check still reads FAIL only because
``signoff/pending`` kept the row ``pdsc:clocks``, under which nothing fails
any more, and the row is removed now. ``make clock-budget`` measures
342.6 ps of insertion (limit 350 ps, met) and 88.1 ps of skew (limit 80 ps,
missed) at SS, against 358.3 ps and 99.9 ps at 62b92b1 and 355.8 ps and
109.6 ps at c1590fc. The block misses hold at FF by 5.2 ps on 7 endpoints
(``u_lmem/g_fifo[0].head_data[92]`` to the write data of line-memory
bank 0), which the ECO round left and the touch-up stage repaired, but the
touch-up's block was rejected for its router violations. So this run does
not sign the block off, and release 1.2 (62b92b1) stays the latest block
that the sign-off command passes.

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
touch-up           6,082     10 hold buffers, 20 nets touched;
                             route stopped (DRT-1231), full route
                             left 143 violations; block rejected,
                             ECO round's block kept
finishing          182
=================  ========  ===================================

The clock-tree figures equal those of 52498e7. The routed block differs
from that run's, whose extraction read setup +13.3 ps before the ECO round;
the routing stage here ran on seven cores, at first beside the other run.

Touch-up
--------

The touch-up stage found the ECO round's block short of hold at FF and
repaired it (10 hold buffers, 20 nets touched). Its route of those nets
stopped on DRT-1231 at ``g_lane[0].u_lane/g_channel[0].hi_1[4]$_DFF_P_/SE``,
a scan input of a flop it had not touched, as in the runs of 8894e59 and
52498e7. It then removed every signal wire and routed the block again from
its guides, for ten passes as the ECO round does, and ended with 143 router
violations::

  flow: 5_2_touch_after: setup 21.4 ps, hold 10.1 ps, 0 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 143 router violations
  flow: 5_2_touch: the touch-up made router violations worse, the block before it is kept (rejected in build/pdsc/5_2_touch_rejected.odb)

The block was finished from the ECO round's database, with its hold miss.
That route now runs to the router's own pass limit after a stop (9c23b13,
not yet run).

Sign-off command
----------------

The sign-off command ran on the finished block, and the project's own checks
beside it::

  PASS  size         2 of 2 items passed, 59 s
  PASS  design       14 of 14 items passed, 63 s
  PASS  placement    4 of 4 items passed, 67 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  grid         7 of 7 items passed, 128 s
  PASS  bench        16 of 16 items passed, 298 s
  PASS  coverage     3 of 3 items passed, 333 s
  PASS  lvs          7 of 7 items passed, 662 s
  PASS  macros       11 of 11 items passed, 907 s
  PASS  electrical   13 of 13 items passed, 1039 s
  PASS  parasitics   3 of 3 items passed, 1044 s
  PASS  corners      11 of 11 items passed, 1046 s
  FAIL  slack        34 of 36 items passed, 1049 s
          fail hold/func/FF: -0.00521 ns (at least 0), u_lmem/g_fifo[0].head_data[92]$_DFF_P_/QN to u_lmem/u_bank0.u_macro/wd_in[92]; 7 of 43705 endpoints miss, by 0.0166 ns in all
          fail hold/shift/FF: -0.00521 ns (at least 0), u_lmem/g_fifo[0].head_data[92]$_DFF_P_/QN to u_lmem/u_bank0.u_macro/wd_in[92]; 7 of 43757 endpoints miss, by 0.0166 ns in all
  PASS  crossings    5 of 5 items passed, 1075 s
  PASS  power        4 of 4 items passed, 1130 s
  PASS  exceptions   3 of 3 items passed, 1864 s
  PASS  constrained  19 of 19 items passed, 1864 s
  PASS  sdc          21 of 21 items passed, 1864 s
  FAIL  clocks       16 of 17 items passed, 1864 s
          fail pending/*: nothing fails under the pending row pdsc:clocks: remove the row
  PASS  ir           2 of 2 items passed, 1987 s
  PASS  rtl          7 of 7 items passed, 2911 s
  PASS  routing      6 of 6 items passed, 3140 s
  PASS  gatesim      24 of 24 items passed, 3269 s
  PASS  drc          3 of 3 items passed, 3351 s
  PASS  equiv        6 of 6 items passed, 3370 s
  PASS  mutants      2 of 2 items passed, 3556 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL pdsc (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Electrical passes every item. Clocks passes every item of the block, port
registers and clock-pin slew among them, and fails only on the pending row
``pdsc:clocks`` of the block of c1590fc, under which nothing fails; the row
is removed. Slack passes setup in both modes at SS, TT and FF and fails hold
at FF by 5.2 ps on 7 endpoints, the write data of line-memory bank 0 from
its write FIFO (``u_lmem/g_fifo[0].head_data[92]`` to
``u_lmem/u_bank0.u_macro/wd_in[92]`` at worst), the misses that the ECO
round left.

Own checks
----------

=================  ======  =====================================================
Check              Result  Figure
=================  ======  =====================================================
``cases``          pass    the ten cases of the design review
``lanes``          pass    pixel duty 96.41 at two lanes, 91.69 at three, no
                           input stall
``gating``         pass    20,726 of 20,852 flops (99.4%) behind clock gates
``vt``             pass    SLVT 6.8% of 99,733 cells
``fpcheck``        pass    99 of 99 items
``scan-shift``     pass    8 chains, 20,851 flops
``clock-budget``   fail    clk 254.4 to 342.6 ps, mean 292.0 ps, skew 88.1 ps
                           at SS (limits 350 and 80 ps); macro clock pins
                           283.9 to 319.4 ps; rclk 149.3 to 172.2 ps
``correlation``    pass    capacitance +1.2% over 8,163 nets, slack RMS
                           14.8 ps over 1,000 endpoints (placement estimate
                           +7.8%, 24.7 ps), extracted setup WNS +24.1 ps
``stage-margins``  pass    the runs of 8894e59, c1590fc and aa3f5e6 within
                           30 ps at every stage (largest 22.2 ps); this run
                           +12.0, -8.7 and -4.5 ps at placement, clock tree
                           and routing
=================  ======  =====================================================

What is open
------------

The hold miss at FF. The touch-up's full route after a router stop now runs
to the router's own pass limit (9c23b13), which has not been run; a run of
it is the next step. The ECO clock-slew repair does not yet weigh a clone
against a buffer below the driver by timing (see Change under test). The
clock skew, 88.1 ps against 80 ps, stays in ``signoff/pending``.

