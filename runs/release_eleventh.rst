Eleventh clean-checkout run of make signoff, stopped in the touch-up stage
==========================================================================

This run started ``make signoff`` with the Makefile's defaults (8 threads)
from a fresh clone at 52498e7, with an empty ``build/`` folder and an empty
``HOME``. It was stopped at the end of the working session, while the
touch-up stage routed every net again after a router stop. Nothing after
the ECO round was run, so the sign-off command and the project's own checks
have no result for this run.

Clock tree
----------

The finished block of c1590fc failed the sign-off clock check on the 44
A-scan input capture registers (58.4 ps from the mean arrival at SS against
50 ps). At the end of its clock-tree stage they already sat 53 ps after the
mean, below their own clock gates (``u_axin/_577_``, its clone and
``u_axin/_287_``), behind two delay buffers that the tool had put above the
gates. The late-leaf tap stopped at a gate, and the leaves had been 36 ps
late when it ran, before the setup and hold repair and its legalization.

The stage now lets a late leaf below a gate move the gate's clock pin, or
the buffer that drives it, up to three nets higher, and evens out the
leaves twice, before and after the repair, with bounds of 25 ps late and
30 ps early. Each tap is timed with the two changed nets estimated again
and the delays found again, about 13 s a tap against 22 s for a full
estimate. The timer's incremental update alone kept a stale delay when a
pin went back to its first net (383.0 ps where a full estimate gave
378.0 ps), so it is not relied on.

On the clock-tree database of c1590fc, run outside the flow, the two passes
took the registers from 278.6 to 378.0 ps to 285.7 to 345.8 ps. In this
run, from the same placed block (the placement database is identical to
that of c1590fc)::

  flow: cts: before the leaves are evened out, registers 270.6 to 381.8 ps, mean 318.9 ps
  flow: cts: pass 1, 21 register leaves or their gates moved up the tree
  flow: cts: pass 1, 52 of 52 register leaves earlier than 288.3 ps delayed by a buffer
  flow: cts: after the second pass, registers 287.3 to 343.7 ps, mean 318.8 ps
  flow: cts: at the end of the stage, registers 285.1 to 341.4 ps, mean 316.7 ps

===========================================  ========  ========  ========  ========
Clock-tree stage estimate at SS              Min (ps)  Max (ps)  Mean      Skew
===========================================  ========  ========  ========  ========
c1590fc, all registers and macro pins        278.6     378.0     316.9     99.4
52498e7, all registers and macro pins        285.1     341.4     316.7     56.3
52498e7, macro clock pins                    310.2     338.6     325.6     28.3
===========================================  ========  ========  ========  ========

The stage took 1,683 s, against 3,527 s at c1590fc. It met setup by
+23.4 ps and hold by +7.5 ps at FF.

Routing and ECO round
---------------------

==========================  ==========  ===========  ====================================
Stage                       Time (s)    Setup (ps)   Other
==========================  ==========  ===========  ====================================
routing                     4,518       +10.5, +8.8  0 router violations
                                        and +8.9 at
                                        the three
                                        global routes
ECO round, before           \-          +13.3        hold +5.9 ps, 36 slew pins, one clock
                                                     net over 55 ps
ECO round, after            3,754       +25.9        hold +9.3 ps, one slew pin, no clock
                                                     net over 55 ps, 0 router violations
==========================  ==========  ===========  ====================================

The ECO round's database, timed on the round's own extraction at SS with
the clock paths of every register (a probe outside the flow, not ``make
clock-budget``), reads 254.8 to 352.8 ps over the registers, mean 292.7 ps,
and the A-scan input capture registers at most 306.8 ps, 14.1 ps after the
mean. The two latest registers, at 351.0 and 352.8 ps, hang on the buffer
that the round's clock-slew repair split off a lane gate clone's leaf
(``eco_clock_split_0``, as at c1590fc), and the next latest sits at
335.5 ps, 99.9% of the registers below 322.2 ps. That split is the next
cause to mend.

The touch-up stage mended the last slew pin (13 nets touched), and its
partial route stopped on DRT-1231 as in the run of 8894e59. It then removed
every signal wire to route from the guides, and the run was stopped during
that route.

What was not run
----------------

The touch-up stage's full route, finishing, the sign-off command and the
project's checks, among them ``make clock-budget`` on the finished block.
The clock insertion and skew of the extracted block, the port registers'
distance from the mean and the stage margins of this run are therefore not
known, and ``signoff/pending`` keeps the figures of the run at c1590fc.
