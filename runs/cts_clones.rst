Clock tree with one gate level and cloned gates
================================================

The first tree (``cts_first.rst``) had two levels of clock gates on most
paths: a root gate of each unit and, below it, gates that synthesis infers
from register enables. Each level brings a gate and the tree levels after it.
The scan stage now moves every inferred gate to ``clk`` with the AND of both
enables (299 gates merged, 17 were already on ``clk``), and the clock ports
have a BUFx8 driver in place of the BUFx2 that cost 97 ps.

Both trial runs below started from the placed block of commit 88baa39 with
stitched chains (``build/pdsc/3_place.odb``), ran the clock-tree stage of the
working tree by hand, 8 and 6 threads, and did not go on to routing.

Merged gates alone
------------------

Before repair the worst paths were the enables of the gates, launched from
registers at about 420 ps and due at a gate clocked at 175 ps::

  -188.3   14  u_seq/oldest[1]$_DFF_P_/CLK -> u_clkrst/g_cg_lane[0].u_cg.u_icg/ENA

The registers sit so late because a root gate with thousands of registers
(the sequencer's, the lane's) gets a deep tree of its own, and the builder
then delays every other branch to match, with chains of up to ten delay
buffers ahead of the gates and the ungated registers. The run was stopped
in hold repair.

Cloned gates
------------

Every gate with more than 48 registers was then split into clones by halving
its registers along the longer side of their box, each clone placed at the
centre of its group (351 clones). From the stage's report::

  clock  corner sinks   count      min      max     mean     skew
  clk    slow   flop    19784    292.8    390.6    347.2     97.8
  clk    slow   macro      16    325.0    487.6    398.3    162.6
  clk    fast   flop    19784    189.4    250.6    218.7     61.2
  rclk   slow   flop      322    187.9    209.2    197.0     21.3

=============================  ==================  ==================
Figure                         First tree          Cloned gates
=============================  ==================  ==================
Flop insertion, slow (ps)      446.1 to 587.2      292.8 to 390.6
Flop skew, slow (ps)           141.1               97.8
Macro pins, slow (ps)          535.1 to 683.6      325.0 to 487.6
Setup WNS after repair (ps)    +1.4                -27.2
Hold WNS, fast (ps)            +6.8                -52.6
Clock / hold buffers           2,606 / 106         3,184 / 3,209
=============================  ==================  ==================

Three causes were read from the paths:

- The remaining setup misses run from ``scan_en`` to the test pins of the
  gates, which the flow's constraints timed at 400 ps of input delay through
  a 750 ps buffer tree. Scan enable is static for several tester cycles
  around a capture, so the flow now bounds it with ``set_max_delay 4000``
  and times no hold from it. Sign-off's modes hold it by case analysis.
- The macro clock pins (25 fF each) were hung straight on register leaves,
  so one leaf carried 118 fF and reached ``u_comp/u_rf2`` 82 ps after its
  registers. Each macro pin now gets its own buffer beside it, driven from
  the net that feeds the nearest leaf buffer.
- The hold misses are at the macros' data pins, which need 50 ps of hold in
  the kit's views, made worse by the late macro clock.

The insertion still misses 350 ps and the skew 80 ps. Of the latest paths,
about 150 ps is the delay chains that balance the shallow branches to the
deepest, and the root tree reaches the gates through five buffer levels.
