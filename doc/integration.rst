Pohang-DSC integration notes
============================

``pdsc`` is delivered as one flat ASAP7 macro with 12 SRAM macros inside, one
supply domain and two clocks. Its die is 271.62 x 182.52 um
(``runs/place_first.rst``), and the block has no pin on its north edge. You
build its views with ``make handoff`` and place it as a hard macro.

The block is not signed off, because ``make clock-budget`` fails on
82.0 ps of skew at SS against 80 ps, which ``signoff/pending`` lists. The
release block is that of the clean-checkout run at 62b92b1 (release 1.2,
``runs/release_seventh.rst``). Its RTL has the four faults of design review
findings R7-1 to R7-4, which the present RTL mends. The run of the present
RTL at 728a4af (``runs/release_fourteenth.rst``, its stages up to the ECO
round built at f4002eb on the same inputs) has the same die, pins and macro
placement and passes every check of the sign-off command (``SIGNOFF PASS
pdsc``), with setup +18.6 ps at SS and hold +11.1 ps at FF. Its views have
not been written.
Figures on this page that name ee89ece are from release 1.1, the block of
the RTL before design review findings R6-1 and R6-3
(``runs/release_fifth.rst``).

Clocks
------

Both clock pins are placed on M5 at the middle of the south edge, ``clk``
1 to 2 um west of the die's centre line (x = 135.81 um) and ``rclk`` 1 to
2 um east of it. They stand 2 um apart, because on neighbouring tracks their
access wires broke the M5 spacing rule (``runs/release_first.rst``). The
abstract LEF gives the exact positions.

========  ==========  =========  ===================  ======================
Clock     Functional  Shift      Uncertainty          Driver assumed
========  ==========  =========  ===================  ======================
``clk``   1.0 GHz     100 MHz    30 ps setup, 8 hold  ``BUFx8_ASAP7_75t_L``
``rclk``  100 MHz     100 MHz    30 ps setup, 8 hold  ``BUFx8_ASAP7_75t_L``
========  ==========  =========  ===================  ======================

In functional use ``clk`` and ``rclk`` have no phase relation, and the
block crosses between them through its own synchronisers and handshakes. In
shift the tester pulses both in phase.

Your neighbours balance against the insertion delay from the ``clk`` pin to
the block's registers and its 16 macro clock pins. On the routed block of
62b92b1, ``make clock-budget`` measured 258.4 to 358.3 ps with 99.9 ps of
skew at the slow corner on extracted parasitics, with a mean of 310.9 ps
over the registers (``runs/release_seventh.rst``). This misses the block's
own budget of 350 ps and 80 ps. The 322 ``rclk`` flops lie at 151.0 to
202.8 ps, with a mean of 179.1 ps.
On the block of the present RTL at 728a4af, the same check measured 254.8
to 336.8 ps with 82.0 ps of skew and a mean of 292.9 ps over the registers,
the macro clock pins at 284.9 to 316.7 ps, and the ``rclk`` flops at 149.0
to 173.7 ps (``runs/release_fourteenth.rst``).

The Liberty models of the release 1.1 block give the tree of ``clk`` as
clock-tree arcs of 239.5 to 368.2 ps at the slow corner, 193.3 to 294.9 ps
at the typical and 169.8 to 257.3 ps at the fast corner
(``runs/release_fifth.rst``). The models and their comparison with the
block are described in ``runs/handoff.rst``.

Every port budget of the next section counts from the mean arrival of its
clock at the block's registers, so you balance your own launch and capture
clocks to that mean, not to the earliest or latest register.

Resets
------

Both resets are asynchronous and active low at the pin. Each is sampled by a
two-flop synchroniser of its own clock, and ``rrst_n`` also by one of ``clk``.

============  ==============  ============================================================
Reset         Minimum low     Effect
============  ==============  ============================================================
``rst_n``     8 ``clk``       The core is held in reset from the third ``clk`` edge after
                              the fall. After the rise, ``s_axis_tready`` stays low until
                              the core has taken the ring's configuration, which comes
                              after the ring reset if ``rrst_n`` is still low.
``rrst_n``    4 ``rclk``      The ring is held in reset from the third ``rclk`` edge after
                              the fall. ``ring_en`` and ``ring_upd`` take effect from the
                              third ``rclk`` edge after the rise. The core keeps its
                              configuration.
============  ==============  ============================================================

``rrst_n`` must be low from power-up until ``rclk`` has run for at least 4
cycles, because the core trusts the ring's handshakes whenever it sees
``rrst_n`` high. After that the two resets may be asserted and released in
any order. The full rules are in the Pohang-DSC specification (Clocks and
resets) and the Pohang-DSC interface (Resets).

The constraints bound the wire from each reset pin to its first synchroniser
stage to 1 ns and time no hold on it. In ``scan_mode`` the synchronisers are
bypassed, so the tester drives the resets directly.

Ports
-----

The tables give each port's side and the delay it may take outside the
block in functional mode. Minimum delays are 0. Pins on the west and east
edges are on M4, pins on the south edge on M5. The spans below are those of
the abstract in ``runs/handoff.rst``.

A-scan input, west edge, y = 84.9 to 92.8 um, in the gap between the two
pairs of register files:

===================  =====  =====  =======  =======
Port                 Dir    Width  Clock    Outside
===================  =====  =====  =======  =======
``s_axis_tdata``     in     64     clk      400 ps
``s_axis_tuser``     in     17     clk      400 ps
``s_axis_tvalid``    in     1      clk      400 ps
``s_axis_tlast``     in     1      clk      400 ps
``s_axis_tready``    out    1      clk      400 ps
===================  =====  =====  =======  =======

Pixel output, east edge, y = 86.5 to 95.9 um:

===================  =====  =====  =======  =======
Port                 Dir    Width  Clock    Outside
===================  =====  =====  =======  =======
``m_axis_tdata``     out    64     clk      500 ps
``m_axis_tkeep``     out    8      clk      500 ps
``m_axis_tuser``     out    24     clk      500 ps
``m_axis_tvalid``    out    1      clk      500 ps
``m_axis_tlast``     out    1      clk      500 ps
``m_axis_tready``    in     1      clk      500 ps
===================  =====  =====  =======  =======

South edge, x = 132.7 to 140.8 um, the resets west of the clocks and the
ring and scan ports east of them:

===================  =====  =====  =======  ==========================
Port                 Dir    Width  Clock    Outside
===================  =====  =====  =======  ==========================
``rst_n``            in     1      \-       asynchronous (see Resets)
``rrst_n``           in     1      \-       asynchronous (see Resets)
``ring_di``          in     1      rclk     4.5 ns
``ring_en``          in     1      rclk     4.5 ns
``ring_upd``         in     1      rclk     4.5 ns
``ring_do``          out    1      rclk     4.5 ns
``scan_en``          in     1      \-       held at 0
``scan_mode``        in     1      \-       held at 0
``scan_in``          in     8      clk      400 ps
``scan_out[6:0]``    out    7      clk      400 ps
``scan_out[7]``      out    1      rclk     400 ps
===================  =====  =====  =======  ==========================

Every output is driven from a flop, and every input reaches its first flop
through a few gates at most. The constraints drive every data input with a
``BUFx2_ASAP7_75t_L`` and load every output with 4.0 fF. Replace these with
the real drivers and loads at chip level. The budgets of scan shift are
given under Scan.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``. The cell rails on M1
and M2 are strapped on M5, M6 and M7, and a mesh on M8 and M9 carries the
supply up to the bumps. The block's supply pins are the M9 straps.

=====  ========  ===========  =============================================
Layer  Width     Pitch        Notes
=====  ========  ===========  =============================================
M5     0.12 um   2.7 um       half the kit's pitch, to cut the drop on the
                              rails between straps
M6     0.288 um  5.4 um
M7     0.544 um  10.8 um
M8     1.6 um    10.8 um      3.8 um between the ``VDD`` and ``VSS`` straps
M9     1.6 um    10.8 um      ``VDD`` at x = 9.56 + 10.8k um, ``VSS`` at
                              4.16 + 10.8k um
=====  ========  ===========  =============================================

The drop was analysed with the bump array of the sign-off configuration.
It has eight columns 37.8 um apart, alternating ``VSS`` and ``VDD`` from a
``VSS`` column at x = 4.16 um, and five rows at y = 21.06 um plus multiples
of 37.8 um. Each 16 um pad sits over one M9 strap of its net. The array is the
chip's, so the outer pads overhang the block's edges by up to 5 um. The
analysis takes each ``fakeram_256x128`` at 3.0 mW and each
``fakeregfile_128x64`` at 2.0 mW. If your bump array lands differently over
the block, the drop must be analysed again.

The static drop is 1.33% on ``VDD`` and 1.19% on ``VSS``
(``runs/release_fifth.rst``) against a limit of 2% per rail. That figure
assumes ideal supplies at the bumps. In a hierarchy the drops of the levels
add, so the 2% is shared between the chip's grid and the block's. Under a
chip-wide 2% and with the figures above, the chip may drop at most 0.67% on
``VDD`` and 0.81% on ``VSS`` at the block's bumps.

Scan
----

The block has eight scan chains, chain k from ``scan_in[k]`` to
``scan_out[k]``, of 2,579 or 2,580 flops each (``runs/release_fifth.rst``).
Chains 0 to 6 are on ``clk``. Chain 7 ends on the 322 ``rclk`` flops
(``runs/cts_slvt.rst``) behind the lockup latch ``scan_lockup``
(``DLLx1_ASAP7_75t_L``), which is transparent while its clock is low. Every
scan flop has only an inverted output, so a chain with an odd number of
flops inverts what passes through it. The chain order of the final block is
written to ``build/pdsc/6_final_scan_chains.txt``.

To shift, hold ``scan_mode`` and ``scan_en`` high and both resets high, and
pulse ``clk`` and ``rclk`` in phase at up to 100 MHz. ``scan_en`` opens
every clock gate. It must change no sooner than 0.5 ns after a clock edge at
the pins and be stable 1.5 ns before the next, because it reaches its
farthest flop about 1.1 ns after the pin. In a capture, pulse one of the two
clocks only, because a path from an ``rclk`` flop into a ``clk`` synchroniser
is timed in shift only as a crossing.

The shift constraints give every port 2 ns outside the block, on both clocks
at 100 MHz. ``make scan-shift`` passed through all eight chains of the final
netlist, 20,633 flops (``runs/release_fifth.rst``).

SRAM macros
-----------

The 12 macros are the ASAP7 kit's ``fakeram_256x128`` (four line-memory
banks and four profile-store macros) and ``fakeregfile_128x64`` (the four
register files of the compounding unit). The kit gives them a typical view
only, which every corner reads, so timing on their paths is an estimate,
most of all at the slow and fast corners and in the arcs of the slow and
fast Liberty models. To cover this the constraints derate the macros' cell
delays by 10%, early and late, against 5% on every other cell and net.

The kit's macros have no layout. Their cells are left empty in the GDS, so
you must merge the layout of the real memories before you stream out the
chip.

Hand-off views
--------------

``make handoff`` builds every view from the final routed block
(``build/pdsc/6_final.odb``) into ``build/pdsc/handoff/``. Each view is
rebuilt when the content of its inputs changes. The views were first built
and read from the block of 843fe13 (``runs/handoff.rst``).

=======================  =============================================================
File                     Contents
=======================  =============================================================
``pdsc.gds``             The final layout, with empty SRAM cells
``pdsc.lef``             Abstract with the pins on the edges and the supply straps
``pdsc.v``               Netlist without filler, decap and tap cells, for timing and
                         simulation
``pdsc_physical.v``      Netlist of every cell with its supply pins, for LVS
``pdsc.spef``            Parasitics extracted with the kit's rules
``pdsc_func.sdc``        Constraints of functional mode
``pdsc_shift.sdc``       Constraints of scan shift
``pdsc_slow.lib``        Timing model of functional mode at the slow corner
``pdsc_typical.lib``     Timing model of functional mode at the typical corner
``pdsc_fast.lib``        Timing model of functional mode at the fast corner
=======================  =============================================================

The abstract obstructs the whole block on M1 to M9, so you route nothing
over it. Note that the M4 and M5 pin shapes lie inside the obstruction of
their own layer, so your router must reach them from the block's edge. The
supply pins are the M9 straps of the section above.

Both netlists keep the tie cells, because they drive nets. The kit's
extraction rules describe one process corner, so the one SPEF serves every
timing corner.

Each SDC reads on its own, with no helper script. It is written from the
mode's constraints on the built tree with every value resolved, and each
port delay names the clock pin of the register nearest the mean arrival as
its reference. Times are in ps and loads in fF, so read the files after an
ASAP7 library. Use them with ``pdsc.v`` and ``pdsc.spef`` when you time the
block flat in the chip. In shift mode, with the kit's Liberty, such a session
leaves every register behind a clock gate untimed, because the gates'
clock arc carries a ``when`` condition that the case analysis of
``scan_en`` disables. Time shift mode with a run-time copy of the
sequential libraries without that condition, as the sign-off command does
(``runs/handoff.rst``).

Each Liberty model was written in a session of its own with one corner
loaded, because with several corners loaded the fast model took the slow
clock-to-output and hid hold. The models cover functional mode only, so time
scan shift on the netlist with ``pdsc_shift.sdc``. The drivers of the clock
ports are left out of the models' constraints, because the tool adds their
delay to every arc. The models leave out the 5% derates and keep one
clock-to-output value per arc, so they are optimistic against the block.
Until they carry the derates, add 25 ps of setup and 40 ps of hold margin at
the block's ports when you time the chip with them. The hold margin covers
35.3 ps measured at the slow corner on the release 1.1 block and 32.6 ps on
the release 1.2 block (``runs/release_seventh.rst``), about 27 ps of
which is the left-out derate on a clock tree of up to 370 ps, and it must
grow with the tree. ``make handoff-check`` compares each model with its
block against these margins (``runs/handoff.rst``).

What is not signed off
----------------------

Every check of the sign-off command passes on the release block. The
clean-checkout run at 62b92b1 gave ``SIGNOFF PASS pdsc`` at one commit
(``runs/release_seventh.rst``). One of the project's own checks stays open,
and ``signoff/pending`` lists it. The stage margins, open at the release,
are met over the runs of aa3f5e6, 1ac4450 and 728a4af of the present RTL
(``runs/stage_margins.csv``).

========================  ==========================================================
Row                       Open at the release
========================  ==========================================================
``clock_insertion_skew``  Insertion and skew over the block's budget at SS (see
                          Clocks)
========================  ==========================================================

Choose R_PIX
by the rule of the specification for any table (Pohang-DSC specification,
Window holds). Above the number of lines per turn where no R_PIX in range
meets it, a steep correction table can stretch a tile past the 16
line-memory slots, and the pixels of that tile are then dropped (Pohang-DSC
design review, R6-2).
