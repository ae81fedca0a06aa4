Pohang-DSC design review
========================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second round worked six
more cases through the plan and the specification. Each row gives the failing
case, its severity, the fix in the specification, and the test or run that
covers it. Where the table stands now is given after it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The correction table and a new raster setting switched at the input
       frame start while up to 15 lines of tiles of the old frame were still
       pending (N = 64, W = 384). The tail of the frame was drawn with the
       next table and cut with the new W.
     - High
     - The mark travels with the line. The sequencer switches table and
       settings at the new frame's first tile, every pixel carries its frame
       context, and the lanes keep two contexts.
     - Bench run ``rotation`` (table and W change between frames) under
       back-pressure, pixel by pixel against the model
   * - DR2
     - Near the centre a 4 x 4 tile spans more than the 16-line window
       (N = 1,000). The sequencer waited for the tile's last line while the
       input waited for its first line to be released.
     - High
     - The central rings are drawn pixel by pixel (R_PIX), with a rule for
       R_PIX in the specification, and a deadlock breaker for settings that
       break it.
     - Bench run ``centre`` at N = 1,000 with no dropped pixel, and the model
       check that no piece spans more than 14 intervals
   * - DR3
     - With three lanes, numbering pixels within a tile left lanes idle, and
       W = 384 could not keep three lanes busy.
     - Medium
     - Pixels are numbered across pieces and frames, and the workload uses
       W = 512.
     - Bench run ``workload``, ``pixel_duty_pct`` at least 90
   * - DR4
     - The last wedge of a frame needs the next frame's line 0, so the last
       frame of a pullback never ended.
     - Medium
     - The workload sends the next line 0. An open frame is closed after
       TIMEOUT quiet cycles, and its undrawable pixels are dropped.
     - Bench run ``close``
   * - DR5
     - Pixels past depth 511 formed bank addresses whose word field wrapped.
     - Medium
     - Every pixel at depth 511 or more is zero and makes no read.
     - Bench run ``depth``, pixels on both sides of the boundary against the
       model
   * - DR6
     - A write buffer for a whole line would take 8,192 flops and break the
       area estimate.
     - High
     - Writes go through a FIFO of four words per bank that wins over reads
       at two words.
     - First synthesis, cells per unit in the run record
   * - DR7
     - A root clock gate adds 35 to 50 ps to a 300 ps tree, which leaves no
       margin under the 350 ps cap.
     - Medium
     - The gates are the first level of the tree and the tree is built to
       320 ps including them. As built, every register sits behind one gate
       (inferred gates are merged with the root gates), gates with more than
       48 registers are cloned at their registers' centre, and the 98 trunk
       nets are routed at twice the spacing on M4 to M7 (twice the width
       broke the kit's width-multiple and bend rules).
     - Clock-tree run, insertion and skew over flops and the 16 macro clock
       pins by the project's own script
   * - DR8
     - With the banks in R0 at the north edge, their clock pins sit 84 um up
       the channel, which costs about 52 ps of skew.
     - Medium
     - The banks are mirrored (MX), so clock, address and control pins sit at
       the channel mouth.
     - Floorplan check of macro orientation, then the clock-tree skew and
       the placed timing of the read path
   * - DR9
     - RF2 and RF3 faced the back of PS0 across a 3.6 um gap.
     - Medium
     - The profile store starts at least 12 um east of the register files.
     - Floorplan check of macro spacing, then global-route congestion near
       the register files
   * - DR10
     - The first rotation after reset was matched against profile entries
       never written, so the table and the lanes' reads went unknown in
       frame 2.
     - Medium
     - A lag is used only when all 17 candidates were written in the
       previous rotation and are still held.
     - Bench run ``rotation`` (first frames after reset), and the four-state
       simulation with no unknown control output
   * - DR11
     - A toggle crossing made the outcome of a reset of one domain depend on
       the number of earlier ring updates.
     - Medium
     - Request and acknowledge crossing with a confirmed load. The core asks
       for the shadow after its reset, and a ring reset reaches the core only
       through a later update.
     - Bench runs ``core_reset`` and ``ring_reset``, each after one and after
       two earlier updates

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The end-of-pullback timer ran from the last line's start, so at
       N = 64 and W = 512 it dropped about 13 intervals of drawable tiles, and
       at W = 1,024 it fired in mid-frame while the block itself held the
       input.
     - High
     - The timer runs only while nothing can be issued, no A-scan is being
       received and ``s_axis_tready`` is high. On expiry only pixels whose
       lines have not arrived are dropped.
     - Bench run ``close`` with intervals that take longer than TIMEOUT to
       draw
   * - R2-2
     - A slot could be overwritten between a tile's issue and its reads, when
       back-pressure held the tile's pixels in the lanes.
     - High
     - A slot is in use until every pixel issued with it has left the output
       unit, and the input is held off on that condition.
     - Bench run ``backpressure`` with a 2,000-cycle stall while pixels are in
       flight
   * - R2-3
     - Tiles cut by the frame's start ray need both the first and the last
       lines of the frame, which hung the ring or lost a radial streak.
     - High
     - Each ring's walk starts at the ray and ends there. A tile that the ray
       cuts is split into the pixels before and after it, which are issued at
       the end and at the start of the walk.
     - Bench run ``rotation`` with frames starting at stamp 0x0400 and a
       non-zero table
   * - R2-4
     - Neighbouring tiles near the centre overlap by more than the window, so
       one pointer per ring of tiles hung even with pixel-by-pixel issue.
     - High
     - The central region is drawn as rings of pixels, each walked in order
       of frame angle.
     - Bench run ``centre``, and the model check of piece spans
   * - R2-5
     - Lags compared line numbers, so a change of motor speed was corrected
       a second time although the stamps already placed the lines.
     - Medium
     - The candidates are centred on the previous rotation's line expected at
       the same encoder angle, found from its sector boundaries.
     - Model test with 1,000 and then 1,005 lines a turn and identical tissue,
       which must give a zero table
   * - R2-6
     - One framing error on a frame's first A-scan lost the whole frame.
     - Medium
     - The mark of a dropped A-scan is carried to the next good one, and
       every unit starts the frame on that line.
     - Bench run ``framing`` with a short marked A-scan, and a model test

Clock and scan structure
------------------------

The clock and scan structure changed after the plan was fixed: inferred clock
gates were merged with the root gates, large gates are cloned, the macro
clock pins have buffers of their own, and the chains are stitched again by
clock leaf after the tree. This change was read in the same way, against the
requirements and the specification only. The merge was simulated without
delays over 171,137 clock edges with the enables and ``scan_en`` changing in
both phases, with no mismatch, and the lockup latch, the synchronisers on the
chains, the gating share and the clock budget showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - In shift mode the SDC timed ``rclk`` to ``clk`` as synchronous, so the
       paths from ``u_ring/req`` and ``u_ring/status_ack`` into the core's
       synchronisers missed hold by 89 ps at the fast corner (the ``rclk``
       tree is 120 ps shorter), and the flow, which reads the functional
       constraints, never repaired them.
     - High
     - The shift constraints bound both crossings with ``set_max_delay``
       and time no hold on them, as functional mode does. The scan path
       through the lockup latch stays timed as synchronous. A capture pulses
       one clock only.
     - Sign-off timing in shift mode, hold at both corners (open until the
       next full run)
   * - R3-2
     - The finishing stage copied the stitching report as the chain order,
       but a rerun of global placement that left the database unchanged had
       rewritten that report, so it no longer matched the routed block at
       19,925 of 20,106 positions.
     - Medium
     - The finishing stage traces the chains from the database it writes.
     - ``make scan-shift`` on the final block
   * - R3-3
     - The bound on ``scan_en`` (4 ns, no hold) was tied to no tester edge.
       Switched at a clock edge, it reaches one flop 212 ps before its clock
       and the farthest 1 ns after.
     - Low
     - The interface states the window for ``scan_en`` around a clock edge.
     - None, a tester setting
   * - R3-4
     - The specification and DR7 described a tree built to 320 ps with a
       trunk on M6 and M7, which is not what is built, and three settings of
       the clock file are read by nothing.
     - Low
     - The specification and DR7 describe the tree as built. The unused
       settings go with the next change of the clock file.
     - None needed

Write path, ring reset and clock-tree changes
---------------------------------------------

After the first whole sign-off run, the write FIFOs got a head register, the
core started to qualify the ring's handshakes with the ring reset, the
rotation unit's used bits got a reset, and the clock-tree stage started to
move late macro taps and to copy the merged enable ANDs. These changes were
read against the requirements and the specification in the same way. The
head register was run beside the old FIFO for 400,000 random cycles with no
mismatch at any of 220,967 bank writes (a mutant of it gave 129,582), and
the ring-reset change was swept over 240 rounds of ring and core resets in
four-state simulation with every word committed whole.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A merged AND shared by a gate and its clones was copied from the
       enable net's first load, which OpenDB lists newest first, so the copy
       for the original gate took the original AND's name and the clock-tree
       stage stopped.
     - High
     - The copies are made from each AND's own gate, and a failed copy stops
       the stage with its name.
     - Clock-tree stage of the clean-checkout run
   * - R4-2
     - With ``rrst_n`` high at power-up and ``rst_n`` pulsed first, the core
       took a word from a ring that had never been reset (W8 = 1), and a
       later ring reset left it in place until the next ``ring_upd``.
     - Medium
     - The specification requires ``rrst_n`` low from power-up for 4 ``rclk``
       cycles. No logic can close it without a power-on reset.
     - Bench run ``core_reset`` with ``+power_up=power_order``, and the
       power-up of every run without ``+power_up``
   * - R4-3
     - The specification said the banks' write address pins came straight
       from flops, while they still pass the write and read select.
     - Low
     - The text says what is built.
     - Reading
   * - R4-4
     - The outer bump columns overhang the block's edges by up to 5 um.
     - Low
     - The sign-off configuration states that the array is the chip's.
     - IR check of the clean-checkout run
   * - R4-5
     - A ring that leaves reset long before the first core reset samples
       the core's power-up acknowledge and pull, so its status copy can hold
       a word that was never sent until the core reset has run.
     - Low
     - None. The ring recovers after the core reset.
     - Bench run ``ring_reset`` with ``+power_up=ring_first``

Found after release 1.1
-----------------------

A case built to test a surviving mutant of the walk's start search found a
fault in the specification itself. It was worked through the reference model
and run on the RTL. The walk-check failures that random steep tables
then gave were reduced to small cases in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - At 32 lines per turn, profiles that match one line late in sector 15
       and one line early in sector 0 give a table of -2046 and +2047 at the
       two ends, and the slope limit makes the corrected angle flat across
       the +X axis. The start search (the first element whose angle is below
       that of element 0) then puts the flat tiles of rings 17 and 18 at the
       end of their walk, after line 0 has been released. The third frame
       of W = 128 ends after 16,352 of its 16,384 pixels.
     - Medium
     - The start rule also takes an element with t >= T/2 (below the X
       axis) whose angle equals that of element 0, so t* is the element at
       which the frame angle falls. The sequencer's search carries each
       point's side of the axis with its angle.
     - Case ``plateau``, run on the RTL, where it passes. The model's
       walk checks pass on the case, and a model test walks its table at
       W = 128
   * - R6-2
     - Random frames with steep tables failed the model's walk checks in
       three ways, and each way is shown by a table that the rotation unit
       builds or by the zero table. Profiles that match one line early in
       sector 2 and one line late in sector 3 at 32 lines per turn give
       -2047 and +2047 there, so the corrected angle climbs at twice the
       raster angle between the two sector centres. At 100 lines per turn
       with R_PIX = 1, a tile of ring 2 then spans 15 line intervals and
       needs 17 lines. The CORDIC can put an edge pixel of a tile up to 20
       units past the angles of its corners, and a line that starts in that
       gap leaves the pixel outside its piece's lines (W = 88). A start ray
       about 32 degrees off an axis makes the part of ring 2's last tile past
       the ray start 570 units after the next tile, which is past line 1 at
       68 lines per turn. With the spans widened by 64, as the sequencer
       widens them, a fourth way showed, which is given as R6-3.
     - Medium
     - The R_PIX rule of the specification now allows for the steepest
       table that the rotation unit can build. With every correction within
       2047, the corrected angle rises at most at 8190 / 4096 times the
       raster angle, which doubles a tile's span, so the rule is
       R_PIX >= 2N / 97 - 0.5 (rounded up), and N / 97 - 0.5 stays for a
       frame drawn with a zero table. The largest R_PIX meets it up to 509
       lines per turn at W = 1,024, 1,042 at W = 768 and 1,527 at W = 512.
       Above that no R_PIX in range holds, and the specification states that
       the deadlock rule then drops the piece, as the sequencer and the
       reference model do. The interface tells software to use the rule for
       any table while ROT_EN is 1. A limit on the step between neighbouring
       sector corrections would hold at any N, but it needs a change of the
       rotation unit and was not taken. The other two ways are limits of
       the model's checks only, because the sequencer widens every span by
       64 and holds line 0 until a ring's second piece is decided. The 570
       units given for that hold are those of a zero table, and steep
       tables give up to about 800.
     - Cases ``steep_rise``, ``corner_gap`` and ``late_split``, listed as
       known misses of the model's walk checks and run on the RTL, where
       all three pass. The third frame of
       ``steep_rise`` (100 lines, R_PIX = 1) breaks the new rule on purpose,
       since the rule asks for R_PIX = 2 there, and its case description
       says so. Its expected frame has the 16 pixels of the long tile
       dropped (``DROPPED`` 16), while its walk check still reports the span
       of 15 line intervals. A model test checks that the same frame drops
       that piece and no other pixel
   * - R6-3
     - Where the start ray passes between a tile's corners and an edge
       pixel that the CORDIC puts outside their angles, the corners span
       less than half a turn and the tile was not split. The pixel past the
       ray was drawn with the rest of the tile at the end of the walk, after
       lines 0 and 1 had been released. With a zero table at W = 88 and 17
       lines per turn from stamp 0xff7e, the last tile of ring 11 lost its
       two pixels past the ray. In the mirror case, a tile just past the ray
       with an edge pixel before it, that pixel was drawn at the start of
       the walk, long before line N was stored.
     - Medium
     - A tile with a corner pixel within 64 of the start ray also wraps when
       its pixels have frame angles both below 32768 and at or above it, and
       it is then split by its pixels as any wrapped tile is. A tile near the
       ray that the ray does not cut gives the same pieces as before. In the
       sequencer the corner group of a middle step sends such a tile to a
       pixel pass, as it does a wrapped tile.
     - Cases ``ray_gap`` and ``ray_gap_mirror`` (stamp 0x0088, the first
       tile of ring 11), run on the RTL, where both
       pass and both lost a pixel before the fix, and a model test that walks
       the frame of ``ray_gap``. In 3,000 random frames (W8 = 2 to 128, zero,
       smooth and steep tables, and starts between a tile's corners and an
       edge pixel, near a corner or anywhere), the walk with the sequencer's
       widening and line-0 hold left a pixel outside its held lines in 535
       frames before the fix and in none after it. The other walk-check
       failures, those of R6-2, stayed as they were
   * - R6-4
     - Reading the sequencer against the specification while the model was
       given the deadlock rule showed three points that no case reached.
       With every slot full, the RTL stops holding line 0 for a tile
       ring's second piece, and the specification states no such
       exception. The window can fill while a tile ring is at step 1. With
       a zero table at W = 16 and 96 lines per turn from stamp 0x32c0, the
       tile of ring 2 after the start ray needs lines 6 to 16 on its exact
       span, and the hold on line 0 makes that 17 lines. The model, as the
       specification has it, issues that piece as dropped. The RTL moves
       the ring's hold to line 6 instead, stores line 16 and draws the
       piece, and its frame is the model's frame with no pixel dropped. A
       model search over W = 16 to 64, 17 to 250 lines per turn, R_PIX at
       the rule and one above it, and the zero table and the tables of
       ``steep_rise`` placed in every sector, with starts across them,
       gave 39,164 frames that fill the window at step 1 and none at step
       0. In none of them does a walk that releases line 0 as the RTL does
       leave a pixel without its lines, and in about nine of ten that walk
       drops fewer pieces than the model. The specification does not say
       whether a zero pixel inside a dropped piece counts as dropped (the
       model and the RTL both count it), nor which of the deadlock rule
       and TIMEOUT acts first on a frame closed while its window is full
       (the model takes the deadlock rule).
     - Low
     - The specification takes the RTL's rule. While the pieces are
       judged on their exact spans with the window full, a tile ring at
       step 0 or 1 holds from the wedge of its next piece's exact a_lo
       instead of line 0, and the hold does not move back after the next
       line is stored. In the sequencer the pixel pass of steps 0 and 1
       keeps line 0 only outside that judgement. The reference model does
       the same, and the expected frame of ``window_hold`` has the piece
       drawn. The decision rests on ``python3 model/search_window.py
       --starts 4`` (seed 61, on the model of 808b4c0), which walked
       214,540 frames (W = 16 to 64, 17 to 250 lines per turn, R_PIX at
       the zero-table rule and one above it, the zero table and the table
       of ``steep_rise`` at every sector, four random starts each, across
       the steep sectors for a steep table). 32,219 of them fill the
       window while a tile ring is at step 1 and none at step 0. With the
       hold let go as the RTL does, no pixel of these frames reads a line
       outside those held when its piece is issued, and the walk drops
       fewer pieces than with line 0 held in 21,340 of them and as many
       in the other 10,879. A window that filled at step 0 could let
       line 0 go before a cut first piece that starts after the second,
       and the specification states that the lanes would then drop those
       pixels. The model does not drop them itself, and its held-lines
       walk check would report such a frame. A zero pixel inside a
       dropped piece counts as dropped, because the lanes carry the
       piece's drop bit to the output whatever the pixel's depth, and the
       specification and the interface now say so. On a frame whose input
       stops with the window full the deadlock rule acts first, since
       ``s_axis_tready`` is low while every slot holds a line and the
       timer runs only while it is high. The model already takes that
       order, so no case was built to show a difference
     - Case ``window_hold`` (first point), run on the RTL, where it passes
       with no pixel dropped. The model's
       walk checks pass on it, and a model test checks that the hold moves
       to line 6 and the piece is drawn, and that a hold kept on line 0
       would drop it. A model test draws the third frame of
       ``steep_rise`` with R0 = 300 and checks that the four pixels of the
       dropped tile inside R0 carry the dropped bit (second point). No case runs a frame whose input stops with the
       window full (third point)

Found after release 1.2
-----------------------

Runs at the ports of the block of release 1.2 (62b92b1), compared with the
specification's arithmetic, found four faults of the RTL and a throughput
short of the requirement at two and three lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - With W8 = 3, TIMEOUT = 382 and three A-scans of a frame, an
       unmarked A-scan whose first beat is offered in the cycle after the
       timer closes the frame has that beat accepted, because
       ``s_axis_tready`` was a registered copy of the admission and fell a
       cycle after it. The A-scan then stalled inside for about 1,150
       cycles, until the closed frame had drained.
     - High
     - Between A-scans ``s_axis_tready`` stays high at an edge that accepts
       a first beat. The timer's expiry first holds the input off and
       closes the frame two edges later, and only if no A-scan was accepted
       meanwhile. Such an A-scan restarts the timer and the frame stays
       open.
     - Bench run ``close``, which after its own case sweeps the A-scan's
       start of case ``close_race`` over 201 offsets around the close, one
       cycle at a time, and fails on a stall inside the A-scan or a frame
       that matches neither outcome. On the RTL of 99cc4fe it gave a frame
       of neither outcome at offset 472 and a stall before beat 1 at
       offset 473
   * - R7-2
     - Pixels with a >= r_N issued while the slots hold lines N-15 to N
       (a turn that ends short of 65,536 units, with the lanes setting the
       pace) came out as 0x0000 and counted as dropped, because every slot
       was a stamp-search candidate and no slot ended the run of
       candidates.
     - High
     - Line N's slot always ends the run, so lo is line N-1 and hi line N
       with f = 255 as the specification states. The follow bits are
       registered beside the candidate bits, so the search gains no gate.
     - Case ``short_turn`` (48 x 48, 18 lines, R_PIX = W8 = 6, 2,000
       units short, A-scans back to back), which lost 84 pixels before
       the fix
   * - R7-3
     - A ring's piece was judged with the wedge found a cycle earlier. When
       the oldest line was released in between and the wedge was its slot,
       the wedge read as 15 lines ahead, the ring's hold moved to it, and
       a line that the tile needed was released before it was issued. The
       piece was also counted on that slot.
     - High
     - A wedge whose line was released since the search is taken as the
       oldest line, which never moves the hold, and a piece on or before
       the oldest line is counted on the oldest line of the cycle in which
       it is counted. No line is released at the edge that counts a piece,
       because a piece whose widened span starts before its ring's hold
       could otherwise be counted on a line released at that edge (this
       last race was found by reading the counters, and no run reaches it).
     - Case ``exact_hold`` (104 x 104, 1,000 lines, R_PIX = 10, zero
       table, jittered stamps, A-scans back to back), which lost 16 pixels
       before the fix. The case shows the fault's outcome at the ports. The
       bench cannot see the hold itself
   * - R7-4
     - A marked A-scan's first beat, transferred in the cycle after the
       last beat of the one before, waited in the holding register for the
       frame switch, and a ring update committed while it waited set that
       A-scan's compounding and its frame's raster settings.
     - Medium
     - The core copy of the configuration is kept when an A-scan's first
       beat is transferred, and the A-scan's settings are taken from that
       copy when the beat is taken up.
     - Run ``held_update``, which commits an update while the first beat
       waits and checks four frames and the status word. Its second frame
       differed before the fix
   * - R7-5
     - The specification's workload gave 88.3 to 89.8% with two lanes and
       65.6 to 67.7% with three, against the requirement's 90. The head
       piece alone was issued, so the end of a piece left lanes idle, and
       lanes on the two sides of a wedge boundary needed lines lo and
       lo + 2, which share a bank pair, so they waited on each other's
       reads in 4.5% of the cycles with two lanes and 15 to 21% with three.
     - Medium
     - With two or more lanes, the lanes that the end of a piece leaves
       free take the first pixels of the next piece, each bank keeps its
       last word in a spare register that serves a second lane, and the
       walk serves the rings that hold the oldest line first. The changes
       are generated only for two or more lanes, and the one-lane emitter,
       lane, line memory, walk and sequencer were proved equivalent to
       those of the release block's RTL in Yosys. The line-memory arbiter
       of three lanes has about 81 gate levels between registers, which was
       73 before these changes, and neither two nor three lanes has been
       synthesised or timed. Three lanes would need the arbiter pipelined
       for 1 GHz.
     - ``make lanes``, which fails below 90 or on an input stall and gave
       89.31 and 68.29 before the fix, and 96.41 and 91.69 after it; the
       sign-off bench's workload at one lane, 97.86 before and after

Status
------

Every bench run named in the tables passes (``make test``), and so do the
model tests named there (``python3 model/test_model.py``). The sign-off
allows twelve bench runs and all twelve are taken, so the cases of R6-1 to
R6-4 and R7-2 to R7-4 run as the extra bench of ``signoff/pdsc_cases.toml``
under ``make cases``. The race sweep of R7-1 runs inside the bench run
``close``, so the mutants check counts it at a release as well. ``make
test``, and with it CI, runs the bench and ``make cases``, and so does
``make signoff``. The workload at two and three lanes of R7-5 runs under
``make lanes``, in both as well.
``plateau`` passes since the start rule was changed, ``ray_gap`` and
``ray_gap_mirror`` since the split rule was changed, ``steep_rise`` since
the reference model drops the piece that the deadlock rule drops, and
``window_hold`` since the specification and the model let the line-0 hold
go with the window full, as the RTL does. R6-2 is closed in the
specification by the R_PIX rule for the steepest table, and ``steep_rise``
breaks that rule on purpose. R6-4 is closed by taking the RTL's rules, except
that no case covers a frame whose input stops with the window full. The first
synthesis put the line memory, write FIFOs
included, at 8,250 cells (``runs/synth_first.rst``, DR6). The floorplan check
holds the banks' orientation and the 12 um channels (DR8, DR9) on the placed
block.

The two power-up orders of R4-2 and R4-5 run as the start of an existing
bench run, because the sign-off allows twelve bench runs and all twelve are
taken. ``+power_up=power_order`` starts the ``core_reset`` run and
``+power_up=ring_first`` the ``ring_reset`` run. Each order uses the case of its
name in ``tests/cases``, and the run then goes on with its own test and case.
Both orders add two ring updates ahead of that test, so its resets still
follow an odd and an even number of updates.

In ``power_order`` both resets are low from power-up, the core is released
after 8 ``clk`` cycles while the ring is still held, and the ring after 4
``rclk`` cycles. The run checks that ``s_axis_tready`` stays low until
``rrst_n`` has risen, that the ring's chain reads out the reset values, and
that a frame of W = 512 is drawn with the reset values, also after the ring's
first update, which carries the word of ``ring_one``. The status read back
through the ring before the next marked line is zero. A core reset then
cuts the frame after its first 4,096 beats, because the whole frame would add
about a second to the bench, and the ``ring_one`` frames that follow are
checked by the ``core_reset`` test itself. Every run without ``+power_up``
also holds ``rrst_n`` low from power-up until after the core is released, at
20 ``clk`` and 5 ``rclk`` cycles (``crossing`` at 8 and 4), with the same
checks of ``s_axis_tready`` and of the chain.

In ``ring_first`` the core is out of reset from power-up, the ring is
released after 4 ``rclk`` cycles, and the core is reset for the first time
about 1 us later. The ring's first update then carries the second word of
``ring_two``, and the status read back through the ring after it is zero. The
``ring_two`` case that follows gives the same frames and final status as that
word alone. The specification gives no outcome for this order in so many
words. The zero status follows from two stated rules, since every status
field is cleared by a core reset and the status captured by ``ring_upd`` is at
most 16 ``rclk`` cycles old.

The testbench simulates with two states, so a flop that was never reset
starts at zero and neither order can show the power-up words of R4-2 and R4-5
as they are in silicon. Started with random initial values, both runs pass.
On a copy of the core whose request is not qualified with the ring reset,
the ``s_axis_tready`` check of ``power_order`` fails in one of five random
starts and passes from zeros and from all ones.

The clock-tree run covers DR7 and the skew part of DR8 on estimated
parasitics: 265.8 to 344.2 ps of insertion and 78.4 ps of skew over the flops
and the 16 macro clock pins at the slow corner (``runs/cts_slvt.rst``). For
DR9, the global route of the block had no overflow on any layer
(``runs/route_first.rst``).

On the routed block with extracted parasitics the same measure gives 253.5
to 355.9 ps and 102.4 ps of skew, so DR7 and DR8 stay open
(``runs/release_first.rst``). For DR9 the gap beside RF2 and RF3 is the
most crowded place on the vertical layers, at 51% of M3 and 42% of M5,
with no overflow (``runs/route_first.rst``).

On the block of the clean-checkout run at 843fe13 the measure gives 245.9 to
365.4 ps and 119.6 ps of skew, and on the block of bcb66b2 227.6 to 334.6 ps
and 106.9 ps, 77.7 ps over the registers alone (``runs/release_second.rst``,
``runs/route_clean.rst``). DR7 and the skew part of DR8 stay open after these
three trees. R3-1 is closed: on the block of 843fe13 the crossings check passes
and no ring-to-core crossing is among the shift-mode hold misses. DR10 is covered by the four-state check, which passes
in both reset orders on the synthesised netlist of 843fe13 after R4-2's
ring-reset qualification and the reset of the rotation unit's used bits.

On the release block (the clean-checkout run finished at d5b854f,
``runs/release_third.rst``) the measure gives 256.5 to 369.3 ps and 112.9 ps
of skew, 96.1 ps over the registers alone, after a fourth tree with the
retap loop timed afresh and small buffers on the leaves that drive only
clock gates (``runs/cts_retap.rst``). DR7 and the skew part of DR8 stay open,
and the register files RF2 and RF3, 35 and 70 um from their gate clone, are
the latest sinks. The same run covers DR10 again (four-state check in both
reset orders) and R3-1 (crossings pass), and its rtl check pairs every
register since synthesis keeps the bits that only load a one
(``runs/synth_pairing.rst``). The idle power that the root gates serve is
12.3% of the workload's in that run, against 15%.

The clean-checkout run at 6099398 (``runs/release_fourth.rst``) measures
370.4 ps of insertion and 112.9 ps of skew after a fifth tree, whose leaves
were moved to their registers and whose far loads were split off for clock-pin
slew (``runs/clock_slew.rst``). Every clock pin is under 60 ps at TT and the
port registers lie within 21.5 ps of the mean there, but DR7 and the skew part
of DR8 stay open, with the register files RF2 and RF3 and two split-off
registers of the ungated branch as the latest sinks. The same run covers DR10
(four-state check in both reset orders) and R3-1 (crossings pass) again, and
its idle power is 12.4% of the workload's.

The clean-checkout run at ee89ece (``runs/release_fifth.rst``), release
1.1, built the same tree and measures 371.8 ps of insertion and 112.7 ps of
skew, so DR7 and the skew part of DR8 stay open. Its block meets setup and
hold in every mode and corner, including the write FIFOs into the banks'
data pins at FF (+9.4 ps), and every check of the sign-off command passes on
it. The same run covers DR10 (four-state check in both reset orders) and
R3-1 (crossings pass) again, and its idle power is 12.4% of the workload's.

The clean-checkout run at 1bb2829 (``runs/release_sixth.rst``) repeated that
block byte for byte and gave ``SIGNOFF PASS pdsc`` at one commit, so the
figures above stand for it too.

The clean-checkout run at 62b92b1 (``runs/release_seventh.rst``), release
1.2, is the first finished block with the RTL of R6-1 and R6-3, and with the
lane's per-bank select copies and the sequencer's wider busy term that two
stopped runs of that RTL called for. It gave ``SIGNOFF PASS pdsc``, and it
measures 358.3 ps of insertion and 99.9 ps of skew with the same tree, so
DR7 and the skew part of DR8 stay open. Setup is met by 12.1 ps at SS and
hold by 5.3 ps at FF, and the read path of DR8 is no longer the worst placed
path. The same run covers DR10 (four-state check in both reset orders) and
R3-1 (crossings pass) again, and its idle power is 12.3% of the
workload's.

The clean-checkout run at 1bf43fa (``runs/release_eighth.rst``) is the first
block with the RTL of R7-1 to R7-4. The one-lane units of the R7-5 changes
that followed were proved equivalent to it in Yosys. Its ECO round met setup
and slew but was thrown away for 3.2 ps more hold miss at two write-data pins
of bank 0, so the block misses setup by 12.3 ps, hold by 5.8 ps and the slew
limit at 26 pins, and its tree measures 413.7 ps of insertion and 153.6 ps of
skew. The bench runs of R7-1 to R7-4 pass on its RTL.

The clean-checkout run at 8894e59 (``runs/release_ninth.rst``) lays out the
RTL of R7-1 to R7-5 at one lane. Its block meets setup by 16.9 ps at SS and
hold by 9.9 ps at FF, and its tree measures 440.6 ps of insertion and
162.9 ps of skew, so DR7 and the skew part of DR8 stay open. The bench runs
of R7-1 to R7-4, the race sweep now inside ``close``, pass on its RTL, and
``make lanes`` gives 96.41 and 91.69 at two and three lanes (R7-5).

The clean-checkout run at c1590fc (``runs/release_tenth.rst``) lays out the
same RTL with a clock-tree stage that splits sparse gates, gives the tool's
clock-net repeaters tree masters, and taps late and delays early register
leaves. Its block meets setup by 13.9 ps at SS and hold by 10.8 ps at FF
with no pin over the slew limit, and its tree measures 355.8 ps of insertion
and 109.6 ps of skew, so DR7 and the skew part of DR8 stay open. The A-scan
input capture registers come up to 58.4 ps from the mean clock arrival,
against 50 ps for port registers.

The clean-checkout run at aa3f5e6 (``runs/release_twelfth.rst``) lays out the
same RTL with a clock-tree stage that also moves late leaves through their
clock gates, and an ECO clock-slew repair that moves a leaf's far loads to a
clone of its driver. Its tree measures 342.6 ps of insertion, within DR7's
350 ps, and 88.1 ps of skew, so the skew part of DR8 stays open. Every port
register lies within 50 ps of the mean and every clock pin within 60 ps of
slew at TT. The block misses hold at FF by 5.2 ps on 7 endpoints, which the
touch-up stage mended on a block that it then rejected for router
violations.

The clean-checkout run at 1ac4450 (``runs/release_thirteenth.rst``) lays out
the same RTL with an ECO round that repairs the macros' inputs to a hold
margin of 30 ps. Its block meets hold at FF by 10.6 ps and setup at SS by
23.7 ps, passes every item of the clock check, and its tree measures
336.4 ps of insertion and 81.8 ps of skew, so the skew part of DR8 stays
open. It fails the electrical check on three pins over the slew limit at
SS, two of them at hold cells that the ECO round put before register-file
inputs while it timed their new nets with no wire.

The run at 728a4af (``runs/release_fourteenth.rst``; its stages up to the
ECO round built at f4002eb on the same inputs) lays out the same RTL with a
touch-up stage that routes every net again from its guides. The sign-off
command passes its block (``SIGNOFF PASS pdsc``): setup +18.6 ps at SS,
hold +11.1 ps at FF, no pin over the slew or capacitance limits, every item
of the clock check. Its tree measures 336.8 ps of insertion and 82.0 ps of
skew, so the skew part of DR8 stays open.
