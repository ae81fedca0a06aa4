Sixth clean-checkout run of make signoff
========================================

``make signoff THREADS=8`` ran at 1bb2829 from a fresh clone with an empty
``build/`` folder and an empty ``HOME``, with the ECO round on. It took 210
minutes. The flow is the one of ee89ece, because the commits in between
change only run records and the pending list. The sign-off command passed
the block at one commit for the first time::

  PASS  slack        36 of 36 items passed, 1031 s
  PASS  routing      6 of 6 items passed, 1764 s
  SIGNOFF PASS pdsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` still exited with an error, because one of the project's
own checks fails::

  clock_budget: FAIL clk insertion 371.8 ps exceeds 350 ps; clk skew 112.7 ps exceeds 80 ps
  stage_margins: PASS the last 3 of 8 runs are within 30 ps (largest 10.7 ps)

The block is therefore not signed off. Clock insertion and skew stay in
``signoff/pending``, and the stage-margin row was removed, since the
three-run window now passes.

Repeat of the run of ee89ece
----------------------------

Every database of the run is byte for byte the one of the run at ee89ece
(``release_fifth.rst``), as expected with the same flow and 8 threads:

=================  ==================
Database           SHA-256, first 16
=================  ==================
``4_cts.odb``      ``86123e9f2990a80e``
``5_route.odb``    ``1da20e22122835a7``
``6_final.odb``    ``5e7227cb0681e8eb``
=================  ==================

Every figure of the block is therefore that of ``release_fifth.rst``
(setup +26.3 ps at SS, hold +9.4 ps at FF, no slew or capacitance pin over
its limit, 99,344 cells, IR drop 1.33% and 1.19%). The routed block again
read 56 pins over the slew limit and a hold miss of 2.1 ps before the ECO
round, which repaired them::

  flow: 5_1_eco_before: setup -0.4 ps, hold -2.1 ps, 56 pins over the slew limit, 0 over the capacitance limit
  flow: 5_1_eco_after: setup 26.3 ps, hold 9.4 ps, 0 pins over the slew limit, 0 over the capacitance limit

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
floorplan          79        2.1
scan               4         0.5
global placement   640       1.8
placement          62        1.7          setup -23.0 ps
clock tree         587       2.8          setup +23.9 ps
routing            4,997     43.0         setup +0.6 ps (global-route
                                          estimate), 0 router violations
ECO round          3,829     43.5         setup +26.3 ps, hold +9.4 ps
                                          extracted, 0 router violations
finishing          151       3.7          setup +26.3 ps, hold +9.4 ps
=================  ========  ===========  ===================================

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
                   1,000 worst endpoints (placement +7.2%, 20.7 ps)
stage-margins      pass, the runs of 6099398, ee89ece and 1bb2829
idle-power         12.4% of the workload (4.891 of 39.391 mW), pass
fourstate          pass in both reset orders
=================  ======================================================

The stage-margin window holds three runs on the margins now in the setup
file:

=========  =========  =========  =========  ==========
Run        Placement  Tree       Routing    Extracted
=========  =========  =========  =========  ==========
6099398    -2.0       -0.1       -8.2       +24.0
ee89ece    -4.3       -2.4       -10.7      +26.3
1bb2829    -4.3       -2.4       -10.7      +26.3
=========  =========  =========  =========  ==========

Note that the routing stage of 6099398 ran before the stage repaired hold
after each slew repair (``release_fourth.rst``). Its routing figure is
therefore of a slightly different stage, 0.8 ps against 0.6 ps of setup
at the global-route estimate.

Not run or not checked
----------------------

- ``make handoff`` was not run on this build. Its ``6_final.odb`` is the
  one from which the views of ``handoff.rst`` were written and compared.
- The mutant check's six survivors are those of ``release_fifth.rst``.
- The RTL changes made after 1bb2829 for design review findings R6-1 and
  R6-3 are not in this block.

A clean-checkout run at 32af11e, the first with the RTL of R6-1 and R6-3,
was started after this one and stopped during its routing stage, so it has
no extracted figure. Its synthesis gave 89,648 cells (20,652 flops), and its
estimates were worse than this run's at placement and at the clock tree:

=====================  ===========  ===========
Stage, setup at SS     1bb2829      32af11e
=====================  ===========  ===========
placement              -23.0 ps     -76.0 ps
clock tree             +23.9 ps     +2.2 ps
first global route     +7.7 ps      +2.8 ps
second global route    +0.8 ps      +4.2 ps
third global route     +0.6 ps      -37.2 ps
=====================  ===========  ===========

The worst placed path of 32af11e runs inside the lane, from
``g_lane[0].u_lane/pos_d[1]`` to ``capture_lo_d[8]`` (14 cells), and not
through the changed sequencer logic. After the third global route the same
start missed at ``capture_lo_d1[12]`` and ``capture_hi_d1[12]`` by 37.2 and
36.4 ps, the depth select into the capture registers that also failed in
the run of 843fe13. Why the lane's path moved was not traced.
