Fourth clean-checkout run of make signoff
=========================================

``make signoff THREADS=8`` ran at 6099398 from a fresh clone with an empty
``build/`` folder and an empty ``HOME``, with the ECO round on. It took 213
minutes and ended ``SIGNOFF FAIL``. Setup, slew, capacitance and every
clock check now pass, and hold misses by 1.4 ps on one endpoint. The ECO
round's block lost its patch wires before it was saved, so routing, drc and
lvs fail on it. The block of this run is therefore not a release, and the
hand-off block stays that of ``release_third.rst``.

Stages
------

=================  ========  ===========  ===================================
Stage              Time (s)  Peak (GB)    Result at the stage
=================  ========  ===========  ===================================
floorplan          87        2.1
scan               6         0.5
global placement   634       1.8
placement          64        1.7          setup -23.0 ps
clock tree         597       2.8          setup +23.9 ps, hold at FF +2.0 ps
routing            5,103     42.9         setup +0.8 ps (global-route
                                          estimate), 0 router violations
ECO round          3,922     44.0         setup +24.0 ps, hold -1.4 ps
                                          extracted, 0 router violations
finishing          158       3.7          setup +24.0 ps, hold -1.4 ps
=================  ========  ===========  ===================================

The clock tree repeated the stage run of ``clock_slew.rst`` exactly. The
routing stage repaired hold to 15 ps and inserted 1,818 hold buffers
(335 at 10 ps in the run of d5b854f). Its second global route left 35 pins
over the slew limit and the third 11 (``route_slew.rst``), each time on
other nets, mostly hold buffers into the banks' write data. Extracted, the
routed block read::

  flow: 5_1_eco_before: setup 10.7 ps, hold -25.0 ps, 46 pins over the slew limit, 0 over the capacitance limit

The hold miss is new, worst at bank 3's ``wd_in[43]`` and four more bits
of that bank. The routing stage's last two slew repairs come after its hold
repair, with no hold repair after them. The path was traced afterwards on
this run's routed block with its extraction, at FF::

  u_lmem/g_fifo[3].head_data[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   32.3  201.7
  u_lmem/hold9018/Y (HB4xp67_ASAP7_75t_R)                         38.7  240.6
  u_lmem/_11827_/Y (INVx1_ASAP7_75t_L)                              6.1  246.8
  u_lmem/hold9019/Y (BUFx2_ASAP7_75t_R)                            20.7  267.7
  u_lmem/u_bank3.u_macro/wd_in[43] (fakeram_256x128)                     270.0
  clock at the bank 245.0 (at the flop 169.4), library hold time 50.0
  slack -25.0

``hold9019`` is a hold buffer that has become a ``BUFx2``, and 129 of the
block's hold buffers are ``BUFx2`` in the saved global-route block, while
the hold cells are barred from the slew repairs. The last slew repair
(23 cells resized, 39 buffers inserted) changed delays on paths that hold
repair had padded, and the bank's clock pin, 77 ps later than the flop's,
leaves little room. The routing stage and the ECO round therefore repair
hold again after every slew repair (from the commit that follows this
record). The ECO round repaired 38 nets for slew, 10 cells for setup and
61 endpoints for hold, routed every net again from its guides and came out
better in every figure, so it kept its block::

  flow: 5_1_eco: 0 violations after detailed routing
  flow: 5_1_eco_after: setup 24.0 ps, hold -1.4 ps, 0 pins over the slew limit, 0 over the capacitance limit

Sign-off
--------

::

  SIGNOFF FAIL pdsc (not signed off): 21 passed; failed: routing, drc, lvs, clocks, electrical; open: slack

clocks and electrical fail only because their pending rows had nothing left
under them. The figures against the run of d5b854f:

==============================  ======================  ======================
Sign-off figure                 d5b854f (release 1.0)   6099398
==============================  ======================  ======================
Setup at SS                     +21.5 ps                +24.0 ps
Hold at FF                      -2.7 ps, 6 endpoints    -1.4 ps, 1 endpoint
Pins over the slew limit, SS    72                      0
Worst clock-pin slew, TT        180.0 ps, 142 over      52.1 ps, 0 over
Port-register skew, SS          52.5 ps                 21.5 ps
routing, drc, lvs               pass                    fail
Cells                           97,610                  99,222
Standard-cell area              16,273 um2              16,452 um2
IR drop                         1.33%                   1.33%
==============================  ======================  ======================

routing, drc and lvs fail on the ECO block. The routing check notes that no
wire has a patch, and names the cause::

  fail rules/Min_Area/M2: 29339 in .../routing/violations.txt
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The new ECO round extracted its rerouted block to judge it and saved the
block afterwards. Without the router's patches, 31,123 places where V1 and
V2 stand on each other have no M2 between them in the DEF (none in the
block of d5b854f), and drc reads them as V1.M2.EN.2 (24,119 markers), with
M2.S.6, M3.S.6, M4.S.2 and V1.S.3 besides. lvs finds 27 short wire ends of
the database missing from the GDS. The ECO round now saves its block before
it extracts it. A shortened round with the change on this run's routed block
was started to see that the saved block keeps its patches, and the kernel
stopped it for memory in its second router pass, beside a CI run. So the
change has not run, neither shortened nor in full.

Own checks
----------

=================  ======================================================
Check              Result
=================  ======================================================
gating             99.4% of 20,634 flops behind clock gates, pass
vt                 SLVT 6.8% of 99,222 cells, pass
fpcheck            pass
scan-shift         pass, 8 chains, 20,633 flops, 0 faults
clock-budget       fail, insertion 370.4 ps, skew 112.9 ps at SS
correlation        pass, capacitance +1.1%, slack 17.4 ps RMS over the
                   1,000 worst endpoints
stage-margins      this run -2.0, -0.1 and -8.2 ps, within 30 ps; fail
                   over the last three runs, of which two ran on earlier
                   margins
idle-power         pass, 12.4% (4.886 of 39.384 mW)
fourstate          pass in both reset orders
=================  ======================================================

Not done in this run: the hand-off views were not rebuilt, since the block
is not released.
