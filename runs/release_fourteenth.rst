Fourteenth run of make signoff: touch-up routed from its guides
===============================================================

This run built the block from a fresh clone with an empty ``build/`` folder
and an empty ``HOME``, alone on the machine, pinned to cores 0 to 13, with
the Makefile's defaults (14 threads). It ran in two parts in one clone and
one build folder:

- ``make eco`` at f4002eb: synthesis to the ECO round.
- ``make signoff`` at 728a4af: the same clone pulled to 728a4af, which
  changes only ``flow/lib/touch.tcl`` and a Makefile comment. Every stage up
  to the ECO round has the same input hash at both commits, so make reran
  none of them, and the touch-up, finishing, GDS, the sign-off command and
  the own checks ran at 728a4af.

A clean checkout of 728a4af runs the same stages on the same inputs at the
same thread count. Its routed block and ECO round are those of the two
earlier runs from this routed block (the trial of 231b818 in
``release_thirteenth.rst`` and the run at f4002eb that found
``u_rot/_14583_/A2`` at 328.1 ps), to the figure. A single clean-checkout
run at 728a4af was not made.

The sign-off command passes the finished block: ``SIGNOFF PASS pdsc``, 27
checks. Of the own checks, ``clock-budget`` fails on 82.0 ps of skew
against 80 ps, the item that ``signoff/pending`` lists; every other own
check passes.

Change under test
-----------------

The touch-up stage gives the nets on its new and resized cells new guides,
then removes every signal wire and routes the block again from its guides
with ten passes, as the ECO round does. Before, it routed only the touched
nets and kept every other wire, and that route stopped on DRT-1231 (a pin
without access on an untouched net) in every run that reached it, so
whatever the ECO round left stayed in the finished block.

Stages
------

=================  ========  =============================================
Stage              Time (s)  Result
=================  ========  =============================================
floorplan          93
scan               5
global placement   850
placement          93        setup +62.1 ps
clock tree         2,038     setup +23.4 ps
routing            4,300     setup +8.9 ps, 0 router violations
ECO round          3,367     before: setup +13.3 ps, hold +5.9 ps, 36 slew
                             pins, one clock net over 55 ps; after: setup
                             +8.9 ps, hold +10.1 ps, 1 slew pin, 0 router
                             violations; kept
touch-up           2,848     before: 1 slew pin; 5 buffers in 4 nets, no
                             hold miss, 9 nets touched; route from the
                             guides: 0 violations after its tenth pass;
                             after: setup +18.6 ps, hold +11.1 ps, no pin
                             over a limit; kept
finishing          162       setup +18.6 ps, hold +11.1 ps FF, 100,125
                             cells
=================  ========  =============================================

The two parts took 3 h 2 min and 1 h 35 min, 4 h 37 min together, and the
largest process held 45.8 GB (the touch-up's detailed route; the routing
stage 45.5 GB, the ECO round 45.4 GB). The ECO round ran beside a
two-thread analysis session on the routed block for its first minutes. The
routing stage ran alone and took 4,300 s against 3,579 s in the thirteenth
run on the same inputs; the cause of the difference was not looked into.

The ECO round's lines::

  flow: 5_1_eco: 2 pins over the slew limit on the placement estimate
  flow: 5_1_eco: 0 pins over the slew limit on the placement estimate after its repair
  flow: 5_1_eco_after: setup 8.9 ps, hold 10.1 ps, 1 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations

The touch-up's lines::

  flow: 5_2_touch_before: setup 8.9 ps, hold 10.1 ps, 1 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
  [INFO RSZ-0033] No hold violations found.
  flow: 5_2_touch: 9 nets touched
  flow: 5_2_touch: removed the wires of 101480 nets, guides kept
  flow: 5_2_touch: 0 violations after detailed routing
  flow: 5_2_touch_after: setup 18.6 ps, hold 11.1 ps, 0 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations

Its detailed route went from 21,974 violations after the first pass to 0
after the tenth, close to the ECO round's (22,652 after the first pass, 0
after the tenth). The repair counts four slew violations because it works
to 10% under the limit (``eco(slew_margin)``).

The slew pin
------------

``u_rot/_14583_/A2`` is the one load of ``u_rot/_08905_``, driven by an
``AO21x1`` 102 um away. Read outside the flow in this run (one-thread
OpenROAD sessions, extraction with the kit's ``rcx_patterns.rules`` at SS):

- on the routed block: 258.7 ps extracted, 287.0 ps on the placement
  estimate; both under the 288 ps to which the ECO round repairs, so the
  round left the net as it was;
- after the ECO round's new route of every net: 328.1 ps (the sign-off
  command at f4002eb);
- on the finished block of this run: 67.7 ps, behind a ``BUFx2`` wire
  buffer (``u_rot/wire13912``) that the touch-up put on the net.

Over the 470 input pins above 240 ps on the routed block's extraction, the
extraction is 0.84 to 4.28 times the placement estimate (median 1.30), so
the estimate does not bound a net's slew after a new route.

Sign-off command
----------------

::

  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 50 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  grid         7 of 7 items passed, 89 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  bench        16 of 16 items passed, 121 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  crossings    5 of 5 items passed, 345 s
  PASS  lvs          7 of 7 items passed, 576 s
  PASS  parasitics   3 of 3 items passed, 752 s
  PASS  electrical   13 of 13 items passed, 753 s
  PASS  corners      11 of 11 items passed, 754 s
  PASS  slack        36 of 36 items passed, 758 s
  PASS  macros       11 of 11 items passed, 786 s
  PASS  power        4 of 4 items passed, 1328 s
  PASS  equiv        6 of 6 items passed, 1630 s
  PASS  drc          3 of 3 items passed, 1633 s
  PASS  exceptions   3 of 3 items passed, 1690 s
  PASS  clocks       16 of 16 items passed, 1690 s
  PASS  constrained  19 of 19 items passed, 1690 s
  PASS  sdc          21 of 21 items passed, 1690 s
  PASS  mutants      2 of 2 items passed, 1712 s
  PASS  ir           2 of 2 items passed, 1821 s
  PASS  gatesim      24 of 24 items passed, 1822 s
  PASS  rtl          7 of 7 items passed, 1918 s
  PASS  routing      6 of 6 items passed, 2012 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS pdsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack: setup +18.6 ps at SS (``u_axin/bt_data[7]`` to
``u_rot/beat_sum[16]``), hold +11.1 ps at FF (``u_axin/cap_data[17]`` to
``u_axin/bt_data[17]``), +21.3 ps at TT and +35.2 ps at SS. Electrical:
worst slew 291.8 ps at SS (``u_lmem/_09869_/C``, limit 320 ps), worst load
14.49 fF at FF (``u_lmem/_07913_/Y``, limit 23.04 fF). Static IR drop:
VDD 1.30% (9.11 mV), VSS 1.19%.

Own checks
----------

=================  ======  =====================================================
Check              Result  Figure
=================  ======  =====================================================
``cases``          pass    the ten cases of the design review
``lanes``          pass    pixel duty 96.41 at two lanes, 91.69 at three, no
                           input stall
``gating``         pass    20,726 of 20,852 flops (99.4%) behind clock gates
``vt``             pass    SLVT 6.8% of 100,125 cells
``fpcheck``        pass    99 items
``scan-shift``     pass    8 chains, 20,851 flops
``clock-budget``   fail    clk 254.8 to 336.8 ps, mean 292.9 ps, skew 82.0 ps
                           at SS (limits 350 and 80 ps); macro clock pins
                           284.9 to 316.7 ps; rclk 149.0 to 173.7 ps
``correlation``    pass    capacitance +1.1% over 8,179 nets, slack RMS
                           17.1 ps over 1,000 endpoints (placement estimate
                           +7.3%, 26.7 ps), extracted setup WNS +18.6 ps
``stage-margins``  pass    the last three runs within 30 ps at every stage
                           (largest 17.5 ps); this run +17.5, -3.2 and
                           +1.3 ps at placement, clock tree and routing
``idle-power``     pass    idle 12.2% of the workload (4.910 of 40.165 mW)
``fourstate``      pass    no unknown control output in either reset order
=================  ======  =====================================================

What is open
------------

- Clock skew, 82.0 ps against 80 ps, stays in ``signoff/pending``.
- The touch-up's route of every net takes about 35 minutes where a route of
  the touched nets would take minutes; the cause of DRT-1231 in that route
  is not known.
- No single clean-checkout run at 728a4af was made (see the top).
