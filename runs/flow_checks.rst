The flow's own checks on bad inputs
===================================

Two checks of the flow are scripts of this repository: the technology set-up
(``flow/tech/make_tech.tcl``), which holds its cell lists and layers against
the installed kit, and the floorplan check (``flow/check/fpcheck.tcl``), which
holds a placed database to the floorplan and scan targets. Each was run once
on a bad input to see it fail.

Technology set-up
-----------------

A copy of the ASAP7 platform was made as a tree of links, with the LVT cell
LEF replaced by one that lacks the ``TAPCELL_ASAP7_75t_L`` macro, and the
script was pointed at it with ``-kit``::

  make_tech: checking 606 cells and 10 routing layers
  make_tech: FAULT tap cell TAPCELL_ASAP7_75t_L is not in the LVT cell LEF
  make_tech: 1 faults, no platform written

It exited with code 1 and left no platform behind. On the installed kit the
same script writes the platform with 240 cells barred, 18 flops paired with
their scan twins and 122 usable cells in each of LVT, RVT and SLVT.

Floorplan check
---------------

A copy of a globally placed database was edited: RF0 was turned to R0, PS1
was moved 5.3 um west, and ``s_axis_tvalid`` was moved to the south edge.
``fpcheck.tcl`` then reported::

  fpcheck: FAIL orientation:u_comp/u_rf0.u_macro (R0, planned MY)
  fpcheck: FAIL edge:u_comp/u_rf0.u_macro (flush with the west edge)
  fpcheck: FAIL channel:u_rot*u_ps0*u_macro (6.708 um to its pair)
  fpcheck: FAIL keep_out (441 rows inside a macro halo of 1.08 x 0.54 um)
  fpcheck: FAIL pin_sides (s_axis_tvalid {{inside, planned west}})
  fpcheck: 88 passed, 5 failed

and exited with code 1. The unedited database passed all 93 rules.

Clock gating and SLVT share
---------------------------

Two more checks hold a placed or routed database to targets that the sign-off
does not measure: ``make gating`` (``flow/check/gating.tcl``) follows each
flop's clock pin back through buffers and inverters and counts the flops that
reach a clock gate, and ``make vt`` (``flow/check/vt.tcl``) counts the cells by
Vt flavour. On ``build/pdsc/3_place.odb`` of commit 054dc55 they gave::

  gating: 19981 of 20105 flops (99.4%) behind clock gates in 3_place, target 90%
  gating:   124 flops clocked from port
  vt: LVT 83248 RVT 227 SLVT 3135 of 86610 cells in 3_place, SLVT 3.6% (limit 35%)

Each was run once on a broken copy of that database. With every flop's clock
pin moved onto ``clk``, the gating check reported 0 of 20105 flops behind
gates and exited with code 1. With every LVT cell swapped for its SLVT twin,
the Vt check reported 99.7% SLVT and exited with code 1.

Scan chains
-----------

The floorplan check also traces every chain from its ``scan_in`` port through
buffers, scan inputs and the lockup latch to its ``scan_out`` port. A globally
placed database of an earlier floorplan was stitched by
``flow/lib/stitch.tcl`` and passed::

  fpcheck: PASS scan_chains (chains of 2514 2513 2513 2513 2513 2513 2513 2513 flops)
  fpcheck: PASS scan_lockup (lockup latches on the chains: 0 0 0 0 0 0 0 1)
  fpcheck: PASS scan_ends (no chain ends on a synchroniser's first stage)

In a copy, the scan input of the 101st flop of chain 3 was moved onto
``scan_en``. The check then reported::

  fpcheck: FAIL scan_chains ({chain 3 after 100 cells reaches 0 scan loads})
  fpcheck: FAIL scan_coverage (2413 scan flops on no chain)
  fpcheck: FAIL scan_balance (longest and shortest chain differ by 2414 flops)
  fpcheck: 96 passed, 3 failed

What was not tried
------------------

No bad input was given to the checks that the stage scripts make on their
own (the macro legality and supply checks of the floorplan, and the
constraint check after global placement). Each of them stops the stage with
an error and was seen to pass only.
