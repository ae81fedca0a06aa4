Pohang-DSC flow library
=======================

The physical flow is a set of Tcl scripts on OpenROAD, run stage by stage by
make. Its library does the work of every stage and is shared by every block.
A block adds its settings, its floorplan, its constraints and its sign-off
configuration. ``pdsc`` is the first block built on it, and later
blocks start from the library as it stands here.

What a block writes
-------------------

Below, BLOCK is the block's name, set by ``BLOCK`` in the Makefile.

==============================  ===============================================================
File                            Contents
==============================  ===============================================================
``flow/BLOCK/setup.tcl``        The ``block(...)`` settings of every stage (see Settings)
``flow/BLOCK/floorplan.tcl``    Core size, macro placement, taps, pin regions and the supply
                                grid, sourced by the floorplan stage
``flow/BLOCK/clock.tcl``        The ``clock(...)`` settings: tree buffers and root buffer,
                                macro clock pins and their count, the late-tap limits of
                                macros and register leaves, the early limit of register
                                leaves, the non-default rule, registers
                                per clock gate and their spread, leaf diameter, the slew
                                target and the distances for moving, repeating and
                                splitting leaves, and the chain-end window
``flow/BLOCK/eco.tcl``          ``eco(setup_margin)``, ``eco(hold_margin)`` and
                                ``eco(macro_hold_margin)`` in ps, ``eco(slew_margin)``,
                                ``eco(cap_margin)`` in percent of the limit, the touch-up's
                                clock-slew and chain-end limits and its pad cell
``flow/sdc/BLOCK_func.sdc``     Functional mode
``flow/sdc/BLOCK_shift.sdc``    Scan shift
``flow/sdc/BLOCK_flow.sdc``     The mode that the flow times, named in ``block(sdc)``
``design.json``                 Top, RTL files, clocks, resets, testbench and macros
``signoff/BLOCK.toml``          Sign-off configuration, with its locked limits and the
                                ``signoff/pending`` list beside it
==============================  ===============================================================

The floorplan script runs after the library has read the netlist, the
libraries and the constraints. It can use the library's helpers
``fp_snap``, ``fp_find_macro``, ``fp_place_macro`` and ``fp_soft_blockage``.
Each SDC must be sourced, not read, because its port delays are set through
the sign-off's ``at_mean_arrival`` and follow the tree once
``::clock_tree_built`` is set.

What the library gives
----------------------

Every OpenROAD stage opens the database of the stage before, writes its
own, and logs to ``build/BLOCK/logs/STAGE.log``. ``flow/lib/run_stage.sh`` runs
OpenROAD on a stage script, prints the lines that begin with ``flow:``
and the peak memory, and fails the stage when a constraint names an object
that does not exist, which OpenSTA reports only as a warning.

================  ===============================  ===============================
Target            Script                           Result in ``build/BLOCK/``
================  ===============================  ===============================
``tech``          ``flow/tech/make_tech.tcl``      ``build/tech/platform.tcl``
``synth``         ``flow/synth/synth.tcl``         ``synth.v``
``floorplan``     ``flow/lib/floorplan.tcl``       ``1_floorplan.odb``
``scan``          ``flow/lib/scan.tcl``            ``2_scan.odb``
``global_place``  ``flow/lib/global_place.tcl``    ``3_1_global_place.odb``
``place``         ``flow/lib/place.tcl``           ``3_place.odb``
``cts``           ``flow/lib/cts.tcl``             ``4_cts.odb``
``route``         ``flow/lib/route.tcl``           ``5_route.odb``
``eco``           ``flow/lib/eco.tcl``             ``5_1_eco.odb``
``touch``         ``flow/lib/touch.tcl``           ``5_2_touch.odb``
``finish``        ``flow/lib/finish.tcl``          ``6_final.odb``, DEF, SPEF,
                                                   netlist, SDC, LEF, chain order
``gds``           ``flow/lib/gds.tcl``             ``6_final.gds``
``signoff``       the sign-off command and the     ``build/signoff/BLOCK/``
                  own checks
``handoff``       ``flow/lib/handoff*.tcl``        ``handoff/``
================  ===============================  ===============================

The scan stage swaps every flop for its scan twin, ties each clock gate's
test pin to ``scan_en`` and merges the gates that synthesis inferred with
their root gates. Global placement stitches the chains by location
(``flow/lib/stitch.tcl``) and stops when the constraints leave an endpoint
or a clock open. The clock-tree stage stitches them again by clock leaf, and
starts and ends each chain on a flop clocked near the register mean.

Before the tree is built, the clock-tree stage splits every clock gate whose
registers are more than ``clock(gate_sinks)`` or spread wider than
``clock(gate_span)`` into clones, each placed among its group. The tree
builder pads every branch to the latency of its slowest one, so one sparse
group makes the whole tree late. After the tree is built, the repeaters
that the tool's clock-net repair adds get the tree buffer nearest in
strength, so that the stage's later steps see them. A register leaf whose
latest clock pin comes more than ``clock(register_late)`` ps after the
register mean is tapped up to three buffers higher, as a late macro pin is.
Below a clock gate the gate's own clock pin can be tapped higher instead, so
that all of its registers move and the gate keeps its enable. A tap is kept
when it brings the sinks closer to the mean, no register comes later than
the latest, and none comes earlier than ``clock(register_early)`` ps before
the mean. A leaf whose earliest pin comes more than ``clock(register_early)``
ps before the mean gets the smallest tree buffer on its input, unless that
takes it no closer to the mean. Both steps run before the setup and hold
repair and again after it, because the hold buffers and their legalization
moved the A-scan input's capture leaves 17 ps later in the run of c1590fc.

The routing stage and the ECO round repair hold again after every slew
repair. A slew repair resizes and buffers cells on paths that hold repair
has already padded, and in the run of 6099398 that cost 25 ps of hold at a
bank's write data (``runs/release_fourth.rst``).

The ECO round extracts the routed block and repairs setup, hold, slew and
capacitance on that extraction, then routes every net again from its guides.
Its hold repair takes the macros' inputs to ``eco(macro_hold_margin)`` (30 ps)
instead of ``eco(hold_margin)`` (10 ps), because the new route moved bank 0's
write data 19.0 ps (1bf43fa) and 15.2 ps (aa3f5e6) below the margin they had
been repaired to. It does so by a hold uncertainty on the macros' clock pins,
the clock's own (measured on the worst macro input) plus the difference of
the two margins, which it takes off again before the block is judged.
The repairs on the extraction time a net that they create or change with no
wire (EST-0027), so after legalising them the round sets the placement
estimate of every net, repairs slew, hold and the loads of hold cells once
more, and legalizes again before its new route. Setting the estimate ahead of
the extraction instead stops repair_design on EST-0104.
When the routed block meets timing and the electrical limits and the router
left no violation on it, the round keeps it as it is. The routing stage
writes its violation count to ``5_route_violations.txt`` for this test. The
rerouted block is kept when it fails fewer kinds of check than the routed
block, or when it is no worse in any kind (slack not below both zero and the
routed block's, no more pins over a limit, no more router violations).
Otherwise the round keeps the routed block and saves its own as
``5_1_eco_rejected.odb``. Either way it hands the kept block on with its
extraction (``5_1_eco.spef``) and violation count.

The round first mends clock-pin slew and chain ends, the same way as the
touch-up stage below, so that its new route carries them. The touch-up stage
mends what is left on the kept block, as the extraction of that block's own
route shows it. It
strengthens the driver of a clock net that has a register clock pin over
55 ps of slew at the slow corner. Where the driver is already the strongest
tree buffer or gate, the loads further than 30 um from it go to a clone of
the driver, fed from the driver's inputs and placed among them, so that they
keep the tree level of the other loads; where it is a repeater that repair
put on the clock wire, they go to a tree buffer below it. A hold cell that drives a pin over the
slew limit gets the next stronger hold cell, or a buffer after it when it is
already the strongest, since slew repair does not touch hold cells. It moves a scan chain's end to a flop of
the chain's end window clocked closer to the mean, when the end is more than
35 ps from it, by taking that flop out of its place and putting it at the
end. It then repairs
the kinds that miss, and hold with its margin, pads an endpoint that hold
repair leaves with one delay cell, and legalizes the new and resized cells.
It gives the nets on them new guides and routes every signal net again from
its guides with ten passes, as the ECO round does; a route that stops keeps
the ECO round's block. A route of the touched nets alone, with every other
wire kept, stops on a pin without access (DRT-1231) at the scan input of an
untouched flop, and did so on the ECO database of 1ac4450 with no edit at
all (fill removed and placed again, incremental global route); its cause is
not known. The same judgement decides whether the touched block is kept (a
rejected one is saved as ``5_2_touch_rejected.odb``). ``TOUCH=0`` finishes the block from the ECO round's
database, and ``ECO=0`` from the routed database without either stage.

The technology set-up is built from the installed ASAP7 kit at every build,
so no kit file is copied into the repository. It checks every list against
the kit's Liberty and LEF files and stops before it writes anything if one
fails. The lists go into ``build/tech/platform.tcl`` as ``tech(...)``
entries, and most of them also into files of their own in
``build/tech/cells/``.

====================  ==========================================================================
List                  Cells
====================  ==========================================================================
``dont_use``          The kit's own list (hold buffers, scan flops and clock gates excepted),
                      ``DFFHQx4`` (no scan twin), flops with asynchronous set or reset,
                      falling-edge registers, latches and the ``ICG*DC`` clock gates
``synth_dont_use``    ``dont_use`` and every ``SDF*``, ``ICG*``, ``CKINVDC*``, ``TIE*`` and
                      ``HB*`` cell
``cts_buffers``       ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f``, LVT
``cts_root``          ``BUFx16f``, LVT
``cts_inverters``     ``CKINVDCx8``, ``CKINVDCx12`` and ``CKINVDCx16``, LVT
``clock_gates``       Every integrated clock gate of the LVT library that is not barred
``hold``              ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, RVT
``tie``               ``TIEHIx1`` and ``TIELOx1``, LVT
``tap``               ``TAPCELL``, LVT
``fill``              ``FILLERxp5``, ``FILLER`` and ``DECAPx1``, ``x2``, ``x4``, ``x6``, ``x10``,
                      LVT, placed by the stages in the flavour of each row
``lockup``            ``DLLx1``, LVT, the lockup latch between the chains of two clocks
``scan_map``          Every usable ``DFFHQN`` flop paired with its ``SDFH`` twin
``vt,LVT``,           The usable cells of each flavour
``vt,RVT``,
``vt,SLVT``
====================  ==========================================================================

It also sets the signal layers (M2 to M7), the clock layers (M4 to M7) and
the supply layers (M8 and M9), copies the kit's tracks for M1 and the signal
layers, and copies the slow Liberty files for synthesis. On the installed kit
it bars 240 cells, pairs 18 flops with their scan twins and leaves 122
usable cells in each flavour (``runs/flow_checks.rst``). Note that no library
stage reads the ``hold``, ``cts_inverters`` or flavour lists at present, and
hold repair chooses its own buffers among the cells that are not barred.

The checks measure what the sign-off does not:

=======================  ============================================================
Target                   Measure
=======================  ============================================================
``cases``                The bench cases beyond the sign-off's twelve runs, on the
                         RTL
``lanes``                The workload at two and three lanes, from copies of the
                         RTL and the testbench with that default of N_LANES
``ci-flow``              The flow through global placement without timing
``fpcheck``              Floorplan, pin, layer, bump and scan-chain rules on a placed
                         or routed database
``gating``               Share of flops behind clock gates
``vt``                   SLVT share of the instances
``scan-shift``           Shift simulation through every chain of the final netlist
``clock-budget``         Insertion delay and skew, one session per corner
``correlation``          Pre-route estimate against the extraction
``rc-fit``               Wire R and C per layer fitted to the extraction
``stage-margins``        Each stage's setup slack against the extracted one
``idle-power``           Standard-cell power in idle against the workload's
``fourstate``            Unknown control outputs after reset, in a four-state
                         simulation of the synthesised netlist
=======================  ============================================================

``make signoff`` builds the block to GDS and runs the sign-off command and
these checks on it.

How a stage reruns
------------------

Each stage has a stamp, ``build/BLOCK/STAGE.hash``, which make brings up to
date on every call. ``flow/lib/hash.sh`` hashes the contents of the stage's
inputs (the database before it, its scripts, the block's settings, the
platform and the constraints) and the settings passed after ``--``, and it
rewrites the stamp only when the hash changed. A stage therefore reruns when
the content of an input changes, never because a file was touched. The
technology set-up runs every time, but an unchanged platform reruns nothing.
The GDS step is the exception and follows file dates.

Settings
--------

A block sets these keys of ``block(...)`` in its ``setup.tcl``, arranged by
stage:

=================  ==========================================================================
Stage              Settings
=================  ==========================================================================
Every stage        ``top``, ``corners``, ``sdc``, ``macros`` (LEF and Liberty of each),
                   ``async_inputs`` (inputs bounded by ``set_max_delay`` alone)
Parasitics         ``rc_layers`` and ``rc,LAYER`` per layer, ``via_resistance``, and the
                   placement estimate per um of Steiner length in ``signal_rc`` and
                   ``clock_rc``. ``make rc-fit`` fits them to the extraction of the
                   final block and prints them for the block's ``setup.tcl``.
Stage margins      ``margin,place``, ``margin,cts`` and ``margin,route``, setup and hold in
                   ps, the expected excess of each stage's slack over the extracted one.
                   ``make stage-margins`` judges all three against the extraction.
Repair targets     ``repair,cts`` and ``repair,route``, setup and hold in ps, to which the
                   clock-tree and routing stages repair.
Floorplan          ``utilization``, ``aspect``, ``die_margin``, ``macro_halo``, ``channel``
                   (the gap between facing macro pin edges), ``tap_distance``
Placement          ``place_density``
Scan               ``gate_merge_and``, ``scan_chains``, ``scan_clocks``, ``scan_in`` and
                   ``scan_out`` (port name patterns), ``sync_first_stage``, ``scan_band``
Routing            ``signal_layers``, ``clock_layers``, ``route_adjustment``
=================  ==========================================================================

The values of ``pdsc``, and the reasons for its parasitics and margins, are
in ``flow/pdsc/setup.tcl``. Its parasitics were fitted to its own routed
block (``runs/correlation_fit.rst``), so fit them again once a new block has
been routed.

Correlation and stage margins of ``pdsc``
-----------------------------------------

The pre-route wire values of ``pdsc`` were fitted by ``make rc-fit`` to the
extraction of the routed block of 843fe13 (``runs/correlation_fit.rst``).
Each layer's values come from a least-squares fit of every net's extracted
wire resistance and capacitance on its routed length per layer, over
22,700 signal nets longer than 5 um, with the cut resistances of the
sign-off extraction taken out first (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7). The placement estimate, which sees only Steiner
length, takes the fitted resistance and capacitance per um of that length.

=================  ============  ============  ==========================
Layer or estimate  ohm/um        fF/um         Kit's value before the fit
=================  ============  ============  ==========================
M2                 30.86         0.1704        46.2 ohm/um, 0.1845 fF/um
M3                 31.89         0.1612        36.3, 0.1540
M4                 18.23         0.1813        20.3, 0.1894
M5                 19.00         0.1716        19.3, 0.1716
M6                 11.91         0.1661        11.9, 0.1761
M7                 12.55         0.1987        12.5, 0.1470
placement, signal  41.7          0.192         30.5, 0.175 (mean of M2 to M5)
placement, clock   34.5          0.144         19.3, 0.172 (M5)
=================  ============  ============  ==========================

``make correlation`` compares the global-route estimate of the final block
with its extraction at the slow corner. The requirement is capacitance
within 10% over nets longer than 20 um and slack within 20 ps RMS at the
1,000 worst setup endpoints.

=================================  ===========  ==========  =====================
Block                              Capacitance  Slack RMS   Run
=================================  ===========  ==========  =====================
843fe13, kit values, placement     -1.4%        41.1 ps     ``runs/release_second.rst``
843fe13, fitted, global route      +1.0%        14.9 ps     ``runs/correlation_fit.rst``
d5b854f, global route              +0.9%        16.3 ps     ``runs/release_third.rst``
d5b854f, placement                 +6.8%        19.4 ps     ``runs/release_third.rst``
6099398, global route              +1.1%        17.4 ps     ``runs/release_fourth.rst``
6099398, placement                 +7.3%        19.0 ps     ``runs/release_fourth.rst``
ee89ece, global route              +0.8%        17.2 ps     ``runs/release_fifth.rst``
ee89ece, placement                 +7.2%        20.7 ps     ``runs/release_fifth.rst``
1bb2829, global route              +0.8%        17.2 ps     ``runs/release_sixth.rst``
62b92b1, global route              +3.3%        15.4 ps     ``runs/release_seventh.rst``
62b92b1, placement                 +9.8%        28.0 ps     ``runs/release_seventh.rst``
1bf43fa, global route              +1.5%        19.6 ps     ``runs/release_eighth.rst``
1bf43fa, placement                 +7.6%        24.9 ps     ``runs/release_eighth.rst``
8894e59, global route              +0.9%        15.1 ps     ``runs/release_ninth.rst``
8894e59, placement                 +6.9%        29.1 ps     ``runs/release_ninth.rst``
c1590fc, global route              +1.0%        16.7 ps     ``runs/release_tenth.rst``
c1590fc, placement                 +7.5%        27.8 ps     ``runs/release_tenth.rst``
=================================  ===========  ==========  =====================

A stage margin is the amount by which a stage's setup WNS is expected to
exceed the extracted WNS of the finished block, and each of the last three
full runs must put every stage's WNS less its margin within 30 ps of the
extracted WNS (``make stage-margins``, ``runs/stage_margins.csv``). The
margins now in ``flow/pdsc/setup.tcl`` (placement +26 ps, clock tree +8 ps,
routing -11 ps) are the differences measured in the run of 62b92b1, in which
placement read +38.5 ps, the clock tree +20.2 ps and routing +1.1 ps against
+12.1 ps extracted. The runs of 6099398, ee89ece, 1bb2829 and 62b92b1 used
the margins of d5b854f (placement -45 ps, clock tree 0 ps, routing -15 ps),
and the first three pass the 30 ps bar at every stage
(``runs/release_sixth.rst``):

=============================  =========  =========  =========  ==========
Run                            Placement  Tree       Routing    Extracted
=============================  =========  =========  =========  ==========
843fe13                        +27.9      +4.1       -4.8       -18.7
d5b854f, ECO round             +74.3      +138.8     +139.4     -137.3
d5b854f, release               -84.5      -20.0      -19.4      +21.5
6099398                        -2.0       -0.1       -8.2       +24.0
ee89ece                        -4.3       -2.4       -10.7      +26.3
1bb2829                        -4.3       -2.4       -10.7      +26.3
62b92b1                        +71.4      +8.1       +4.0       +12.1
1bf43fa                        +65.4      +18.1      +38.8      -12.3
8894e59                        +19.2      +0.4       -2.6       +16.9
c1590fc                        +22.2      +1.0       +5.2       +13.9
=============================  =========  =========  =========  ==========

The first three columns give each stage's WNS less its margin less the
extracted WNS, in ps. The run of 1bb2829 repeated the block of ee89ece byte
for byte, as the flow does at a fixed thread count. The routing stage of
6099398 ran before hold was repaired after each slew repair.

The run of 62b92b1 is the first with the lane's select copies and the
sequencer's busy term for the root gates. Its placed block has no failing
path, so the placement estimate reads 71.4 ps above the extracted WNS after
its margin, and the placement margin, which was set where the lane's
shared select was the worst placed path, must be derived again from runs of
the present RTL. The run of 1bf43fa, the first on the margins of 62b92b1,
placed at +79.1 ps and finished from the routed block at -12.3 ps after a
rejected ECO round (``runs/release_eighth.rst``), so placement and routing
lie beyond the bar again. The runs of 8894e59 and c1590fc, the first two to
lay out the RTL of R7-5 with one lane, lie within the bar at every stage
(``runs/release_ninth.rst``, ``runs/release_tenth.rst``), so one more such
run is needed.

Names still tied to ``pdsc``
----------------------------

A few parts of the flow still name this block, and a new block must change
them:

* the Makefile's ``BLOCK`` and its list of SDC files,
* ``flow/lib/gds.tcl``, which sources ``flow/pdsc/setup.tcl``,
* ``flow/synth/synth.tcl``, which names the two SRAM macros, maps for 750 ps
  and keeps the hierarchy of the ``pdsc_`` units,
* the ``fpcheck`` recipe, which reads ``signoff/pdsc.toml``, and
  ``flow/check/fpcheck.tcl``, whose macro plan is that of ``pdsc``,
* ``flow/check/scan_shift.py``, ``flow/check/fourstate.py`` with its
  testbench, and ``flow/check/stage_margins.py``, which name ``pdsc`` and
  its build folder.
