Second clean-checkout run of make signoff
=========================================

``make signoff`` was started from a fresh clone with an empty ``build/``
folder and an empty ``HOME``, 8 threads, at 596a94f. The clock-tree stage
stopped three times, twice on the enable-AND copy (review R4-1) and once in
the late-tap loop, and after each fix the clone was brought to the fixed
commit and ``make signoff`` started again, last at 843fe13, where the
clock-tree stage and everything after it ran. Synthesis, the floorplan and placement ran at
596a94f, whose RTL, synthesis script and placement files equal those of
843fe13. The ECO round stopped in its detailed route (below), so the block
was finished from the routed database (``make signoff ECO=0``). The RTL of
this run is the frozen RTL.

The sign-off run ended as follows::

  SIGNOFF OPEN pdsc (not signed off): 23 passed; open: rtl, slack, clocks,
  electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
  record

==========  ===============================================================
Check       Result
==========  ===============================================================
passing     size, placement, structure, design, grid, bench, coverage,
            parasitics, corners, crossings, lvs, exceptions, constrained,
            sdc, macros, power, gatesim, equiv, drc, ir, mutants, routing,
            goals
slack       setup -18.7 ps on 7 endpoints (lane depth select to
            ``capture_hi_d1`` and ``capture_lo_d1``, rotation prefix), hold
            -9.6 ps at FF on 4 write-FIFO scan inputs, -0.5 ps at TT from
            ``scan_in[5]``
electrical  160 pins over the 320 ps slew limit at SS (worst
            ``u_lmem/hold8436/Y``, 561 ps), and that pin's 23.56 fF against
            23.04
clocks      clock-pin slew at TT over 60 ps on 169 of 20,629 pins, worst
            173.7 ps in bank 3's write FIFO
rtl         45 of 20,885 registers differ, every one through 45 RTL registers
            whose flops synthesis renamed or trimmed (``late_min``, the
            ``*_last`` registers, the CORDICs' last ``y_q`` stages); with
            these listed under ``[[retimed]]`` the check passes (below)
==========  ===============================================================

The detailed route ended with no violation after ten passes, and the DRC
deck found nothing on its sampled windows. IR drop is 1.30% on VDD and
1.17% on VSS with the bump array that starts at the west edge.

The project's own checks on this block:

=================  ======================================================
Check              Result
=================  ======================================================
gating             99.4% of 20,629 flops behind clock gates, pass
vt                 SLVT 6.8% of 96,661 cells, pass
fpcheck            pass, chains of 2,578 or 2,579 flops
scan-shift         pass, 8 chains, 20,628 flops, 0 faults
clock-budget       fail, 245.9 to 365.4 ps, skew 119.6 ps (registers
                   96.4 ps), register files RF2 and RF3 the latest
correlation        fail, capacitance -1.4%, slack 41.1 ps RMS
stage-margins      this run 27.9, 4.1 and -4.8 ps (within 30), but the
                   three runs recorded include two that miss
idle-power         fail, 6.111 mW of standard cells in idle against
                   40.556 mW on the workload, 15.1%
fourstate          pass in both reset orders (915 s)
=================  ======================================================

ECO round
---------

The ECO round read the routed block with its own extraction and repaired
it: 57 buffers and 25 resizes on 68 slew nets, 5 Vt swaps for the 7 setup
endpoints (-18.5 ps to +7.4 ps) and 17 hold buffers for 18 hold endpoints
(-9.0 ps to +5.1 ps). Its detailed route of the 203 touched nets then
failed::

  Completing 30% with 1309280 violations.
  Error: u_comp/_06610_ 2 pin not visited #guides = 7
  Error: checkConnectivity break, net s_axis_tdata[10]

484 nets, most of them never touched, lost their connection, so the stage
stopped. The session also peaked at 46.5 GB, at the machine's limit. The
round read its own SPEF back with 1,001 warnings of pins not found
(``STA-1652``, names with a dot in a clone's name), so part of its timing
ran without parasitics. Both are open. The next attempt is the one that
the flow's notes give for this case: keep the guides, destroy every wire
and route the whole block again.

Clock tree
----------

The late-tap rule moved the first late macro buffer one level up (RF2's
``wclk``, from 373.7 to 341.9 ps at the tree stage), and then the timer
showed no clock arrival at any macro pin, because it had not updated its
clock network after the move. The other pins were left where they were.
The registers alone spread over 96.4 ps at the slow corner, against 77.7 ps
in ``route_clean.rst``: 26 registers of ``u_comp/current`` come at 356 ps
and 40 of ``u_cfg/dropped`` at 263 ps at the tree stage, while most lie
between 290 and 330 ps. This is the third tree that misses the budget
(``cts_slvt.rst``, ``route_clean.rst``), and the best routed figure is that
of ``route_clean.rst``: 227.6 to 334.6 ps and 106.9 ps of skew.

The rtl check was run again on this block with those registers listed under
``[[retimed]]`` (``signoff run signoff/pdsc.toml --only rtl``, b7ca4cb's
configuration plus the entry): 20,743 of 20,905 registers' next states, all
100 outputs and all 1,696 macro inputs proved equal, 162 compare points
resting on 64 random runs of 20,000 cycles with no difference.

Not run on this block: the ECO round to its end.
