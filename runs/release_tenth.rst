Tenth clean-checkout run of make signoff
========================================

This run lays out the RTL of the present checkout, with the mends of design
review findings R7-1 to R7-5, on the flow of c1590fc. It ran ``make
signoff`` with the Makefile's defaults (8 threads) from a fresh clone at
c1590fc, with an empty ``build/`` folder and an empty ``HOME``, and the clone
stayed at that commit for the whole run.

The routing stage was killed 43 minutes in, in its first detailed-routing
pass, because the run had been started from a shell in a memory group of
8 GB. ``make signoff`` was started again in the same clone, at the same
commit and on the same build folder, outside that group. The stages before
routing were not run again, since their inputs' content had not changed,
and routing ran again from the start of its stage.

Stages
------

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
synthesis          about                  90,512 cells, 20,851 flops
                   150
floorplan          79        2.1
scan               5         0.5
global placement   575       1.8          setup -77.5 ps
placement          59        1.6          setup +62.1 ps
clock tree         3,527     3.3          setup +22.9 ps, hold +7.5 ps FF,
                                          registers 278.6 to 378.0 ps
                                          (estimated)
routing            4,489     43.4         setup -37.1, +7.0 and +8.1 ps at
                                          the three global routes, 0 router
                                          violations
ECO round          3,589     44.4         setup +5.6 ps, hold +5.6 ps, 59
                                          slew pins and one clock net over
                                          55 ps before, setup +13.9 ps, hold
                                          +10.8 ps and none after, 0 router
                                          violations; round kept
touch-up           100       3.2          nothing missed, block kept
finishing          139       3.7          99,904 cells
=================  ========  ===========  ===================================

The routed block measures 246.8 to 348.4 ps at its registers and macro pins
at SS, 101.6 ps of skew (``flow/check/clock_budget.tcl`` on
``5_route.odb``, run beside the ECO round), against 277.7 to 440.6 ps and
162.9 ps on the finished block of 8894e59.

Clock tree
----------

The routed block of 8894e59 had 440.6 ps of insertion and 162.9 ps of skew at
SS, where the same tree scripts gave 358.3 ps and 99.9 ps at 62b92b1. The
arrival of every register clock pin of that block was read from its
extraction, with the clock path of each pin. Every branch of the tree passed
7 to 10 of the tool's latency-balancing delay buffers (145 in all), about
90 ps, except the 32 registers of one clone of a rotation-unit clock gate
(``u_rot/_16961__clone_350``), which had none. Those 32 registers were spread
over 108 x 73 um, because the stage cloned a gate only when it had more than
48 registers and then halved each group by count alone, so the tool took
that clone as the slowest branch and padded every other branch up to it.
The stage then moved the clone's leaves next to their registers, so that on
the routed block it was the earliest branch (277.7 ps)::

  clock_budget: clk    registers   20530    277.7    440.6    374.8    162.9

A gate is now also split when its registers spread wider than
``clock(gate_span)`` = 50 um (426 clones in place of 366). Three more steps
answer the other outliers of that block:

- The tool's clock-net repair had put a ``BUFx12f`` repeater (``wire8662``)
  on an ungated leaf. It is no tree buffer, so the stage's leaf moves and
  splits never reached the 12 registers below it, the far one 94 um away,
  and they were the clock pins over 60 ps at TT. Such a repeater now gets
  the tree buffer nearest in strength (``wire8673`` became ``BUFx12``).
- A register leaf whose latest pin comes more than 35 ps after the register
  mean is tapped up to three buffers higher when that makes it earlier and
  no register later (7 of 19 leaves moved). The two latest leaves, on the
  ungated branch, came out no earlier from any tap and stayed.
- A leaf whose earliest pin comes more than 40 ps before the mean gets the
  smallest tree buffer on its input (10 of 10 delayed).

The stage was tried on the placed block of 8894e59 before this run, with the
estimated arrivals at the end of the stage at SS:

==========================================  ========  ========  ========  ========
Clock-tree stage                            Min (ps)  Max (ps)  Mean      Skew
==========================================  ========  ========  ========  ========
8894e59                                     321.6     453.6     398.8     132.0
Gate span 50 um, tree masters for           268.5     378.0     316.8     109.5
repeaters
The same, ungated registers grouped         257.2     372.1     318.2     114.9
under 8 buffers (not kept)
Gate span, tree masters, late taps and      278.6     378.0     316.9     99.4
early delays (c1590fc)
==========================================  ========  ========  ========  ========

Grouping the ungated registers under buffers of their own removed the two
late leaves but shifted the tool's balance, and more pins fell outside 45 ps
of the mean (602 below and 908 above, against 62 and 2), so it was not kept.
On the routed block of 8894e59 the extracted arrivals came 24.1 ps earlier
than the stage's estimate on average (5.4 ps standard deviation), and 44 to
46 ps earlier on leaves with long wires.

The stage now takes about an hour, against 12 minutes, because each trial
tap and delay is timed with the placement estimate.

ECO round and touch-up
----------------------

The extracted routed block met setup (+5.6 ps) and hold (+5.6 ps) with 59
pins over the slew limit and one clock net over 55 ps, a leaf of a lane
gate clone with two loads far from its driver, so the round ran. It split
that leaf's far loads, repaired, and routed every net again with no
violation. Its block failed nothing, so the touch-up stage kept it as it
was::

  flow: 5_1_eco_before: setup 5.6 ps, hold 5.6 ps, 59 pins over the slew limit, 0 over the capacitance limit, 1 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations
  flow: eco: clock net clknet_1_1__leaf_u_clkrst\/g_cg_lane\[0\].u_cg.u_icg_clone_78 at 141.1 ps, 2 loads further than 30 um split onto eco_clock_split_0
  flow: 5_1_eco_after: setup 13.9 ps, hold 10.8 ps, 0 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations
  flow: 5_2_touch: the block misses nothing and has no router violation, kept as it is

The mends of the ECO round and the touch-up stage below were therefore not
exercised on this block beyond the clock-net split, and the touch-up's new
route after a stop was not run.

In the run of 8894e59 the ECO round had left two pins at 323.5 and
324.7 ps, both on the net of a ``HB4xp67`` hold cell (``u_comp/hold8862``)
added by its last hold repair. Slew repair never touches hold cells, because they are
barred from it. The round and the touch-up stage now give such a cell the
next stronger hold cell, or a ``BUFx4`` after it when it is already the
strongest. On the ECO database of 8894e59 with its extraction this took the
three pins to none::

  flow: eco: buffer eco_hold_buffer_0 after hold cell u_comp/hold8862, a pin of its net read 324.7 ps

The touch-up stage's partial route had stopped twice on DRT-1231 at scan
inputs of flops it had not touched, each new route beginning with more
violations. After a stop it now removes every signal wire and routes from
the guides, as the ECO round does, and keeps the ECO round's block after a
second stop.

Sign-off command
----------------

The sign-off command ran on the finished block, and the project's own checks
beside it. Every timing item passes in both modes at SS, TT and FF (setup
+13.9 ps at SS, hold +10.8 ps at FF), and every electrical item passes (worst
slew 315.4 ps at SS against 320 ps). The electrical check still reads FAIL,
because the configuration of c1590fc kept the pending row of the block of
8894e59, and the command fails a row under which nothing fails. The row is
removed now. Clocks is open under its row, on the port registers of ``clk``
at SS alone::

  FAIL  electrical   13 of 14 items passed, 620 s
        fail pending/*: nothing fails under the pending row pdsc:electrical: remove the row
  OPEN  clocks       15 of 16 items passed, 1012 s
        fail port_skew/func/SS/clk: 0.05837 ns (at most 0.05), u_axin/cap_data[9]$_DFF_P_/CLK at 0.3495, mean 0.2911; 44 of 192 port registers over
  SIGNOFF FAIL pdsc (not signed off): 25 passed; failed: electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 44 registers over are the A-scan input capture registers of ``u_axin``
(``cap_data``, ``cap_user`` and ``cap_last``), at 321.8 to 349.5 ps against
the mean of 291.1 ps. At the end of the clock-tree stage their leaves were
among the 19 late ones, about 37 ps after the estimated mean, but they hang
below the input unit's own clock gates (``u_axin/_577_`` and its clone,
``u_axin/_287_``), and the late-leaf tap stops at a gate, so it moved none
of them. The whole tree came earlier on the routed block than estimated,
and these leaves less than the mean. Clock-pin slew at TT is met with
31.4 ps at worst, and no chain end is off the mean.

The other 25 checks passed, among them gatesim (24 of 24), equiv, rtl,
routing, drc, lvs, ir (VDD 1.30%, VSS 1.19%) and mutants (26 of 30 and 18 of
20 in control, the six survivors of release 1.2). The command took 2,582 s,
and the second ``make signoff``, from the routing stage to the last own
check, 187 minutes.

==================================  ==============  ==============
Figure                              8894e59         c1590fc
==================================  ==============  ==============
Setup WNS at SS                     +16.9 ps        +13.9 ps
Hold WNS at FF                      +9.9 ps         +10.8 ps
Slew pins over the limit at SS      3               0
Clock pins over 60 ps at TT         12              0
Port registers of clk at SS         65.8 ps         58.4 ps
Insertion and skew (clock-budget)   440.6, 162.9    355.8, 109.6
Placed cells                        100,194         99,904
Cell and macro area                 28,963 um2      28,958 um2
==================================  ==============  ==============

Own checks
----------

=================  ======  =====================================================
Check              Result  Figure
=================  ======  =====================================================
``cases``          pass    the ten cases of the design review
``lanes``          pass    pixel duty 96.41 at two lanes, 91.69 at three, no
                           input stall
``gating``         pass    20,726 of 20,852 flops (99.4%) behind clock gates
``vt``             pass    SLVT 6.8% of 99,904 cells
``fpcheck``        pass    99 items
``scan-shift``     pass    8 chains, 20,851 flops, no fault
``clock-budget``   fail    insertion 355.8 ps, skew 109.6 ps at SS (registers
                           246.2 to 355.8 ps, macro pins 287.8 to 346.4 ps)
``correlation``    pass    capacitance +1.0%, slack 16.7 ps RMS (global route);
                           placement estimate +7.5%, 27.8 ps
``stage-margins``  fail    this run +22.2, +1.0 and +5.2 ps; 1bf43fa beyond
                           30 ps
``idle-power``     pass    idle 12.3% of the workload (4.950 of 40.190 mW)
``fourstate``      pass    no unknown control output in both reset orders
=================  ======  =====================================================

What is open
------------

- Clocks: the 44 A-scan input capture registers at up to 58.4 ps from the
  mean clock arrival at SS, against 50 ps. A tap of the late leaves' own
  clock gates higher up the tree, which the stage does not try, is the next
  step.
- Clock insertion and skew (355.8 ps and 109.6 ps). The insertion is below
  that of release 1.2 (358.3 ps) and the skew above it (99.9 ps). The
  routed block before the ECO round measured 348.4 ps and 101.6 ps.
- Stage margins: this run and that of 8894e59 lie within 30 ps at every
  stage, and the run of 1bf43fa, the third of the last three, does not.
- The ECO round's hold-cell mend and the touch-up's new route after a
  router stop were not exercised by this block.
