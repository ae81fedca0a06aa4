Constant register bits and the rtl check
========================================

The rtl check of the routed block of 843fe13 could not pair 45 flops of the
RTL with the netlist, all from seven registers of ``u_seq.u_walk`` and the two
CORDICs. The project listed the seven registers under ``[[retimed]]`` to make
the check pass, but no step of the flow retimes them. The check printed:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1451 s
           fail registers: 45 of 20885 registers' next states differ from the RTL: u_seq.u_walk.d2_lo[0], u_seq.u_walk.d2_lo[10], u_seq.u_walk.d2_lo[11], u_seq.u_walk.d2_lo[12], u_seq.u_walk.d2_lo[13] and 40 more
           note: 45 registers of the RTL have no partner: u_seq.u_walk.u_cordic.y_q[13][16], u_seq.u_walk.u_cordic.y_q[13][15], u_seq.u_walk.u_cordic.y_q[13][14], u_seq.u_walk.u_cordic.y_q[13][13], u_seq.u_walk.u_cordic.y_q[13][12] and 40 more
           note: 8 registers of the final netlist have no partner: scan_lockup, u_clkrst.g_cg_lane[0].u_cg.u_icg_clone_71, u_seq.u_walk.late_lo[0], u_seq.u_walk.late_lo[1], u_seq.u_walk.late_lo[2] and 3 more

Cause
-----

``group_last`` and ``launch_last_element`` load ``last_element(m)``, which is
8m - 5, so bits 1:0 are always 1 and bit 2 is always 0. Both registers have an
enable and no reset, and ``d1_last`` and then ``d2_last`` copy ``group_last``.
``late_min`` loads either ``16'hffff`` or a ``result_a`` whose bit 15 is set,
so its bit 15 only ever loads a 1. In the RTL these bits are undefined until
the first load. ``opt_dff`` treats the undefined start as free, finds each bit
constant and removes the flop.

The rtl check starts a register that no reset sets at 0 in both designs. A
bit that stays 0 (bit 2 of the last-element registers) is therefore paired
with the constant. A bit that turns 1 at the first load is not constant for
the check, and with no flop left it has no partner. This accounts for nine
bits (``late_min[15]`` and bits 1:0 of the four last-element registers).

With ``late_min[15]`` at 1, ``late_min`` is never below 64, so bits 5:0 of
``late_lo`` equal those of ``late_min``. The two names then share one net,
the net kept the name ``late_lo``, and the six flops were named after it.
The 45 registers that differ (``d2_lo``, ``d2_next_element``,
``d3_next_element``, ``late_min[14:6]`` and ``point_element``) all depend on
these bits.

The remaining 30 bits, ``y_q[13][16:0]`` in ``u_walk`` and ``y_q[13][12:0]``
in the lane, are not constant but unused. Only the sign of the last y stage
is read in ``u_walk``, whose radius output is open, and the lane's last x
stage reads bits 17:13 alone. Synthesis removes them correctly. The check
still lists them as present only in the RTL, but no compare point depends on
them, so they fail nothing and need no entry.

Fix
---

The synthesis script now gives every flop a start value of 0 when
``setundef -init`` runs after ``memory_map``, as the check assumes. The bits
that only ever load a 1 behind an enable keep their flops. Right after
``synth`` the start value is cleared again on flops without an enable
(``$_DFF_P_``, ``$_SDFF_*``), so a bit that every clock or every reset loads
with the same constant is still removed. The check finds such a bit constant
after its reset, as it did before. Without this second step the check
passed as well, but 59 flops and 1,029 cells were added, most of them low
bits of the CORDIC phase stages, which each stage flips by an odd arctangent
and which are constant from the first clock.

A start value also makes ``opt_clean`` keep the name of the register on a net
that it shares with another signal. 579 flops in ``u_seq`` and ``u_lmem`` now
take their RTL names (``late_min`` for ``late_lo``, ``early_max`` for
``early_hi``, ``g_fifo[0].head_data`` for ``fifo_data``). The ``[[retimed]]`` entry was removed from
``signoff/pdsc.toml``.

Results
-------

The cell and flop figures come from the synthesis report of each unit. The
script at 843fe13 reproduces the released netlist byte for byte. The check
figures before are those of the routed block of 843fe13. After the fix, the
check was run on a database loaded from the new netlist without layout
(``signoff run --only rtl -j 2``, with no ``[[retimed]]`` entry).

====================================  ==============  ==============
Figure                                Before          After
====================================  ==============  ==============
Cells                                 89,397          89,707
Flops                                 20,628          20,633
Clock gates                           326             326
Standard-cell area (um2)              12,789.1        12,824.8
Cells in ``u_seq``                    23,862          23,991
Flops in ``u_seq``                    6,838           6,843
rtl registers that differ             45              0
rtl registers left to random cycles   126             18
RTL registers without a partner       45              30
====================================  ==============  ==============

The five new flops are ``late_min[15]`` and one each for bits 1:0 of
``group_last``, ``launch_last_element``, ``d1_last`` and ``d2_last``, whose
two equal bits are merged. The check pairs the merged bit by its behaviour.
The other cells come from ``u_rot`` (+140), ``g_lane[0].u_lane`` (+22) and
``u_lmem`` (+19), which gained no flop. The check printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 478 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 18 of 64076 compare points rest on 20000 random cycles (u_rot.half[10], u_rot.half[14], u_rot.half[15] and 15 more)

Not checked
-----------

The check ran on the synthesised netlist, not on a routed block, so scan,
the clock tree and the ECO steps were not part of it. The 30 unused
``y_q[13]`` bits are still printed as present only in the RTL. The growth of
``u_rot`` was not traced to a pass. Timing, gatesim, equiv and the testbench
were not run on the new netlist. Without the ``[[retimed]]`` entry, the block
as it is routed now fails its rtl check until the flow is rerun from
synthesis.
