Hand-off views of the routed block
==================================

``make handoff`` writes the views of ``pdsc`` that a chip-level team needs
from the finished block ``build/pdsc/6_final.odb`` into
``build/pdsc/handoff/``. Each group of views has its own input hash, so a
view is rebuilt when the content of its inputs changes and never on a date
alone. The views of this record were built with the working tree at adbe5d2
(the runs started at 736766e, and the commits in between change the
pre-route RC values, checks, limits and synthesis, none of which a view
reads) from the routed block of the clean-checkout run at 843fe13 ("Second
clean-checkout run of make signoff", ``6_final.odb`` with SHA-256
``b7937a1228e8...``), copied into a build folder of its own with
``THREADS=2``. Every view was then read once, as described below.

=======================  ===================================================  ==========
File                     Contents                                             Size
=======================  ===================================================  ==========
``pdsc.gds``             the flow's ``6_final.gds``, byte for byte            148 MB
``pdsc.lef``             abstract, 211 pins, obstructions on 15 layers        36 kB
``pdsc_slow.lib``        timing model of functional mode, SS libraries        172 kB
``pdsc_typical.lib``     the same, TT libraries                               172 kB
``pdsc_fast.lib``        the same, FF libraries                               172 kB
``pdsc.v``               netlist without fill, decap and tap cells            17 MB
``pdsc_physical.v``      netlist with every cell and its supply pins          29 MB
``pdsc.spef``            extracted parasitics, 98,042 nets                    163 MB
``pdsc_func.sdc``        functional mode, 662 lines                           92 kB
``pdsc_shift.sdc``       scan shift mode, 652 lines                           84 kB
=======================  ===================================================  ==========

A full run takes about 6 minutes at 2 threads, and no session exceeds
2.9 GB. A second run without changes does nothing (2 s). A date-only change
of a script or of ``6_final.gds`` rebuilt nothing, and a change of
``handoff_model.tcl`` rebuilt the three models alone.

Abstract
--------

The LEF has the die's size, 271.62 x 182.52 um, and every pin on the edge
that the floorplan gives it. Each signal pin is one 0.024 x 0.084 um shape.

==========================================  =====  ======  =====
Pins                                        Count  Edge    Layer
==========================================  =====  ======  =====
A-scan input ``s_axis_*``                   84     west    M4
pixel output ``m_axis_*``                   99     east    M4
clocks, resets, ``ring_*`` and ``scan_*``   26     south   M5
``VDD``, ``VSS``                            2      inside  M9
==========================================  =====  ======  =====

The west pins span y = 84.9 to 92.8 um, the east pins y = 86.5 to 95.9 um
and the south pins x = 132.7 to 140.8 um. ``VDD`` and ``VSS`` are each 25
straps of 1.6 um on M9. The obstructions cover the block from (0, 0) to
(271.62, 182.339) on M1 to M9 and on the six threshold-voltage layers,
which is what ``-bloat_occupied_layers`` gives. Note that the M4 and M5 pin
shapes lie inside the obstruction of their own layer, so the chip-level
router must reach them from the block's edge.

Timing models
-------------

Each model comes from a session of its own with only that corner's cell
libraries, the macros' typical views (as the flow reads them at every
corner), the SPEF and ``pdsc_func.sdc`` without the driving cells of
``clk`` and ``rclk``. Those drivers would add their delay to every arc. At
the slow corner, keeping them moved the clock-tree arcs by 12.6 to 13.3 ps
and every setup, hold and clock-to-output value by about 13 ps. The three
models have the same 303 arcs:

=================================================  ======================================
Pins                                               Arcs
=================================================  ======================================
92 data inputs on ``clk``, 3 on ``rclk``           setup and hold
``rst_n``, ``rrst_n``                              setup only, ``rrst_n`` against both
                                                   clocks (hold is cut in the SDC)
104 outputs on ``clk``, 2 on ``rclk``              clock to output, 7 x 1 load table
``clk``, ``rclk``                                  minimum and maximum clock tree path
``scan_en``, ``scan_mode``                         none (case analysis)
``m_axis_tuser[23:22]``                            none (constant zero, "Pohang-DSC
                                                   interface", Pixel output)
=================================================  ======================================

No arc runs from an input to an output. The clock tree arcs of ``clk`` are
225.1 to 361.2 ps at slow, 180.9 to 285.1 ps at typical and 158.3 to
246.3 ps at fast (rise). ``VDD`` and ``VSS`` appear as input pins without
arcs.

Each model was compared with the block at its corner. The block was timed
on the database and the SPEF, and the model as the one cell of a top-level
netlist in OpenSTA. Both read the same ``pdsc_func.sdc`` with its reference
pins taken out, so that each port delay counts from the clock edge at the
port, and the model kept the SDC's global 5% derates. Over 12 ports
(``s_axis_tdata[0]``, ``[37]``, ``s_axis_tvalid``, ``m_axis_tready``,
``ring_di``, ``scan_in[0]`` and the outputs ``m_axis_tdata[0]``, ``[37]``,
``m_axis_tvalid``, ``s_axis_tready``, ``ring_do``, ``scan_out[7]``) at three
corners of the block of 843fe13, the late clock-to-output arrival agreed
within 1 ps. The model was optimistic elsewhere:

- Its setup and hold values leave out the 5% derates, which a top level
  can't apply to a constraint arc. Setup slack was 6 to 23 ps better than
  the block's and hold slack 10 to 32 ps.
- It has one clock-to-output value per arc, taken from the late path, so
  the early arrival of an output was 7 to 22 ps later than the block's and
  output hold at the top looks that much better.

From this comparison the integration notes first asked for 25 ps of setup
and 35 ps of hold margin at the block's ports. The negative hold slacks are expected here, because without the
reference pin a 0 ps minimum input delay counts from the clock edge at the
port, about 300 ps ahead of the registers' clock.

Comparison with the release 1.1 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` repeats the comparison on any build, with the same
12 ports. At each corner the block and the model are timed in OpenROAD
sessions of their own, with only that corner's libraries loaded. The check
fails when a figure or a file is missing and when a model is more optimistic
than the margins of the Pohang-DSC integration notes (Hand-off views), which
it reads from there. A model is optimistic when its slack is larger, its
early output arrival later or its late output arrival earlier than the
block's. Hold slack and early arrival are held to the hold margin, setup
slack and late arrival to the setup margin.

The figures below are from the block of the clean-checkout run at ee89ece
("Fifth clean-checkout run of make signoff") and the views written from it
at 2be5e18. They were produced by ``make handoff-check THREADS=1`` with the
working tree at 1bb2829, in a build folder of its own that holds that run's
``6_final.odb`` and ``handoff/``, with every view named in ``-o`` so that
make took the views as they were. Slack and arrival are in ps, and Diff is
model minus block. Setup and hold are slacks, late and early are the
arrivals at an output.

====================  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====
\                            Slow                   Typical                Fast
---------------------------  ---------------------  ---------------------  ---------------------
Port                  Check  Block   Model   Diff   Block   Model   Diff   Block   Model   Diff
====================  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====
``s_axis_tdata[0]``   setup   597.3   619.9  +22.6   629.7   647.1  +17.3   649.4   663.8  +14.4
``s_axis_tdata[0]``   hold   -178.7  -146.5  +32.1  -162.4  -139.7  +22.7  -155.9  -138.1  +17.9
``s_axis_tdata[37]``  setup   580.5   601.7  +21.2   617.7   634.0  +16.3   640.8   654.4  +13.6
``s_axis_tdata[37]``  hold   -160.5  -125.3  +35.3  -150.6  -125.8  +24.8  -147.5  -128.2  +19.3
``s_axis_tvalid``     setup   632.9   648.1  +15.2   647.3   660.0  +12.7   657.1   668.4  +11.3
``s_axis_tvalid``     hold   -162.2  -130.1  +32.1  -148.4  -126.0  +22.3  -148.1  -130.7  +17.5
``m_axis_tready``     setup   457.4   476.7  +19.3   490.1   505.4  +15.3   507.4   520.3  +12.9
``m_axis_tready``     hold   -200.7  -173.4  +27.4  -171.6  -152.1  +19.5  -162.0  -146.5  +15.5
``ring_di``           setup  5500.9  5509.5   +8.6  5507.1  5514.8   +7.7  5512.8  5519.6   +6.8
``ring_di``           hold   -113.7   -96.0  +17.7   -94.6   -82.6  +11.9   -90.8   -81.4   +9.4
``scan_in[0]``        setup   701.8   718.4  +16.5   687.3   701.1  +13.8   673.7   685.9  +12.2
``scan_in[0]``        hold   -256.2  -233.2  +23.0  -200.7  -184.0  +16.7  -173.1  -159.3  +13.8
``m_axis_tdata[0]``   setup    -4.9    -3.3   +1.7   110.2   110.5   +0.2   170.9   170.7   -0.2
``m_axis_tdata[0]``   late    474.9   473.3   -1.7   359.8   359.5   -0.2   299.1   299.3   +0.2
``m_axis_tdata[0]``   hold    396.1   417.9  +21.8   300.8   317.0  +16.1   249.2   262.4  +13.2
``m_axis_tdata[0]``   early   404.1   425.9  +21.8   308.8   325.0  +16.1   257.2   270.4  +13.2
``m_axis_tdata[37]``  setup    -3.0    -1.5   +1.6   111.6   111.7   +0.1   171.9   171.6   -0.3
``m_axis_tdata[37]``  late    473.0   471.5   -1.6   358.4   358.3   -0.1   298.1   298.4   +0.3
``m_axis_tdata[37]``  hold    394.5   416.4  +21.9   299.7   315.9  +16.2   248.2   261.6  +13.3
``m_axis_tdata[37]``  early   402.5   424.4  +21.9   307.7   323.9  +16.2   256.2   269.6  +13.3
``m_axis_tvalid``     setup   -32.9   -31.3   +1.6    92.3    92.4   +0.1   159.8   159.5   -0.3
``m_axis_tvalid``     late    502.9   501.3   -1.6   377.7   377.6   -0.1   310.2   310.5   +0.3
``m_axis_tvalid``     hold    423.6   445.1  +21.5   317.2   333.2  +16.0   259.5   272.6  +13.1
``m_axis_tvalid``     early   431.6   453.1  +21.5   325.2   341.2  +16.0   267.5   280.6  +13.1
``s_axis_tready``     setup    31.3    35.4   +4.1   165.4   167.0   +1.7   236.0   236.6   +0.6
``s_axis_tready``     late    538.7   534.6   -4.1   404.6   403.0   -1.7   334.0   333.4   -0.6
``s_axis_tready``     hold    451.4   467.7  +16.3   341.8   355.2  +13.4   281.2   292.4  +11.2
``s_axis_tready``     early   459.4   475.7  +16.3   349.8   363.2  +13.4   289.2   300.4  +11.2
``ring_do``           setup  5097.0  5100.0   +3.0  5199.1  5200.0   +0.9  5254.3  5254.5   +0.2
``ring_do``           late    373.0   370.0   -3.0   270.9   270.0   -0.9   215.7   215.5   -0.2
``ring_do``           hold    301.7   320.1  +18.5   221.5   235.2  +13.7   175.3   186.1  +10.7
``ring_do``           early   309.7   328.1  +18.5   229.5   243.2  +13.7   183.3   194.1  +10.7
``scan_out[7]``       setup  9089.1  9092.1   +3.0  9219.7  9220.6   +0.9  9290.9  9291.1   +0.2
``scan_out[7]``       late    480.9   477.9   -3.0   350.3   349.4   -0.9   279.1   278.9   -0.2
``scan_out[7]``       hold    406.2   417.3  +11.2   289.8   298.4   +8.6   227.3   234.5   +7.2
``scan_out[7]``       early   414.2   425.3  +11.2   297.8   306.4   +8.6   235.3   242.5   +7.2
====================  =====  ======  ======  =====  ======  ======  =====  ======  ======  =====

Typical and fast pass. At slow the hold slack of ``s_axis_tdata[37]`` is
0.3 ps more optimistic than the margin allows, so the check fails::

  handoff_compare: slow     s_axis_tdata[37] hold slack        -160.5    -125.3     +35.3 over the 35 ps margin by 0.3 ps
  handoff_compare: FAIL slow model more optimistic than the margins in 1 of 36 figures: s_axis_tdata[37] hold slack over the 35 ps margin by 0.3 ps
  handoff_compare: PASS typical, 36 figures of 12 ports within 25 ps setup and 35 ps hold
  handoff_compare: PASS fast, 36 figures of 12 ports within 25 ps setup and 35 ps hold

Against the block of 843fe13, the hold slack and the late arrival differ by a
little more:

==============================  ===================  ===================
Model - block (ps)              843fe13              ee89ece
==============================  ===================  ===================
setup slack, inputs             6 to 23              6.8 to 22.6
hold slack, inputs              10 to 32             9.4 to 35.3
early arrival, outputs          7 to 22              7.2 to 21.9
late arrival, outputs           within 1             within 4.1
==============================  ===================  ===================

Most of the hold difference comes from the derates. With the derates set to
1.0 in both sessions, the hold slack of ``s_axis_tdata[37]`` at slow is
-133.0 ps on the block and -124.3 ps on the model, 8.7 ps apart, so about 27
ps of the 35.3 ps comes from the derates that the model leaves out. That
part scales with the clock tree, which is longer on this block than on the
block of 843fe13 (up to 371.8 ps against 361.2 ps at slow). The hold margin
of the integration notes was therefore raised to 40 ps, and the same command
then passed at all three corners::

  handoff_compare: PASS slow, 36 figures of 12 ports within 25 ps setup and 40 ps hold
  handoff_compare: PASS typical, 36 figures of 12 ports within 25 ps setup and 40 ps hold
  handoff_compare: PASS fast, 36 figures of 12 ports within 25 ps setup and 40 ps hold

The check was also seen to fail on bad inputs at the typical corner. A copy
of ``pdsc_typical.lib`` with every hold constraint lowered by 20 ps failed
on five input hold figures, over the margin by 1.7 to 9.8 ps. A copy without
the clock-to-output arc of ``ring_do`` failed with ``FAIL typical model has
no setup path at ring_do``, an unreadable figure of the block session with
``FAIL can't parse 'ring_do late n/a'``, and a missing ``pdsc_fast.lib``
with ``FAIL no .../pdsc_fast.lib``. Each block session took 47 to 54 s on
one thread with a peak of up to 1.76 GB, and each model session 5 to 6 s
and 0.39 GB.

Constraints
-----------

Each mode's SDC was written by ``write_sdc`` after the mode's file had been
sourced on the routed block with propagated clocks and the SPEF at the
flow's slow and fast corners. Times are in ps and loads in fF, the units of
the ASAP7 libraries, so you must read the files after an ASAP7 library.
Port delays count from the clock arrival at one register near the mean
(``-reference_pin``), as the helper of the sign-off command chooses it.
That pin exists in both netlists, so no script is needed.

=================  ==========================================  ======================================
Item               ``pdsc_func.sdc``                           ``pdsc_shift.sdc``
=================  ==========================================  ======================================
clocks             ``clk`` 1000 ps, ``rclk`` 10000 ps,          both 10000 ps, otherwise the same
                   propagated, uncertainty 30 ps setup and
                   8 ps hold
port delays        max 400 (A-scan, ``s_axis_tready``,         max 2000 on every port, min 0
                   scan), 500 (pixel), 4500 (ring), min 0
reference pins     ``u_comp/g_depth[2].u_depth.pair_lo[10]``   ``u_axin/bt_data[11]``,
                   ``$_DFF_P_/CLK``,                           ``u_ring/req$_DFFE_PP_/CLK``
                   ``u_ring/shadow[57]$_DFF_P_/CLK``
case analysis      ``scan_en`` 0, ``scan_mode`` 0              ``scan_en``, ``scan_mode``, ``rst_n``,
                                                               ``rrst_n`` 1
exceptions         max delay 1000 ps from ``rst_n``,           max delay 10000 ps and hold cut
                   ``rrst_n`` and between the clocks, each     from ``rclk`` to ``clk``
                   with hold cut
environment        derates 0.95/1.05 and 0.90/1.10 on the      the same
                   macros, BUFx2 on inputs, BUFx8 on clocks,
                   4 fF loads
=================  ==========================================  ======================================

The macros' derates were written once per corner and their repeats are
dropped. Apart from units, digits and the register chosen for ``clk``,
which the sign-off command picks in a session of its own for each corner,
the shift file matches that command's copy of the mode at SS. Both files
were read in OpenSTA on ``pdsc.v`` and the SPEF with no warning. In
functional mode at the slow corner this gives::

  wns max -18.7
  tns max -51.7
  worst slack min 7.8

The setup figures are those of the sign-off run. Only the first stages of
the three reset and ring synchronisers are left unconstrained, as the flow
expects. In shift mode no setup path fails, but ``check_setup`` lists
42,414 unconstrained endpoints (20,228 ``D`` pins, 20,493 ``SI`` pins, 484
clock-gate enables, 1,104 macro inputs and 105 outputs). The flow's own
``pdsc_shift.sdc``, sourced through the helper in the same session, gives
exactly the same, while the sign-off command reports none for the mode.

The cause was traced later on the release 1.1 block, in OpenROAD sessions
with the slow libraries. In the kit's Liberty the clock gates' arc from
``CLK`` to ``GCLK`` is split by its enables, and with ``scan_en`` held at 1
by case analysis OpenSTA disables every part of it but a falling one
(``report_edges`` shows ``CLK -> GCLK combinational, Disabled by constant``
and only ``v -> v`` under ``ENA+(!ENA*SE)``). The rising clock therefore
stops at every gate, and no path starts or ends at a gated register. With
the case analysis of ``scan_en`` alone taken out, a path from
``u_out/m_axis_tvalid$_DFFE_PP_/CLK`` appears again. The sign-off command
reads a copy of the kit's sequential libraries in which that arc's ``when``
condition is removed, and with that copy the same session lists 0
unconstrained endpoints in shift mode. The flow itself is not affected,
because it times functional mode with ``scan_en`` left free.

Netlists and parasitics
-----------------------

``pdsc.v`` has 96,673 cells (96,661 standard cells and the 12 macros),
98,042 nets and 209 ports, and it is free of 7,025 tap cells and 146,584
fill and decap cells. The 267 tie cells drive nets, so both netlists keep
them. ``pdsc_physical.v`` was linked in OpenROAD against the kit's LEFs
with 250,282 cells, 211 ports and every supply pin connected. The kit's
``rcx_patterns.rules`` holds one process corner, so one SPEF serves every
corner, and ``handoff.tcl`` stops if a newer kit brings more. It has the
same size as the flow's ``6_final.spef``. The GDS reads in KLayout with the
single top cell ``pdsc`` of 271.62 x 182.52 um. The two macro cells are
empty because the kit has no layout for them.

Not checked
-----------

- The LEF was not placed or routed to at a chip level.
- The models were not checked against a shift-mode timing, and no shift
  model is written.
- The netlists were not simulated, and ``pdsc_physical.v`` was not run
  through LVS.
- The unconstrained endpoints of shift mode outside the sign-off command
  remain open.
