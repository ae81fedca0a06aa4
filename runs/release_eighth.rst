Eighth clean-checkout run of make signoff
=========================================

Runs at the ports of the release 1.2 block found four faults of the RTL
(Pohang-DSC design review, R7-1 to R7-4). They were mended in the input
unit, the configuration copy, the lane's stamp search and the sequencer's
walk and line release, and this run lays that RTL out once, at 1bf43fa,
from a fresh clone with an empty ``build/`` folder and an empty ``HOME``
(``make signoff THREADS=8``). The throughput changes of R7-5 came after
this commit. They are generated only with two or more lanes, and the
one-lane emitter, lane, line memory, walk and sequencer of 5aa1cae were
proved equivalent in Yosys to those of 1bf43fa (``equiv_make``,
``equiv_simple``, ``equiv_induct``, all cells proven), so this block is
also the one-lane block of that RTL.

RTL changes in this block
-------------------------

- Input unit and sequencer (R7-1): between A-scans ``s_axis_tready`` stays
  high at an edge that accepts a first beat. The timer's expiry holds the
  input off first and closes the frame two edges later, only if no A-scan
  was accepted meanwhile.
- Configuration copy (R7-4): the core copy is kept when an A-scan's first
  beat is transferred (``start_word``, 104 flops), and the A-scan's
  settings are taken from it.
- Lane (R7-2): a registered follow bit beside each candidate bit makes line
  N's slot end the run of candidates (16 flops).
- Walk and release (R7-3): a wedge whose line was released since the search
  counts as the oldest line, a piece on or before the oldest line is
  counted on the oldest line of its cycle, and no line is released at the
  edge that counts a piece.

Synthesis gave 89,873 cells and 20,851 flops (89,307 and 20,727 at
62b92b1).

Stages
------

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
synthesis          295                    89,873 cells, 20,851 flops
floorplan          128       2.1
scan               7         0.5
global placement   1,035     1.8          setup -56.2 ps
placement          79        1.7          setup +79.1 ps
clock tree         677       2.8          setup +13.8 ps, hold +7.1 ps FF
routing            4,996     42.4         setup -7.7, +14.0 and +15.5 ps at
                                          the three global routes, 0 router
                                          violations
ECO round          4,006     43.7         setup -12.3 ps, hold -5.8 ps and
                                          26 slew pins before, setup
                                          +19.7 ps, hold -9.0 ps and none
                                          after; round rejected
finishing          138       3.6          the routed block
=================  ========  ===========  ===================================

The ECO round
-------------

The routing stage's estimate read +15.5 ps, and the extraction of the
routed block read -12.3 ps at eight endpoints of bank 0's write arbitration,
from the write FIFO's count into a cloned clock gate's enable and into the
bank's address pins::

  -12.3   11  u_lmem/fifo_count[0][2]$_DFFE_PP_/CLK -> u_lmem/_12949__clone_323/ENA
  -11.2   10  u_lmem/fifo_count[0][2]$_DFFE_PP_/CLK -> u_lmem/u_bank0.u_macro/addr_in[4]

The round repaired them and routed every net again with 0 violations, and
setup came out at +19.7 ps with no slew pin. Hold at the fast corner fell
from -5.8 ps to -9.0 ps at two write-data pins of bank 0, which the new
route made faster by more than the round's hold margin of 10 ps::

  flow: 5_1_eco_before: setup -12.3 ps, hold -5.8 ps, 26 pins over the slew limit, 0 over the capacitance limit
  flow: 5_1_eco_after: setup 19.7 ps, hold -9.0 ps, 0 pins over the slew limit, 0 over the capacitance limit
  flow: 5_1_eco: the round made hold worse, the routed block is kept (rejected round in build/pdsc/5_1_eco_rejected.odb)

  u_lmem/u_bank0.u_macro/wd_in[109] (fakeram_256x128)  283.17  274.13   -9.04 (VIOLATED)
  u_lmem/u_bank0.u_macro/wd_in[105] (fakeram_256x128)  283.17  276.61   -6.57 (VIOLATED)

The rule keeps the routed block when the round makes setup or hold worse
than both zero and the routed block, so the block was finished from the
routed database with all three misses, although the rejected round missed
only hold, by 9.0 ps at two pins. The next run needs a hold repair after
the new route, on the few nets it touches, rather than a round that is kept
or thrown away whole.

The own check ``gating`` of the same ``make signoff``, and a ``make
picture`` in the same clone, then started the ECO round again, because the
stage's copy of the routed block kept that block's date and was older than
the stage's stamp. Both rounds were stopped before they wrote a database,
and the stage now dates its copy (95852fd). The stop also ended the first
sign-off pass, as the next section says.

Sign-off command
----------------

The sign-off command ran on the finished block, and the project's own checks
beside it. The first pass ended at the slack check when the ECO round that
``gating`` had started again was stopped (see above). The date of the
stage's copy was then set by hand, and ``make signoff`` ran the command and
every own check again on the same build, which rebuilt nothing (40 min).
The command fails the block on three checks::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.012256 ns (at least 0), u_lmem/fifo_count[0][2]$_DFFE_PP_/QN to u_lmem/_12949__clone_323/ENA; 8 of 43810 endpoints miss
        fail hold/func/FF: -0.005821 ns (at least 0), g_lane[0].u_lane/g_channel[0].hi_part_2[1][7]$_DFF_P_/QN to g_lane[0].u_lane/g_channel[0].p1_3[12]$_DFF_P_/D; 7 of 43645 endpoints miss
  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 26 pins over; worst u_lmem/hold10491/Y 0.5247 ns (at most 0.32)
  FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk: 0.065357 ns (at most 0.05), g_lane[0].u_lane/g_channel[0].p0_3[6]$_DFF_P_/CLK at 0.378, mean 0.3126
        fail slew/func/TT: 67.163 ps (at most 60), u_comp/cw_data[42]$_DFF_P_/CLK; 1 of 20852 pins over

The other 24 checks passed, among them gatesim (24 of 24), equiv, rtl,
routing, drc, lvs, ir (VDD 1.37%, VSS 1.17%) and mutants (26 of 30 and 18 of
20 in control, the six survivors of release 1.2)::

  SIGNOFF FAIL pdsc (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The mutants check notes that the design's own bench alone catches 25 of 30,
which is what binds at a release, because the input unit's new term
(``ready_keep & s_axis_tvalid``) is caught only by ``close_race``, an extra
bench. A release check would therefore fail on mutants until the race runs
within the twelve bench runs.

Own checks
----------

=================  ======================================================
Check              Result
=================  ======================================================
cases              pass, the eleven cases of ``signoff/pdsc_cases.toml``
lanes              fail at this commit, 89.20 at two lanes and 67.81 at
                   three (the throughput changes came later; ``make
                   lanes`` gives 96.41 and 91.69 on 5aa1cae)
gating             99.4% of 20,852 flops behind clock gates, pass
vt                 SLVT 6.8% of 98,695 cells, pass
fpcheck            pass, 99 items
scan-shift         pass, 8 chains, 20,851 flops, 0 faults
clock-budget       fail, insertion 413.7 ps, skew 153.6 ps at SS (registers
                   260.1 to 413.7 ps, macro pins 313.4 to 365.2 ps)
correlation        pass, capacitance +1.5% over 7,859 nets, slack 19.6 ps
                   RMS over the 1,000 worst endpoints (placement +7.6%,
                   24.9 ps)
stage-margins      fail, placement +65.4 ps, clock tree +18.1 ps, routing
                   +38.8 ps beyond their margins
fourstate          pass in both reset orders
idle-power         12.4% of the workload (4.923 of 39.612 mW), pass
=================  ======================================================

The clock tree is that of the same scripts as release 1.2, and it came out
55 ps later and 54 ps wider at the registers. The tree was not studied in
this run. The stage margins were derived from the run of 62b92b1, and here
placement read 79.1 ps and the routing stage's estimate 15.5 ps against
-12.3 ps extracted, so both placement and routing lie beyond 30 ps. The
routing estimate missed the eight endpoints of bank 0's write arbitration by
27.8 ps, although the correlation over the 1,000 worst endpoints is 19.6 ps
RMS.

Not run or not checked
----------------------

- The hand-off views and their comparison were not made, since the block
  is not a release.
- The hold miss of the rejected round was not repaired, and no second round
  was tried.
- The clock tree's spread was not analysed.
