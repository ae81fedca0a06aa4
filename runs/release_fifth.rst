Fifth clean-checkout run of make signoff
========================================

``make signoff THREADS=8`` ran at ee89ece from a fresh clone with an empty
``build/`` folder and an empty ``HOME``, with the ECO round on. It took 210
minutes. Every check of the sign-off command passed on the block, and the
run still ended ``SIGNOFF FAIL``, because the pending rows of slack,
routing, drc and lvs had nothing left under them::

  SIGNOFF FAIL pdsc (not signed off): 23 passed; failed: routing, drc, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  fail pending/*: nothing fails under the pending row pdsc:slack: remove the row

Those rows were removed at 2be5e18, and the command was run again on the
same build with that pending list (``--out build/signoff/pdsc_pending``,
26 minutes)::

  PASS  slack        36 of 36 items passed, 777 s
  PASS  routing      6 of 6 items passed, 1585 s
  SIGNOFF PASS pdsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That verdict is of the command alone, on a build made at ee89ece and judged
with the pending list of 2be5e18, and not of one clean-checkout run at one
commit. Of the project's own checks, clock insertion and skew and the
three-run window of the stage margins fail, so the block is not signed off.
The worst setup path now lies inside the rotation unit
(``u_rot/record_sector[1]`` to ``u_rot/rot_count[0][11]``), and the worst
hold path at FF is the write FIFO into bank 0's ``wd_in[39]`` (+9.4 ps, an
estimate on the macro's typical-only view).

Stages
------

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
floorplan          90        2.1
scan               5         0.5
global placement   646       1.8
placement          63        1.7          setup -23.0 ps
clock tree         584       2.8          setup +23.9 ps, hold at FF +2.0 ps
routing            5,069     43.1         setup +0.6 ps (global-route
                                          estimate), 0 router violations
ECO round          4,014     43.6         setup +26.3 ps, hold +9.4 ps
                                          extracted, 0 router violations
finishing          143       3.7          setup +26.3 ps, hold +9.4 ps
=================  ========  ===========  ===================================

Synthesis, floorplan, placement and the clock tree repeated the run of
6099398 exactly. The routing stage now repairs hold after each slew repair
(``release_fourth.rst`` traces the 25 ps miss of that run to a slew repair
after the last hold repair). The first pass inserted the same 1,818 hold
buffers. After the second global route the slew repair resized 23 cells and
inserted 39 buffers, and the hold repair behind it found 166 endpoints and
inserted 160 hold buffers, so that slew repair and the new route together
had moved hold by more than the 15 ps target on that many endpoints.
Extracted, the routed block read::

  flow: 5_1_eco_before: setup -0.4 ps, hold -2.1 ps, 56 pins over the slew limit, 0 over the capacitance limit

Hold went from -25.0 ps to -2.1 ps. The slew pins are hold buffers into the
banks' write data (worst ``u_lmem/hold9427/Y``, 545 ps against 320 ps) and
about 45 pins of the rotation unit (worst ``u_rot/_14692_/A2``, 428 ps,
behind ``u_rot/_14689_/Y``), where the third global route's estimate
showed 13 pins over. The ECO round
repaired 30 nets for slew, 2 endpoints for setup and 37 for hold, found
no hold miss behind its second slew repair, and kept its rerouted block::

  flow: 5_1_eco: 0 violations after detailed routing
  flow: 5_1_eco_after: setup 26.3 ps, hold 9.4 ps, 0 pins over the slew limit, 0 over the capacitance limit

The round saved the block before extracting it, so the router's patch wires
stayed, and routing, drc and lvs pass again.

The slew pins that the estimate missed were read afterwards on this run's
routed block, with its extraction at SS. Their nets are routed several
times longer than the distance between their pins, which no pre-route or
global-route estimate shows:

=============================================  ========  ========  =======  =======
Driver and load                                Span      Routed    Wire     Slew
=============================================  ========  ========  =======  =======
``u_lmem/hold9427`` to bank 0 ``wd_in[81]``    18.1 um   102 um    17.7 fF  545 ps
``u_lmem/hold9350`` to bank 0 ``wd_in[95]``    18.7 um   85 um     16.3 fF  506 ps
``u_rot/_14689_`` (AO21x1) to one gate         96.9 um   180 um    30.5 fF  404 ps
=============================================  ========  ========  =======  =======

The routed lengths are summed, roughly, from the wire segments of the database, M2 to
M5 for the two bank nets and mostly M5 and M6 for the third. Hold buffers
into the banks' write data sit close to the pins but reach them by long
detours, which the global-route estimate of about 3.5 fF cannot foresee.
The ECO round repairs these nets from the extraction, so the flow relies on
it.

The detours were traced afterwards on the routed block (``5_route.odb``)
with OpenROAD's Python interface. Bank 0 (``R180``) spans x = 157.2 to
173.9 um and y = 96.4 to 180.4 um, and its pins lie on its east edge, in
the channel it shares with bank 1. ``u_lmem/hold9427`` sits at x = 155.6 um
on the bank's west side, 18 um from its pin in a straight line, so its wire
runs south under the bank to y = 83.2 um, east to x = 175.0 um and north
up the channel to y = 117.8 um. Its driver, the write FIFO's head register
logic ``u_lmem/_11389_``, sits further west at x = 146.6 um. Counting the
drivers of every bank input that sit above a bank's lower edge on the side
away from its pins:

=========  ===========  =========================================
Bank       Pins face    Inputs driven from the far side
=========  ===========  =========================================
0          east         87 of 128 ``wd_in``, ``we_in``, ``ce_in``
1          west         none
2          east         none
3          west         67 of 128 ``wd_in``
=========  ===========  =========================================

The placer sees the banks' pins but not the bank as an obstacle to the
wire. Bank 0's write FIFO is fed from the compounding unit in the west, so
its cells settle on the bank's west side, where the wire length it counts
is the same as under the bank. Bank 3's FIFO spreads into the 23.5 um strip
between the bank and the east edge. A fix belongs in the floorplan, for
example a region that holds each bank's write FIFO below the banks, and it
has not been tried.

Sign-off figures
----------------

==============================  ======================  ======================
Sign-off figure                 6099398                 ee89ece
==============================  ======================  ======================
Setup at SS                     +24.0 ps                +26.3 ps
Hold at FF                      -1.4 ps, 1 endpoint     +9.4 ps
Hold at TT and SS               met                     +15.9 ps and +22.0 ps
Pins over the slew limit, SS    0                       0
Worst clock-pin slew, TT        52.1 ps                 46.6 ps
Port-register skew, SS, clk     21.5 ps                 21.7 ps
routing, drc, lvs               fail (patches lost)     pass
Router violations               0                       0
Cells                           99,222                  99,344
Standard-cell area              16,452 um2              16,465 um2
Wire length                     711,091 um              709,988 um
IR drop                         1.33%                   1.33%
Power, workload                 85.15 mW                85.16 mW
==============================  ======================  ======================

Own checks
----------

=================  ======================================================
Check              Result
=================  ======================================================
gating             99.4% of 20,634 flops behind clock gates, pass
vt                 SLVT 6.8% of 99,344 cells, pass
fpcheck            pass
scan-shift         pass, 8 chains, 20,633 flops, 0 faults
clock-budget       fail, insertion 371.8 ps, skew 112.7 ps at SS
correlation        pass, capacitance +0.8%, slack 17.2 ps RMS over the
                   1,000 worst endpoints (placement estimate +7.2%,
                   20.7 ps)
stage-margins      this run -4.3, -2.4 and -10.7 ps, within 30 ps; fail
                   over the last three runs, which still hold the run of
                   d5b854f on earlier margins (-84.5 ps at placement)
idle-power         pass, 12.4% (4.891 of 39.391 mW)
fourstate          pass in both reset orders
=================  ======================================================

The runs of 6099398 and ee89ece are the two on the present margins. A third
run on this flow closes the window or shows that it does not.

Hand-off views and pictures
---------------------------

``make handoff THREADS=4``, ``make picture PICTURE_STAGE=6_final`` and
``make routed-picture`` ran afterwards in the same checkout at 2be5e18 on
this build, and rebuilt no stage of the flow. The views are those of
``handoff.rst`` (``pdsc.gds`` 156 MB, ``pdsc.spef`` 172 MB, three Liberty
models of 303 arcs each), and their clock-tree arcs of ``clk`` (rise) are
239.5 to 368.2 ps at slow, 193.3 to 294.9 ps at typical and 169.8 to
257.3 ps at fast. The models were not compared with the block again, so
the margins that ``handoff.rst`` gives for them rest on the block of
843fe13. The two pictures of the README are of this block.

Surviving mutants
-----------------

The mutants check passes (26 of 30, and 18 of 20 in control), and six
mutants survive the testbench. Each was then traced from its line to the
ports. The mutant bench was rebuilt from the command's ``mutated.v`` with a
copy of the testbench that prints every port in every cycle, valid or not,
and each mutant was compared with the unmutated design on the twelve runs
and on three more cases (dropped pieces under back-pressure, and two steep
correction tables). No port-level check that the specification supports
can catch any of them, so no test was added:

====  ==========================================  ===============================================
No.   Mutant                                      What a port shows
====  ==========================================  ===============================================
4     ``u_lmem.favoured`` stuck at 0              Nothing. With one lane the arbiter's two passes
                                                  see only lane 0, so grant and bank pins are the
                                                  same (the clash lines are never covered either)
9     root gate enable of ``u_seq`` stuck at 1    Only beat order. The ring-record drum keeps
                                                  turning while idle, so the first beat of a frame
                                                  comes from another ring, an order that the
                                                  interface leaves free
18    bank 2's ``ce`` stuck at 1                  Nothing. The bank also reads while idle, and a
                                                  lane captures only the banks it was granted
19    a root gate's ``test_en`` stuck at 1        Nothing. Every register of the compounding unit
                                                  waits for a valid beat or refills before use
97    ``u_seq.u_emit`` load condition stuck at 1  Nothing. ``px_drop`` is used only when a lane
                                                  takes a pixel, and a dropped piece is issued
                                                  only with nothing in flight
103   ``u_seq.u_walk.result_first`` stuck at 1    Only piece timing, where the corrected angle is
                                                  flat just below +X, and the order within each
                                                  ring stays the same
====  ==========================================  ===============================================

The case built for mutant 103 found a fault of the specification instead:
with the corrected angle flat across +X, the unmutated RTL ends a frame after
16,352 of 16,384 pixels. It is design review finding R6-1, kept as the case
``plateau`` and run by ``make known-misses``, which fails today::

  ERROR coverage     1 of 2 items passed, 58 s
        error run: run test=contrast,case=plateau of pdsc_tb does not pass: BENCH FAIL at cycle 35003: frame 2: TLAST after 4139 beats and 16352 of 16384 pixels
