First synthesis and the lane count
==================================

The first synthesis of the whole block ran the flow's Yosys script
(``flow/synth/synth.tcl``) with two lanes on the working tree just before
commit bf49f23, with the sequencer from a draft that was committed later. It
maps to the ASAP7 LVT, RVT and SLVT libraries with clock gates inferred from
register enables. Cells are counted per unit without the macros.

================  ======  ======  ===========  ======  =============
Instance          Cells   Flops   Clock gates  Macros  Area (um2)
================  ======  ======  ===========  ======  =============
(top)             49      0       0            0       4.2
u_axin            489     200     4            0       76.6
u_cfg             1,030   424     8            0       170.2
u_clkrst          27      4       7            0       4.4
u_comp            16,958  1,742   2            4       2,115.4
g_lane[0].u_lane  26,084  4,944   114          0       3,679.9
g_lane[1].u_lane  26,003  4,944   114          0       3,674.1
u_lmem            8,250   3,040   36           4       1,266.4
u_out             1,783   292     2            0       217.3
u_ring            859     320     5            0       134.9
u_rot             10,008  2,226   91           4       1,319.1
u_seq             24,161  7,260   51           0       3,829.3
total             115,701 25,396  434          12      16,491.7
================  ======  ======  ===========  ======  =============

Each lane is about 26,000 cells, so the block comes to about 89,700 cells with
one lane, 115,700 with two and 141,700 with three. One lane is the count
nearest the estimate of 50,000 instances, so ``N_LANES`` is set to 1. The
standard-cell area was 16,492 um2 against the first estimate of 7,000 um2,
which moves the core outline (see the floorplan record).

Three units dominate. The sequencer keeps the state of up to 160 rings in
flops (7,260 flops). The compounding unit has twelve 16-bit squarers for four
depths a cycle. Each lane carries a 28-deep request queue and a 40-deep output
queue, which together are about a quarter of its cells.

With one lane the bench's workload run gave ``pixel_duty_pct`` 98.1 and
``input_stall_cycles`` 0 (``signoff run --only design,bench``, all runs but
``centre`` passing). With two lanes the same run had given 90.40.
