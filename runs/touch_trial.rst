ECO touch-up trial on the rejected round of 1bf43fa
===================================================

The ECO round of the run at 1bf43fa met setup and slew and missed hold by
9.0 ps at two write-data pins of bank 0, and it was thrown away whole
(``release_eighth.rst``). The new touch-up stage (``flow/lib/touch.tcl``)
was run on that rejected block, with the round's extraction, to see what it
mends without a new route of every net. The trial ran from the working tree
before ef810d2, at 8 threads.

What it found and repaired
--------------------------

::

  flow: 5_2_touch_before: setup 19.7 ps, hold -9.0 ps, 0 pins over the slew limit, 0 over the capacitance limit
  flow: 5_2_touch: chain 3 last flop g_lane\[0\].u_lane/g_channel\[0\].p0_3\[6\]$_DFF_P_ (64.6 ps off the mean) replaced by g_lane\[0\].u_lane/g_channel\[0\].lo_part_2\[1\]\[1\]$_DFF_P_ (26.2 ps)
  flow: 5_2_touch: clock net clknet_2_0_0_u_comp\/_31170__clone_269 (70.5 ps) is driven by BUFx16f_ASAP7_75t_SL, left as it is
  [INFO RSZ-0046] Found 7 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.0% |  10.928 |   0.000 | u_lmem/u_bank0.u_macro/wd_in[116]
  flow: 5_2_touch: 15 nets touched

The chain end that sign-off read 65.4 ps from the mean (a port register of
``scan_out[3]``) was replaced by a flop 26.2 ps from it. Hold repair took the
seven endpoints to +10.9 ps on the extraction with six new cells. The
clock net of ``u_comp/cw_data[42]``, whose pin read 67.2 ps of slew at
typical in sign-off and 70.5 ps at slow here, is driven by the strongest
tree buffer, so the stage could not strengthen it. It now splits the loads
further than 30 um from such a driver onto a buffer of their own. A session
of its own on the same block split that one load off and left no register
clock pin over 55 ps, before routing.

The route
---------

The detailed route of the touched nets walked the whole block and stopped
12 minutes into its first pass, at 42.9 GB, on a pin of a net that the
stage had not touched::

      Completing 90% with 359 violations.
  [ERROR DRT-1231] Pin u_seq/u_walk.drum\[40\]\[24\]$_DFF_P_/SE does not have access point
  flow: 5_2_touch: detailed routing stopped: DRT-1231

The error returns only its code to the script, so the stage failed when it
looked for a net name in it. The stage now reads the pin names from its
log, removes the wires of their nets and routes again, at most twice. That
path has not been run yet. A touched block was therefore neither routed nor
extracted in this trial, and its slack after routing is not known.
