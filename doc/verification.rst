BLANES-LCS verification plan
============================

The testbench drives ``blanes_lcs`` at its ports only and compares what it
sees with the reference model, ``model/lcs_model.py``. The model is written
from the interface page, not from the RTL. For each run it gives the blender
stream that every pipe must send in every frame and the value that ERROR must
hold at the end. ``model/make_cases.py`` turns it into the cases in
tests/cases/, one per run, in the format of tests/cases/format.rst.

Reference model
---------------

The model reads the layer list from the memory image, range-checks it as the
interface page states (including the duplicate-Z rule, in which an entry
that is disabled or fails another rule does not count) and maps each valid
entry to the pipe its Z names. A pipe that no valid entry names shows
coverage 0. In every active line each pipe sends exactly WIDTH transfers,
with coverage 0 and pixel 0 where its layer does not cover. ARGB8888 keeps
its colour and gets ``A' = (t + (t >> 8)) >> 8`` with ``t = A * PA + 128``.
RGB565 is expanded by bit replication and gets the plane alpha as its alpha.

For example, an ARGB8888 word 0x80123456 under plane alpha 128 is sent as
0x40123456 with coverage 1, and the RGB565 pixel 0x8410 under plane alpha 9
becomes 0x09848284.

Frame schedule
~~~~~~~~~~~~~~

The list read in the blank of frame f is committed at the rising edge of
``disp_vblank`` that ends frame f+1 and is shown from frame f+2. The first
list is read at enable, in the blank before frame 0, and is shown from frame
1. Frame 0 has no transfers, because the display width is only known from the
first commit after a reset of ``mem_clk``. The memory seen by a list read is
the image of the frame in which the read starts. The pixels of frame g are
fetched from the blank of frame g-1 on, so a ``word`` line in frame g that
touches them leaves frame g unchecked.

========================================== =========================================================
Event                                      Frames that follow
========================================== =========================================================
Stop requested in frame f, up to the       Frame f is composed; the clock is stopped in the blank of
cutoff line of its blank                   f, and frames up to the restart have no transfers
Stop requested after the cutoff line       The stop waits for the blank of f+1, and frame f+1 is
                                           composed
Restart in the active lines of frame r,    Frame r carries coverage 0; the list that was waiting is
early enough for a list read               committed at the end of r and shown from r+1
Restart in the blank of frame r            Frame r+1 carries coverage 0 and the list shows from r+2
``pix_rst_n`` in the active lines of f     Frame f is cut; the waiting list commits at the end of f
                                           and frame f+1 is as without the reset
``pix_rst_n`` in the blank of f            Frame f+1 carries coverage 0; frame f+2 is as without the
                                           reset
``mem_rst_n`` in the active lines of f     Frame f is cut; the list is read again at once (with the
                                           memory of frame f), committed at the end of f and shown
                                           from f+1
``mem_rst_n`` in the blank of f            Frame f+1 has no transfers; the list read again shows from
                                           f+2
``cfg_rst_n`` outside a list read          No change to the stream; list reads resume once CTRL is
                                           written again
``cfg_rst_n`` during the list read in the  The read is dropped without LIST_READ, the edge that ends
blank of f                                 frame f+1 finds no list (LATE_LIST) and frame f+2 keeps
                                           the old layers; the list read in frame f+1 shows from f+3
``cam_rst_n``                              No change to the stream
List read with SLVERR in frame f           LIST_READ is set, the edge that ends frame f+1 finds no
                                           list (LATE_LIST) and frame f+2 keeps the old layers; the
                                           list read in frame f+1 shows from f+3
Blender stall beyond the allowance         LINE_OVERRUN of every pipe; the cut line and the next
                                           follow the overrun rule, the rest of that frame is
                                           unchecked and the next frame is exact, except as below
Line bursts of the active lines of frame   Frame f is unchecked; a pipe whose window 4 cannot
f slow (``slow``)                          arrive before its line is over sets UNDERRUN and
                                           LINE_OVERRUN; frame f+1 is exact when the blank holds
                                           the recovery
Read address stall (``arstall``) from      Frames f to g+1 are open; an edge that finds no list sets
frame f to frame g                         LATE_LIST, and the list read when the stall ends shows
                                           two edges later, so every frame after g+1 shows the list
                                           read in the frame before the one before it
Reads that can outrun the ring             Every covered frame is open (see below)
========================================== =========================================================

A stop completes a list read that has started, so the list shown after the
restart is the one that was waiting or being read when the stop was taken. A
reset of the ``mem_clk`` side clears ERROR, and after it UNDERRUN is left out
of the check, because a pipe can run out of data in the cycles before the
pixel domain follows the reset.

Timing the model leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not count the design's cycles. It knows each internal delay
only within the bounds below, in ``pix_clk`` cycles, and treats every event as
a window. Where two windows overlap and the order matters (a recovery that
may end before or after a ``disp_vblank`` edge, a stop that may start before
or after the list read), it follows every order and merges branches that
reach the same state. A ``cfg_rst_n`` that may reach the list fetch before
or after a list read starts, or before or after the read writes its shadow,
is such a case. A frame that differs between branches is expected as
-2, and an ERROR bit that differs is left out of the mask. The bounds are
wide on purpose, so a frame is expected exact only when it holds over the
whole range.

One such difference is checked all the same. When the pixel side may run
again just before or just after a ``disp_vblank`` edge, the branches that take
the edge compose the next frame and the others leave it uncovered, and the
interface page allows both. A frame whose every line is one list in some
branches and coverage 0 in the others is written ``expect F K -1``. The
testbench follows both outcomes through the frame, line by line and pixel by
pixel, prints the one that held, and fails if neither held for the whole
frame. Its first-pixel bound belongs to the composed outcome. With one pixel
of content 0 changed in the expected file, reset_min fails with ``frame 11 is
neither content 0 nor uncovered``, and with ``expect 57 0`` in place of
``expect 57 0 -1`` it fails on the uncovered frame 57.

ERROR bits are sticky, so an event that may set a bit adds a possible 1 to
it and never takes away a 1 that is certain. A pixel reset in a slow frame may
cut lines that have already run out of data, so it adds a possible 1 to every
UNDERRUN and LINE_OVERRUN bit, and its drain bound takes the slow latency.

================================================ ===================================
Delay                                            Bound (``pix_clk`` cycles)
================================================ ===================================
``disp_vblank`` edge to the pixel-side commit    1 to 3
Edge to the ``mem_clk`` side taking the toggle   3 to 15
Frame start to a list read                       1 to 8
List read, start to shadow ready at the pixels   (latency + 8) to (latency + 88) mem
                                                 cycles, plus 4
Outstanding line bursts drained                  (latency max + 88) mem cycles, plus 8
Restart to the pixel side running                3 to 48
``pix_rst_n`` released to the pixel side running 4 to 48, after the drain
                                                 (with the slow latency in a slow
                                                 frame)
``mem_rst_n`` released to the pixel side running 6 to 80
``cfg_rst_n`` asserted to the list fetch         0 to 4
Register writes after ``cfg_rst_n``              4 to 120
================================================ ===================================

A read that is longer than the blank (less the take of the edge and the
first-pixel bound), or than the time three windows take to show, can leave a
line without its window whatever the design does, so in such a case the model
leaves every covered frame open and UNDERRUN and LINE_OVERRUN out of the
check. The cases of the other runs keep clear of it. A pause or a stretch of
``pix_clk`` takes no time for the model, which counts edges.

The testbench must keep to the points listed at the end of the case format,
and checks a few rules of the interface page by itself (Directed checks in
the case format).

Runs
----

Every run uses one case. The test raster is 64 pixels by 8 lines with a
horizontal blank of 80 cycles, except where a case needs a wider line or a
shorter frame. The stall allowance is the horizontal blank minus 8.

==================== ============================ ====== ======== ==================================================== ==============================
Run                  Raster (W x L, HB, VB lines) Frames Cycles   Checks                                               Figure
==================== ============================ ====== ======== ==================================================== ==============================
workload             1920 x 4, 80, 3              3      42,000   Worst line: two full-width ARGB8888 and two RGB565   ``underrun_cycles``,
                                                                  layers, read latency 20 to 200 mem cycles, random    ``read_mbps``,
                                                                  ready; exact from frame 1                            ``first_pixel_cycles``
stops                64 x 8, 80, 4 (cutoff 1)     73     126,144  20 stops and restarts: 15 requested mid-line, 2 just ``stop_frame_pct``,
                                                                  before and 2 just after the cutoff, 1 a cycle after  ``pix_reset_release_cycles``,
                                                                  the edge; 5 restarts late in the blank; the first    ``stop_restarts``
                                                                  frame after every restart exact. Seven stops come
                                                                  after an odd number of frame edges. After each stop
                                                                  just before the cutoff the list changes while the
                                                                  clock is stopped, and the first frame after the
                                                                  restart shows the shadow read before the stop, the
                                                                  next one the new list
reset_pix            64 x 8, 80, 4                18     31,104   ``pix_rst_n`` three times mid-line with reads
                                                                  outstanding (after 2, 3 and 3 frame edges) and twice
                                                                  in the blank (after 3 and 4). A mid-line reset
                                                                  follows a list change in its frame, so the frame
                                                                  after it shows the shadow read before the change and
                                                                  the next frame the new list; after a blank reset the
                                                                  change comes in the next frame
reset_mem            64 x 8, 80, 4                8      13,824   ``mem_rst_n`` the same way; the list changed in the
                                                                  reset's frame is read again and shows one frame
                                                                  early
reset_cfg            64 x 8, 80, 4                6      10,368   ``cfg_rst_n`` twice mid-line; list reads resume (a
                                                                  change in frame 3 shows in frame 5)
reset_cam            64 x 8, 80, 4                4      6,912    ``cam_rst_n`` twice; stream unchanged
reset_min            32 x 2, 80, 3                66     36,960   Resets of 4 cycles alone and together at random
                                                                  points, then ``pix_rst_n`` and ``mem_rst_n`` at each
                                                                  cycle from 1 before to 8 after a rising
                                                                  ``disp_vblank`` edge, ``cfg_rst_n`` and all four
                                                                  together at every third cycle; recovery checked
                                                                  after each sweep. Then ``pix_rst_n`` from 40 cycles
                                                                  after a frame edge, with line reads outstanding,
                                                                  released 60, 48, 30, 12, 8, 5, 3 and 1 cycles before
                                                                  the next edge; the frame after that edge is exact
                                                                  for 60 and 48 and composed or uncovered for the
                                                                  rest, which fall within the release bound (composed
                                                                  for 30 and 12, uncovered for 8 to 1). Frame 11,
                                                                  after a reset of all four in the last blank line,
                                                                  is composed or without transfers
registers            64 x 8, 80, 3                8      12,672   Every range rule over four lists, LIST_BASE bits 7:0
                                                                  ignored, layer lines that cross a 4 KB page, a list
                                                                  read with SLVERR followed by a good read
random               600 x 4, 80, 2               5      20,400   Random layers, odd widths and positions, lines of
                                                                  three windows, two list changes and new pixel data
                                                                  written ahead of use
stall                320 x 4, 80, 2               4      9,600    The whole stall allowance in every line with exact   ``first_pixel_cycles``
                                                                  content, in one block in even lines and spread in
                                                                  odd lines, and one stall of 100 cycles in the last
                                                                  active line, which the frame edge ends
                                                                  (LINE_OVERRUN of every pipe, at most one leftover
                                                                  in the first blank line, next frame exact). With
                                                                  ``+fifo_fill`` each pipe's return FIFO is filled
                                                                  once with ``pix_clk`` stopped, and
                                                                  ``m_axi_rready`` must fall after exactly 18 beats
tall                 64 x 48, 80, 20              11     107,712  Layer rows and positions past line 32; a stall of
                                                                  100 cycles in line 40, which is cut, line 41 held
                                                                  to the overrun rule and the lines after it exact;
                                                                  a slow frame (2,100 to 2,200 mem
                                                                  cycles) in which pipe 0 underruns, and exact frames
                                                                  after it; RANGE bit 2 set at the end. Frame 8 is
                                                                  slow too (1,000 to 1,100), and a ``pix_rst_n`` of 6
                                                                  cycles is released 20 cycles before its edge, which
                                                                  comes with 4 slow bursts still outstanding, so the
                                                                  mem side is still flushing: frame 9 is composed or
                                                                  uncovered (uncovered in the run), frame 10 exact
saturation           240 x 32, 16, 4              5      46,080   Four full-width ARGB8888 layers, one window per
                                                                  line, read latency 100 to 200: 83% of the read
                                                                  port's peak, so the bursts of all pipes queue at
                                                                  every line and the deadline order decides which
                                                                  pipe is served first; exact from frame 1
pause_commit         64 x 8, 96, 4                10     19,200   ``pix_clk`` held low for 0.5 to 4 us from 0 to 5
                                                                  edges after the edge that samples the rise of
                                                                  ``disp_vblank``, with the list read in the frame
                                                                  before waiting and the next one in memory. Every
                                                                  list moves every layer, and every frame shows the
                                                                  list of its own frame
arready_stall        64 x 8, 96, 4                10     19,200   ``m_axi_arready`` low from line 2 of frame 2 for 1.6
                                                                  frames: LATE_LIST for the edge that found no list,
                                                                  FRAME equal to the number of edges at the end,
                                                                  frames 2 to 4 open and every later frame exact with
                                                                  the list of its own frame
tiny_frames          16 x 8, 8, 2                 60     14,400   Frames of 2.7 us with reads of 1 to 2 us, more than
                                                                  the ring covers, so every frame is open; FRAME equal
                                                                  to the number of edges at the end
reset_mem_paused     64 x 8, 80, 4                19     32,832   ``mem_rst_n`` for 4 cycles in active lines 0 to 3
                                                                  after an odd number of frame edges since the last
                                                                  pixel domain reset, four times with ``pix_clk`` held
                                                                  low for 0.2 to 2 us and twice with it at a 30 to 45
                                                                  ns period. Each is watched up to the next edge, and
                                                                  the two frames after it are exact
reset_pix_edge       64 x 8, 80, 4                28     48,384   ``pix_rst_n`` for 4 cycles from 1 to 13 edges after
                                                                  the edge that samples the rise of ``disp_vblank``,
                                                                  with a list waiting: the frame after it uncovered,
                                                                  the next one composed and LATE_LIST clear at the end
list_retry           64 x 8, 80, 4                9      15,552   Line reads of 8 and list reads of 12 mem cycles, and
                                                                  CTRL written 10 cycles before the first edge, so
                                                                  that edge is taken during the first list read. The
                                                                  read after edge 3 returns SLVERR on its last beat:
                                                                  no list read before the next edge, LATE_LIST there
                                                                  and frame 5 with the list of frame 2
reset_mem_status     64 x 8, 80, 4                9      15,552   ``mem_rst_n`` for 40 cycles twice mid-line and once
                                                                  in the blank, watched from the assertion:
                                                                  PIX_RUNNING 0 in every STATUS read during the reset
reset_cfg_read       64 x 8, 80, 4                11     19,008   List reads of 400 mem cycles, and ``cfg_rst_n`` 154
                                                                  cycles after edges 2 and 6, inside the read: for 4
                                                                  cycles, and for 200 cycles past the read's last
                                                                  beat. Each read is dropped, the next edge sets
                                                                  LATE_LIST, the frame after it keeps the old layers
                                                                  and the next one shows the list read once the
                                                                  registers are written again. With the shadow write
                                                                  not gated by the drop, the run fails in frame 4,
                                                                  where pipe 3 shows the dropped list's plane alpha,
                                                                  and in frame 8, whose list was checked against the
                                                                  DISP_SIZE reset value
stop_pix_reset       64 x 8, 96, 4                278    533,760  A stop in blank line 0 with the next frame's line
                                                                  and list reads outstanding (200 mem cycles), so the
                                                                  drain lasts about 3.1 us, and ``pix_rst_n`` for 4
                                                                  cycles 98 to 120 cycles into blank line 1, across
                                                                  the drain's end; four sweeps of 23 stops, each
                                                                  restart in the next frame's blank. The bound
                                                                  assertions hold the gate shut through STOPPED
                                                                  (``ack_when_stopped``) and closed only after two
                                                                  cycles of ``pix_hold_n`` low
                                                                  (``gate_closes_in_reset``); release 1.2's RTL fails
                                                                  one or the other on every seed tried
reset_cfg_list_start 64 x 8, 80, 4                50     86,400   ``cfg_rst_n`` for 4 cycles 1 to 16 pixel cycles
                                                                  after each of 16 edges, around the start of that
                                                                  edge's list read, with the registers written again
                                                                  after each: every list address must be LIST_BASE.
                                                                  Release 1.2's RTL sends a list read to address 0
stop_pix_reset_held  64 x 8, 96, 4                194    372,480  Reads as in stop_pix_reset, list reads after 300
                                                                  mem cycles. Twelve stops with ``pix_rst_n`` held
                                                                  for 1.5 frames from 10 cycles after the request to
                                                                  after the stop: each must end within a frame. Then
                                                                  two sweeps of 24 stops with a reset from 30 cycles
                                                                  after the request released 120 to 143 cycles into
                                                                  blank line 1, across the drain's end. The RTL
                                                                  before the held answer fails 11 or 12 of the twelve
                                                                  stops (up to 157% of a frame); with a held reset
                                                                  counted however soon after ``stop_reset`` rose,
                                                                  ``ack_when_stopped`` fails in the sweeps
stop_reset_mem       64 x 8, 96, 4                50     96,000   Reads as in stop_pix_reset, list reads after 200 mem
                                                                  cycles. ``mem_rst_n`` in eleven stops: for 40 cycles
                                                                  in the drain, in blank lines 2 and 3 with the clock
                                                                  stopped and in the next frame's line 3, with
                                                                  ``stop_req`` falling 10 cycles into it; for 4 cycles
                                                                  5, 8 and 12 cycles after the fall of ``stop_req``
                                                                  (``stop_ack`` still high at 5 and 8); and with the
                                                                  request held, for 4, 40 and 1,000 cycles with the
                                                                  clock stopped and 1,000 from the drain, released in
                                                                  the next frame's active lines, so that the stop is
                                                                  taken again in the next blank. The frame after each
                                                                  restart is exact, and ``stop_ack`` must be low in
                                                                  every reset (Directed checks in the case format).
                                                                  With its reset value removed the run fails at 141.3
                                                                  us, in the first reset that finds ``stop_ack`` high
==================== ============================ ====== ======== ==================================================== ==============================

The frame toggle of the pixel side flips at every edge that it takes and is
cleared by any reset of the pixel domain, so only a reset or stop after an odd
number of edges flips it. A ``mem_clk`` side that took that flip as a frame
would set LATE_LIST, which the ERROR check at the end catches, and one that
took it as a commit would show the changed list a frame early. The stops,
reset_pix and reset_min runs therefore place resets and stops after both odd
and even numbers of edges.

The runs add up to about 1,740,000 ``pix_clk`` cycles. The stop_pix_reset and
stops runs are most of it: in the stops run each restart comes at least two frames after its request, and the first
frame after it must be composed, so a stop and restart take three frames of
the test raster at least, and four when the restart falls in the blank. In
two of every three of its frames the pixel clock is stopped or the pipes send
coverage 0.

The figures are measured by the testbench: ``underrun_cycles`` counts cycles in
which a covered pixel was due and not valid, ``first_pixel_cycles`` is the
largest number of cycles from ``disp_line_start`` to the first valid transfer
of a line (at most 8), ``stop_frame_pct`` is the longest time from a rising
``stop_req`` to ``stop_ack`` as a percentage of the frame, and
``pix_reset_release_cycles`` is the longest time from a falling ``stop_req`` to
a falling ``stop_ack`` (at most 16). ``read_mbps`` is the line-read data
returned in the first WIDTH cycles of the busiest checked line, over that
time. The worst line needs 23,040 bytes in its 1,920 active cycles, 1.07 GB/s,
but the ring has up to four windows of each layer in hand when a line starts,
so the port need not deliver that much within one line.

Stalls, slow frames and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stall in one block keeps ``blend_ready`` low for the whole allowance (72
cycles) in a row, so the output queue of every pipe fills up to its limit. A
spread stall takes one cycle between transfers near the end of the line.

After a stall beyond the allowance, the line start cuts the line, and the
testbench checks the cut line and the line after it by the line-overrun rule
of the interface page. A line may be cut when it is overstalled or marked
``skip``. Such a line must send the first pixels of its expected line, in
order and exact, and at most WIDTH of them. The pixel left in the output
register by a cut line may come only in the transfer at edge 1 of the next
line, and it must be the next pixel of the cut line. From edge 2 on every
transfer counts for the new line, so a second leftover is compared with the
new line's pixel 0 and makes that line one transfer too long. A line that
follows a cut one is not held to the 8-cycle start, and its empty cycles are
not counted as underruns. Every other line is, the overstalled line among
them. When nothing else stalls the blender and the display is at most 256
pixels wide, the line after a cut one must also be complete. The frame edge
ends the last active line the same way, so a blank line carries no transfer
of its own, even in a frame that the testbench does not check.

The model cannot say where the cut falls, so it leaves the overstalled line
and the next out of the frame's content (``skip``) and the testbench checks
them as above. The model holds the lines after them exact only when nothing
else stalls the blender and every layer line is one window, because the
windows left behind are then already in the ring and the next line starts at
most a few cycles late. The tall run uses this for a pipe 0 line whose layer
row is 39. In its line 40 every pipe sends 38 pixels, and in line 41 each
takes pixel 38 of line 40 at edge 1 and then sends its own 64 pixels, pipe 3
starting 11 cycles after the line start. In the stall run the cut line is the
last active line of frame 2, which the model leaves unchecked because the
stalls of the other lines may end it anywhere, so only its leftover in the
first blank line is checked there.

Return FIFO depth
~~~~~~~~~~~~~~~~~

The stall run also gets ``+fifo_fill``, which shows the depth of each return
FIFO at the read port by the rule for ``m_axi_rready`` on the interface page.
The testbench takes one active line of an exact frame for each pipe in turn,
a line that the pipe's layer covers. In that line the other pipes take their
stall allowance from their 128th transfer on, so the pipe under test frees a
window first and its line bursts are issued alone. From the first of them on,
the memory holds every line burst back. Once no line beat has been accepted
for 64 ``pix_clk`` cycles, longer than a full FIFO takes to drain, the
testbench stops ``pix_clk`` low, and 4 ``mem_clk`` cycles later it returns
the held beats back to back. It tells the pipe of each burst from the layers
of the lists read so far and predicts the beat after which ``m_axi_rready``
must fall, the 18th when the pipe's own bursts come first. The run fails if
``m_axi_rready`` falls earlier or later, or rises again within 32 cycles with
``pix_clk`` still stopped. ``pix_clk`` then runs on, and the frame must still
be exact. A pipe whose FIFO was never seen full fails the run. In the stall
run the four fills fall in lines 0 and 1 of frames 1 and 3, for pipes 0 to 3
in that order. Lines 2 and 3 of frame 1 issue no burst of pipe 2 and are
passed over.

Each of these checks was seen to fail on a bad input. The RTL copies are made
outside the repository, in the build folder:

================================ ====================================== ==================================================
Check                            Bad input                              Result
================================ ====================================== ==================================================
Return FIFO depth (stall)        RTL copy with mutant 32 written in:    ``m_axi_rready fell after 16 beats with pix_clk``
                                 bit 1 of ``used`` in pipe 1's return   ``held, expected after 18``, in frames 1 and 3
                                 FIFO tied to 1
One leftover, at edge 1 only     RTL copy of ``lcs_pixel_out`` that     tall: ``pipe 0 frame 2 line 41 x 0: pixel``
(tall, stall)                    clears the output register one cycle   ``12d064740, expected 000000000`` and ``pipe 0``
                                 after the line end, so a second pixel  ``sent 65 transfers in line 41``; stall: ``pipe 0``
                                 of the cut line follows                ``sent 1 transfers in blank line 4 of frame 2``
Line after a cut one complete    RTL copy with mutant 3 written in:     ``pipe 0 sent 1 transfers in line 41 of frame 2,``
(tall)                           bit 5 of pipe 0's ``goal`` tied to 0,  ``expected 64``, and the same in lines 42 to 45
                                 so the cut line's window is not
                                 discarded
Value of the leftover (tall)     ``tall.expect.hex`` with bit 0 of      ``pipe 0 frame 2 line 41: pixel 1b428607c in the``
                                 pixel 38 of line 40 of pipe 0          ``first cycle, expected 1b428607d (pixel 38 of``
                                 inverted                               ``line 40, which the line start cut)``
Pixels of the cut line (tall)    ``tall.expect.hex`` with bit 0 of      ``pipe 1 frame 2 line 40 x 10: pixel 1aa639e5a,``
                                 pixel 10 of line 40 of pipe 1          ``expected 1aa639e5b``
                                 inverted
Pixels of the line after a cut   ``tall.expect.hex`` with bit 0 of      ``pipe 3 frame 2 line 41 x 20: pixel 1ff730884,``
one (tall)                       pixel 20 of line 41 of pipe 3          ``expected 1ff730885``
                                 inverted
================================ ====================================== ==================================================

Content 0 is also shown in frames 1 and 3, so the changed expected files fail
there as well. In frame 2, which holds the overrun, only these checks look at
lines 40 and 41.

With the testbench from before these checks, the tall run passed on the
second RTL copy, because it did not check lines 40 and 41 of frame 2, and
mutant 32 survived. A first version that let a line after a cut one be cut in
turn without limit passed mutant 3, whose pipe 0 cuts every line after line
40; the line after a cut one is now held complete where the interface page
says it is.

In a slow frame, windows 0 to 3 of each layer are read in the blank before
it, and window 4 is the first burst that takes the slow latency. It is issued
once window 0 has been read, so no earlier than the start of the layer's first
line. When it cannot arrive before its own line is over, the pipe certainly
sets UNDERRUN and LINE_OVERRUN. When it cannot arrive before the frame edge
either, the windows after the fourth slow one are issued only in the blank,
and the frame toggle waits for them. The model bounds that wait from the
latest slow burst (issued when window 3 has been read) plus one drain per
round of four windows, and expects the next frame exact only if its first
windows can still arrive before its line 0. A layer of four windows or fewer
is read entirely in the blank and is not affected.

At the end of every run the testbench reads ERROR, writes 0 to it and reads it
back unchanged, then clears each set bit alone (RANGE, LINE_OVERRUN, UNDERRUN
and the list and line bits) and reads back the rest after each write.

The AXI4-Lite driver puts random addresses, data and strobes on a channel
whenever its valid is low, and holds ``s_axil_rready`` low for 0 to 3 cycles on
every read. The monitor checks that ``s_axil_rvalid`` with ``s_axil_rdata`` and
``s_axil_rresp``, and ``s_axil_bvalid`` with ``s_axil_bresp``, hold until they
are taken.

Running
-------

``python3 model/make_cases.py`` writes every case from fixed seeds, and
``python3 model/make_cases.py --check`` regenerates them into a temporary
folder and fails if a committed file differs. ``python3 model/lcs_model.py
tests/cases/NAME.case`` prints the contents and the outcome of every frame and
fails if the case's expectations or its hex file disagree with the model.
``python3 -m pytest tests/test_model.py`` runs the hand-worked checks of the
model, among them a wrong expectation and a wrong hex word that the model must
reject.

Mutants
~~~~~~~

``signoff run signoff/blanes_lcs.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL (two jobs) caught 28 of 30 mutants of the whole draw and 18
of 20 in control logic at commit 2d56448, and 29 of 30 and 18 of 20 at commit
80a978b, with 2 of each proved equivalent. Coverage is 99.3% of lines and
97.3% of branches in both.
Mutant 23 inverts bit 4 of pipe 0's ``window_pixels_q`` in every cycle in
which the pipe is not starting a window, so the pixel count that a window
later hands back to the deadline is 16 off whenever the pipe waited an odd
number of cycles for its grant. For a window of 240 pixels (bit 4 set) the
deadline grows by 16 each time, and after about 90 lines pipe 0 is served
after the other three. Only a port near saturation turns that order into
missing pixels, and the saturation run is built for that. Signoff's mutant
run catches 23 there. In a build with the change written into a copy of the
RTL, pipe 0 underruns at line 24 or 28 of frame 2 or 3 on each of 12 bench
seeds, while the RTL passes on the same 12 seeds.

Mutants 30 and 32 are new in the frozen RTL's draw and survived the first
run. Mutant 30 keeps the frame edge from ending pipe 3's line, which matters
only when the last active line has not been delivered by the edge. Pipe 3
then sends the 8 transfers of its output queue in the first blank line. The
stall run now puts its long stall in the last active line, and the testbench
allows no such transfer, so the mutant fails that run (caught at 80a978b).
Mutant 32 makes pipe 1's return FIFO count two more entries than it holds.
While ``pix_clk`` runs the FIFO drains at its own rate whatever its size, so
no port showed it within the testbench's limit of 16 cycles of
``m_axi_rready`` low. With ``pix_clk`` stopped (Return FIFO depth above) the
port must take exactly 18 beats of one pipe before ``m_axi_rready`` falls.
Under the mutant, pipe 1's FIFO reports full for a cycle after its 14th beat,
``m_axi_rready`` falls after 16 beats and the stall run fails. With the
return FIFO and line-overrun checks, ``signoff run signoff/blanes_lcs.toml
--only design,bench,coverage,mutants`` (four jobs) caught 30 of 30 mutants of
the draw of 80a978b. At c3997ec, with the directed runs of the extra bench,
the same run (three jobs) caught 29 of 30 of the draw and 18 of 20 in control
logic, with 12 set aside by rule, and coverage was 98.8% of lines and 96.9% of
branches by the design's own bench. Mutants 11, 98 and 102 survive. At
ac8514c ``signoff run --only faults,coverage,mutants`` (R40's commit, run
beside R40) caught 28 of 30 of the draw and 18 of 20 in control logic, with
coverage 98.8% of lines and 97.0% of branches by the design's own bench; the
survivors are mutants 11 and 30 (``layer_left`` of pipe 3 never reset, the
README's weakness) and 98 and 102, and the faults check caught 12 of 12
planted faults. In R42, the clean ``make signoff`` of c9a211f, sign-off's mutants check
caught 29 of 30 of the draw and 18 of 20 in control logic, with coverage
98.8% of lines and 97.0% of branches by the design's own bench; it reports
mutant 11 and mutants 94 and 96 of the control draw as proved equivalent,
and mutants 30, 98 and 102 survive. In R43, the release run of the same commit, the
same check caught 28 of 30 of the draw: mutant 11 survived there, and 94 and
96 were again proved equivalent. In R44, the release run of 93d638e (1.3's
RTL with the directed run stop_reset_mem), it caught 29 of 30 of the draw
and 18 of 20 in control logic, with mutants 11, 94 and 96 proved equivalent,
and the faults check caught 13 of 13 planted faults.

Mutant 11 is reported as ``read_odd`` of pipe 3's line buffer inverted in
``read_odd <= read_request_address[0]``. In the command's mutated netlist the
inversion sits on the flop's hold path (``read_odd`` flips in a cycle without
a read request instead of holding). The word select takes ``read_odd`` one
cycle after each request, before a flip can reach it, so the line buffer's
read data changes only three cycles after a cycle without a request, which
no pixel uses, and the mutant is equivalent at the ports by that reasoning
(the project ran no proof of its own; sign-off's mutants check reported it
proved equivalent in R42 and R44 and a survivor in R43 and in the CI run of
93d638e, on the same RTL). The inversion of the loaded value, made in the RTL of
pipe 3 alone, fails 17 of the 20 runs of ``scripts/run_assertions.sh``.

Mutant 98 loads the register file's read data in BUS_READ without
``s_axil_arvalid``. A master that keeps ARVALID high until its handshake, as
the AXI handshake rule requires, is always in that state with ARVALID high,
so no legal stimulus shows it. ``formal/run_proofs.sh`` (``make
check-formal``) builds the mutated register file from rtl/ and proves with
abc pdr, unbounded, that it gives the original's outputs at all times under
that rule and under a free ``cfg_clk`` and ``mem_clk``; the same miter
without the rule fails at step 5 (ARVALID dropped before the handshake),
and a cover run reaches a register read and a write.

Mutant 102 writes the layer list's shadow in every ``mem_clk`` cycle, so the
shadow follows the list fetch's registers. No list read starts between a take
and its frame start, and the pixel copy is made before the frame toggle
leaves the pixel side, so on any frame of the interface's minimum or longer
the shadow changes only while neither copy can load it. The testbench has no
outcome to hold the mutant to, and it survives; no proof was run for it. The
bound assertion of ``lcs_layer_state`` that the shadow changes only on a
shadow write stops the mutated RTL in all 20 runs of
``scripts/run_assertions.sh`` (seen at 745fc32).

With the reset value of ``stop_ack`` removed in ``lcs_clock_stop`` (a lost
reset, not in sign-off's draw), the register keeps its 1 through a
``mem_clk`` reset that comes while ``stop_ack`` is high, and the first edge
after the release loads 0 from IDLE. Verilator starts the register at 0, so
only a ``mem_clk`` reset during a stop shows the change at a port. The
stop_reset_mem run resets ``mem_clk`` in stops and checks ``stop_ack`` in
every ``mem_clk`` reset; with the change written into a copy of the RTL,
``scripts/run_assertions.sh`` fails that run alone, at 141.3 us (``stop_ack
high in mem_clk reset``), in its second stop, whose reset finds the clock
stopped. The planted fault ``stop_ack_unreset`` requires the faults check to
see that failure.

The take-gap assertion of the same unit states the contract of the minimum
frame: when a frame edge's toggle reaches ``toggle_seen`` in RUN, the edge
before has been taken at least 16 ``mem_clk`` cycles earlier. The script
requires it to stop the generated ``short_frame`` case (frames of 8
``pix_clk`` cycles), which it does at 7,160 ns.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

The CI run of the R06 state took 24 min 10 s with every check in a row. From
its file times, the function checks (``signoff`` at six jobs) took 3 min 20 s,
the assertion runs 23 s, synthesis 80 s, floorplan and grid 18 s, global
placement 13 min, scan 19 s, placement repair 3 min 31 s, ``signoff run
--early`` 91 s and the floorplan check 22 s. The flow is pinned to six threads
so that it repeats exactly, and the placement dominates. ``make check`` now
runs the model, function and assertion checks on eight other cores while the
flow runs, and the early sign-off beside the floorplan check, so the run is
the flow's 20 min plus the installation of pytest. No check was dropped. The
function checks took 8 min 10 s at two jobs with the twelve runs of this
branch, so at eight jobs they end well inside the flow. The 20 minutes are an
estimate from those parts, since no whole CI run was made. A clean clone
of 584e6c1 ran ``.ci/run`` with an empty HOME and passed in 17 min 42 s,
with the mutant proofs of formal/ added; a clean clone of a283ff2 passed in
18 min 09 s, one of c907074 (the flow of release 1.1) in 16 min 07 s, and
one of e322b1e (the flow's procedures in one place each) in 17 min 30 s,
beside a 6-thread route session on the same machine. With the directed
runs, the planted faults and the reset-crossing check, clean clones run at
the lowest priority beside two six-thread flow runs passed for 710d01f in
40 min 1 s and for c16642c in 40 min 24 s; 9f776cd failed, because the
reset-crossing check's synth prerequisite and the placed checks' resize ran
the flow's stamp rules in two makes at once, which c16642c mends. A clean
clone of 1d1f903 passed in 33 min 28 s beside a six-thread flow run, and
one of 8fabb8f, the commit of release 1.2, in 37 min 6 s at the lowest
priority beside R34's six-thread repair stage. A clean clone of b11d7f9
(R34's documents) passed in 31 min 17 s on an otherwise idle machine. A
clean clone of 9447544 (the RTL repairs of R35) passed in 33 min 50 s at
the lowest priority beside the six-thread flow of R36, and one of e37d3b6
in 33 min 7 s beside R37's placement. A clean clone of ac8514c, the commit
of release 1.3, passed in 49 min 29 s at the lowest priority beside R40's
six-thread flow and a three-job sign-off run of the faults and mutants,
and one of b9abbc1 (1.3's documents and the model's shared stop-case code)
in 42 min 48 s at the lowest priority beside R40's detailed route. A clean
clone of c9a211f (the repair stage's diode procedures) passed in 21 min
52 s at the lowest priority, held to five to nine of the machine's cores,
beside R42's six-thread flow. A clean clone of 061e6a4 (1.3's documents
from R43) passed in 25 min 19 s on an otherwise idle machine. A clean
clone of 93d638e (the directed run stop_reset_mem) passed in 25 min 58 s at
the lowest priority on five of the machine's cores, beside the release run
R44 on the other ten; its mutants check caught 28 of 30 of the draw
(survivors 11 and 30) and 18 of 20 in control logic. A clean clone of
7f6caa9 (R44's documents) passed in 24 min 15 s on an otherwise idle
machine, with the same mutant verdicts.

Netlist simulations
-------------------

Two short simulations run on the gate-level netlist in Icarus, and ``make
signoff`` runs both on the final netlist. They use the kit's cell models
with ``FUNCTIONAL`` set and a delay of 1 ns on every flop output
(``UNIT_DELAY``), so data launched on an edge never races the zero-delay
buffers of the clock tree. The kit's SRAM model reads its array before
declaring it, which Icarus rejects, so the SRAM is modelled in tb/models/ with
the same ports and timing. Either script fails with a message when a tool,
the PDK or the netlist is missing, when the netlist does not compile, when a
trace line cannot be parsed or when a run exceeds its time-out
(``--timeout``).

Scan shift
~~~~~~~~~~

``python3 scripts/scan_shift.py NETLIST`` first traces the chains. From each
``scan_in`` port it follows the net through buffers and inverters, as their
Liberty functions give them, to the one scan flop whose SCD pin it reaches,
then from that flop's Q to the next, until it reaches the ``scan_out`` port
of the same index. A fork, a dead end, a flop reached twice, a chain that
mixes clock domains, a scan flop on no chain or a flop without a scan input
stops the script. The domain of a chain is the clock port behind its flops,
found through the clock buffers and clock gates.

The testbench (tb/netlist_scan_tb.sv) then shifts in the ``shift`` mode:
``test_mode`` and ``scan_en`` high, the four reset ports high and all four
clock ports at 50 ns in phase. Each ``scan_in`` gets a pattern of its own,
a walking one, a walking zero and random bits, 256 cycles longer than the
longest chain. In every cycle after a chain has filled, its ``scan_out``
must repeat its pattern delayed by exactly the traced length (inverted if
the chain passes an odd number of inverters). An unknown bit counts as wrong.
Every flop starts unknown, so a clock gate that stays closed, a broken scan
enable or a flop reset during the shift (case R10) leaves wrong or unknown
bits at the port.

The same run checks the eight SRAMs in every shift cycle. The plan's scan
section states what they do in a shift: they stay selected by the shifted
bits, because ``csb0`` and ``csb1`` are the inverted outputs of each
wrapper's ``write_enable`` and ``read_enable`` scan flops and ``web0`` is
tied low. The script traces ``csb0``, ``csb1`` and ``web0`` of every macro
back through buffers and inverters to a tie cell or a chain flop, and stops
if it finds anything else (a gate that uses ``scan_en``, for example). From
the flop's place on its chain and the pattern it knows the bit that the pin
must carry in each cycle, which is unknown until the chain has filled up to
that flop. Every sample must be exactly that bit, and ``clk0`` and ``clk1``
of every macro must rise once per shift cycle. So the check holds the
netlist to the behaviour that the plan states, and it would fail if a later
netlist deselected the macros without the plan saying so. The script prints
the flops behind each macro's selects and the cycles in which each macro was
written and read.

Four-state run
~~~~~~~~~~~~~~

``python3 scripts/four_state.py NETLIST`` runs tb/netlist_four_state_tb.sv
in the ``func`` mode with every clock at its own period (``cfg_clk`` rising
with every second ``mem_clk`` edge). All four resets are asserted from time
0 and released together at 203.3 ns. After 8 us each domain is reset alone
for 10 of its cycles while the others run, in the order mem, cfg, pix, cam,
with 4 us after each release. Then all four are asserted for 400 ns and
released one at a time in the same order, 400 ns apart, so that each release
finds the domains after it still held, as the interface page allows. The run
ends 4 us after the last release, at 30.35 us, and every release is followed
by at least 16 edges of each clock. The bench logs its four reset ports
after every change, and the script fails if a log line does not show the
reset or release announced before it. The bench's scan ports take the width
of the netlist's ``scan_out``.

While a domain is in reset, every data and control input of that domain
takes new random bits at each falling edge of its clock, with no protocol
behind them. Out of reset the inputs follow the interface page, with random
timing and data (``--seed``, 1 by default):

================== ==========================================================
Inputs             Out of reset
================== ==========================================================
AXI4-Lite          After every release the master writes DISP_SIZE (16 pixels
                   by 2 lines), LIST_LO and LIST_HI (LIST_BASE 0x1000) and
                   CTRL.ENABLE. It then reads random addresses, half of them
                   within the register map, and writes random bits and
                   strobes to ERROR. Every valid rises after a random gap and
                   holds its payload until it is taken. The payload is random
                   while its valid is low, and ``s_axil_bready`` and
                   ``s_axil_rready`` are random in every cycle.
AXI4 read          ``m_axi_arready`` is random in every cycle. The responder
                   queues every AR by ID and serves one burst at a time, the
                   two IDs in random order and each ID in issue order. A beat
                   is offered in two cycles of three and held until it is
                   taken. ID, length and ``m_axi_rlast`` follow the request,
                   and one beat in 64 returns SLVERR. A line burst carries
                   random pixels, a list burst the four entries described
                   below. The queues are dropped in a ``mem_clk`` reset,
                   because the fabric is reset with it.
``stop_req``       Short pulses. It rises with a chance of 1/512 per
                   ``mem_clk`` cycle and falls with 1/16, so most frames are
                   composed and a few stops are taken.
Raster             2 active and 2 blank lines, each 40 to 47 ``pix_clk``
                   cycles long at random. ``disp_line_start`` is high in the
                   first cycle of every line and ``disp_vblank`` changes only
                   with it. The raster runs on through every reset, and the
                   port carries random bits while ``pix_rst_n`` is asserted.
``blend_ready``,   Random in every cycle.
``cam_in``,
``scan_in``
================== ==========================================================

Each list entry is drawn at its AR. In six cases of eight it is a legal
layer: width 1 to 16 and X within the display, height 1 or 2, ARGB8888 or
RGB565, a random plane alpha, a 16-byte aligned base in a 4 KB page of its
own, a stride of 64 to 112 bytes, and Z equal to the entry's index (random
in one case of eight, so clashes and Z of 4 or more occur). In one case of
eight the entry has ENABLE at 0, and in one it is 32 random bytes. The bench
logs the control word of every entry. With ``blend_ready`` random some lines
exceed the stall allowance and are cut, which the interface page defines
(Line overrun). ``test_mode`` and ``scan_en`` stay 0. Flops without a reset
start unknown, and the run checks four things.

Control outputs. At every rising edge of its clock, from the first one on,
each control output must be 0 or 1, and each payload must be known while
its valid is high. The longest reset path is ``pix_rst_n`` through the port
synchronizer, ``pix_hold_n`` and a reset copy to the pipe flops, four flops
of 1 ns each. Every clock's first edge comes at 5 ns or later, so it already
finds the reset applied and no edge is skipped. The script fails if a first
edge comes within those 4 ns. The edges in reset are checked too, because
the interface page defines the readies and valids while a domain is in
reset.

=========== =============================================================== ==============================
Clock       Control outputs (always known)                                  Payload (known while valid)
=========== =============================================================== ==============================
mem_clk     ``m_axi_arvalid``, ``m_axi_rready``, ``stop_ack``               AR address, ID, length, size
                                                                            and burst with ``m_axi_arvalid``
cfg_clk     ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,       ``s_axil_rdata`` with
            ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,        ``s_axil_rvalid``
            ``s_axil_rresp``
pix_clk     ``blend_valid``                                                 each pipe's slice of
                                                                            ``blend_pixel`` with its valid
=========== =============================================================== ==============================

SRAM chip selects. The selects of the eight SRAMs (``csb0`` for the write
port, ``csb1`` for the read port, active low) are sampled at every
``pix_clk`` edge and must always be known. Both come from enables that reset
to 0 in the pix domain, so every select must be 1 at each edge that comes
more than 4 ns after the pix domain's reset was asserted (at time 0, and at
each reset of pix or of all four) and before its release. An edge within
those 4 ns may still see the last access.

Camera bus. ``cam_out`` is sampled with ``cam_in`` at every ``cam_clk``
edge. The cam release passes the two flops of its reset synchronizer, so the
west stage first takes ``cam_in`` at the third rising edge after the
release and ``cam_out`` carries that word after the fifth, as the interface
page states. Sampled just before each edge, ``cam_out`` must be 0 while
``cam_rst_n`` is asserted (from 4 ns after the assertion) and at the first
five edges after a release, and from the sixth edge on it must equal the
``cam_in`` sampled three edges earlier. It must be known at every edge, and
every cam release must be followed by at least 16 edges that carry data.

Read path. The first two checks only mean something for the read path if
bursts are in flight and pixels are sent, which random inputs alone never
gave (a random write sets CTRL.ENABLE about once in 1,024 writes). The bench
also samples ``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_rid``,
``m_axi_rlast`` and ``blend_ready``, and the script counts the ARs taken by
ID, the beats taken, the bursts ended by a taken ``m_axi_rlast``, the
``pix_clk`` edges with a ``blend_valid`` bit high and the pixels taken (valid
and ready of a pipe both high). It fails if any of these is 0: list ARs,
line ARs, list bursts, line bursts, ``blend_valid`` edges, pixels taken.

The script prints, for each of the nine releases, the edges checked up to
the next reset or release, how many had an unknown output, the ARs taken and
the edges with ``blend_valid`` high. Then come the edges at which each
control output was 1, the read path counts, the SRAM and ``cam_out`` counts,
and the first misses.

cfg_rst_n into mem_clk
~~~~~~~~~~~~~~~~~~~~~~

``make check-reset-crossing`` (part of ``check-flow``) runs
``scripts/reset_crossing.py`` on the synthesized netlist. Yosys flattens it,
and the script finds every flop that ``cfg_rst_n`` clears (its reset pin
reaches the port through logic) and every ``mem_clk`` flop whose data or
enable cone reaches one of them. Each such flop must be the first stage of an
``lcs_sync``, or the path must be listed in the script with its reason.
LIST_BASE into ``desc_ar_addr`` and DISP_SIZE and STOP_CUTOFF into
``shadow_display`` are listed as qualified, which also needs a ``mem_clk``
synchronizer of ``cfg_rst_n`` in the netlist, and the ERROR clear pulse is
listed as accepted. The sign-off crossing check does not see these paths,
because ``cfg_clk`` and ``mem_clk`` are related and their paths are left to
timing. On the netlist of an RTL whose list fetch took ENABLE directly and
had no synchronizer of ``cfg_rst_n``, the check fails with 100 unlisted paths
(ENABLE into ``pending_q``, ``state_q``, ``desc_ar_valid`` and
``desc_ar_addr``, and the two settings without their qualifier).

Bad inputs
~~~~~~~~~~

Each script takes ``--corrupt`` and then runs on a copy of the netlist in
which one pin is reconnected. The scan changes act on the middle flop of the
longest chain. The other switches change the bench instead. Every result
below is from the final netlist of R17, and each run ended with FAIL and a
non-zero exit.

======================================= ======================================= =====================================
Command                                 Change                                  Result
======================================= ======================================= =====================================
``scan_shift.py --corrupt scd``         SCD tied low in the copy                chain 12 ends after 457 flops
``scan_shift.py --corrupt sce``         SCE tied low in the copy                chain 12: 256 of 256 bits wrong
``scan_shift.py --corrupt reset``       RESET_B of a later flop driven from     chain 12: 98 of 256 bits wrong
                                        the Q of the middle flop's predecessor
``scan_shift.py --corrupt-select``      the bench holds ``csb0`` of pipe 0's    832 pin samples of that macro wrong,
                                        even SRAM at 0                          from cycle 0
``four_state.py --corrupt``             reset of the ``s_axil_rresp[1]`` flop   ``s_axil_rresp`` unknown at 46 edges,
                                        tied inactive in the copy               from the first ``cfg_clk`` edge (5 ns)
``four_state.py --corrupt cam_out[0]``  reset of the east stage of bit 0 tied   ``cam_out`` unknown at the first
                                        inactive in the copy                    ``cam_clk`` edge (6.734 ns)
``four_state.py --corrupt-cam``         D of the middle stage of bit 0 tied     ``cam_out`` unknown at 2,098 edges,
                                        to X in the copy                        from the fifth edge after the first
                                                                                release (262.626 ns), none in reset
``--x-input s_axil_arvalid``            the bench drives X on that input for    ``s_axil_arready`` and the other
                                        the whole run                           AXI4-Lite outputs unknown from 265 ns
``--x-input m_axi_arready``             as above                                ``m_axi_arvalid`` unknown from 865 ns,
                                                                                at the first list AR
``--x-input m_axi_rlast``               as above                                ``m_axi_arvalid`` unknown from
                                                                                1005 ns, after the first list burst
``--x-input m_axi_rdata``               as above                                ``s_axil_rdata`` unknown at a
                                                                                register read at 1585 ns,
                                                                                ``m_axi_arvalid`` from 3045 ns,
                                                                                ``blend_valid`` and the SRAM selects
                                                                                from 3440.541 ns
``--x-input blend_ready``               as above                                ``blend_valid`` unknown from
                                                                                3924.807 ns, at the first pixel
``--corrupt-release mem``               ``mem_rst_n`` released to X instead of  ``m_axi_arvalid``, ``m_axi_rready``,
                                        1 after its reset alone                 ``stop_ack`` unknown from 8315 ns and
                                                                                ``blend_valid`` and the SRAM selects
                                                                                from 8350.773 ns
``--corrupt-select``                    the bench holds ``csb0`` of pipe 0's    133 misses, from the first edge at
                                        even SRAM at 0 (a force)                5.631 ns
======================================= ======================================= =====================================

The runs with X on an AXI4 read input also fail the read path check, since
no line burst is issued once ``m_axi_arvalid`` is unknown. ``--x-input``
takes any of 17 inputs. X on ``scan_in`` must be ignored in the ``func``
mode, and that run passes with the same counts as seed 1. X on each of the
other 16 makes a control output unknown. So X on ``m_axi_arready``,
``m_axi_rlast`` and ``blend_ready``, which passed while the bench was random
only, is now caught as well, and so is X on ``m_axi_rid``, ``m_axi_rdata``
and ``m_axi_rresp``.

Results
~~~~~~~

On the final netlist of R17 (20 scan ports, 16,625 flops) both runs pass.
The scan shift takes 1,171 cycles and 102 s (14 s compile, 81 s simulation).
The 20 chains pass no inverter and all pass:

====== ======== ========== =====
Chains Domain   Flops      Shift
====== ======== ========== =====
0-12   mem_clk  901 to 915 pass
13-17  pix_clk  855 to 875 pass
18     cfg_clk  125        pass
19     cam_clk  434        pass
====== ======== ========== =====

Every SRAM pin followed its flop or tie in every cycle, and every macro clock
rose once per cycle. Known cycles start once the chain has filled up to the
macro's ``write_enable`` and ``read_enable`` flops:

=========== ========================== =========== ====== ======
SRAM        Selects from (chain)       Known       Writes Reads
=========== ========================== =========== ====== ======
pipe 0 even 17, 17                     707         339    346
pipe 0 odd  17, 17                     559         263    271
pipe 1 even 13, 16                     450         235    219
pipe 1 odd  17, 17                     453         221    223
pipe 2 even 13, 13                     349         196    190
pipe 2 odd  14, 14                     911         447    447
pipe 3 even 14, 14                     967         481    472
pipe 3 odd  16, 15                     455         221    254
=========== ========================== =========== ====== ======

So each macro was written in about half of its known shift cycles. The power
drawn by the macros during a shift has not been estimated.

The four-state run with seed 1 takes 75 s (15 s compile, 60 s simulation).
Every control output stayed known at all 3,035 ``mem_clk``, 1,518
``cfg_clk`` and 2,695 ``pix_clk`` edges:

============================= ======= ======= ======= ======= ======== ===========
Release                       mem_clk cfg_clk pix_clk Unknown ARs      blend_valid
============================= ======= ======= ======= ======= ======== ===========
all four together             800     400     710     0       12       174
each alone, the others run    400     200     355-356 0       7 to 14  105 to 153
mem, cfg, pix with later held 40      20      35-36   0       0        0
cam, the last of them         400     200     355     0       11       67
============================= ======= ======= ======= ======= ======== ===========

The SRAM selects were known at all 2,695 ``pix_clk`` edges, deselected at
the 133 edges in reset, and at 261 edges a macro was selected. ``cam_out``
was 0 at the 144 edges in reset and the 15 fill edges, and equal to
``cam_in`` three edges earlier at 2,095 edges (1,511 after the first
release, 292 after each cam release). Seeds 2 and 3 pass as well, and all
three reach the read path:

==== ======= ======= ======= =========== =========== ======== ======== ====
Seed List AR Line AR R beats Line bursts blend_valid Pixels   Stops    Time
                             ended       edges       taken
==== ======= ======= ======= =========== =========== ======== ======== ====
1    17      41      215     41          777         1,387    1        75 s
2    18      48      239     45          808         1,460    2        70 s
3    17      49      217     49          807         1,373    4        76 s
==== ======= ======= ======= =========== =========== ======== ======== ====

A line AR that did not end was dropped in a ``mem_clk`` reset or was still
open at the end of the run. Some parts of the read path are still not
reached. ``m_axi_rready`` fell only in reset (78 edges with each seed), so a
full return FIFO and the two-entry buffer were never seen. Every layer line
is one window of at most 16 pixels, so line reads never split at a window or
a 4 KB boundary. The responder never interleaves the beats of a list burst
with those of a line burst. In the staggered releases the 400 ns before the
next release are too short for a list read. CTRL.ENABLE is never cleared,
STOP_CUTOFF keeps its reset value, and the pixel values are checked for
being known only, not against a model.

Earlier results
~~~~~~~~~~~~~~~

From commit 1b87145, which added the resets of each domain alone, the bench
picked the reset port with a ``case`` on a string. The installed Icarus
(13.0) resolves such a ``case`` to its first item whatever the string, so
every reset alone and every staggered release acted on ``pix_rst_n``. The
runs of R06, R15 and R17 therefore reset the pix domain alone four times and
never reset mem, cfg or cam alone, and after the reset of all four they left
mem, cfg and cam held to the end of the run. Their figures for those
releases hold for the pix domain only, and the ``--corrupt-release mem``
result of R06 came from ``pix_rst_n`` released to X. The new ``cam_out``
check showed the fault, since ``cam_out`` kept moving through the cam reset
alone. The bench now compares the names one by one, and the port log makes
the script fail on a reset that does not reach its port. With the ``case``
put back into a copy of the bench, the script stops at the first reset
alone with ``reset ports at 1803.300 ns are pix=0 mem=1 cfg=1 cam=1``.

Clock trees
-----------

``scripts/clock_tree_check.sh`` checks the clock trees of the final layout. It
opens one OpenROAD session for each corner (ss_100C_1v60, tt_025C_1v80,
ff_n40C_1v95) and mode (func, shift), with propagated clocks, the corner's
extracted parasitics and no derates. The sinks of a domain are the clock pins
of flops and SRAMs that its port reaches through buffers and clock gates.
Skew is the spread of their rising arrivals, and insertion delay is the
latest arrival minus the reference, which is the port for every clock but
``pix_clk``. For ``pix_clk`` the reference is the arrival at GCLK of
``u_pix_gate``, and its 30 ungated sinks (26 in 1.2) are measured from it
too, since the tree builder balances them against the gated tree. The check fails on a skew
over 0.6 ns, an insertion delay over 3.5 ns, a tree pin over any
``-clock_path`` slew limit of the SDC (the SDCs set none), or a missing input,
an unannotated clock net or a domain without sinks. With a clkbuf_1 in place
of one leaf buffer, or with a 0.1 ns skew limit, it fails.

``scripts/utilization.tcl`` reports the area of the cells and SRAMs against
the core and fails above 68%, the utilization above which a block on met1 to
met4 is not expected to route cleanly. With the limit set to 50% it fails on
the trial route (52.0%).

Limits
------

The model gives no cycle-level stream: the testbench checks the order and
values of the transfers of each line, and the timing bounds stated on the
interface page, but the model cannot say in which cycle a pixel leaves. A
``cfg_rst_n`` within a few cycles of the start of a list read or of its
shadow write leaves the outcome of that read open. The cfg sweep of reset_min
places resets there. Its list does not change, so its frames are exact
either way, but whether the read was dropped is not checked. Underruns are
modelled only in a slow frame: outside the runs that reset ``mem_rst_n``,
overstall or slow a frame, UNDERRUN is expected 0.
