Late macro taps timed after every move
======================================

The clock-tree stage of pdsc was run twice on the placed block of the second
clean-checkout run, in a build folder of its own with 4 threads, on the
working tree of 82c5e0a (the fitted pre-route R and C). The first run used
the stage script of 82c5e0a and the second the changed one. Each result was
measured by the clock budget check at the slow and at the fast corner, each
corner in a session of its own (``CLOCK_STAGE=4_cts``). Every figure here is
on parasitics estimated from placement.

Cause
-----

With the script of 82c5e0a the late-tap loop moved the first late pin and
then read no clock arrival at any macro pin, so it left the other 15 where
they were::

  flow: cts: u_comp/u_rf2.u_macro/wclk at 391.7 ps against a mean of 336.1 ps, tapped from u_clkrst/u_cg_comp.u_icg_clone_72
  flow: cts: u_comp/u_rf2.u_macro/wclk shows no clk arrival after its move, left there
  flow: cts: u_comp/u_rf2.u_macro/rclk shows no clk arrival after its move, left there

A reconnected pin clears the arrivals that OpenSTA keeps on the changed part
of the graph, and nothing in the loop asked for a new search.
``estimate_parasitics`` only replaces the parasitics, and the arrival query
of the port-budget file reads the paths stored on a vertex without starting
a search. The database callbacks of ``dbITerm connect`` already tell the
timer about the new connection. Two other ways to refresh the timer were
tried in a separate session and are not used. After ``sta::network_changed``
a full search still left no clocked path on the macro pins, and the
constraints cannot be sourced again after the tree, because the port-budget
file refuses to replace an input delay that has a reference pin.

The one move that was made also hurt. It hung RF2's ``wclk`` on the output
of its cloned gate, and the long wire to the macro slowed that gate, so RF2's
``rclk`` and both pins of RF3 ended at 408.8 to 415.9 ps.

Fix
---

The late-tap loop of the clock-tree stage now works in these steps:

- It measures every macro pin, and the buffers above each tap, before it
  moves any.
- For each pin more than ``clock(macro_late)`` after the register mean it
  picks the net, up to three buffers higher and never past a clock gate,
  whose expected arrival is closest to the mean. The expected arrival is the
  pin's arrival less the difference between the arrival at the output of the
  buffer that drives the tap now and at the input of the higher buffer.
- It moves the pins latest first. After each move it estimates the
  parasitics again and runs a full search through the register latencies
  (``sta::worst_slack_cmd`` in the port-budget file), so every pin shows its
  new arrival.
- It takes a move back when the moved pin is not earlier, when a register
  comes later than the latest register did, or when another macro pin comes
  later than the moved pin did.
- It stops the stage with an error when any of the 16 macro clock pins shows
  no clk arrival after the moves.

To check the refresh, RF3's ``rclk`` tap was moved in a separate session on
the released tree and the database written. The arrivals read in that
session after the search equal those that the clock budget check measured on
the written database in a new session, to 0.1 ps at all five pins compared
(RF3 ``rclk`` 364.2 ps, ``wclk`` 387.8 ps, RF2 ``rclk`` 384.2 ps, ``wclk``
360.6 ps, bank 0 307.8 ps). The stage's own latency table also equals the
check's on both runs. You can follow every decision of the loop in the stage
log, one line for each late pin.

Results
-------

Every late pin now shows its arrival after its move, and on this block every
move was taken back::

  flow: cts: 9 of 16 macro clock taps later than 351.1 ps, the register mean of 336.1 ps and 15 ps
  flow: cts: u_comp/u_rf3.u_macro/rclk left on clknet_0_u_clkrst\/u_cg_comp.u_icg_clone_72, from u_clkrst/u_cg_comp.u_icg_clone_72 it came at 401.6 ps (378.0 ps expected), latest register 401.8 ps, later u_comp/u_rf2.u_macro/wclk 425.1 ps, u_comp/u_rf2.u_macro/rclk 424.8 ps, u_comp/u_rf3.u_macro/wclk 429.5 ps
  flow: cts: 0 macro clock taps moved up the tree

From the clock budget check::

  clock  sinks       count      min      max     mean     skew
  clk    all         20323    276.7    394.5    334.0    117.8
  clk    macros         16    329.3    394.5    355.7     65.2
  clk    registers   20307    276.7    365.4    334.0     88.8
  clock_budget: FAIL clk insertion 394.5 ps exceeds 350 ps; clk skew 117.8 ps exceeds 80 ps

==================================  ==================  ==================
Figure                              Script of 82c5e0a   Changed script
==================================  ==================  ==================
Insertion, slow, all sinks (ps)     276.7 to 415.9      276.7 to 394.5
Skew, slow, all sinks (ps)          139.3               117.8
Skew, slow, registers (ps)          108.4               88.8
Macro clock pins, slow (ps)         329.3 to 415.9      329.3 to 394.5
Insertion, fast, all sinks (ps)     189.4 to 292.9      189.4 to 284.9
Skew, fast, all sinks (ps)          103.5               95.5
Macro taps moved                    1                   0
Setup WNS (ps)                      -10.5               -10.5
Hold WNS, fast (ps)                 +7.0                +7.0
Cells                               96,935              96,933
==================================  ==================  ==================

Both trees miss the 350 ps insertion and the 80 ps skew targets at the slow
corner. Every tap that the loop can reach on this block is the output of a
cloned clock gate (ICGx2), since each clone has only a root buffer and its
leaves below it. RF2 and RF3 lie about 35 and 70 um south of their gate's
clone, so a tap on the gate hangs that wire on the ICGx2 and delays every
sink below it by 20 to 35 ps. The registers alone spread over 88.8 ps, so no
choice of macro tap meets the skew target. Placing a moved buffer beside the
gate, so that the buffer drives the wire, was also tried in the separate
session and made RF3's ``rclk`` later (398.9 ps against 374.7 ps), because
the 25 fF pin then hangs at the far end of the wire.

Clock-pin slew
--------------

At the typical corner, on the changed run's tree, 129 of the 20,657 clock
pins of registers and macros have more than 60 ps of slew, the worst 282.3 ps
at ``u_axin/bt_data[16]``. The buffers that drive these nets have 10 to 12 ps
of slew at their outputs, so the slew is made on long wires to far
registers. 84 of the pins hang on
leaves below ``clk_regs``, most of them ``u_axin`` registers (``bt_data``,
``bt_index``), and 45 on the branch nets of three ``u_rot`` gate clones whose
registers (``candidate_word``, ``profile``, ``gap``) lie up to 118 um from
their branch buffer.

===========================================  ======  ==============  ===========
Net                                          Loads   Farthest (um)   Worst (ps)
===========================================  ======  ==============  ===========
``clknet_3_3__leaf_clk_regs``                23      109.4           282.3
``clknet_3_6__leaf_clk_regs``                7       139.3           251.8
``clknet_3_1__leaf_clk_regs``                16      97.5            198.7
``clknet_2_0_0_u_rot\/_16871__clone_347``    7       117.7           167.2
``net7865`` (below ``clknet_3_7``)           10      103.1           166.6
``clknet_3_2__leaf_clk_regs``                16      76.0            148.3
``clknet_2_0_0_u_rot\/_16831__clone_343``    7       106.3           140.2
===========================================  ======  ==============  ===========

These were not fixed. A bound on the extent of a clone's register group, or
a buffer beside each far group, would change the tree and needs a run of its
own.

Small leaves above the gates
----------------------------

The always-on tree above the clock gates is most of the idle power
(``runs/idle_split.rst``), and its leaves drove four gate pins or so each
with BUFx16f. The stage now gives every tree buffer that drives only clock
gates, at most eight, the smallest tree buffer (BUFx4). On the same placed
block, with the retap loop above, it changed 172 buffers::

  flow: cts: 172 leaf buffers that drive only clock gates are BUFx4_ASAP7_75t_SL
  clock_budget: clk    macros         16    330.4    405.4    361.1     75.0
  clock_budget: clk    registers   20307    276.7    374.0    341.5     97.4
  clock_budget: FAIL clk insertion 405.4 ps exceeds 350 ps; clk skew 128.8 ps exceeds 80 ps

=====================  ==================  ==================
Slow corner, ps        Retap only          Retap, small leaves
=====================  ==================  ==================
Registers              276.7 to 365.4      276.7 to 374.0
Register skew          88.8                97.4
Macro pins             329.3 to 394.5      330.4 to 405.4
All sinks, skew        117.8               128.8
Setup WNS at the tree  -10.5               -22.1
=====================  ==================  ==================

The gated registers come about 8 ps later, and the clock budget, which
neither tree meets, misses by 11 ps more. The small leaves are kept for the
idle-power target, which the block missed by 0.1 point. Their idle saving
is measured in the next full run.

Not checked
-----------

Nothing was routed or extracted, so these figures compare with the other
clock-tree records and not with the routed figures of "Second clean-checkout
run of make signoff". The pre-route R and C of the flow changed while the
runs went on. Both runs in the table used the values of 82c5e0a, and runs
started on the earlier values are left out.
