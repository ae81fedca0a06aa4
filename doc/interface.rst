Pohang-DSC interface
====================

This page describes everything that can be seen at the ports of ``pdsc`` and
in its ring registers. The function behind it (compounding, correction,
geometry and interpolation) is defined in the Pohang-DSC specification.

Ports
-----

=================  =====  =====  =======  ===========================================================
Port               Dir    Width  Clock    Meaning
=================  =====  =====  =======  ===========================================================
``clk``            in     1      \-       Core clock, 1.0 GHz
``rclk``           in     1      \-       Ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``          in     1      async    Core reset, active low
``rrst_n``         in     1      async    Ring reset, active low
``s_axis_tdata``   in     64     clk      Four samples, sample 4k+i of the A-scan in bits 16i+15 to 16i of beat k
``s_axis_tuser``   in     17     clk      First beat only: stamp in 15:0 (2^16 per turn), frame mark in 16
``s_axis_tvalid``  in     1      clk      Beat valid
``s_axis_tlast``   in     1      clk      Last beat of an A-scan (beat 127)
``s_axis_tready``  out    1      clk      Beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``   out    64     clk      Up to four pixels {variance[7:0], intensity[7:0]}, pixel i in 16i+15 to 16i
``m_axis_tkeep``   out    8      clk      Two bits per pixel, whole pixels packed from the low end
``m_axis_tuser``   out    24     clk      Column of the first pixel in 9:0, row in 19:10, frame's first beat in 20, dropped pixels in 21, zero in 23:22
``m_axis_tvalid``  out    1      clk      Beat valid
``m_axis_tlast``   out    1      clk      Last beat of a frame
``m_axis_tready``  in     1      clk      Back-pressure from the frame-buffer DMA
``ring_di``        in     1      rclk     Ring serial data in
``ring_en``        in     1      rclk     Shift enable
``ring_upd``       in     1      rclk     Update: chain to shadow, status to chain
``ring_do``        out    1      rclk     Ring serial data out
``scan_en``        in     1      \-       Scan shift enable, 0 in functional use
``scan_mode``      in     1      \-       Test mode, 0 in functional use
``scan_in``        in     8      \-       Scan chain inputs
``scan_out``       out    8      \-       Scan chain outputs
=================  =====  =====  =======  ===========================================================

Every output is driven from a flop, and every input reaches its first flop
through a few gates at most. Ports of the ``clk`` domain are timed against the mean
clock arrival at their registers, with 400 ps outside the block on the
``s_axis_`` ports and 500 ps on the ``m_axis_`` ports. The ``ring_`` ports have
4.5 ns outside the block against ``rclk``.

A-scan input
------------

``s_axis`` is an AXI4-Stream slave. A beat is transferred at a rising edge of
``clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` high. The source must
hold a beat stable while ``s_axis_tvalid`` is high and ``s_axis_tready`` is
low. A-scans arrive at most one per 1,024 cycles in normal use. A source may
send them more often, and the block then holds ``s_axis_tready`` low between
A-scans for as long as it needs.

``s_axis_tready`` changes only between A-scans. It falls in the cycle after
the beat that ends an A-scan and rises again when the block can take a whole
A-scan, as the specification lists (Input framing). Inside an A-scan it stays
high, also while a long A-scan is being discarded up to its TLAST.

Because ``s_axis_tready`` comes from a flop, it is still high in the cycle
after the last beat of an A-scan. A beat offered in that cycle is taken into a
holding register as the first beat of the next A-scan, and ``s_axis_tready``
then stays low until the block can take that A-scan. This holds also when the
held beat ends its A-scan (TLAST on beat 0). ``s_axis_tready`` is then low in
the cycle after the block takes it. Only a source that sends
A-scans back to back sees this stall inside an A-scan.

An A-scan is 128 beats with TLAST on beat 127 only. A short or long A-scan is a
framing error: its line is dropped and counted, and its frame mark, if any,
moves to the next good A-scan.

Pixel output
------------

``m_axis`` is an AXI4-Stream master. A beat is transferred at a rising edge of
``clk`` with ``m_axis_tvalid`` and ``m_axis_tready`` high. Once
``m_axis_tvalid`` is high the beat is held until it is taken. Every beat
describes itself: its pixels are consecutive in one row, starting at the column
and row in ``m_axis_tuser``, so the receiver needs no knowledge of the drawing
order.

=======================  =========================================
Field                    Value
=======================  =========================================
``m_axis_tdata``         Pixel i = {v8, m8} in bits 16i+15 to 16i
``m_axis_tkeep``         2^(2n) - 1 for n pixels (n = 1 to 4)
``m_axis_tuser[9:0]``    Column of pixel 0
``m_axis_tuser[19:10]``  Row of pixel 0
``m_axis_tuser[20]``     First beat of a frame
``m_axis_tuser[21]``     The beat holds at least one dropped pixel
``m_axis_tuser[23:22]``  0
``m_axis_tlast``         Last beat of a frame
=======================  =========================================

In every frame each of the W x W pixels appears in exactly one beat. Pixels
inside the catheter radius or past depth 511 are 0x0000 and are not marked as
dropped, except in a piece that the sequencer drops to break a stalled walk,
where every pixel is marked. A dropped pixel is also 0x0000. Bytes of
``m_axis_tdata`` outside ``m_axis_tkeep`` are zero.

The order of beats within a frame is free, within these rules: all beats of a
frame come after the first beat of that frame and up to its last beat, frames
come out in order, and within one ring of the raster the pieces follow the
frame angle (see Ring walk in the specification).

Configuration ring
------------------

The ring is a shift chain of 104 bits on ``rclk`` with a shadow register of the
same width. While ``ring_en`` is high, each rising edge of ``rclk`` shifts the
chain by one bit toward ``ring_do``: chain[i] takes chain[i+1], chain[103]
takes ``ring_di``, and ``ring_do`` shows chain[0] from a flop. A word is
therefore shifted in least significant bit first, and after 104 shifts the
first bit in sits in chain[0]. A ring reset loads the chain and the shadow with
the Reset column of the configuration word.

When ``ring_upd`` is high at an edge, the shadow takes the chain and, at the
same edge, the chain takes the status word in its low 50 bits with zeros above.
``ring_upd`` wins over ``ring_en`` in the same edge. The status word can then
be shifted out, bit 0 first, while the next configuration is shifted in.

After each update the shadow crosses to the core. The ring raises a request,
the core takes the shadow into a holding register when it sees the request,
and commits it to its configuration three ``clk`` cycles later if the request
is still raised. It then acknowledges, and the ring drops the request. A
crossing takes at most 8 ``rclk`` cycles in functional use. An update that
comes while a crossing is in progress is performed at the edge after it ends,
and the chain must not be shifted until then. Status crosses the other way by
the same scheme, continuously, so the status captured by ``ring_upd`` is at
most 16 ``rclk`` cycles old.

Configuration word
~~~~~~~~~~~~~~~~~~

==============  ========  =======  =====================================================
Field           Bits      Reset    Meaning
==============  ========  =======  =====================================================
W8              7:0       64       Raster width W / 8, 2 to 128
R_PIX           12:8      1        Central tile rings drawn as pixel rings, 0 to W/8
R0              29:13     0        Catheter radius in units of the CORDIC magnitude
DSCALE          45:30     2487     Radial scale, depth = ((R - R0) * DSCALE) >> 16
MEAN_OFFSET     61:46     0        Offset subtracted from the mean
MEAN_SHIFT      65:62     8        Right shift of the mean
VAR_OFFSET      81:66     0        Offset subtracted from the variance
VAR_SHIFT       86:82     16       Right shift of the variance
ROT_EN          87        1        Use the rotation correction
TIMEOUT         103:88    4096     Quiet cycles before an open frame is closed
==============  ========  =======  =====================================================

W8 + 3*R_PIX must not exceed 160. Values outside the stated ranges (W8 below
2 or above 128, R_PIX above W8, or that sum above 160) give no defined
picture, but the block keeps running.

Choose R_PIX by the R_PIX rule of the specification (Window holds) for the
most lines per turn that the pullback can give. With ROT_EN = 1 the rule for
any table applies, because the rotation unit can build a table that doubles
the rate of the frame angle. The rule for a zero table is enough only with
ROT_EN = 0. Where no R_PIX in range meets the rule (the specification gives
the limits by W), a tile can need more lines than the line memory holds. Its
piece is then dropped and counted in ``DROPPED``. Which pieces and pixels are
dropped is free, and every other pixel of the frame is drawn exactly.

Status word
~~~~~~~~~~~

==============  ========  ===================================================================
Field           Bits      Meaning
==============  ========  ===================================================================
FRAMES          7:0       Frames completed, wrapping
FRAMING_ERRORS  15:8      Framing errors, saturating at 255
DROPPED         31:16     Dropped pixels, saturating at 65535
TIMEOUTS        39:32     Frames closed by the timer, saturating at 255
LINES           49:40     Lines of the last frame completed, saturating at 1023
==============  ========  ===================================================================

A frame counts as completed when its last pixel has been issued to the lanes.
Its lines are N, or for a closed frame the lines stored before the close. A
frame that is issued in full before its line N is stored, which a turn of more
than 65,536 units allows, counts the lines stored when its last pixel is
issued, and it is not a close.
Every status field is cleared by a core reset and by nothing else. The ring's
status copy is cleared by a ring reset and refilled by the next status crossing.

When configuration takes effect
-------------------------------

================================  ===========================================================
Fields                            Taken from the core copy
================================  ===========================================================
MEAN_OFFSET, MEAN_SHIFT,          At the first beat of each marked A-scan and of the first
VAR_OFFSET, VAR_SHIFT, ROT_EN     A-scan after the configuration is loaded
W8, R_PIX, R0, DSCALE, TIMEOUT    At the first beat of each marked A-scan, and used from the
                                  switch to that frame to its end
================================  ===========================================================

Where requests meet
-------------------

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
Lane reads and a pending line write on one bank     The read wins while the bank's write FIFO holds fewer than two
                                                    words, the write wins from two words on. Reads and writes never
                                                    touch the same slot, so data is unaffected either way.
Two lanes read one bank                             Same address: both are served by the one read. Different
                                                    addresses: one is served and the other waits a cycle, unless
                                                    its word is in the bank's spare register. The lane that lost
                                                    the previous such conflict wins. Pixel values do not depend on
                                                    the order.
A ring update and a frame switch                    An update committed in the core before the first beat of a
                                                    marked A-scan applies to that frame, one committed later applies
                                                    to the next marked A-scan. Which of the two a commit in the same
                                                    cycle joins is free. A frame never mixes two configurations.
A core reset against an A-scan in flight            Beats accepted up to the reset are lost, the partial A-scan is
                                                    not counted as a framing error and its frame mark is not
                                                    carried. ``s_axis_tready`` stays low until the configuration is
                                                    loaded again.
A core reset against output beats                   ``m_axis_tvalid`` falls with the reset even if a beat was
                                                    waiting, and the beat is lost.
A core reset against a ring crossing                The crossing is completed after the reset, and the commit also
                                                    answers the core's own request for the shadow.
A ring reset against a ring crossing                The crossing is abandoned. A commit that the core has already
                                                    begun completes with the whole word it holds, and no other
                                                    word is committed. The core keeps its configuration.
A ring reset against a shift or update              The chain and shadow take their reset values. ``ring_en`` and
                                                    ``ring_upd`` are ignored until the third ``rclk`` edge after
                                                    ``rrst_n`` rises.
Output back-pressure against the input hold-off     Pixels held by back-pressure keep their lines in use, so the
                                                    input is held off between A-scans until they have left. No
                                                    line is lost and no pixel is dropped, however long
                                                    ``m_axis_tready`` stays low.
A framing error on a marked A-scan                  The mark moves to the next good A-scan, which starts the frame
                                                    for every unit.
Input that stops inside a frame                     After TIMEOUT quiet cycles with nothing left to draw, the frame
                                                    is closed. Pixels whose lines are stored are drawn, the others
                                                    are dropped, and ``TIMEOUTS`` counts the close.
Input that stops with the line memory full          ``s_axis_tready`` is low, so the timer does not run. The
                                                    sequencer's deadlock rule acts until the oldest line is
                                                    released, and only then can TIMEOUT close the frame.
==================================================  ================================================================

Resets
------

============  =============  ==================================================================
Reset         Minimum low    Effect
============  =============  ==================================================================
``rst_n``     8 ``clk``      Core held in reset from the third ``clk`` edge after the fall.
                             ``s_axis_tready`` and ``m_axis_tvalid`` low, counts, frames, lines
                             and the core configuration cleared. After the rise the core asks
                             the ring for the shadow and keeps ``s_axis_tready`` low until it is
                             committed, which is after the ring reset if ``rrst_n`` is low.
``rrst_n``    4 ``rclk``     Ring held in reset from the third ``rclk`` edge after the fall.
                             Chain and shadow take the Reset column of the configuration
                             word, the status copy is cleared, and a
                             crossing in progress is abandoned (a commit already begun
                             completes with the whole previous word). The core is not affected, and
                             the ring's reset values reach it only through a later ``ring_upd``
                             or a core reset. The core also samples ``rrst_n``, and while it
                             sees it low it takes the ring's request as low and its status
                             acknowledge as high, so it starts no crossing from a ring whose
                             reset has not yet acted.
============  =============  ==================================================================

``rrst_n`` must be low from power-up until ``rclk`` has run for at least 4
cycles, because the core trusts the ring's handshakes whenever it sees
``rrst_n`` high. After that, the two resets may be asserted and released in
any order. While both are low
nothing moves. In ``scan_mode`` the reset synchronisers are bypassed.

Scan
----

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, whose
lengths differ by one flop at most (2,578 or 2,579 flops on the current
layout). Every scan flop has only an inverted output, so a chain with
an odd number of flops inverts what passes through it. The last chain ends on
the 322 ``rclk`` flops behind a lockup latch. The chain order of a layout is
written beside it (``6_final_scan_chains.txt``).

In shift, ``scan_mode`` and ``scan_en`` are high, both resets are held
inactive, and ``clk`` and ``rclk`` are pulsed in phase at up to 100 MHz.
``scan_en`` opens every clock gate. ``scan_en`` reaches its farthest flop about
1.1 ns after it changes at the pin, so it must change no sooner than 0.5 ns
after a clock edge at the pins and be stable 1.5 ns before the next one. In a
capture, pulse one of the two clocks only, because a path from an ``rclk``
flop into a ``clk`` synchroniser is timed in shift only as a crossing.
