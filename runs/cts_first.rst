First clock tree
================

The clock-tree stage (``flow/lib/cts.tcl``) was run once on the placed block
of commit 054dc55 (``build/pdsc/3_place.odb``, copied), with 8 threads in
410 s. It takes the 16 macro clock pins off before the tree is built and hangs
each on the nearest register leaf below its own root gate afterwards, then
re-sources the SDC with the tree built and repairs setup and then hold with
both corners loaded, to the margins of ``flow/pdsc/setup.tcl``.

Timing closed, the clock budget did not::

  clock latency (mean of early and late arrival) in ps
  clock  corner sinks   count      min      max     mean     skew
  clk    slow   flop    19783    446.1    587.2    510.4    141.1
  clk    slow   all     19799    446.1    683.6    510.4    237.5
  clk    slow   macro      16    535.1    683.6    586.7    148.5
  rclk   slow   flop      322    233.5    259.4    245.4     25.9

=================================  =================  =================
Figure                             Before repair      After repair
=================================  =================  =================
Setup WNS / TNS, slow              -180.9 / -540.8    +1.4 / 0.0
Hold WNS, slow / fast              \-                 +27.8 / +6.8
Clock buffers / hold buffers       2,606 / 0          2,606 / 106
Cells / area                       86,610             93,364 / 28,023 um2
=================================  =================  =================

The setup misses before repair were the enables of three root clock gates
(the worst from ``u_seq/oldest[1]`` to the lane's gate), because the gates sit
late in the tree while their enables launch from flops that are clocked late
too.

The insertion misses 350 ps by up to 237 ps, and the skew misses 80 ps. The
causes seen: the port's BUFx2 driving cell meets 27 fF and costs 97 ps before
the first buffer; besides the 6 root gates there are 318 gates inferred from
register enables, so the tree has two gate levels; the builder balances every
branch to the deepest (5,322 sinks under the sequencer's gate) with chains of
delay buffers, about 160 ps of them under the line memory's gate; the root
gates are reached 260 to 300 ps after the port; and the macro pins arrive
about 75 ps after the flops for a reason not yet found.

Also found: ``scan_en`` drives 20,427 scan-enable pins with no buffer, which
the placed block already carries, with a reported slew of 176 ns. It must be
buffered at placement.

Not done: the trunk on M6 and M7 with a non-default rule, and a trunk of our
own from the clock pin to the root gates. Fast hold is 6.8 ps after the last
legalisation, below the 10 ps margin. The stage reports the clock budget but
does not fail on it yet.
