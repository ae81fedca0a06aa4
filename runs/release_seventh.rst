Seventh clean-checkout run of make signoff
==========================================

The RTL of design review findings R6-1 and R6-3 changed the sequencer after
release 1.1, and the first run of it (32af11e, ``release_sixth.rst``) was
stopped during routing with the lane's depth select 37.2 ps short in the
third global-route estimate. Two RTL changes followed, each answering a
report of a stopped run, and then a full run at 62b92b1.

Lane select copies (a90c232)
----------------------------

The placed block of 32af11e missed at one register pair, the lane's shared
depth select into its capture registers::

  -76.0   14  g_lane[0].u_lane/pos_d[1]$_DFF_P_/CLK -> g_lane[0].u_lane/capture_lo_d[8]$_DFF_P_/D

``pos_d[1]`` is ``read_depth[1]``, one flop for the 8:1 depth select of all
four banks. It was placed at x = 124 um, the capture registers at x = 140
to 154 um and the read pins in the two bank channels at x = 174 to 186 um
and 219 to 231 um. The flop drove 18.3 fF at 239 ps of slew (144 ps
clock-to-output) through two wire buffers and two fanout buffers of 37 and 36
loads before the select reached the data, so the select arrived well after
the macros' read data.

The lane now registers a one-hot depth select and the bank takes for every
bank in the cycle before the read (80 flops, ``g_bank_select[b].pick_d``,
``pick_d1`` and ``take_*``). The copies carry ``keep``, which synthesis
passes onto their flops so that ``opt_merge`` does not fold them into one,
and the four banks' parts are merged by an OR into the capture registers.
Synthesis gave 89,264 cells and 20,728 flops (was 89,648 and 20,652). Bench,
coverage and mutants passed with the same six survivors, and the sign-off's
equiv and rtl checks passed on the placed netlist.

At placement the capture registers' worst slack rose from -76.0 to
+317.4 ps. The worst placed path moved to the sequencer's busy term into
the lane's clock-gate enables, -66.3 ps (it was +80.2 ps at 32af11e). The
run at a90c232 was stopped in its routing stage once the clock-tree stage
had read::

  flow: 4_cts_before_repair: setup WNS -588.5 ps, TNS -119747.9 ps
  flow: 4_cts: setup WNS -121.6 ps, TNS -8205.8 ps
  -121.6   21  u_seq/oldest[1]$_DFF_P_/CLK -> u_clkrst/g_cg_lane[0].u_cg.u_icg_clone_38/ENA
  flow: 5_1_global_route: setup WNS -42.0 ps, TNS -590.9 ps

Sequencer busy term (62b92b1)
-----------------------------

The path runs from the window's oldest-line counter through ``release_ok``,
which selects the oldest slot's in-flight counter, stored flag and line kind
by 16:1 multiplexers, into the sequencer's ``busy`` and from there to every
clone of the lane's and the line memory's root clock gates. The launching
flop is clocked at 379.5 ps and the gate clone at 249.2 ps, so the enable has
130 ps less than a cycle, and the enable net itself took 315 ps to reach the
clones spread over the lane. At the first global route every failing pair
still started at ``u_seq/oldest``.

``busy`` now takes ``oldest != known`` (a line is held that has not been
released) in place of ``release_ok``. It is true whenever ``release_ok`` is,
so the gates open in every cycle that they did before, and it is false once
every line is released, which the idle run's window is from reset.

Full run at 62b92b1
-------------------

``make signoff THREADS=8`` ran at 62b92b1 from a fresh clone with an empty
``build/`` folder and an empty ``HOME``, with the ECO round on, and took 246 minutes. The
sign-off command passed the block::

  PASS  slack        36 of 36 items passed, 669 s
  PASS  rtl          7 of 7 items passed, 1463 s
  SIGNOFF PASS pdsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two of the project's own checks fail, so ``make signoff`` exits with an
error and the block is not signed off::

  clock_budget: FAIL clk insertion 358.3 ps exceeds 350 ps; clk skew 99.9 ps exceeds 80 ps
  stage_margins: FAIL stage WNS - margin - extracted WNS beyond 30 ps: place +71.4 ps in run 62b92b1 of 2026-12-27 04:26 UTC

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
synthesis          180                    89,307 cells, 20,727 flops
floorplan          109       2.1
scan               7         0.5
global placement   816       1.8          setup -45.3 ps
placement          68        1.7          setup +38.5 ps
clock tree         990       3.1          setup +20.2 ps, hold +6.6 ps FF
routing            5,368     42.9         setup +5.3, +1.3 and +1.1 ps at
                                          the three global routes, 0 router
                                          violations
ECO round          4,785     43.8         setup +16.8 ps, hold +8.3 ps and 2
                                          slew pins before, setup +12.1 ps,
                                          hold +9.3 ps and none after
finishing          189       3.7
=================  ========  ===========  ===================================

The ECO round repaired the two slew pins of the routed block and routed the
block again from its guides with 0 violations::

  flow: 5_1_eco_before: setup 16.8 ps, hold 8.3 ps, 2 pins over the slew limit, 0 over the capacitance limit
  flow: 5_1_eco_after: setup 12.1 ps, hold 9.3 ps, 0 pins over the slew limit, 0 over the capacitance limit

Sign-off figures of the block:

=============================  ==============================================
Item                           Result
=============================  ==============================================
Setup, func                    +12.1 ps SS, +223.6 ps TT, +278.9 ps FF
Hold, func and shift           +5.3 ps FF, +10.1 ps TT, +14.0 ps SS
Slew and capacitance           0 pins over; worst slew 286 ps (320 ps limit)
Clock-pin slew at TT           36.7 ps, 0 of 20,728 pins over 60 ps
Port registers of ``clk``      within 23.0 ps of the mean arrival at SS
IR drop                        VDD 1.29%, VSS 1.03%
Cells                          99,078 placed, 84,438 logic cells
Workload pixel duty            97.86%, 0 input stall cycles
Mutants                        26 of 30, 18 of 20 in control (the six
                               survivors of ``release_fifth.rst``)
=============================  ==============================================

Own checks
----------

=================  ======================================================
Check              Result
=================  ======================================================
gating             99.4% of 20,728 flops behind clock gates, pass
vt                 SLVT 6.7% of 99,078 cells, pass
fpcheck            pass
scan-shift         pass, 8 chains, 20,727 flops, 0 faults
clock-budget       fail, insertion 358.3 ps, skew 99.9 ps at SS (registers
                   258.4 to 350.5 ps, macro pins 311.1 to 358.3 ps)
correlation        pass, capacitance +3.3% over 7,674 nets, slack 15.4 ps
                   RMS over the 1,000 worst endpoints (placement +9.8%,
                   28.0 ps)
stage-margins      fail, placement +71.4 ps, clock tree +8.1 ps, routing
                   +4.0 ps
idle-power         12.3% of the workload (4.827 of 39.361 mW), pass
fourstate          pass in both reset orders
=================  ======================================================

Clock insertion and skew are closer to the limits than on release 1.1
(371.8 ps and 112.7 ps), but still over them, and stay in
``signoff/pending``. No tree change was made in this work.

The stage margins were derived when the lane's shared select was the worst
placed path at about -23 ps, which the clock tree's repair then fixed. With
the select copies the placed block has no failing path, so placement now
reads 38.5 ps above the extracted slack after its margin of -45 ps is
allowed for, 71.4 ps beyond the margin. The clock tree and routing stay
within 8.1 and 4.0 ps. The margins in the setup file are not used by any
repair, so they can be derived again from this run, but the requirement
asks for three runs on the final flow within 30 ps, and only one run of
this RTL exists. The item is back in ``signoff/pending``.

Hand-off views
--------------

``make handoff handoff-check THREADS=4`` ran on the finished block in the
same clone after the sign-off. Every corner's Liberty model lies within the
integration notes' margins of the block at the 12 ports::

  handoff_compare: PASS slow, 36 figures of 12 ports within 25 ps setup and 40 ps hold
  handoff_compare: PASS typical, 36 figures of 12 ports within 25 ps setup and 40 ps hold
  handoff_compare: PASS fast, 36 figures of 12 ports within 25 ps setup and 40 ps hold

The largest difference is again the slow model's hold at the A-scan input,
32.6 ps optimistic at ``s_axis_tdata[0]`` (35.3 ps at ``s_axis_tdata[37]``
on release 1.1).

Not run or not checked
----------------------

- The margins of the setup file were not derived again.
- The clock tree was not changed, so this run is no sixth tree attempt.
