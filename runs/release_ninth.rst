Ninth clean-checkout run of make signoff
========================================

This run lays out the RTL of the present checkout, with the mends of design
review findings R7-1 to R7-5, and is the first with the ECO touch-up stage.
It was started from a fresh clone at ef810d2 with an empty ``HOME``
(``make signoff THREADS=8``), on the build folder of the run at 1bf43fa.
Every stage reran, because the RTL had changed since that run (the R7-5
changes), so synthesis wrote a new netlist and every later stage saw new
inputs. The clone was moved forward twice while the run went on, each time
before the stage whose script had changed: to e7211db during routing (the
touch-up stage's extraction corner and judgement), and to 8894e59 after
the touch-up stage was stopped (below), when ``make signoff THREADS=8
TOUCH=0`` finished the block from the ECO round's database. The stages up
to the ECO round have the same inputs at all three commits, so 8894e59
with ``TOUCH=0`` rebuilds this block.

Stages
------

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
synthesis          144                    90,512 cells, 20,851 flops
floorplan          81        2.1
scan               4         0.5
global placement   533       1.8          setup -77.5 ps
placement          57        1.6          setup +62.1 ps
clock tree         714       3.0          setup +25.3 ps, hold +7.3 ps FF,
                                          registers 321.6 to 453.6 ps
                                          (estimated)
routing            4,255     43.6         setup +4.8, -4.6 and +3.3 ps at
                                          the three global routes, 0 router
                                          violations
ECO round          3,631     44.4         setup +4.7 ps, hold +2.4 ps and
                                          46 slew pins before, setup
                                          +16.9 ps, hold +9.9 ps and 3 slew
                                          pins after, 0 router violations;
                                          round kept
touch-up           stopped   42.9         two DRT-1231 stops, stopped by hand
                   after                  in its third route
                   4,900
finishing          140       3.7          the ECO round's block
=================  ========  ===========  ===================================

The ECO round and the touch-up
------------------------------

The extracted routed block met setup (+4.7 ps) and hold (+2.4 ps) but had
46 pins over the slew limit, so the round ran. It came out with 3 slew
pins, one chain end 65.8 ps from the mean clock arrival and two clock nets
over 55 ps of slew, and it was kept because it failed no more kinds of
check than the routed block and was better in each::

  flow: 5_1_eco_before: setup 4.7 ps, hold 2.4 ps, 46 pins over the slew limit, 0 over the capacitance limit, 2 clock nets over 55 ps, 1 chain ends over 35 ps from the mean, 0 router violations
  flow: 5_1_eco_after: setup 16.9 ps, hold 9.9 ps, 3 pins over the slew limit, 0 over the capacitance limit, 2 clock nets over 55 ps, 1 chain ends over 35 ps from the mean, 0 router violations

The touch-up stage then split one clock net, moved the end of chain 3,
repaired the three slew pins and one hold endpoint, and touched 16 nets.
It left the second clock net, ``net8652``, because its driver is
``wire8662``, a ``BUFx12f`` that repair had put on an ungated clock leaf,
and the stage split only nets driven by tree buffers. That net's far load,
``u_cfg/input_fresh``, is 94 um from the repeater::

  flow: 5_2_touch: clock net clknet_2_1_0_u_clkrst\/g_cg_lane\[0\].u_cg.u_icg_clone_69 at 79.3 ps, 4 loads further than 30 um split onto eco_clock_split_0
  flow: 5_2_touch: clock net net8652 at 86.3 ps, driven by BUFx12f_ASAP7_75t_SL with no far load, left as it is
  flow: 5_2_touch: chain 3 last flop g_lane\[0\].u_lane/g_channel\[1\].p0_4\[7\]$_DFF_P_ (65.8 ps off the mean) replaced by g_lane\[0\].u_lane/g_channel\[1\].lo_slope_1\[4\]$_DFF_P_ (6.1 ps)

The detailed route of the touched nets walked the whole block and stopped
twice on DRT-1231, each time in its third pass and at the scan input of an
untouched flop of the sequencer's walk. The stage removed that net's wires
and routed again, but each new route began with more violations than the
one before (589, 1,016 and 1,443 after the first pass), so the third was
stopped by hand after 82 minutes in the stage::

  [ERROR DRT-1231] Pin u_seq/u_walk.u_cordic.y_q\[0\]\[5\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_seq/u_walk.u_cordic.x_q\[0\]\[4\]$_DFF_P_/SI does not have access point

A route of every net from its guides, as the ECO round does, takes about an
hour here, and the partial route took as long without reaching a clean
block. The clock and chain-end repairs have since moved into the ECO round
ahead of its new route (17b031f), a clock net driven by a repair repeater is
split too, and the touch-up now keeps the ECO round's block after a third
stop (8894e59). None of these was run here.

Sign-off command
----------------

The sign-off command ran on the finished block, and the project's own checks
beside it. Every timing item passes in both modes at SS, TT and FF (setup
+16.9 ps at SS, hold +9.9 ps at FF). The slack check still reads FAIL,
because the configuration of 8894e59 kept the pending row of the block of
1bf43fa, and the command fails a row under which nothing fails. The row is
removed now. Electrical and clocks fail and are open under their rows::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row pdsc:slack: remove the row
        fail slew/func/SS: 3 pins over; worst u_comp/place7609/A 0.3247 ns (at most 0.32), u_comp/hold8862/Y 0.3235 ns (at most 0.32)
        fail port_skew/func/SS/clk: 0.065805 ns (at most 0.05), g_lane[0].u_lane/g_channel[1].p0_4[7]$_DFF_P_/CLK at 0.4406, mean 0.3748; 1 of 192 port registers over
        fail slew/func/TT: 83.928 ps (at most 60), u_cfg/input_fresh$_DFFE_PP_/CLK; 12 of 20852 pins over
  SIGNOFF FAIL pdsc (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other 24 checks passed, among them gatesim (24 of 24, with the race
sweep inside ``close``), equiv, rtl, routing, drc, lvs, ir (VDD 1.30%, VSS
1.20%) and mutants (26 of 30 and 18 of 20 in control, the six survivors of
release 1.2, all caught by the twelve bench runs). The command took 2,503 s,
and the ``TOUCH=0`` part of ``make signoff`` 49 minutes.

==================================  ==============  ==============
Figure                              1bf43fa         8894e59
==================================  ==============  ==============
Setup WNS at SS                     -12.3 ps        +16.9 ps
Hold WNS at FF                      -5.8 ps         +9.9 ps
Slew pins over the limit at SS      26              3
Chain end from the mean at SS       65.4 ps         65.8 ps
Clock pins over 60 ps at TT         1               12
Insertion and skew (clock-budget)   413.7, 153.6    440.6, 162.9
Placed cells                        98,695          100,194
Cell and macro area                 28,958 um2      28,963 um2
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
``vt``             pass    SLVT 6.6% of 100,194 cells
``fpcheck``        pass    99 items, utilization 53.6% at the start
``scan-shift``     pass    8 chains, 20,851 flops, no fault
``clock-budget``   fail    insertion 440.6 ps, skew 162.9 ps at SS
``correlation``    pass    capacitance +0.9%, slack 15.1 ps RMS (global route);
                           placement estimate +6.9%, 29.1 ps
``stage-margins``  fail    this run +19.2, +0.4 and -2.6 ps; 62b92b1 and 1bf43fa
                           beyond 30 ps
``idle-power``     pass    idle 12.7% of the workload (5.086 of 40.111 mW)
``fourstate``      pass    no unknown control output in both reset orders
=================  ======  =====================================================

What is open
------------

- Electrical: three pins at most 4.7 ps over the 320 ps slew limit at SS,
  which the touch-up had repaired on its unrouted block.
- Clocks: the end of chain 3 at 65.8 ps from the mean (the same chain and
  lane as at 1bf43fa), and 12 clock pins over 60 ps at TT, all on
  ``net8652``. The touch-up moved the chain end and left the leaf, and its
  route was stopped.
- Clock insertion and skew (440.6 ps and 162.9 ps), which this tree misses
  by more than the tree of 1bf43fa.
- Stage margins: this run lies within 30 ps at every stage (place +19.2 ps,
  clock tree +0.4 ps, routing -2.6 ps), but the two runs before it do not.
