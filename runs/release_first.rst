First clean-checkout run of make signoff
========================================

``make signoff`` was started from a fresh clone with an empty ``build/``
folder and an empty ``HOME``, 6 threads, at commit 161b068. It rebuilt
synthesis, the floorplan, scan, placement and the clock tree, and stopped
in the routing stage on ``GRT-0116`` (the incremental global route after
repair, ``route_first.rst``). The clone was then brought to each later
commit named below and ``make signoff`` started again in the same build
folder, so that only the stages whose inputs changed were run again.

============  =======  ==============================================  =========================================
Commit        Threads  Stages run                                      Result
============  =======  ==============================================  =========================================
161b068       6        synthesis to global route                       GRT-0116 in the routing stage
9a98cd8       6        routing                                         stopped in the 17th detailed pass
0721ad7       8        routing, then finishing (ECO=0), GDS, sign-off  see below
============  =======  ==============================================  =========================================

At 0721ad7 the detailed route ended after its ten passes with 330
violations, and the finishing stage, the GDS (151 MB) and the sign-off run
followed. This record was written while that sign-off run was still going,
so the checks below are those it had finished. The rows marked "pending
row" passed and failed only because the pending list of that commit still
named them as not built.

==============  ======================================================================
Check           Result on the routed block
==============  ======================================================================
design, bench   pass (12 runs)
coverage        pass
size            pass
placement       pass (pending row)
grid            pass (pending row)
antenna         pass (pending row), the kit has no antenna rules
macros          pass (pending row)
parasitics      pass (pending row)
corners         pass (pending row)
lvs             pass (pending row), metal and vias traced to the cells' pins
structure       ``m_axis_tuser[22]`` and ``[23]`` constant, as the interface says,
                and not yet listed under ``[[allow]]``
crossings       ``scan_out[7]`` took ``u_ring.shadow`` as a crossing in func
slack           setup -106.2 ps at SS in func (27 endpoints, -482.9 ps), hold -7.3 ps
                at FF in func (23 endpoints), shift hold -131.8 ps on the ring-to-core
                crossings (R3-1)
electrical      187 pins over the 320 ps slew limit at SS, 93 at FF
sdc             pass (pending row)
constrained     pass (pending row)
clocks          clock-pin slew at TT over 60 ps on 169 of 20,106 pins (worst 176.1 ps),
                the rest passes
==============  ======================================================================

Setup misses, from the sign-off's report::

  setup/func/SS: -0.10616 ns, u_lmem/g_fifo[3].rptr[0]$_DFFE_PP_/QN to
  u_lmem/u_bank3.u_macro/wd_in[124]; 27 of 42301 endpoints miss, by 0.4829 ns in all

The worst paths run from the read pointer of bank 3's write FIFO to the
bank's data and address pins, then from the line memory's slot valid bits
to the enables of its cloned clock gates (-17.4 ps) and through the rotation
unit's adder (-14.9 ps). The finishing stage's own report of the same
extraction gave the same -106.2 ps.

The project's own checks on the routed block:

- ``make scan-shift``: PASS, 8 chains, 20,105 flops, no fault, on the final
  netlist and the chain order traced from it (103 s).
- ``make clock-budget``: FAIL at the slow corner with extracted parasitics,
  253.5 to 355.9 ps and 102.4 ps of skew over flops and the 16 macro pins,
  against 265.8 to 344.2 ps and 78.4 ps estimated after the tree. The macro
  pins lie within 297.5 to 327.1 ps.
- ``flow/check/congestion.py`` on the routed DEF gave the same picture as
  the guides (``route_first.rst``).
- ``make correlation``: FAIL. Capacitance agrees within -0.9% over 7,585
  nets longer than 20 um, but the slack at the 1,000 worst setup endpoints
  is 43.8 ps RMS apart (limit 20 ps). The placement estimate gave +8.4 ps
  where extraction gives -106.2 ps; it is 88 to 147 ps optimistic on the
  long wires into bank 3, and nets mostly on M5 and M7 read 18% and 19%
  low in capacitance.
- ``flow/check/stage_margins.py`` recorded the first full run in
  ``stage_margins.csv``: stage WNS less margin is 57.6, 89.7 and 51.0 ps
  from the extracted WNS for placement, the tree and routing (limit 30 ps),
  and three runs are needed.

The router's 330 violations are 315 RECT ONLY markers, every one on a net
of the clock tree (189 on the nets between delay buffers), 12 metal
spacing, 2 end-of-line keep-out and 1 cut spacing. The likely cause is the
double-width rule that the 98 trunk nets carry; it was not confirmed by a
run without it. Not run on the routed block in this
pass: the ECO round.

Idle power was measured after the record's other checks, with the power
check alone of each configuration on the same routed block
(``make idle-power``): 84.1 mW on the workload, of which 45.8 mW is the
macros' stated power, and 39.3 mW in idle, of which 33.5 mW is the macros'.
The standard cells take 5.795 mW in idle against 38.327 mW, 15.1% against
the 15% limit, and 5.36 mW of the idle power is clock power in the tree above
the gates, which the single gate level and the SLVT clock buffers enlarged.

The whole sign-off run
----------------------

The sign-off run on this block ended 24 minutes after it started, after
the record above had landed (``signoff run signoff/pdsc.toml --record`` at
0721ad7, 8 threads). Its verdict was ``SIGNOFF FAIL``, because the pending
list of that commit still named checks that passed. Its figures are in
``signoff.csv``. The checks that the record above had not reached:

==========  ======================================================================
Check       Result on the routed block
==========  ======================================================================
gatesim     pass on the final netlist (pending row)
equiv       pass, final netlist against the synthesised one (pending row)
exceptions  pass (pending row)
rtl         fail: 230 registers' next states differ from the RTL, 63 undecided,
            9,506 unmatched, 305 macro inputs unmatched, and 930 registers of the
            final netlist with generated names and no partner
routing     the router's violations as above (45 RECT ONLY on M2, 126 on M4, 144 on
            M5, 9 metal spacing on M4, 5 on M5 between the ``clk`` and ``rclk`` pins)
drc         191 markers: M4.W.3 (110), M4.AUX.3 (29), M5.AUX.3 (24), M5.W.3 (22),
            M6.W.3 (4), M7.W.3 (2), all on the double-width trunk
ir          VDD 1.18%, VSS 2.26% against 2%, at ``delaybuf_6_clk`` (249.9, 111.2 um),
            51 um from the nearest VSS bump column
mutants     25 of 30 caught, 83% against 85%
==========  ======================================================================

Lines from the run::

  fail rule/M4.W.3: 110 of 'M4 vertical width may not be an even integer multiple
  of its minimum width' at (240.66, 94.28) in pdsc ...
  fail drop/VSS: 2.258 % (at most 2), 15.8 mV at delaybuf_6_clk (249.912, 111.24)
  fail setup/func/SS: -0.10616 ns, u_lmem/g_fifo[3].rptr[0]$_DFFE_PP_/QN to
  u_lmem/u_bank3.u_macro/wd_in[124]

The worst setup path passes through the 4:1 pointer mux of bank 3's write
FIFO and then three hold buffers (HB4xp67, 460 ps together) that the
router-stage hold repair added for the macro's 50 ps hold time. The last of
them drives 15 fF of wire, because many of the FIFO's flops were placed east
of bank 3, away from its pin edge. The clock-pin slew misses sit on leaves
of the same kind: a leaf buffer in the channel west of bank 3 drives flops
east of it, and a cloned gate of the rotation unit drives flops spread over
100 um.

What followed, each from the line that asked for it: the trunk rule keeps
the minimum width and only doubles the spacing (DRC W.3 and AUX.3, RECT
ONLY), ``clk`` and ``rclk`` stand 2 um apart (M5 spacing), the bump array
starts with a VSS column at the west edge so that every point of the block
lies within 42 um of a column of each net (IR), each FIFO keeps its oldest
word in a register beside the bank (the setup path), leaf clusters are
held to 25 um (clock-pin slew), and the ECO round repairs slew as well.

With the new bump array, the IR check alone on the same routed block
(``signoff run signoff/pdsc.toml --only ir``, build folder of 0721ad7) read
1.30% on VDD at ``u_comp/u_rf3.u_macro`` and 1.14% on VSS, against 1.18% and
2.26% before.
