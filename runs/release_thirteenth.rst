Thirteenth clean-checkout run of make signoff
=============================================

This run started ``make signoff`` with the Makefile's defaults (now 14
threads) from a fresh clone at 1ac4450, with an empty ``build/`` folder and
an empty ``HOME``, alone on the machine and pinned to cores 0 to 13. It took
4 h 14 min from the first stage to the last own check, and its largest
process held 46.3 GB (the ECO round's detailed route).

Its finished block meets hold at FF for the first time since c1590fc, and
the sign-off command passes slack, clocks and every other check but one:
electrical fails on three pins over the slew limit at SS, two of them at hold
cells that the ECO round put before register-file inputs. So this run does
not sign the block off, and release 1.2 (62b92b1) stays the latest block
that the sign-off command passes. ``make clock-budget`` measures 336.4 ps of
insertion and 81.8 ps of skew at SS (limits 350 and 80 ps), against the
listed 358.3 and 99.9 ps.

Changes under test
------------------

- The ECO round repairs the macros' inputs to a hold margin of 30 ps instead
  of 10 ps, by a hold uncertainty on the 16 macro clock pins for its hold
  repair only, measured against the clock's own uncertainty (8 ps). In the
  runs of 1bf43fa and aa3f5e6 the round's new route of every net had left
  bank 0's write data 19.0 and 15.2 ps below the 10 ps that it had repaired
  them to.
- The touch-up routes again, with its touched nets, the nets of every cell
  within 1 um of a new or moved cell, on the guess that a pin loses its
  access points to a new neighbour. This run shows the guess wrong (below),
  and the change is taken back in e934f04.
- The flow runs on 14 threads instead of 8, since only one run fits the
  memory.

Stages
------

=================  ========  =============================================
Stage              Time (s)  Result
=================  ========  =============================================
floorplan          94
scan               5
global placement   776       setup -77.5 ps
placement          87        setup +62.1 ps
clock tree         1,895     setup +23.4 ps, hold +7.5 ps FF; registers
                             285.1 to 341.4 ps, mean 316.7 ps (estimated)
routing            3,579     setup +8.9 ps, 0 router violations
ECO round          2,631     before: setup +13.3 ps, hold +5.9 ps, 36 slew
                             pins, one clock net over 55 ps; 238 hold
                             buffers; after: setup +23.7 ps, hold +10.6 ps,
                             3 slew pins, 0 router violations; kept
touch-up           3,343     route stopped (DRT-1231); full route left 373
                             violations; block rejected, ECO round's block
                             kept
finishing          155       setup +23.7 ps, hold +10.6 ps FF, 99,955 cells
=================  ========  =============================================

Placement and the clock tree equal those of aa3f5e6 and 52498e7 to the
figure, so thread count does not change them. The routed block's extraction
equals that of 52498e7 (setup +13.3 ps, hold +5.9 ps before the round).

ECO round
---------

The round moved the lane gate clone's far loads onto the driver's clone, as
at aa3f5e6, and set the macros' hold margin::

  flow: 5_1_eco: macro clock pins given 28.0 ps of hold uncertainty (8.0 ps of the clock and 20.0 ps for the margin of 30.0 ps), worst macro input u_lmem/u_bank2.u_macro/wd_in[40] -14.1 ps
  flow: 5_1_eco: macro clock pins given 28.0 ps of hold uncertainty (8.0 ps of the clock and 20.0 ps for the margin of 30.0 ps), worst macro input u_rot/u_ps0.u_macro/wd_in[86] 10.1 ps

Hold repair inserted 238 hold buffers, and 587 nets were on new, resized or
moved cells. After its new route the block met hold at FF by 10.6 ps, worst
at bank 0's write data (``u_lmem/g_fifo[0].head_data[82]`` to
``wd_in[82]``), where the run of aa3f5e6 missed by 5.2 ps. Three pins were
over the slew limit::

  flow: 5_1_eco_after: setup 23.7 ps, hold 10.6 ps, 3 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations

Two of them are outputs of ``HB4xp67`` hold cells in the compounding unit,
``u_comp/hold13713`` (446.8 ps) and ``u_comp/hold13532`` (367.1 ps), each
driving the same write-data bit of two register files 34 um apart
(``u_rf2`` and ``u_rf3``, ``wdata_in[38]`` and ``wdata_in[33]``) over 19.2
and 15.8 fF. Their paths keep 172.8 and 148.3 ps of hold slack at FF, most
of it the slow edge of the hold cell itself. The third is
``u_rot/_14583_/A2`` at 326.1 ps.

Read outside the flow on the finished block: the round had annotated the
routed block's extraction, and the nets that its repairs created or changed
had no parasitics (the log's EST-0027), so they were timed with no wire and
the hold cells read under the limit. On the placement estimate of the
finished block the two hold cells read 405.0 and 392.9 ps, and
``_14583_/A2`` 287.0 ps. Setting the placement estimate before the
extraction is read (b928a6c) stopped the round's first ``repair_design`` on
EST-0104 (inconsistent parasitics state) in a trial on this run's routed
block, so it was taken back. The round now sets the placement estimate of
every net after legalising its repairs, repairs slew, hold and the hold
cells' loads once more on it, and legalizes again (231b818); that has not
been run through to a finished block at the time of this record.

Touch-up
--------

The touch-up found the three slew pins and repaired them: repair_design
swapped the two hold cells for ``BUFx2`` and added eight wire buffers (10
new or resized cells, 17 nets), and 62 more nets of 34 cells within 1 um of
them were added to the route. The route of those 79 nets stopped 5 minutes
into its first pass::

  [ERROR DRT-1231] Pin u_lmem/sl_recip\[41\]$_DFF_P_/SE does not have access point

That flop is 58 um or more from every cell that the stage changed, and none
of its five nets changed pins. The full route from the guides that followed
in the same session held 373 violations from its fifth pass to its last,
the number that the stopped route had at 60% of its first pass. That block
met hold (+9.6 ps), setup (+19.6 ps) and slew, and was rejected for its
router violations, so the block was finished from the ECO round's database.

Outside the flow, a session on the ECO round's database that made no edit
at all (fill removed and placed again, ``global_route -start_incremental``
and ``-end_incremental``, ``detailed_route``) held 149 violations at half of
its first pass and stopped on DRT-1231 at the same pin, after 4 minutes of
routing. The stop therefore does not come from the touch-up's changes or
from new neighbours, and the neighbour reroute is taken back (e934f04). Its
cause is not known; what differs from the ECO round's route, which never
stopped, is that the touch-up keeps the wires read back from the saved
database.

Sign-off command
----------------

The sign-off command ran on the finished block, and the project's own checks
beside it::

  PASS  size         2 of 2 items passed, 41 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  grid         7 of 7 items passed, 80 s
  PASS  bench        16 of 16 items passed, 115 s
  PASS  coverage     3 of 3 items passed, 190 s
  PASS  crossings    5 of 5 items passed, 327 s
  PASS  lvs          7 of 7 items passed, 503 s
  FAIL  electrical   11 of 13 items passed, 601 s
          fail slew/func/SS: 3 pins over; worst u_comp/hold13713/Y 0.4468 ns (at most 0.32), u_comp/hold13532/Y 0.3671 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst u_comp/hold13713/Y 0.4468 ns (at most 0.32), u_comp/hold13532/Y 0.3671 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 603 s
  PASS  corners      11 of 11 items passed, 606 s
  PASS  slack        36 of 36 items passed, 609 s
  PASS  macros       11 of 11 items passed, 706 s
  PASS  power        4 of 4 items passed, 974 s
  PASS  equiv        6 of 6 items passed, 1415 s
  PASS  drc          3 of 3 items passed, 1421 s
  PASS  mutants      2 of 2 items passed, 1497 s
  PASS  clocks       16 of 16 items passed, 1516 s
  PASS  exceptions   3 of 3 items passed, 1516 s
  PASS  sdc          21 of 21 items passed, 1516 s
  PASS  constrained  19 of 19 items passed, 1517 s
  PASS  ir           2 of 2 items passed, 1586 s
  PASS  rtl          7 of 7 items passed, 1668 s
  PASS  gatesim      24 of 24 items passed, 1702 s
  PASS  routing      6 of 6 items passed, 2003 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL pdsc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack passes in both modes at every corner: setup +23.7 ps at SS
(``u_rot/sector[3]`` to ``u_rot/remainder[31]``), hold +10.6 ps at FF
(``u_lmem/g_fifo[0].head_data[82]`` to ``u_lmem/u_bank0.u_macro/wd_in[82]``),
+21.7 ps at TT and +35.4 ps at SS. Electrical fails slew at SS in both modes
on the three pins above, and passes capacitance (worst 19.25 fF against
23.04 fF, at ``u_comp/hold13713/Y``) and slew at TT and FF. Static IR drop
is 1.30% (9.1 mV). ``signoff/pending`` has no row for the slew pins.

Own checks
----------

=================  ======  =====================================================
Check              Result  Figure
=================  ======  =====================================================
``cases``          pass    the ten cases of the design review
``lanes``          pass    pixel duty 96.41 at two lanes, 91.69 at three, no
                           input stall
``gating``         pass    20,726 of 20,852 flops (99.4%) behind clock gates
``vt``             pass    SLVT 6.8% of 99,955 cells
``fpcheck``        pass    every item
``scan-shift``     pass    8 chains, 20,851 flops
``clock-budget``   fail    clk 254.6 to 336.4 ps, mean 292.6 ps, skew 81.8 ps
                           at SS (limits 350 and 80 ps); macro clock pins
                           283.9 to 316.4 ps; rclk 149.3 to 173.7 ps
``correlation``    pass    capacitance +1.1% over 8,179 nets, slack RMS
                           15.9 ps over 1,000 endpoints (placement estimate
                           +7.3%, 27.0 ps), extracted setup WNS +23.7 ps
``stage-margins``  pass    the last three runs within 30 ps at every stage
                           (largest 22.2 ps); this run +12.4, -8.3 and
                           -3.8 ps at placement, clock tree and routing
``idle-power``     pass    idle 12.2% of the workload (4.910 of 40.161 mW)
``fourstate``      pass    no unknown control output in either reset order
=================  ======  =====================================================

Trial of 231b818 on this run's routed block
--------------------------------------------

Not a clean-checkout run: a clone at 231b818 was pointed at this run's build
folder, so that the ECO round and every later stage ran again from the same
routed block (``make gds`` and the sign-off command only). The round's
second repair on the placement estimate found 2 pins over the slew limit
there, repaired 7 nets and 167 hold endpoints (111 more hold buffers), and
left none on the estimate. After its new route::

  flow: 5_1_eco_after: setup 8.9 ps, hold 10.1 ps, 1 pins over the slew limit, 0 over the capacitance limit, 0 clock nets over 55 ps, 0 chain ends over 35 ps from the mean, 0 router violations

The touch-up's route stopped on DRT-1231 again, at
``u_rot/sector_sum[5][6]$_DFF_P_/SE``, and its full route in the same
session held 310 violations, so the round's block was finished. The sign-off
command on it passed slack (36 of 36) and failed electrical on one pin,
``u_rot/_14583_/A2`` at 328.1 ps against 320 ps; the hold cells' pins were
mended. The rest of that sign-off run had not finished when this record was
written.

What is open
------------

- The slew pins. The ECO round's second repair on the placement estimate
  (231b818) mended the two hold cells in a trial on this run's routed block
  and left ``u_rot/_14583_/A2`` at 328.1 ps; it has not been run from a
  clean checkout.
- The touch-up's partial route stops on DRT-1231 on an untouched pin even
  with no edit, and its full route in the same session does not clear; any
  miss that the ECO round leaves therefore stays in the finished block.
- Clock skew, 81.8 ps against 80 ps, stays in ``signoff/pending``.
