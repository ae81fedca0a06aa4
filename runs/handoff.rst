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
port, and the model kept the SDC's global 5% derates. Slack and arrival are
in ps, block / model:

======================================  =======  ===============  =============
Check                                   Corner   Block / model    Model - block
======================================  =======  ===============  =============
setup, ``s_axis_tdata[0]``              slow     663.9 / 680.6    +16.7
hold, ``s_axis_tdata[0]``               slow     -201.3 / -177.2  +24.1
setup, ``m_axis_tready``                slow     425.3 / 442.9    +17.6
late arrival, ``m_axis_tdata[0]``       slow     427.4 / 427.2    -0.2
early arrival, ``m_axis_tdata[0]``      slow     362.2 / 383.7    +21.5
setup, ``s_axis_tdata[0]``              typical  668.3 / 680.8    +12.5
early arrival, ``m_axis_tdata[0]``      typical  278.3 / 293.8    +15.5
setup, ``s_axis_tdata[0]``              fast     672.6 / 683.0    +10.4
hold, ``s_axis_tdata[0]``               fast     -163.5 / -148.3  +15.2
early arrival, ``m_axis_tdata[0]``      fast     233.0 / 245.5    +12.5
======================================  =======  ===============  =============

Over 12 ports (``s_axis_tdata[0]``, ``[37]``, ``s_axis_tvalid``,
``m_axis_tready``, ``ring_di``, ``scan_in[0]`` and the outputs
``m_axis_tdata[0]``, ``[37]``, ``m_axis_tvalid``, ``s_axis_tready``,
``ring_do``, ``scan_out[7]``) at three corners, the late clock-to-output
arrival agrees within 1 ps. The model is optimistic elsewhere:

- Its setup and hold values leave out the 5% derates, which a top level
  can't apply to a constraint arc. Setup slack is 6 to 23 ps better than
  the block's and hold slack 10 to 32 ps.
- It has one clock-to-output value per arc, taken from the late path, so
  the early arrival of an output is 7 to 22 ps later than the block's and
  output hold at the top looks that much better.

Until the models carry the derates, you should add 25 ps of setup and 35 ps
of hold margin at the block's ports when you time the chip with these
models. The negative hold slacks are expected here, because without the
reference pin a 0 ps minimum input delay counts from the clock edge at the
port, about 300 ps ahead of the registers' clock.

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
The cause was not found.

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
