Clock tree within the insertion and skew targets
================================================

``make cts`` at commit 08fd8dc (8 threads, 250 s) built the tree on the placed
block with everything of ``cts_clones.rst`` and two more changes:

- The chains are stitched again after the tree, with the flops of one clock
  leaf next to each other (``flow/lib/stitch.tcl`` with ``stitch_by_leaf``).
  In the order of global placement, 12,565 endpoints, nearly all of them scan
  inputs between flops of different branches, missed hold at the fast corner
  and took 7,532 hold buffers. On the same tree restitched, 203 scan inputs
  were left below 10 ps of hold, and the stage then inserted 19 hold buffers.
- The tree uses the SLVT flavour of the platform's clock buffers.

From the stage's report (estimated parasitics, clock wires on M5)::

  clock  corner sinks   count      min      max     mean     skew
  clk    slow   flop    19784    265.8    344.2    314.8     78.4
  clk    slow   all     19800    265.8    344.2    314.8     78.4
  clk    fast   flop    19784    184.1    239.8    212.8     55.7
  clk    slow   macro      16    307.2    340.4    327.3     33.2
  rclk   slow   flop      322    172.9    190.6    179.5     17.7

=============================  ==================  ==================
Figure                         Cloned gates, LVT   Restitched, SLVT
=============================  ==================  ==================
Insertion, slow, all (ps)      292.8 to 487.6      265.8 to 344.2
Skew, slow, all (ps)           194.8               78.4
Setup WNS (ps)                 -27.2               +3.5
Hold WNS, fast (ps)            -52.6               -10.2
Hold buffers                   3,209               19
Cells                          103,624             94,566
SLVT share                     3.2%                6.8%
=============================  ==================  ==================

The insertion (350 ps) and skew (80 ps) targets are met at the slow corner
on estimated parasitics, with 5.8 ps and 1.6 ps to spare. They are judged
again on the routed block with extracted parasitics. The three hold misses
left at the fast corner are address pins of bank 1 (worst -10.2 ps at
``u_lmem/u_bank1.u_macro/addr_in[7]``), whose paths from the lane are also
close to their setup limit, so hold repair did not insert buffers there.
