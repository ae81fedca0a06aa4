Clock-pin slew at the tree stage
================================

The release block of d5b854f read 142 clock pins over the 60 ps slew limit
at the typical corner, worst 180 ps at ``u_axin/bt_data[51]``. Its placed
tree (``4_cts.odb`` of that run) was read in separate OpenROAD sessions
with the fitted pre-route R and C and parasitics estimated from placement,
and the clock-tree stage was then run three times on its placed block
(``3_place.odb``) in a build folder of its own, with 4 threads. Every
figure here is at the slow corner on the placement estimate.

Cause
-----

The worst nets were leaves that the tree builder left at their tree points,
far from the registers they drive. On the ungated branch, which clocks about
a hundred registers spread over the die, each of the eight third-level
buffers drives its registers directly::

  slewSS hpwl loads regs driver net
  274.2 33.4 24 24 BUFx16f_ASAP7_75t_SL clknet_3_3_0_clk_regs
  218.0 32.5 16 16 BUFx16f_ASAP7_75t_SL clknet_3_1_0_clk_regs
  173.0 146.4 10 10 BUFx16f_ASAP7_75t_SL clknet_3_7_0_clk_regs

``clkbuf_3_3_0_clk_regs`` sat 102 um from the middle of its 24 registers, so
a strong buffer drove them through 100 um of wire. The second-level buffers
of some gate clones in the rotation unit and the lane showed the same, 16 to
82 um from their loads. In all, 176 clock pins read over 60 ps.

Fix
---

The clock-tree stage now takes three steps after the tool's tree:

- Every leaf buffer more than ``clock(leaf_offset)`` (15 um) from the middle
  of its loads is moved there, and gets a repeater halfway up its input wire
  when that wire is longer than ``clock(repeater_distance)`` (40 um).
- Once the macro pins have their buffers, every tree net that still has a
  clock pin over ``clock(slew)`` (60 ps) has its loads further than
  ``clock(split_distance)`` (30 um) from the driver moved to a new buffer
  among them. A macro's clock buffer is never split off.
- Each chain of the core clock starts and ends on the flop, among its first
  and last 200, clocked closest to the register mean, because the scan
  ports' flops are port registers (the release missed the port skew by
  2.5 ps on a chain end).

In the sessions on the release's tree, the moves alone left 39 input pins
over 60 ps of the tree's nets and the repeaters 25, of which 14 are clock-gate
enables, which are data pins. In the stage runs, splitting a register file's
macro buffer off its net put a level more in its clock (RF2 and RF3 at 411.8
and 411.9 ps, against 394.9 and 402.2 ps), and so did placing that buffer
halfway to its pin (415.9 ps for RF3). Both were taken out.

==============================  ===================  ===================
Slow corner, placement estimate  d5b854f              6099398
==============================  ===================  ===================
Clock pins over 60 ps            176                  9
Worst clock-pin slew             274.2 ps             86.1 ps
Leaf buffers moved, repeaters    \-                   41, 24
Nets split                       \-                   4 of 7 slow nets
Register latency, min to max     275.7 to 375.9 ps    273.2 to 386.1 ps
Register skew                    100.2 ps             112.9 ps
Macro pins, min to max           322.5 to 398.1 ps    322.5 to 398.1 ps
Setup WNS after repair           +21.5 ps             +23.9 ps
Hold WNS at fast                 +2.0 ps              +2.0 ps
Chain ends moved                 \-                   15
==============================  ===================  ===================

The 9 pins left are the inputs of three split buffers (77 to 86 ps), of
RF3's two macro buffers (76.7 ps), of one repeated leaf, and two clock gates
and one split buffer of the ring clock (61.7 to 65.0 ps). The latest
registers are now the two ``u_cfg`` flops that were split off the ungated
branch (386.1 and 383.3 ps), one buffer later than before. The skew over the
flops grew by 12.7 ps for that reason, and the clock budget stays open. The
figures of the routed block come from the next clean-checkout run.
