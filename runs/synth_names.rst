Register names through synthesis
================================

The rtl check of the first routed block (``release_first.rst``) could not pair
the netlist's flip-flops with the RTL's registers. It found 230 registers
whose next state differs, 9,506 that it could not compare, 1,066 RTL
registers without a partner and 930 netlist flops without one, and it failed
305 macro inputs. The equiv check and the testbench passed on the same
netlist, so the netlist works and only the pairing by name went wrong.

Cause
-----

Slang reads every unpacked array as a memory, also the pipeline registers of
the CORDIC and the correlator, the context and count arrays and the FIFOs.
The memory passes of ``synth`` then reshape these arrays before they are
mapped to flops, and the flops take the names of the reshaped words:

- ``memory_share`` widens 14 arrays. ``u_walk.u_cordic.x_q`` is widened by
  a factor of 8, so its stages 0 to 7 become one 144-bit word and its flops
  are named ``x_q[0][0]`` to ``x_q[0][143]``.
- ``opt_mem`` drops a constant bit lane of ``u_rot.rot_used``, which shifts
  the names of the bits above it.
- ``memory_dff`` moves 22 read registers onto the read address. The data
  registers of the RTL disappear, and the new address flops have no RTL
  name (``g_lane[0].u_lane._46630_``, ``u_rot._17209_``, ``u_seq._38102_``).

A widened word keeps names that also exist in the RTL, so a flop can be
paired with the wrong register and reported as a difference
(``g_lane[0].u_lane.u_cordic.phi_q[3][15]``). The recoded state machine
``u_walk.launch_kind`` does the same, because its one-hot bits 0 and 1
carry the names of the binary bits.

Fix
---

``flow/synth/synth.tcl`` now maps the arrays to flops right after
elaboration (``proc``, ``memory_collect``, ``memory_map``), which is how the
sign-off reads the RTL. Words past the end of an array read as zero, and
``synth`` runs with ``-nofsm``. The reports below come from
``build/pdsc/reports/synth_units.txt`` and a comparison of flop names with
the sign-off's reading of the RTL.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
Cells                                   87,602      88,668
Flops                                   20,105      20,080
Clock gates                             322         322
Standard-cell area (um2)                12,523.8    12,612.2
Flops with a generated name             24          0
Unpaired RTL names present (of 1,066)   90          930
Unpaired flop names present (of 930)    924         103
======================================  ==========  ==========

The cells grow by 1.2%, mostly in ``u_seq`` (+962), because the read
registers stay on the data side as the RTL has them. The flops that are still
unpaired by name are counters and pointers that have the same name on both
sides (``u_seq.oldest``, ``g_lane[0].u_lane.queue_count``), registers that
take the name of the net they drive (``early_hi`` for ``early_max``), and
constant bits that ``opt_dff`` removes.

Open
----

The rtl check did not run to the end on either netlist. Each netlist was
loaded into a database without layout and checked with
``signoff run signoff/pdsc.toml --only rtl -j 4``, and the check ran out of
memory while it read the RTL (``MemoryError`` in ``netlist.py``, at 4.2 GB
resident under a 5 GB limit). A proof of ``u_rot`` in Yosys
(``equiv_simple -seq 1``) was stopped after 30 minutes with no result.
Timing, the testbench on the new netlist and a new layout have not been run.
