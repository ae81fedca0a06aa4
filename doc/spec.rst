Pohang-DSC specification
========================

Pohang-DSC is the B-scan assembler of an intravascular OCT processor. It takes
A-scans of log intensity from the front end, compounds each one with the three
before it into a mean and a speckle variance per depth, and draws the result
into a Cartesian raster of W x W pixels. The rotation of the catheter is
measured from the A-scans themselves and corrected in the next frame. The
block is one flat level, ``pdsc``, on ASAP7 at a 1.0 GHz core clock.

Ports, register fields and the order of events where requests meet are given
in the interface description (Pohang-DSC interface). This document defines the
function, bit for bit, and derives the sizes and margins of the
implementation. The reference model in ``model/`` follows it exactly.

Data flow
---------

::

  s_axis -> axin -+-> comp (4 x RF 128x64) -> write FIFOs --+
                  |                                         v
                  +-> rot: decimate, profile store      lmem (4 banks 256x128)
                      (4 x 256x128), SAD, sectors -+        | one word per bank per cycle,
                                                   v        v broadcast to every lane
                       seq (tiles, window) ---> lane[0..N_LANES-1] ---> out ---> m_axis
  rclk domain: ring (shift chain, shadow) <-> synchronisers <-> cfg (core configuration and status)

========================  ===========================================================
Unit                      Function
========================  ===========================================================
``pdsc_axin``             Frames A-scans, captures the stamp and frame mark, holds the
                          input off between A-scans
``pdsc_comp``             Mean and variance over four A-scans, four depths a cycle,
                          scaled to 8 bits
``pdsc_rot``              Profiles, profile store, lag search and correction tables
``pdsc_lmem``             Line memory of 16 compounded lines, write FIFOs, read
                          arbiter, per-line stamps and reciprocals
``pdsc_seq``              Ring walks, piece issue, window holds, frame switch and
                          frame close
``pdsc_lane``             Pixel geometry, stamp search, one-cycle read, bilinear
                          interpolation
``pdsc_cordic``           Pixel angle and radius, shared by the lanes and the
                          sequencer
``pdsc_out``              Pixel order, beat packing, output skid buffer
``pdsc_ring``             Configuration ring on ``rclk``
``pdsc_cfg``              Core copy of the configuration, status counters, crossing
``pdsc_clkrst``           Reset synchronisers and root clock gates
========================  ===========================================================

Input framing
-------------

An A-scan is 128 beats of four 16-bit samples. Sample 4k+i of the A-scan is
in bits 16i+15 to 16i of beat k, and sample n is depth n. The first beat
carries the encoder stamp in ``s_axis_tuser[15:0]`` (2^16 units per turn) and
the frame mark in ``s_axis_tuser[16]``. TUSER of later beats is ignored.
TLAST must be set on beat 127 and on no other beat.

A beat is accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high
at a rising edge of ``clk``. The first accepted beat after reset, or after a
beat that ended an A-scan, starts an A-scan. An A-scan ends on the first of:

* a beat with TLAST at index 0 to 126 (a short A-scan),
* beat 127 with TLAST (a good A-scan),
* beat 127 without TLAST (a long A-scan). Later beats are then discarded up
  to and including the next beat with TLAST, with ``s_axis_tready`` held high.

Short and long A-scans are framing errors. Each is counted in
``FRAMING_ERRORS`` and its line is dropped: it is not stored, it advances no
count, and the compounding history restarts. A frame mark on a dropped A-scan
is carried to the next good A-scan, which is then treated as marked. A partial
A-scan cut by a core reset carries nothing.

``s_axis_tready`` is high from the first beat of an A-scan to its end. Between
A-scans it is high only while the block can take a whole A-scan:

* the core configuration has been loaded since the core reset,
* the line-memory slot of the next line is free (see Line memory),
* the rotation unit has finished the previous line,
* no frame switch is pending, that is, every good marked A-scan already
  received has had its frame started by the sequencer,
* the sequencer is not draining a closed frame.

The block never lowers ``s_axis_tready`` inside an A-scan, so the testbench
figure ``input_stall_cycles`` (cycles inside an A-scan with ``s_axis_tvalid``
high and ``s_axis_tready`` low) is 0.

Stored lines are numbered from 0 after reset in the order they end good (the
line count, 12 bits, wrapping). A stored line is marked when its A-scan was
marked or carried a mark.

Compounding
-----------

The compounding unit keeps the last four A-scans, one in each register file.
Good A-scan n is written to register file n mod 4 (n counts good A-scans,
which is the line count), while the other three are read at the same beat
index. For depth z of the current A-scan let x0 be its sample and x1, x2, x3
the samples of the previous one, two and three good A-scans. The history
holds h good A-scans before the current one (0 to 3), counted since reset or
the last framing error. Where k > h, xk is replaced by x0.

::

  S  = x0 + x1 + x2 + x3                      (18 bits)
  Q  = x0^2 + x1^2 + x2^2 + x3^2              (34 bits)
  M  = S >> 2                                 (16 bits, the mean, floor)
  V  = (4*Q - S^2) >> 4                       (32 bits, the population variance, floor)
  m8 = sat8((M - MEAN_OFFSET) >> MEAN_SHIFT)
  v8 = sat8((V - VAR_OFFSET) >> VAR_SHIFT)

``sat8`` gives 0 for a negative argument and 255 for one above 255. The
subtraction is exact (not modular), and the shift is applied to the
non-negative difference. The compounded value of depth z is the 16-bit word
{v8, m8}, variance in the high byte.

Eight consecutive depths 8w to 8w+7 form word w (0 to 63) of the compounded
line, depth 8w+j in bits 16j+15 to 16j. The unit produces one word every two
beats.

MEAN_OFFSET, MEAN_SHIFT, VAR_OFFSET and VAR_SHIFT are taken from the core
configuration at the first beat of every marked A-scan and of the first A-scan
after the configuration is loaded, and hold for the A-scans that follow.

Rotation correction
-------------------

Profiles
~~~~~~~~

Each good A-scan is decimated to 16 bins of 32 samples. Bin b is

::

  p[b] = (sum of samples 32b to 32b+31) >> 13        (8 bits)

and the 16 bins form a 128-bit profile, bin b in bits 8b+7 to 8b. The profile
of stored line L is written to entry L mod 1024 of the profile store.

Rotations
~~~~~~~~~

A rotation is the run of stored lines from one marked line up to the next
marked line, not included. Within a rotation, line j is the j-th line after
the marked one, whose stamp is the rotation's start stamp s0. The relative
stamp of a line is (stamp - s0) mod 2^16. Lines stored before the first marked
line belong to no rotation.

For each rotation the unit records its line count N, the line count P0 of its
first line, s0, and the sector boundaries B[0..16]: B[k] is the number of
lines of the rotation whose relative stamp is below 4096k (so B[0] = 0 and
B[16] = N when the rotation covers one turn or less; relative stamps are
taken modulo 2^16).

Lag search
~~~~~~~~~~

When a line of the current rotation is stored, it is matched against the
previous rotation (the rotation just before the current one; none for the
first rotation after reset). Let s be the line's stamp, L its line count, and
N', P0', s0', B' the previous rotation's records.

::

  u  = (s - s0') mod 2^16
  k  = u >> 12
  j0 = B'[k] + ((u & 4095) * (B'[k+1] - B'[k]) + 2048) >> 12

j0 is the line of the previous rotation expected at the same encoder angle.
The candidates are lines j0 + l of the previous rotation for lags l = -8 to
+8. The lag search is used only when every candidate was written in the
previous rotation and is still held:

* there is a previous rotation and 8 <= j0 <= N' - 9,
* (L - (P0' + j0 - 8)) mod 4096 < 1024, so the oldest candidate has not been
  overwritten by the current rotation.

The sum of absolute differences against candidate line c is

::

  SAD(l) = sum over b of |p_L[b] - p_c[b]|,  c = P0' + j0 + l  (12 bits)

Lags are tried in the order 0, -1, +1, -2, +2, ..., -8, +8, and the best lag
is the first one with the strictly smallest SAD.

Sector tables
~~~~~~~~~~~~~

Each used lag contributes to sector k = s >> 12 (the absolute stamp, not the
relative one) the sample l * D, where D is the line's stamp interval, (s -
stamp of the previous stored line) mod 2^16. The table being built keeps, for
each of the 16 sectors, the sum of the samples (signed, 32 bits) and their
count.

When the next rotation begins (a marked line is stored), the table being built
is finished into the next table:

::

  c[k] = clamp(trunc(sum[k] / count[k]), -2047, +2047)   if count[k] > 0
  c[k] = 0                                               otherwise

``trunc`` rounds toward zero. When ROT_EN is 0 at the first beat of the
marked line that ends the rotation, every c[k] is 0. The finished table is
used by the sequencer and the lanes to draw the frame that begins with that
marked line. The first two frames after reset are therefore drawn with a zero
table: the first has no previous table, and the second was matched against no
rotation.

Because every ``|c[k]|`` <= 2047 and the correction is interpolated between
sector centres 4096 apart, its slope lies within 4094 / 4096 of zero either
way. The corrected angle is therefore monotone in the raster angle, which the
sequencer relies on, and it rises at most at 8190 / 4096 times the raster
angle, just under twice.

Line memory
-----------

The line memory keeps the latest 16 stored lines. Line L goes to slot L mod
16. Slots live in four banks of 256 words of 128 bits. Word w of the line in
slot t is in bank 2*(t mod 2) + (w mod 2) at address 32*(t >> 1) + (w >> 1),
that is {t[3:1], w[5:1]}.

For each slot the unit also keeps in flops:

====================  ======  ========================================================
Field                 Bits    Meaning
====================  ======  ========================================================
valid                 1       The slot holds a stored line that is not released
acc                   20      Accumulated angle of the line
recip                 20      Reciprocal of the line's stamp interval
mark                  1       The line is marked
fid                   2       Frame number of the line, modulo 4
====================  ======  ========================================================

The accumulated angle of the first stored line after reset is its stamp.
Each later line has acc = acc_prev + ((stamp - stamp_prev) mod 2^16), modulo
2^20, so acc mod 2^16 equals the stamp and acc grows by one turn each
rotation. The interval is D = acc - acc_prev (D = 0 for the first line), and

::

  recip = min(floor(2^24 / D), 2^20 - 1)      (2^20 - 1 for D = 0)

The frame number starts at 0 after reset and steps by one at each marked line,
which takes the new number.

A line is stored once its last word is in its bank. Its slot stays valid
until the sequencer releases it. Lines are released oldest first. A slot is
free for the next line once the line 16 before it has been released.

Writes pass through one FIFO of four words per bank. A write takes its bank
in a cycle when no lane read is granted on that bank, or when its FIFO holds
two words or more, in which case lane reads of that bank wait. The oldest
word of each FIFO is held in a register of its own, so the bank's data pins
are driven from flops and its address pins pass only the select between the
write and the granted read.

Raster and geometry
-------------------

The raster is W x W pixels, W = 8 * W8 (16 to 1024). Pixel (col, row) has its
centre at

::

  X = 2*col + 1 - W,   Y = 2*row + 1 - W        (half-pixel units, odd, 11 bits signed)

Angle and radius
~~~~~~~~~~~~~~~~

``pdsc_cordic`` takes any point (X, Y) with ``|X|``, ``|Y|`` <= 1023, not both zero,
and returns the angle phi (16 bits, 2^16 per turn) and the magnitude R (17
bits). All shifts are arithmetic (floor).

::

  if X < 0:  x = -X << 4,  y = -Y << 4,  phi = 32768
  else:      x =  X << 4,  y =  Y << 4,  phi = 0
  for i = 0 to 13:
      if y >= 0:  x, y, phi = x + (y >> i), y - (x >> i), phi + T[i]
      else:       x, y, phi = x - (y >> i), y + (x >> i), phi - T[i]
  phi = phi mod 2^16
  R   = x

T[i] is atan(2^-i) * 65536 / (2*pi) rounded to an integer, as tabulated
here. The table is the definition (its entry for i = 4 is 652, one above the
rounded value):

== ===== == ===== == ===== == =====
i  T[i]  i  T[i]  i  T[i]  i  T[i]
== ===== == ===== == ===== == =====
0  8192  4  652   8  41    12 3
1  4836  5  326   9  20    13 1
2  2555  6  163   10 10
3  1297  7  81    11 5
== ===== == ===== == ===== == =====

x, y need 18 bits signed and phi 17 bits before the final modulo. R includes
the CORDIC gain (about 1.6468), so one pixel of radius is about 52.7 units of
R.

Corrected angle
~~~~~~~~~~~~~~~

With the frame's table c[0..15] (zero when the table is disabled):

::

  v    = (phi - 2048) mod 2^16
  k    = v >> 12
  t    = v & 4095
  corr = c[k] + (((c[(k+1) mod 16] - c[k]) * t) >> 12)
  psi  = (phi + corr) mod 2^16
  a    = (psi - s0) mod 2^16

psi is the corrected angle and a the frame angle of the point, where s0 is the
stamp of the frame's first line. The sequencer and the lanes compute a with
the same arithmetic, so they always agree.

Depth
~~~~~

::

  if R < R0: the pixel is zero
  DP = ((R - R0) * DSCALE) >> 8
  d  = DP >> 8,  g = DP & 255
  if d >= 511: the pixel is zero

For a raster whose depth 511 falls at radius rho_max pixels,
DSCALE = round(511 * 65536 / ((rho_max - r_min) * 52.7)), with R0 the
catheter radius r_min times 52.7. The reset values (R0 = 0, DSCALE = 2487)
put depth 511 at 255.5 px, the inscribed radius of a 512 x 512 raster.

Frames
------

A frame is drawn from one rotation. Its lines are lines 0 to N-1 of the
rotation and line N, which is line 0 of the next rotation. The frame angle of
line j is r_j = acc_j - acc_0 (mod 2^20), so r_0 = 0 and r_N is about 65536.
A pixel of frame angle a lies in wedge j when r_j <= a < r_(j+1), and needs
lines j and j+1. A pixel with a >= r_N uses lines N-1 and N with the angle
fraction held at 255.

The sequencer starts a frame (the frame switch) when the previous frame has
been issued in full, the frame's first line is stored, the rotation unit's
next table is ready, and no pixel of the frame before the previous one is
still in a lane. The rotation unit takes up to 14 cycles to finish each sector
of the table, so the switch comes at most 229 cycles after the later of the
last beat of the frame's marked A-scan and the last output beat of the frame
before, whatever N and the back-pressure on ``m_axis``. At the switch it loads
into one of two frame contexts the table, s0, acc_0, the frame number, and the
raster settings W8, R_PIX, R0, DSCALE and TIMEOUT that the core configuration
held at the first beat of the frame's marked A-scan. Every pixel carries the
context it was issued with, so the pixels of two frames can be in the lanes
together.

After the switch the sequencer searches every ring for its start element and
judges the ring's first steps. It launches one evaluation group at a time, and
a ring needs up to five groups of 4 cycles for the search and two for its first
steps, of 17 cycles each in a tile ring and 4 in a pixel ring. A ring is judged
at most once per revolution of the ring records (47 cycles). With W8 + 3*R_PIX
rings, the search therefore ends at most 60 cycles per ring plus 500 after the
switch. The close timer does not run before then.

Ring walk
~~~~~~~~~

The raster is divided into square rings about its centre. Tiles are 4 x 4
pixels, and tile (tx, ty) covers columns 4tx to 4tx+3 and rows 4ty to 4ty+3.

* Tile ring m (m = R_PIX+1 to W/8) holds the tiles whose centre
  (8tx + 4 - W, 8ty + 4 - W) in half-pixel units has a Chebyshev norm of
  8m - 4. It has 8m - 4 tiles.
* Pixel ring m (m = 1 to 4*R_PIX) holds the pixels with ``max(|X|, |Y|)`` =
  2m - 1. It has 8m - 4 pixels. The pixel rings cover the central
  8*R_PIX x 8*R_PIX pixels.

The sequencer holds the state of at most 160 rings, so W8 + 3*R_PIX must not
exceed 160 (R_PIX up to 10 at W = 1,024).

Every ring lists its elements in counterclockwise order, in the (X, Y) frame
with Y growing with the row. Element 0 is the one on the +X side just above
the axis. With element coordinates (u, v) odd, from -(2m-1) to 2m-1, the
order is: (2m-1, v) for v = 1, 3, ..., 2m-1; then (u, 2m-1) for u = 2m-3 down
to -(2m-1); then (-(2m-1), v) for v = 2m-3 down to -(2m-1); then (u, -(2m-1))
for u = -(2m-3) up to 2m-1; then (2m-1, v) for v = -(2m-3) up to -1. For a
tile ring, element (u, v) is tile ((u + W/4 - 1)/2, (v + W/4 - 1)/2), and for
a pixel ring it is pixel ((u + W - 1)/2, (v + W - 1)/2).

Ring order. At the switch the sequencer finds, for each ring of T elements,
the start element t*. It evaluates the frame angle e(t) of each element's
centre (a tile's centre is a grid point between its pixels) and takes t* as
the smallest t in 1 to T-1 with e(t) < e(0), or with e(t) = e(0) and
t >= T/2, or 0 if there is none. The ring's walk then has T + 3 steps. Step s
visits element (t* - 1 + s) mod T for s < T and element (t* - 1 + s - T)
mod T for s >= T. The three first and three last steps cover the elements
that the frame's start ray can cut.

The elements with t >= T/2 lie below the X axis. Where the corrected angle
is flat across the +X axis (a table of about -2,046 and +2,047 at sectors 0
and 15), the first and the last elements of a ring can both have the frame
angle of element 0, and only the last ones lie past the start ray. A flat
stretch is shorter than one sector, because the correction can fall by at
most 4,094 across it, so a tie in the second half always lies past the ray
and a tie in the first half never does. The condition therefore holds from
t* to T-1 and nowhere before t*, which lets the sequencer find t* by a search
over the element index, and e falls at t*, e(t*) < e(t* - 1).

A tile wraps when the frame angles of its four corner pixels span more than
32768, which happens where the start ray passes between its corners. The
CORDIC's rounding can put an edge pixel of a tile a few units outside the
angles of its corners, so the ray can also pass between the corners and that
pixel. A tile with a corner pixel within 64 of the start ray (a < 64 or
a >= 65472) therefore also wraps when its pixels have frame angles both below
32768 and at or above it. The piece of a step is:

====================  ===========================  ===========================
Step                  Tile wraps                   Tile does not wrap
====================  ===========================  ===========================
s = 0                 pixels with a < 32768        nothing
s = 1, 2              pixels with a < 32768        all pixels
3 <= s < T            all pixels                   all pixels
s = T                 pixels with a >= 32768       all pixels
s = T+1, T+2          pixels with a >= 32768       nothing
====================  ===========================  ===========================

A pixel-ring element is a single pixel and never wraps. Element t* - 1 holds
the largest centre angle of the ring, so when it does not wrap it lies wholly
before the start ray and is drawn at the end of the frame. A piece with no
pixels is skipped. Every pixel of the raster is therefore issued exactly once
in each frame, and within each ring the pieces follow the frame angle.

Piece issue
~~~~~~~~~~~

The span of a piece is a_lo to a_hi. They are the smallest and largest frame
angle of its corner pixels (of its pixels for a split tile, of its pixel for a
pixel piece), widened by 64 on each side and held within 0 to 65535. The
widening covers the CORDIC's rounding, which can put an inner pixel of a tile
up to about 10 units outside the angles of its corners. A piece can be issued when the line that ends its span is stored, that
is, when a stored line of the frame has r > a_hi, or line N of the frame is
stored. The lines that the piece needs are those from wedge lo, the wedge of
a_lo, up to that line.

The ring records circulate past one service point, pixel rings first and
then tile rings from the centre out, and the sequencer issues the next piece
of each ring that can issue one as it passes. The order across rings is
therefore roughly innermost first in each revolution, and the order within a
ring is exact. Records pass the service point four at a time, and at most one
of them starts an evaluation in a cycle. With one lane the innermost of them
goes first. With two or more lanes a ring that holds the oldest line goes
first and the outermost after it, and a ring that does not hold the oldest
line takes a place in the piece queue only while three or more places are
unclaimed. Without these rules the outer rings, which hold most of the tiles,
fall behind while the queue is full and end the frame alone at one piece per
revolution of the records.

The pixels of a piece go out in row-major order, one pixel per lane per cycle
at most. With two or more lanes, the lanes that the end of a piece leaves free
in a cycle take the first pixels of the next piece. Pixels are numbered
continuously from reset across pieces and frames, and pixel k goes to lane
k mod N_LANES.

The pixels of a piece that are adjacent in one row form one output beat of up
to four pixels, and a pixel piece forms a beat of its own. The beat that holds
the first pixel issued in a frame is the frame's first beat, and the beat that
holds the last one is its last beat.

Window holds
~~~~~~~~~~~~

The oldest stored line, in slot t, is released when no piece still to be
issued and no pixel still in a lane needs it:

* it belongs to the current frame, is not line N-1, and every ring's hold
  angle is at least r of the line after it, or it is line N-1 and the frame
  has been issued in full, or the line belongs to no frame and is not marked,
* no pixel that was issued with line t as the first line of its piece has yet
  left the output unit.

Lines of a frame that the sequencer has not started are not released.

A ring's hold angle is the a_lo of its next piece, and it never moves back.
A tile ring holds line 0 until its second piece has been decided, because the
pieces cut by the start ray do not follow the frame angle exactly (a ring's
first piece can start up to 570 units after its second). A pixel ring needs
no such hold. A ring that has finished its walk holds nothing.

A piece needs at most 16 lines when no tile spans more than 14 line
intervals, and then the walk cannot deadlock. Near the centre a tile spans
many lines, so the central rings are drawn pixel by pixel. A tile of ring m
spans at most about 3.62 / (4m - 2) radians of raster angle (the worst tile
lies about 22 degrees off an axis). The correction stretches this by the rate
at which the corrected angle rises, which is just under 2 at most (see Sector
tables) and is reached where neighbouring sectors hold -2047 and +2047. The
tiles of ring R_PIX + 1 then span at most 14 intervals of a turn of N lines
when

::

  R_PIX >= 2N / 97 - 0.5   (rounded up)

so R_PIX = 1 at N = 64, 2 at N = 100 and 6 at N = 300. A frame drawn with a
zero table (ROT_EN = 0 at its mark, or one of the first two frames after
reset) rises at the raster angle, and for it R_PIX >= N / 97 - 0.5 (rounded
up) is enough, which gives R_PIX = 10 at N = 1,000.

R_PIX can be at most the smallest of W8, 31 and (160 - W8) / 3 rounded down.
With R_PIX = W8, which is possible up to W = 248, there are no tile rings and
the rule does not apply. Otherwise the largest R_PIX meets the rule only up to
a number of lines per turn:

=======  ============  ===========  ===========
W        Largest       N, any       N, zero
         R_PIX         table        table
=======  ============  ===========  ===========
512      31            1,527        3,055
768      21            1,042        2,085
1,024    10            509          1,018
=======  ============  ===========  ===========

Above that N no R_PIX in range meets the rule, and a steep table can stretch
a tile of ring R_PIX + 1 past the 16 slots. The deadlock rule below then
drops its piece.

The rule leaves out the widening by 64 and assumes evenly spaced lines, so
even where it holds some pieces need 17 or 18 lines (a few tens a frame at
N = 1,000 with R_PIX = 10 and a zero table). When all 16 slots hold lines and
nothing can be issued, the sequencer therefore judges the pieces again on
their exact spans, until the next line is stored. In that judgement a tile
ring at step 0 or 1 no longer holds line 0. Its hold angle becomes the exact
a_lo of its next piece, and like any hold angle it does not move back when the
next line is stored. If a ring is still at step 0 and its cut first piece
starts in a later wedge than its second, line 0 can then be released before
the second piece is issued, and the lanes drop the pixels of that piece that
need it. Only if the judgement on exact spans issues nothing for two
revolutions of the ring records does the sequencer issue the next piece of the
innermost ring that holds the oldest line as dropped, and it repeats this
until the line is released. Every pixel of a dropped piece is 0x0000 and
counts as dropped, also a pixel that would be zero because it lies inside R0
or at depth 511 or more. Which pieces and pixels a frame loses in this way
depends on the timing of the walk and is free, and every other pixel is drawn
exactly.

Frame close
~~~~~~~~~~~

The last frame of a pullback has no line N. A timer counts the cycles in
which a frame is being drawn, no piece can be issued, no A-scan is being
received and ``s_axis_tready`` is high. It restarts at zero whenever a piece
is issued or an A-scan starts, and it does not run during the search that
follows the frame switch (see Frames). The sequencer confirms that nothing can
be issued only at the end of a revolution of its ring records in which no ring
was judged. After a line is stored every ring is judged again, and after the
frame's last pixel a tile ring needs at most three more groups (38 cycles) and
a pixel ring two (8 cycles). With W8 - R_PIX tile rings and 4*R_PIX pixel
rings this is at most 38*W8 cycles, to which three revolutions and the latency
of the line and of a group add less than 250. With ``m_axis_tready`` high, the
timer therefore starts at most 38*W8 + 250 cycles after the later of the
frame's last output beat, the last beat of its last A-scan and the end of the
search. When it reaches TIMEOUT, the frame is closed:
``s_axis_tready`` is held low, the remaining pieces are issued at once, and a
pixel whose lines are not all stored is dropped. An A-scan whose first beat
is accepted before ``s_axis_tready`` has fallen restarts the timer instead,
and the frame stays open. When every pixel of the closed frame has left the
output unit, the input is opened again and the sequencer waits for the next
marked line. TIMEOUT counts from 4,096 after reset.

While every slot holds a line, ``s_axis_tready`` is low and the timer does not
run. When the input stops with the window full, the deadlock rule therefore
acts first, and the timer starts only once the oldest line has been released
and a slot is free. A frame is never closed with its window full.

Lanes
-----

Each lane takes one pixel a cycle and keeps its order. For a pixel that is
neither zero nor dropped it computes:

1. a, R by ``pdsc_cordic`` and the correction of its frame;
2. d and g as given under Depth;
3. the stamp search: among the valid slots whose frame number is the pixel's
   frame, or the next with mark set, the youngest line with acc <= acc_0 + a
   (compared as (acc_0 + a - acc) mod 2^20 < 2^19) is line lo, and the next
   line is hi. If lo is line N, then lo = N-1 and hi = N with f = 255. If
   lo or hi is not present the pixel is dropped;
4. f = min(255, ((acc_0 + a - acc_lo) mod 2^20 * recip_hi) >> 16);
5. the read of the four neighbours v(lo, d), v(lo, d+1), v(hi, d),
   v(hi, d+1) in one cycle;
6. for each channel (m8 and v8 separately)

   ::

     p0 = 256*v(lo,d) + (v(lo,d+1) - v(lo,d)) * g
     p1 = 256*v(hi,d) + (v(hi,d+1) - v(hi,d)) * g
     q  = 256*p0 + (p1 - p0) * f
     out = (q + 32768) >> 16

   and the pixel is {v8, m8}.

A zero or dropped pixel is 0x0000 and makes no read.

One-cycle read
~~~~~~~~~~~~~~

The four neighbours lie in at most four banks, one word each, because lines lo
and hi differ in parity. Depths d and d+1 share word d >> 3 unless d mod 8 = 7.
Every bank returns one word a cycle to all lanes. Each lane keeps a request
FIFO of two entries ahead of its read stage. In the cycle before a read the
arbiter compares the head requests of all lanes and the write FIFOs: lanes
whose banks are free, or read the same address of a bank as another granted
lane, are granted together. When two lanes need one bank at different
addresses, the lane that lost the previous such conflict wins. A granted
request reads its banks at the next edge, and the lane captures the selected
samples one cycle later.

With two or more lanes, each bank also keeps the word it returned in the
previous cycle in a spare register, which a write to the bank empties. A lane
whose word on a bank is the one the spare will hold when the lane captures
takes it from the spare and does not need the bank. Lanes on the two sides of
a wedge boundary need lines lo and lo + 2, which share a bank pair, and the
bank then serves one of them while its spare serves the other.

Output
------

The output unit takes pixels from the lanes in pixel order and packs each beat
as the sequencer formed it. A beat holds n = 1 to 4 pixels, pixel i in
``m_axis_tdata[16i+15:16i]``, with ``m_axis_tkeep`` = 2^(2n) - 1. The beat's
TUSER holds the column of its first pixel in bits 9 to 0, its row in bits 19
to 10, the frame's first beat in bit 20, and in bit 21 whether the beat holds a
dropped pixel. Bits 23 and 22 are zero. TLAST marks the frame's last beat.
The unit counts dropped pixels in ``DROPPED``.

Configuration
-------------

The configuration fields (W8, R_PIX, R0, DSCALE, MEAN_OFFSET, MEAN_SHIFT,
VAR_OFFSET, VAR_SHIFT, ROT_EN, TIMEOUT) and the status counters are set and
read over the configuration ring, whose protocol and register map are in the
interface description. The core keeps its own copy of the configuration,
which a ring update replaces as a whole.

Clocks and resets
-----------------

``clk`` runs the core at 1.0 GHz and ``rclk`` the ring at 100 MHz, with no
phase relation. Each reset pin is sampled by a two-flop synchroniser of its
own clock, ``rrst_n`` also by one of ``clk``, and every other flop has a
synchronous reset. In ``scan_mode`` the synchronisers are bypassed so that the
tester drives the resets directly.

Core reset. While ``rst_n`` is low the core logic is held in reset from the
third ``clk`` edge after it falls. ``s_axis_tready`` and ``m_axis_tvalid`` are
low, every count and frame is cleared, the configuration returns to its reset
values, and the line memory, profile store and history hold no line. The ring
keeps its chain and shadow. When the reset ends, the core asks the ring for the
shadow, and ``s_axis_tready`` stays low until the shadow has been committed.
If ``rrst_n`` is low then, the commit comes after the ring reset.
``rst_n`` must stay low for at least 8 ``clk`` cycles.

Ring reset. While ``rrst_n`` is low the ring logic is held in reset from the
third ``rclk`` edge after it falls. The chain, shadow and status copy take
their reset values and a crossing in progress is abandoned (a commit that
the core has already begun completes with the whole previous word).
The core keeps its configuration and goes on. The ring's reset values reach
the core only through a later ``ring_upd``, or a core reset. ``ring_en`` and
``ring_upd`` take effect from the third ``rclk`` edge after ``rrst_n`` rises.
``rrst_n`` must stay low for at least 4 ``rclk`` cycles.

Until the ring reset has acted, the ring's flops hold their power-up values,
and a core that leaves reset first must not take a request from them. The core
therefore samples ``rrst_n`` through its own synchroniser, and while it sees it
low it takes the ring's request as low and its status acknowledge as high,
their reset values. A confirmation already under way still watches the request
itself, so a ring reset abandons it only when the reset acts. Since ``rrst_n``
rises only after the ring reset has acted, the core takes nothing from the ring
that a reset has not set.

``rrst_n`` must be low from power-up until ``rclk`` has run for at least 4
cycles. After that, both resets may be asserted and released in any order.

Once the configuration has been loaded, ``rclk`` may be stopped. The core keeps
running without it and needs ``rclk`` only to load the configuration after a
core reset. A status crossing cut by the stop completes with the word taken
before it, and the next word is taken after ``rclk`` restarts, so the status
that ``ring_upd`` captures is current again from the 16th ``rclk`` edge after
the restart.

Clock gating. Each unit other than the input, ring and configuration units
has a root clock gate, enabled while the unit or the unit feeding it has work,
during reset, and by ``scan_en``. The block is idle when no A-scan is being
received, no tile is pending and the write FIFOs are empty, and then every
root gate is closed.

Synthesis also infers clock gates from register enables inside the units.
Before placement the flow moves each inferred gate from its unit's gated clock
to ``clk`` and drives its enable with the AND of its own enable and the root
gate's. Both latches sample while the clock is low and both test pins take
``scan_en``, so every register sees the same edges as before, and the tree
has one level of clock gates on every path.

Throughput
----------

An A-scan takes 128 cycles at one beat a cycle, and A-scans start at least
1,024 cycles apart. A lane gives one pixel a cycle, so the lanes give N_LANES
pixels a cycle at peak.

The testbench's workload sends a frame of N = 64 lines with W = 512, followed
by the first line of the next frame, with ``m_axis_tready`` high. The raster
needs 512 x 512 / 64 = 4,096 pixels per line interval on average and 3,217 in
the sparsest sector, against 2,048 from two lanes and 3,072 from three, so the
lanes set the pace and the input is held off between A-scans. The figure

::

  pixel_duty_pct = 100 * pixels / (N_LANES * cycles from the frame's first to its last pixel)

must be at least 90 with one, two and three lanes. The workload gives these
figures, at one lane from the sign-off bench and at two and three lanes from
``make lanes``:

=======  ==============
N_LANES  pixel_duty_pct
=======  ==============
1        97.86
2        96.41
3        91.69
=======  ==============

The rest is lost mainly at the ends of the frame, where the piece queue runs
empty while the first lines arrive and while the last pieces of a few rings
come at one per revolution of the ring records, and to a small part in line
writes and read conflicts between lanes.

Sizes and margins
-----------------

Core outline. The macros take 8 x 16.72 x 84.0 + 4 x 8.36 x 33.6 =
12,359 um2. With the first estimate of 7,000 um2 of standard cells, the
starting utilization of 53% gives a core of about 36,500 um2, 234 x 156 um at
3:2. The outline is recomputed from synthesis in the run records.

Line-memory read. The macro's clock-to-output is 218 ps (240 ps with the 10%
derate of a typical-only view). The remaining 1,000 - 30 (uncertainty) - 240 =
730 ps cover the wire from the bank to the farthest lane (about 100 um), a 4:1
bank select, an 8:1 depth select and the capture flop's setup. Each bank has
its own copy of the depth and bank selects, registered one-hot in the cycle
before the read, so that the select reaches the data at the bank's read pins
and only the selected word crosses to the capture flops. With one shared
select register the select itself missed the cycle after placement (76 ps
in the run of the present RTL before the copies, ``runs/release_seventh.rst``).

Clock tree. The insertion delay must stay under 350 ps and the skew under
80 ps over every flop and the 16 macro clock pins. The clock gates are the
first level of the tree, so the tree is built to 320 ps including them. Each
gate with more than 48 registers is cloned, one clone for each group of
nearby registers, so that the tree after a gate has two levels or so, and
each macro clock pin gets a buffer of its own beside it, fed from the input
net of the nearest register leaf. A buffer whose macro is clocked more than
15 ps after the registers' mean is fed from one level higher up, never from
above a clock gate. Every clock pin must see at most 60 ps of slew at the
typical corner, so the tree is built to 60 ps at the slow corner. A leaf
buffer is placed in the middle of its loads, with a repeater on an input wire
longer than 40 um, and loads more than 30 um from the driver of a net that
still misses get a buffer of their own.

Port budgets. Input ports have 1,000 - 400 = 600 ps to their capture flop
after the mean clock arrival, outputs 500 ps from their launch flop. Every
output is driven from a flop, and inputs pass a few gates at most.
