Placement with LVT logic and a 750 ps mapping target
====================================================

The first placement (``place_first.rst``) missed the cycle by 266.8 ps. Two
causes were found in its paths. The lane summed its fraction's partial
products, saturated the sum and wrote the request queue in one cycle (23
cells). And ABC had mapped 68% of the cells to RVT, because its target of
1,000 ps left no room for clock-to-output, setup, the 30 ps uncertainty or
wires, so paths such as the compounding unit's mean difference ran through
chains of RVT ``MAJ`` and ``OA211`` cells::

  -266.8   23  g_lane[0].u_lane/frac2_part[2][4] -> g_lane[0].u_lane/queue_mem[22][0]
   -39.5   18  u_rot/divisor[1] -> u_rot/_17286_/ENA
   -31.8   20  u_comp/g_depth[2].u_depth.sum_hi[2] -> u_comp/g_depth[2].u_depth.mean_diff[15]

The fix was two changes:

* The lane registers the fraction's sum before the saturation and the queue
  (commit d25ffd4). Its request credit grew from 29 to 30 to keep the read
  loop full.
* Synthesis maps to 750 ps and offers ABC the LVT and SLVT libraries only
  (``flow/synth/synth.tcl``). RVT is left to the power recovery after the
  clock tree, as the plan puts LVT in the bulk.

Two mappings were placed side by side (8 and 4 threads) with
timing-driven global placement, from the RTL of commit d25ffd4:

===========================  ===========  ===========  =========  =============
Mapping                      Setup WNS    Setup TNS    Cells      Vt (LVT/SLVT)
===========================  ===========  ===========  =========  =============
RVT, LVT, SLVT at 1,000 ps   -266.8 ps    -62,324 ps   89,606     25/7 (68 RVT)
LVT only at 750 ps           -272.5 ps    -2,013 ps    86,639     99.7/0
LVT and SLVT at 750 ps       +31.8 ps     0 ps         86,610     96.1/3.6
===========================  ===========  ===========  =========  =============

With LVT alone the lane's 17 x 4 bilinear products miss by 272 ps, and ABC
spends SLVT on them when it may. The chosen mapping places at +31.8 ps with
3.6% SLVT, against the cap of 35%. The worst path left is in the rotation
unit's table divider (``u_rot/gap[88]`` to ``u_rot/half[21]``).

After placement the block has 86,610 cells and 26,768 um2 with taps, 56% of
the core of 267.30 x 178.20 um (starting utilization 52.8% from 12,775 um2 of
cells and 12,359 um2 of macros). The layout picture in the README is of this
placement, coloured by unit.

Not checked here: hold, since the clocks are still ideal; the clock tree and
routing, which are not built yet.
