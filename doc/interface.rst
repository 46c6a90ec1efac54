BLANES-LCS interface
====================

This page gives what is seen at the ports and registers of ``blanes_lcs``,
fully enough to write a testbench from. The design itself is described in
the plan (doc/plan.rst). ``NUM_PIPES`` is 4 in the build, so the tables
below give the widths for four pipes.

Ports
-----

Every input is sampled by a flop of its clock at the block's edge and every
output comes from a flop, so no combinational path runs from an input to an
output. The AXI4 and AXI4-Lite fields that the design fixes (``m_axi_arsize``,
``m_axi_arburst``, the upper ``m_axi_arlen`` bits) are driven as constants.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =====================================================
Port           Dir   Width  Description
============== ===== ====== =====================================================
pix_clk        in    1      Pixel clock, 88.8 MHz (11.261 ns), from the display PLL
mem_clk        in    1      Fabric clock, 100 MHz
cfg_clk        in    1      Register clock, 50 MHz, ``mem_clk`` divided by two with
                            rising edges aligned
cam_clk        in    1      Camera clock, 74.25 MHz (13.468 ns)
pix_rst_n      in    1      Pixel domain reset, active low, asynchronous assertion
mem_rst_n      in    1      Fabric domain reset and AXI4 ARESETn
cfg_rst_n      in    1      Register domain reset and AXI4-Lite ARESETn
cam_rst_n      in    1      Camera pass-through reset
test_mode      in    1      0 in function; 1 in scan shift (reset pins from ports)
scan_en        in    1      0 in function; 1 in scan shift
scan_in        in    20     Scan chain inputs (unused in function)
scan_out       out   20     Scan chain outputs (0 in the RTL; the flow stitches
                            the chains)
============== ===== ====== =====================================================

``pix_clk`` may pause at the port, held low, at any time except in the two
steps of a clock stop that run on it: from the rise of ``stop_req`` to the
rise of ``stop_ack``, and from the fall of ``stop_req`` to the fall of
``stop_ack``. The pixel domain then keeps its state, and since the raster
inputs and the blender stream are sampled only on its edges, they pause with
it. Every bound on this page that is given in ``pix_clk`` cycles counts edges,
so a pause does not count against it. The ``mem_clk`` side keeps working. It
issues line reads only into ring slots that are already free, and the return
FIFOs fill as given for ``m_axi_rready`` below.

AXI4 read master (mem_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===================================================
Port             Dir   Width  Description
================ ===== ====== ===================================================
m_axi_arvalid    out   1      Read address valid
m_axi_arready    in    1      Read address ready
m_axi_arid       out   1      0 for line reads, 1 for the layer list
m_axi_araddr     out   40     Byte address, 16-byte aligned
m_axi_arlen      out   8      Beats minus one, at most 15
m_axi_arsize     out   3      Always 3'b100 (16 bytes)
m_axi_arburst    out   2      Always 2'b01 (INCR)
m_axi_rvalid     in    1      Read data valid
m_axi_rready     out   1      Read data ready, from a flop
m_axi_rid        in    1      Read ID
m_axi_rdata      in    128    Read data, byte 0 in bits 7:0
m_axi_rresp      in    2      Read response; anything but OKAY is an error
m_axi_rlast      in    1      Last beat of a burst
================ ===== ====== ===================================================

A burst never crosses a 4 KB boundary. Line reads use ID 0 and therefore
return in issue order. At most 16 line bursts and one list burst are
outstanding. The fabric must return every beat of a burst with the ID of its
request.

Read data enters a two-entry buffer, and ``m_axi_rready`` is a flop that
follows it:

============================================================ ================
Condition                                                    ``m_axi_rready``
============================================================ ================
``mem_rst_n`` asserted, and up to the third rising edge of   0
``mem_clk`` after its release (a reset synchronizer)
The buffer holds two beats after the last rising edge        0
Otherwise                                                    1
============================================================ ================

The oldest beat leaves the buffer at the rising edge after it arrives, unless
it is a line beat and the return FIFO of its pipe is full, in which case it
waits. A list beat at the head never waits, and neither does a beat that is
dropped (in a flush, or with no line burst outstanding). So the buffer fills
only when a line beat waits and one more beat is accepted behind it.

Each pipe's return FIFO holds 16 beats and passes one to the ring every second
``pix_clk`` cycle. The ``mem_clk`` side learns that a beat has left through a
synchronizer, a few cycles late, so a FIFO may count as full a little longer
than it is, never shorter. In normal operation ``m_axi_rready`` therefore
falls for a few cycles at a time, and only when several line bursts of one
pipe return back to back.

While the pixel side takes nothing (``pix_clk`` held, see above), the count is
exact. The pipe of a line burst is the one whose layer holds its address.
Starting with every FIFO empty, the port accepts beats up to and including
the first one whose pipe has already had 16 beats accepted, then one more beat
of any kind, and ``m_axi_rready`` is low from the next cycle until
``pix_clk`` runs again. For example, line bursts of one pipe returned back to
back are accepted for exactly 18 beats, 16 in the FIFO and two in the buffer,
and beats of other pipes accepted in between go to their own FIFOs. A full
FIFO drains into the ring in about 40 ``pix_clk`` cycles.

AXI4-Lite slave (cfg_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===================================================
Port             Dir   Width  Description
================ ===== ====== ===================================================
s_axil_awvalid   in    1      Write address valid
s_axil_awready   out   1      Write address ready
s_axil_awaddr    in    8      Write byte address
s_axil_wvalid    in    1      Write data valid
s_axil_wready    out   1      Write data ready
s_axil_wdata     in    32     Write data
s_axil_wstrb     in    4      Byte strobes
s_axil_bvalid    out   1      Write response valid
s_axil_bready    in    1      Write response ready
s_axil_bresp     out   2      OKAY, or SLVERR for an unmapped or unaligned address
s_axil_arvalid   in    1      Read address valid
s_axil_arready   out   1      Read address ready
s_axil_araddr    in    8      Read byte address
s_axil_rvalid    out   1      Read data valid
s_axil_rready    in    1      Read data ready
s_axil_rdata     out   32     Read data (0 with SLVERR)
s_axil_rresp     out   2      OKAY, or SLVERR for an unmapped or unaligned address
================ ===== ====== ===================================================

The slave serves one transaction at a time. A write is accepted when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and ``s_axil_awready`` and
``s_axil_wready`` are asserted together in that cycle. When a read and a write
are both waiting in the same cycle, the read is served first, so it returns
the value from before the write. A new request is accepted only after the
previous response has been taken.

Clock-stop handshake (mem_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ===== ====== ========================================================
Port      Dir   Width  Description
========= ===== ====== ========================================================
stop_req  in    1      Stop request, level
stop_ack  out   1      High while the pixel clock is stopped
========= ===== ====== ========================================================

Blender stream and raster (pix_clk, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===================================================
Port             Dir   Width  Description
================ ===== ====== ===================================================
blend_valid      out   4      One valid per pipe
blend_ready      in    4      One ready per pipe
blend_pixel      out   132    Pipe p in bits 33p+32 to 33p: coverage in bit 32,
                              ARGB8888 in bits 31 to 0
disp_line_start  in    1      One-cycle pulse at the start of every line, active
                              and blank
disp_vblank      in    1      High during the lines of vertical blank
================ ===== ====== ===================================================

Camera pass-through (cam_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ===== ====== ==========================================================
Port     Dir   Width  Description
======== ===== ====== ==========================================================
cam_in   in    144    Camera bus from the rear-camera block, west edge
cam_out  out   144    Camera bus to the video encoder, east edge
======== ===== ====== ==========================================================

``cam_out`` equals ``cam_in`` delayed by exactly three ``cam_clk`` cycles: the
value sampled at rising edge n appears after rising edge n+2. While
``cam_rst_n`` is asserted ``cam_out`` is 0. The release passes a two-flop
synchronizer, so ``cam_out`` stays 0 up to the fourth rising edge after the
release and carries delayed data from the fifth on.

Raster and pixel stream
-----------------------

``disp_vblank`` changes only in a cycle in which ``disp_line_start`` is high. A
frame is the run of active lines (``disp_vblank`` low) followed by the blank
lines. The rising edge of ``disp_vblank`` starts vertical blank, and the
layer list is committed there. Active lines are numbered from 0 at the first
line after the falling edge of ``disp_vblank``.

A frame, active and blank lines together, must last at least 32 ``pix_clk``
cycles. The ``mem_clk`` side takes each frame edge within a few cycles, and
the next edge must not come before the fall of SHADOW_READY that a commit
causes has reached the pixel side. Every frame edge is counted in FRAME. If
the line reads of a frame are still under way at the next edge, as after a
read stall or on a frame shorter than its reads, they end at the next window
boundary, or after one more window whose first burst was prepared before the
edge was taken, and the new frame's lines underrun until its own reads have
started. Each frame shows only its own list. The full raster's frame is 16.7
ms.

Once the pixel domain knows the display width (from the first layer list that
has been committed since the last reset of ``mem_clk``), every pipe sends
exactly ``DISP_SIZE.WIDTH`` transfers in every active line, for x = 0 to
width minus 1, whether or not its layer covers them. A pixel that the layer of
the pipe does not cover is sent as 0 with coverage 0. The first transfer of a
line is valid at most 8 ``pix_clk`` cycles after the cycle in which
``disp_line_start`` is high at the port: if that cycle is edge 0, the first
``blend_valid`` is seen high at or before edge 8.

For a covered pixel, ``blend_pixel`` gives

* ARGB8888 source: A, R, G, B as read, with A replaced by round(A * plane
  alpha / 255), computed as ``t = A * PA + 128; A' = (t + (t >> 8)) >> 8``;
* RGB565 source: R = {R5, R5[4:2]}, G = {G6, G6[5:4]}, B = {B5, B5[4:2]} and
  A = plane alpha (a source alpha of 255).

The blender must accept one pixel per cycle during active video. In each line
it may hold ``blend_ready`` low while ``blend_valid`` is high in at most
(horizontal blank minus 8) cycles, which is 72 on the full raster. A longer
stall, or line data that comes later than the ring can cover (an underrun),
lets the next line start cut the line, as described under Line overrun below.
Apart from a reset of the pixel domain, that is the only way an active line
can send fewer than WIDTH transfers once the width is known.

After any reset of the pixel domain (the port, a clock stop, or a reset of
``mem_clk``), the first frame composed is the one that follows the first full
rising edge of ``disp_vblank`` after the reset, provided a layer list is
ready. Lines before it carry coverage 0 (after a reset of ``mem_clk`` alone
they carry no transfers until the first commit, since the width is not yet
known). A line that starts as the pixel domain leaves reset may be absent and
may set LINE_OVERRUN.

The pixel domain takes an edge only once it runs again. After ``pix_rst_n``
that is 4 to 48 ``pix_clk`` cycles after the release, and never before the
``mem_clk`` side has drained the line reads that were outstanding when the
reset was asserted. A release less than that before a rising edge of
``disp_vblank`` therefore allows two outcomes, and the same holds when the
list read after a reset of ``mem_clk`` may end just before or just after the
edge:

* the edge commits the list, and the frame after it is composed;
* the edge passes, and the frame after it is uncovered (every active line
  absent or complete with coverage 0); the next edge commits the list.

A frame is one or the other as a whole, and the frame after the next edge is
composed in both cases. For example, a ``pix_rst_n`` released 10 cycles before
the edge that ends frame f may leave frame f+1 composed or uncovered, and
frame f+2 is composed.

A reset of the pixel domain that comes within a few cycles after a frame edge
may cancel the edge's commit, so the list waits for the next edge. FRAME
counts the edge unless the reset came before the ``mem_clk`` side took it.

Line overrun
~~~~~~~~~~~~

If a line start arrives before a pipe has delivered its line, the pipe cuts
that line, starts the new one and sets its LINE_OVERRUN bit. The frame edge
cuts the last active line in the same way. The pipe sees the line start one
cycle after the port. Say the cut line has sent its first k pixels, and the
edge at which ``disp_line_start`` is high is edge 0, as for the 8-cycle bound:

===================== ==========================================================
Transfers             Rule
===================== ==========================================================
Cut line              Pixels 0 to k - 1 of the line, in order, with the values
                      of a complete line
Edge 1 of the next    May carry pixel k of the cut line, the one waiting in the
line                  output register, if ``blend_ready`` takes it. No other
                      transfer of the cut line is sent, at this or any later
                      edge
From edge 2 on        Only the next line's own pixels, from x = 0, in order and
                      with their normal values. A blank line carries none
===================== ==========================================================

If the pixel taken at edge 1 is the last one of the cut line (k = WIDTH - 1),
the line counts as delivered and LINE_OVERRUN is not set.

In general, two things about the next line are not specified: when its first
pixel comes and how many pixels it sends. Before it can read its first window,
the pipe discards the windows of the cut line that it has not shown, one at a
time and each only once it has arrived from memory. Its first pixel can
therefore come later than 8 cycles after the line start, by a read latency or
more when windows of the cut line are still to be read, and the pipe may set
UNDERRUN for it. A late line whose
blender takes its whole stall allowance can be cut in turn, and it is then a
cut line for the line after it, under the same rule. A line that follows a
complete line starts within 8 cycles again, and the next frame is composed
correctly, because the rings stay in step. When every layer line of the pipe
is one window (WIDTH up to 256) and the blender does not stall, the windows
left behind are already in the ring, so the next line starts a few cycles late
and is complete.

Layer list
----------

The list has ``NUM_PIPES`` entries of 32 bytes at ``LIST_BASE``, read in one
burst. A field's bit positions are within the 32-bit word at the given byte
offset, and the list is little-endian. Bits that the table does not name are
ignored.

====== ========== ======== ======================================================
Offset Field      Bits     Description
====== ========== ======== ======================================================
0x00   BASE_LO    31:0     Byte address of the layer's first pixel, bits 31:0
0x04   BASE_HI    7:0      Address bits 39:32
0x08   STRIDE     15:0     Bytes from one layer line to the next
0x0C   ENABLE     0        1 to show the layer
0x0C   FORMAT     1        0 ARGB8888 (4 bytes), 1 RGB565 (2 bytes)
0x0C   ALPHA      15:8     Plane alpha
0x0C   Z          18:16    Z-order, which selects the pipe
0x10   X          11:0     Left column on the display
0x10   Y          27:16    Top line on the display
0x14   WIDTH      11:0     Width in pixels
0x14   HEIGHT     27:16    Height in lines
0x18   reserved            Ignored
0x1C   reserved            Ignored
====== ========== ======== ======================================================

An ARGB8888 pixel is a 32-bit word with A in bits 31:24, R in 23:16, G in 15:8
and B in 7:0. Two RGB565 pixels share a 32-bit word, the left one in bits
15:0, with R in bits 15:11, G in 10:5 and B in 4:0.

An entry with ENABLE at 0 is ignored. An enabled entry fails the range check,
is disabled and sets its bit in ERROR.RANGE if any of these hold:

* WIDTH or HEIGHT is 0, X + WIDTH > DISP_SIZE.WIDTH, or Y + HEIGHT >
  DISP_SIZE.HEIGHT;
* BASE or STRIDE is not a multiple of 16, or STRIDE < WIDTH times the pixel
  size;
* Z is not below ``NUM_PIPES``;
* Z equals the Z of another enabled entry that passes the checks above (both
  entries fail).

A pipe that no entry names after the check shows nothing (coverage 0). If any
beat of the list returns a response other than OKAY, the whole list is
discarded, ERROR.LIST_READ is set and the list is read again in the next
frame.

The list is read when ENABLE is set, no list is waiting to be committed and
no read of it has been made in the current frame. In practice that is once at
enable and then once in every vertical blank, right after the commit. A list
read in frame f is committed at the rising edge of ``disp_vblank`` that ends
the active lines of frame f+1 and is shown from frame f+2. If no list is
ready at that edge, the layers stay as they are and ERROR.LATE_LIST is set.

Registers
---------

The registers are 32 bits wide at byte offsets from the base of the AXI4-Lite
window. Reserved bits read as 0 and ignore writes. Any other offset, or an
address whose bits 1:0 are not 0, gives SLVERR. Writes honour
``s_axil_wstrb``.

====== =========== ====== ===========================================================
Offset Name        Access Description
====== =========== ====== ===========================================================
0x00   CTRL        RW     Bit 0 ENABLE: read the layer list every frame
0x04   STATUS      RO     See below
0x08   LIST_LO     RW     Bits 31:8 give LIST_BASE bits 31:8; bits 7:0 read as 0
0x0C   LIST_HI     RW     Bits 7:0 give LIST_BASE bits 39:32
0x10   DISP_SIZE   RW     Bits 11:0 WIDTH, bits 27:16 HEIGHT (must not exceed the
                          active area of the raster)
0x14   STOP_CUTOFF RW     Bits 7:0: the last blank line, counted from 0 at the
                          rising edge of ``disp_vblank``, in which a stop may start
0x18   ERROR       W1C    See below
0x1C   FRAME       RO     Bits 15:0: frames started since the reset of ``mem_clk``
====== =========== ====== ===========================================================

Reset values: CTRL 0, LIST_BASE 0, DISP_SIZE 720 lines by 1920 pixels
(0x02D0_0780), STOP_CUTOFF 18, ERROR 0, FRAME 0.

DISP_SIZE and STOP_CUTOFF are taken when a list read ends, as its last beat
leaves the read buffer, and apply from that list's commit.

STATUS:

==== =============== ==========================================================
Bit  Name            Description
==== =============== ==========================================================
0    SHADOW_READY    A checked list waits for the next commit
1    LIST_BUSY       A list read is in progress, from its start (its address
                     follows four ``mem_clk`` cycles later) until the shadow is
                     written, the read has failed or it is dropped
2    STOPPED         Same as ``stop_ack``
3    PIX_RUNNING     The pixel domain is out of reset and in step with mem_clk
                     (it stays 1 while pix_clk is paused)
==== =============== ==========================================================

ERROR (write 1 to clear; a hardware event in the cycle of the clear wins):

====== ============= ==========================================================
Bits   Name          Description
====== ============= ==========================================================
3:0    RANGE         Entry i failed the range check in the last list read
11:8   LINE_OVERRUN  Pipe p received a line start before its line was delivered
19:16  UNDERRUN      Pipe p had no pixel ready during a line (set once per
                     line, at its first gap)
24     LIST_READ     A list read returned a response other than OKAY
25     LATE_LIST     No list was ready at a commit edge
26     LINE_READ     A line read returned a response other than OKAY (its beats
                     are still used, so the rings stay in step)
====== ============= ==========================================================

RANGE holds the result of the last list read that returned OKAY, so it is
replaced (not accumulated) at the end of each such read. The ERROR and
STATUS bits are held in the ``mem_clk`` domain, so a reset of ``cfg_clk``
alone does not clear them.

Clock stop and restart
----------------------

Software raises ``stop_req`` and waits for ``stop_ack``. The stop starts in
the first cycle in which ``stop_req`` is high and the raster is in a blank
line at or before the STOP_CUTOFF of the list in use; a request after the
cutoff waits for the next vertical blank. The block then stops issuing reads,
lets a list read that has started finish, waits for every outstanding burst,
resets the pixel domain, stops ``pix_clk`` at its root gate two cycles later
and raises ``stop_ack``.
The stop completes within one frame of the request, provided the blank is
longer than about 400 ``pix_clk`` cycles.

When ``stop_req`` falls, the clock is restarted and the pixel domain reset is
released within 16 ``pix_clk`` cycles. ``stop_ack`` falls once the pixel
domain is out of reset and in step with the ``mem_clk`` side, so the time from
the fall of ``stop_req`` to the fall of ``stop_ack`` bounds the release.
Composition resumes, from the list that was waiting when the stop was taken,
at the first rising edge of ``disp_vblank`` after the pixel domain runs again
(a few cycles before ``stop_ack`` falls), with the two outcomes of a release
close to an edge. If ``stop_req`` falls
before the stop has started, the request is dropped; once started, a stop
completes and is then undone at once. A ``pix_rst_n`` during a stop leaves it
as it is: ``stop_ack`` rises only with the root gate shut, and the clock stays
stopped until the restart.

After ``pix_rst_n`` the stop window stays closed until the next rising edge of
``disp_vblank``. Until the first list is committed after a reset of
``mem_clk``, a stop starts only in blank line 0.

A reset of ``mem_clk`` ends a stop at any step: ``stop_ack`` is low while
the reset is asserted, and composition resumes as after a reset of
``mem_clk`` alone. A ``stop_req`` that is still high after the release is a
new request: it starts in blank line 0, the current one if the release comes
in it.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer of
its own clock. While a domain is in reset, no port of that domain accepts a
transfer: ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low
in a ``cfg_clk`` reset, ``m_axi_arvalid`` and ``m_axi_rready`` are low in a
``mem_clk`` reset, and ``blend_valid`` is low in a pixel domain reset.
``stop_ack`` is low in a ``mem_clk`` reset.

============== ======================== =============================================
Reset          Minimum length           Effect of this reset alone
============== ======================== =============================================
pix_rst_n      4 ``pix_clk`` cycles     Pipes, raster and pixel copy of the layers
                                        are reset; the ``mem_clk`` side flushes every
                                        pipe and both restart together. Composition
                                        resumes as after a restart.
                                        Line bursts requested up to four ``mem_clk``
                                        cycles after the assertion are drained with
                                        the flush.
mem_rst_n      4 ``mem_clk`` cycles     Outstanding reads, the list and the line
                                        state are dropped (the fabric is reset with
                                        it). The pixel domain is reset too, within
                                        four ``pix_clk`` edges of the assertion, held
                                        until the ``mem_clk`` side runs, and the
                                        first list is read again once ENABLE is set.
cfg_rst_n      4 ``cfg_clk`` cycles     Registers return to their reset values, so
                                        list reads stop (ENABLE is 0). The layers in
                                        use stay on the display. A list read under
                                        way when the reset asserts, or during it, is
                                        dropped without an error, so the next edge
                                        finds no list (LATE_LIST); one that starts
                                        as the reset asserts sends no address, so
                                        every list address is the LIST_BASE that
                                        software wrote. A write not yet
                                        answered when the reset asserts may be lost,
                                        and one to ERROR may clear some bits only.
cam_rst_n      4 ``cam_clk`` cycles     The three pass-through stages are cleared.
============== ======================== =============================================

An access in the first cycle after a reset ends is served normally.
