Third clean-checkout run of make signoff (release 1.0)
======================================================

``make signoff THREADS=8`` was started at 4cd6193 from a fresh clone with an
empty ``build/`` folder and an empty ``HOME``. Synthesis, the floorplan,
placement, the clock tree and routing ran at 4cd6193. Before the ECO round
began, the clone was brought to d5b854f, whose only changes to the build are
the ECO round's margins (``flow/lib/eco.tcl``, ``flow/pdsc/eco.tcl``). The
ECO round made the block worse (below), so the run was stopped during its
own checks and the block was finished again from the routed database in the
same clone (``make signoff ECO=0``, which reran the finishing stage, the
GDS, the sign-off command and every own check). That block is the release.

Stages
------

=================  ========  ===========  ================================
Stage              Time (s)  Peak (GB)    Setup WNS at the stage (ps)
=================  ========  ===========  ================================
synthesis          179       1.2          89,707 cells, 20,633 flops
floorplan          89        2.1
scan               6         0.5
global placement   736       1.8          -86.4
placement          66        1.7          -23.0
clock tree         590       2.8          +21.5, hold at FF +2.0
routing            4,338     43.0         +7.1 (global-route estimate)
ECO round          3,807     43.6         +21.5 extracted before it
finishing          146       3.6          +21.5 extracted
=================  ========  ===========  ================================

Synthesis keeps the flops of the register bits that only load a one
(``runs/synth_pairing.rst``). The routing stage's detailed route ended with
no violation. Routing and the ECO round each need one detailed route of
about 43 GB, so nothing else of size can run beside them on this machine
(``runs/eco_reroute.rst``).

Sign-off of the released block
------------------------------

The routed block, finished without the ECO round, extracted at +21.5 ps of
setup slack at the slow corner, so the pre-route estimate that the routing
stage repaired on (+7.1 ps) was pessimistic by 14 ps. The sign-off command
ended::

  SIGNOFF OPEN pdsc (not signed off): 24 passed; open: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============  ===============================================================
Check          Result
=============  ===============================================================
passing        size, placement, structure, grid, design, bench, coverage,
               parasitics, corners, crossings, macros, lvs, exceptions,
               constrained, sdc, power, ir, routing, drc, equiv, gatesim,
               mutants, rtl, goals
slack          setup met in both modes at every corner; hold -2.7 ps at FF on
               6 endpoints, the write FIFO's ``head_data`` into bank 0's
               ``wd_in``
electrical     72 pins over the 320 ps slew limit at SS (worst
               ``u_lmem/hold9239/Y``, 509 ps, a hold buffer of the routing
               stage), 1 at TT
clocks         clock-pin slew at TT over 60 ps on 142 of 20,634 pins (worst
               ``u_axin/bt_data[51]``, 180 ps), and the skew between two port
               registers of ``g_lane[0]`` and the mean, 52.5 ps against 50
rtl            pass, every register paired, with no ``[[retimed]]`` entry
=============  ===============================================================

The static IR drop is 1.33% on VDD and 1.21% on VSS with the bump array of
the sign-off configuration, against 2%.

The project's own checks on the same block:

=================  ======================================================
Check              Result
=================  ======================================================
gating             99.4% of 20,634 flops behind clock gates, pass
vt                 SLVT 6.9% of 97,610 cells, pass
fpcheck            pass, chains of 2,579 or 2,580 flops
scan-shift         pass, 8 chains, 20,633 flops, 0 faults
clock-budget       fail, 256.5 to 369.3 ps, skew 112.9 ps (registers
                   96.1 ps), at the slow corner on extracted parasitics
correlation        pass, capacitance +0.9% over 7,935 nets, slack
                   16.3 ps RMS (placement estimate +6.8% and 19.4 ps)
stage-margins      fail, see below
idle-power         pass, 4.838 mW of standard cells in idle against
                   39.246 mW on the workload, 12.3%
fourstate          pass in both reset orders (921 s)
=================  ======================================================

Against the run of 843fe13 (``runs/release_second.rst``), setup went from
-18.7 ps to met, hold at FF from -9.6 ps on 4 endpoints to -2.7 ps on 6, and
the pins over the slew limit at SS from 160 to 72. Idle power went from
15.1% to 12.3%, with the smallest buffer on the tree's leaves that drive only
clock gates (``runs/cts_retap.rst``). The rtl check pairs every
register without a ``[[retimed]]`` entry. Clock insertion stays over the
budget (369.3 ps against 365.4), skew falls from 119.6 to 112.9 ps, and the
clock pins over the slew limit at TT from 169 to 142.

ECO round
---------

The round repaired the routed block on its extraction with margins of
20 ps of setup, 10 ps of hold and 30% of the slew limit, and routed every
net again from guides with no violation::

  [INFO RSZ-0034] Found 179 slew violations.
  [INFO RSZ-0038] Inserted 164 buffers in 141 nets.
  [INFO RSZ-0032] Inserted 254 hold buffers.
  flow: 5_1_eco_repaired: setup WNS 21.5 ps, TNS 0.0 ps
  flow: 5_1_eco: 0 violations after detailed routing
  flow: 6_final: setup WNS -137.3 ps, TNS -1595.1 ps

The 30% slew margin made 141 nets that met the limit look violating, and
repair_design buffered them with ``HB1xp67``, a hold cell, as the long-wire
repeater. New nets have no extraction when they are made, so the repair
timed them as short. Once routed, three such repeaters in a row on the lane's
depth select made the path 158 ps slower (``wire12190``, ``wire12189``,
``wire12126``, 129 to 169 ps each). The sign-off command, stopped before its
end, showed setup -137.3 ps on 29 endpoints and 42 slew pins on that block,
and correlation still passed there (19.7 ps RMS).

The fix bars the hold cells from every repair but hold and keeps 10% of
slew and capacitance margin (f8f5900). On the routed block of this run the
repair then adds only BUF repeaters (50 on 61 nets) and 247 ``HB4xp67`` hold
buffers, and leaves setup at +21.5 ps. That repair was not routed again, so
``ECO=1`` stays optional and ``make signoff`` finishes from the routed block
by default.

Stage margins
-------------

Both finishes of this run are recorded in ``runs/stage_margins.csv``. With
the margins of the run (40, 20 and 5 ps, the last two also the repair
targets), the released block gives -84.5, -20.0 and -19.4 ps at placement,
the tree and routing, and the ECO block +74.3, +138.8 and +139.4 ps. The
placement estimate, fitted per um of Steiner length, now reads pessimistic
before any repair, while the margin of 40 ps was set for the earlier,
optimistic values. The margins are now taken from this run (-45, 0 and
-15 ps, 06eea0a) and kept apart from the repair targets, so the next three
full runs judge them.

Not run: the ECO round with the fix, and the three consecutive runs that the
stage margins need.

Hand-off views
--------------

``make handoff ECO=0`` then built every view from the release block in the
same clone, in about 6 minutes: the GDS (155.5 MB), the abstract (211 pins),
both netlists, the SPEF, an SDC for each mode (406 port delays each, no
``source`` and no helper call left) and the three Liberty models (303 arcs
each). Of these, the pin count of the abstract, the clocks and port delays
of both SDCs and the arc count of the models were read on this block; the
comparison of the models with the block's own timing was made on the block
of 843fe13 (``runs/handoff.rst``) and not repeated.
