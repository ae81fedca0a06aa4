First floorplan and placement
=============================

This run took the one-lane block from synthesis through placement with the
flow in ``flow/`` (``make place``). The RTL was the working tree of commit
5d45638 at 11:22, with the sequencer files not yet committed. The placed
database was then held to the floorplan targets (``make fpcheck``) and given
to ``signoff run signoff/pdsc.toml --early``. All timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros,
30 ps of setup uncertainty and ideal clocks.

Synthesis and outline
---------------------

Synthesis gave 88,528 cells (20,916 flops, 321 inferred clock gates) and the
12 macros. The cells take 13,019 um2 by their LEF outlines and the macros
12,359 um2, so 53% gives 47,640 um2. In a 3:2 outline that is 267.30 x
178.20 um of core (660 rows, kept at 4 modulo 8 so that the mirrored north
banks land on M4 tracks) and a die of 271.62 x 182.52 um. The starting
utilization is 53.3%. ABC chose LVT for 25.0% of the cells, RVT for 68.1%
and SLVT for 6.9%.

A first pass with two lanes had given 122,064 cells after global placement,
a core of 289.98 x 193.32 um and a worst path of 39 cells from
``g_lane[0].u_lane/rq_bank`` through the line-memory arbitration to
``g_lane[1].u_lane/px_ready`` at -759 ps.

Placement
---------

Scan swap replaced all 20,916 flops by ``SDFH`` flops and tied the test pins
of 423 clock gates to ``scan_en``. After placement, port buffering and
repair of slew and capacitance, the block has 89,606 cells and 27,239 um2
(57%) with taps.

=====================  ===========  ===========  ========================
Stage                  Setup WNS    Setup TNS    Run time (8 threads)
=====================  ===========  ===========  ========================
Global placement       -270.4 ps    -62,902 ps   872 s, timing-driven
Global placement, CI   -981.2 ps    -527,383 ps  77 s, without timing
Detailed placement     -266.8 ps    -62,324 ps   100 s
=====================  ===========  ===========  ========================

The target of -50 ps is missed. Three register pairs of the lane carry
nearly all of it (from ``build/pdsc/reports/3_place_timing.txt``)::

  failing register pairs: worst slack (ps), cells on it, failing endpoints, start, end
    -266.8   23    224  g_lane[*].u_lane/frac2_part[*][*] -> g_lane[*].u_lane/queue_mem[*][*]
    -240.6   23      8  g_lane[*].u_lane/frac2_part[*][*] -> g_lane[*].u_lane/head_angle_frac[*]
    -146.5   24     26  g_lane[*].u_lane/g_channel[*].f_part[*] -> g_lane[*].u_lane/g_channel[*].part_5[*][*]
     -39.5   18      1  u_rot/divisor[*] -> u_rot/_17286_/ENA
     -37.1   21      3  g_lane[*].u_lane/depth2_part[*][*] -> g_lane[*].u_lane/depth3_index[*]
     -31.8   20      3  u_comp/g_depth[*].u_depth.sum_hi[*] -> u_comp/g_depth[*].u_depth.mean_diff[*]

These are logic depth in the RTL (23 and 24 cells in one cycle), which the
placer cannot repair. Timing repair after placement was tried and left
after 15 minutes in its first pass on the two-lane block. It is not part of
the placement stage.

Power grid
----------

An estimate of the static drop was made in OpenROAD on the placed block, at
the slow corner with the default activity, macros at 3 and 2 mW, and bumps
of 16 um on a 38 um array.

=============================  ======  ======  ======
Grid                           Power   VDD     VSS
=============================  ======  ======  ======
M5 straps at 5.4 um, 2 lanes   129 mW  2.62%   2.41%
M5 straps at 2.7 um, 2 lanes   130 mW  1.66%   1.57%
M5 straps at 2.7 um, 1 lane    103 mW  1.05%   0.85%
=============================  ======  ======  ======

The worst nodes were on the M1 rails in the densest logic, between M5
straps, so the M5 pitch was halved. M6 stays at 5.4 um. Sign-off judges the
drop at the typical corner with the workload's activity, which was not run.

Checks
------

``fpcheck.tcl`` passed all 94 rules on the placed database. The early
sign-off run passed each check it holds::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 14 s
  PASS  exceptions   3 of 3 items passed, 99 s
  PASS  constrained  19 of 19 items passed, 99 s
  PASS  sdc          21 of 21 items passed, 99 s
  SIGNOFF PARTIAL pdsc (not signed off): 5 passed; ...

``signoff run --only crossings`` on the two-lane global placement passed its
five items, with the reset, synchroniser and qualified entries of
``signoff/pdsc.toml``. Clock tree synthesis, routing and the finishing stage
are not written yet, so no hold, routed timing or extracted figure exists.
