Idle power split by cause
=========================

Pohang-DSC clocks 20,629 flops and 16 macro clock pins from two ports, ``clk``
at 1.0 GHz and ``rclk`` at 100 MHz. All but 126 of the flops and every macro
pin sit behind one of 689 clock gates (the root gates, the inferred gates and
their clones). In idle the gates close, but the tree above them keeps
toggling. On the block of the clean-checkout run at 843fe13 (Second
clean-checkout run of make signoff) the idle-power check failed with
6.111 mW of standard cells in idle against 40.556 mW on the workload, which
is 15.1% against a limit of 15%. This record splits the idle figure by cause.

How the split is made
---------------------

The split reads two inputs of that run. These are the routed database
(``6_final.odb``) and the per-instance power reports (``power/instances.tsv``)
that the sign-off power check wrote for the workload run and for the idle
run. ``flow/check/idle_split.tcl`` traces the clock network from ``clk`` and
``rclk`` through buffers and inverters and stops at clock gates, registers,
latches and macro clock pins. A buffer reached before any gate belongs to the
always-on tree, and one reached after a gate belongs to the gated tree. The
clock tree tool names its balancing buffers ``delaybuf_*``, and they are
counted apart from the tree's own buffers. Every other instance is classed by
its cell. ``flow/check/idle_split.py`` joins the resulting table with both
power reports and prints the split. You run it as follows::

  flow/lib/run_stage.sh idle_split flow/check/idle_split.tcl
  python3 flow/check/idle_split.py $FLOW_BUILD/reports/idle_split.tsv \
      build/signoff/pdsc/power/instances.tsv \
      build/signoff/pdsc_idle/power/instances.tsv

Set ``FLOW_BLOCK``, ``FLOW_BUILD``, ``FLOW_TECH`` and ``FLOW_THREADS`` as for
the other checks. For this record ``FLOW_BUILD`` was a folder of its own whose
``6_final.odb`` is a link to the routed database of 843fe13, and the two power
reports were those of the same run. The Tcl run took 5 s and 0.76 GB with
2 threads.

The Python stops with an error on a missing file, on a line that it cannot
parse and on an instance of a power report that the database lacks or holds
with another cell. It also stops on an instance of the database that a report
lacks, unless the instance is a tap or fill cell. All 250,282 instances
matched in both reports, and the class sums give back the idle-power check's
figures exactly::

  idle_split: 250282 instances of .../pdsc/power/instances.tsv matched
  idle_split: 250282 instances of .../pdsc_idle/power/instances.tsv matched
  idle_split: standard cells 6.111 mW idle, 40.556 mW on the workload, 15.1%
  idle_split: PASS every instance of both reports classed

Split
-----

Power in mW from the sign-off power check on the block of 843fe13. The share
is that of the idle figure (6.111 mW), and the last column gives each class's
idle power as a share of its own workload power.

=========================  ======  ========  =========  =======  =====  ======  ========  ===========
Class                      Cells   Idle      Idle       Idle     Idle   Share   Workload  Idle of
                                   internal  switching  leakage  total  of                workload
                                                                        idle
=========================  ======  ========  =========  =======  =====  ======  ========  ===========
Always-on tree buffers     224     2.243     1.335      0.011    3.589  58.7%   3.589     100%
Always-on delay buffers    111     0.958     0.404      0.006    1.367  22.4%   1.367     100%
Clock gates                689     0.254     0.003      0.002    0.260  4.2%    0.766     34%
Gated tree buffers         2,951   0.098     0.037      0.299    0.434  7.1%    15.045    2.9%
Gated flops                20,503  0.105     0.000      0.061    0.166  2.7%    13.417    1.2%
Ungated flops              126     0.165     0.000      0.000    0.165  2.7%    0.156     106%
Logic and other cells      72,057  0.000     0.000      0.129    0.130  2.1%    6.215     2.1%
Standard cells             96,661  3.823     1.779      0.509    6.111  100%    40.556    15.1%
=========================  ======  ========  =========  =======  =====  ======  ========  ===========

No buffer lies below a gate under a delay name, no logic cell lies on a clock
path and no register is left unclocked. The 16 macro clock pins all hang below
gates. The 12 macros (1.547 mW of leakage in idle) and the 153,609 tap and
fill cells (no power) are outside the standard-cell figure.

The clock cells are these.

=======================  ====================  ====  ========  =====  =========  ========
Class                    Cell                  Vt    Clock     Count  Idle (mW)  Workload
                                                                                 (mW)
=======================  ====================  ====  ========  =====  =========  ========
Always-on tree buffers   BUFx16f_ASAP7_75t_SL  SLVT  ``clk``   214    3.575      3.575
Always-on tree buffers   BUFx16f_ASAP7_75t_SL  SLVT  ``rclk``  10     0.014      0.014
Always-on delay buffers  BUFx16f_ASAP7_75t_SL  SLVT  ``clk``   100    1.354      1.354
Always-on delay buffers  BUFx16f_ASAP7_75t_SL  SLVT  ``rclk``  11     0.013      0.013
Clock gates              ICGx1_ASAP7_75t_L     LVT   ``clk``   414    0.159      0.223
Clock gates              ICGx1_ASAP7_75t_L     LVT   ``rclk``  12     0.001      0.001
Clock gates              ICGx2_ASAP7_75t_L     LVT   ``clk``   263    0.099      0.542
Gated tree buffers       BUFx16f_ASAP7_75t_SL  SLVT  ``clk``   2,915  0.429      15.039
Gated tree buffers       BUFx16f_ASAP7_75t_SL  SLVT  ``rclk``  36     0.005      0.006
=======================  ====================  ====  ========  =====  =========  ========

Leakage by threshold flavour, in mW, taps, fill and macros aside:

====================  ======  ======  ========
Flavour               Cells   Idle    Workload
====================  ======  ======  ========
LVT (``_L``)          86,518  0.1525  0.1258
RVT (``_R``)          3,574   0.0003  0.0002
SLVT (``_SL``)        6,569   0.3563  0.2928
SLVT clock buffers    3,286   0.3164  0.2589
====================  ======  ======  ========

Cause
-----

The always-on tree makes idle high. Its 335 buffers draw 4.956 mW, 81.1% of
the idle figure, and they draw the same in both runs, so on their own they
are 12.2% of the workload figure. Every clock buffer of the block is
BUFx16f_ASAP7_75t_SL, although the tree's buffer list also offers BUFx4,
BUFx8 and BUFx12. On ``clk`` an always-on tree buffer draws 16.7 uW on
average and a delay buffer 13.5 uW. Grouped by the names that the tree tool gives, the always-on part of ``clk``
is made up as follows (same table and reports):

=================================================  =====  =========
Part of the always-on ``clk`` tree                 Cells  Idle (mW)
=================================================  =====  =========
Leaf buffers, each driving about 4 gate CLK pins   169    2.758
Trunk of the main tree                             31     0.564
Delay chains of 1 to 4 buffers in the main tree    91     1.252
Branch of the ungated flops (9 delay buffers at    23     0.355
the port, 14 buffers of its own tree)
=================================================  =====  =========

The ``rclk`` tree adds 21 buffers and 0.027 mW.

The gates themselves add 0.260 mW, nearly all of it the internal power of
their CLK pins. Below the gates the tree draws 15.045 mW on the workload and
0.434 mW in idle, of which 0.299 mW is the leakage of its SLVT buffers. Most
of the rest of the gated classes' idle power comes from one gate that stays
open. The capture registers ``cap_data`` and ``cap_user`` of ``u_axin`` load
whenever ``ready`` is high, and their gate stays open through the idle run.
Their 10 tree buffers and 82 flops draw 0.235 mW there. The 126 ungated flops (64 of them ``u_axin/bt_data``,
15 ``u_cfg/dropped``) take 0.165 mW, and their branch of the tree another
0.355 mW.

Fixes
-----

Idle is 0.027 mW above 15% of the workload figure (6.083 mW). Note that a
change which lowers only the always-on part lowers both runs by the same
amount, so it must take at least 0.033 mW off to bring idle to 15%. A
change that also shrinks the gated tree lowers the workload figure, against
which idle is judged, so idle must then fall by a further 15% of what the
workload loses. Resizing the whole tree down can therefore raise the ratio.

===========================  ==========================================  ===========
Cause                        Fix                                         Idle at
                                                                         stake (mW)
===========================  ==========================================  ===========
Oversized always-on leaves   Smaller leaf buffers (BUFx4, BUFx8) above   2.758
                             the gates, whose load is about 4 CLK pins
Always-on delay buffers      Fewer or smaller balancing cells above the  1.367
                             gates, or a tree whose branches need less
                             balancing
Gate clones as tree sinks    Gates closer to the root, with fewer        part of
                             clones (48 sinks per gate now), so that     3.589
                             fewer leaves sit above the gates
Ungated flops                Gate ``bt_data`` and its neighbours, and    0.520
                             drop the port chain of their branch
Open capture gate            Enable ``cap_data`` on ``ready`` with       0.235
                             ``s_axis_tvalid``
SLVT gated tree              LVT buffers below the gates, where the      about 0.27
                             insertion limit allows
===========================  ==========================================  ===========

The LVT BUFx16f leaks about a tenth of the SLVT one in the typical Liberty
(5.0 against 51 nW, the mean over input states). The block's clock-tree
settings note that an LVT tree reached 388 ps against the 350 ps insertion
limit, so that fix costs latency. The always-on tree leaks only 0.017 mW,
so its flavour matters little in idle. The two fixes in ``u_axin`` change the
RTL, which is frozen at 843fe13.

Failure on a bad input
----------------------

The check was run on the first 5,000,000 bytes of the idle report, which end
in the middle of a line, and stopped::

  idle_split: FAIL idle_truncated.tsv line 52618 unparsed: 'u_'

Cut at 100,000 whole lines instead, the report lacked instances of the
database and the check stopped with ``lacks 3698 instances of the database``.
A missing report and a renamed instance stopped it too, and so did a build
folder without ``6_final.odb`` for the Tcl.

Not checked
-----------

No fix was built or run. The figures at stake are the idle power of the cells
concerned, not measured savings, and the effect of any fix on insertion and
skew was not judged (on this block the clock-budget check already fails with
119.6 ps of skew against 80 ps). The ``u_axin`` enables were not run on the
testbench or checked for equivalence. The power reports give a clock pin's internal power to
the cell that owns it and a net's switching power to its driver, so the
always-on switching includes the wires up to the gates' CLK pins. Like the
sign-off power check, the split covers the typical corner only and leaves out
glitch power, because the activity comes from a run without cell delays.
Delay buffers are recognized by name alone.
