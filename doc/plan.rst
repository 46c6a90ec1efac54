BLANES-LCS plan
===============

BLANES-LCS is the layer composition sequencer of the instrument-cluster
display pipe (1920 x 720 at 60 Hz). Each frame it reads a list of layer
descriptors over AXI4, fetches the visible part of every layer line by line
into on-chip line buffers, and sends one pixel per layer pipe and pixel clock
to the blender. It also carries the 144-bit rear-camera bus from west to east
through three registers. The block is built flat as one level,
``blanes_lcs``, in sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. Ports and registers are specified in doc/interface.rst.

Sizes
-----

``NUM_PIPES`` is 4. The worst line the product allows has four layers, and
each pipe owns two SRAMs, so three pipes would lose function and five would
need ten SRAMs.

==================================== =======================================
Quantity                             Value
==================================== =======================================
Pixel clock                          2000 x 740 x 60 Hz = 88.8 MHz
Active line                          1920 cycles, 80 cycles of horizontal blank
Vertical blank                       20 lines, 40,000 cycles
Worst line                           2 x 7,680 B (ARGB8888) + 2 x 3,840 B
                                     (RGB565) = 23,040 B in 21.6 us = 1.07 GB/s
Read port peak                       16 B x 100 MHz = 1.6 GB/s
One pipe's drain                     one 16-byte beat per 2 pix_clk = 710 MB/s
Ring per pipe                        1,024 words of 32 bits = 4 windows of 256
                                     pixels
Return FIFO per pipe                 16 entries of 128 data bits + 1 window-end bit
Line bursts outstanding              at most 16, one tag FIFO entry each
Read latency tolerated               2 us per burst at the worst line
Ring lead                            3 windows = 768 pixels = 8.6 us
Cells at synthesis                   43,271 and 8 SRAMs (the estimate was 35,000)
Flops                                16,545, of which 8,256 in the return FIFOs
==================================== =======================================

The read latency the design tolerates follows from the ring. A window slot is
freed when its 256 pixels have been read, and the next window is issued at
once, so the data for a window is requested three windows (8.6 us) before it
is needed. At the worst line the port is busy two thirds of the time, so the
four bursts of an ARGB8888 window (64 beats) wait at most for the bursts of
the other pipes already queued, about 1.4 us of data transfer, and a latency of
2 us per burst leaves 5 us of margin. The testbench's workload run checks
this with random latency up to 2 us.

Clocks and modes
----------------

========= ========= ========== ===============================================
Clock     Port      Period     Notes
========= ========= ========== ===============================================
pix_clk   pix_clk   11.261 ns  Asynchronous; gated at its root by ``u_pix_gate``
mem_clk   mem_clk   10.0 ns    Asynchronous
cfg_clk   cfg_clk   20.0 ns    ``mem_clk`` divided by two upstream; timed against
                               ``mem_clk``
cam_clk   cam_clk   13.468 ns  Asynchronous; pass-through only
========= ========= ========== ===============================================

Setup uncertainty is 0.3 ns (0.5 ns on ``cfg_clk``, 0.35 ns on ``cam_clk``)
and hold uncertainty 50 ps. The gated pixel clock is not a separate clock,
and its insertion delay is measured from the output of ``u_pix_gate``. The
mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode ``shift``
holds both at 1 and runs every clock at 20 MHz, with every clock gate forced
open by its test enable.

Paths between ``mem_clk`` and ``cfg_clk`` are timed, so LIST_BASE, DISP_SIZE
and STOP_CUTOFF drive the ``mem_clk`` logic directly, and the ERROR and STATUS
flops, which live in the ``mem_clk`` domain, are read directly by the register
file. A W1C write to ERROR is a one-cycle ``cfg_clk`` pulse, which ``mem_clk``
sees for two cycles. The asynchronous clear of the registers by ``cfg_rst_n``
is not timed, so ``lcs_desc_fetch`` takes ENABLE and ``cfg_rst_n`` through
synchronizers, starts no list read while the synchronized ``cfg_rst_n`` is low
and drops every list read that it overlaps. The list address leaves on the
fourth ``mem_clk`` edge after LIST_BASE is taken, and only if the synchronized
``cfg_rst_n`` is still high, so no address taken as the reset cleared it
reaches the port. The ERROR clear pulse is left as
it is, because a clear cut by the reset leaves each bit either cleared or kept.

Every other crossing is one of four kinds:

* a Gray-coded count (return FIFO pointers, consumed-window counts);
* a two-flop synchronized level or toggle (``shadow_ready``, the frame toggle,
  the restart handshake, the stop request, event toggles for ERROR, ENABLE and
  ``cfg_rst_n`` in the list fetch);
* data held stable and qualified by a synchronized handshake (the layer copy,
  the frame commit bit, the display width at restart, the FIFO words);
* a reset synchronizer.

Synchronizers, clock gates and SRAMs are instantiated only through
``lcs_sync``, ``lcs_reset_sync``, ``lcs_clock_gate`` and ``lcs_sram_512x32``.

Resets
------

Each reset port asserts asynchronously and is released by an
``lcs_reset_sync`` of its own clock. The pixel domain has three sources of
reset: ``pix_rst_n``, the clock stop and a reset of the ``mem_clk`` side. They
are combined into one flop on the ungated ``pix_clk`` (``pix_hold_n`` in
``lcs_clock_stop``), which is asynchronously cleared by the synchronized port
reset, and whose output drives the asynchronous reset input of one
``lcs_reset_sync`` per consumer on the gated clock. So no reset net drives
more than about 500 flops, and the release reaches every consumer on one
edge. In ``test_mode`` every ``lcs_reset_sync`` output is the reset port
itself, so shifting never resets a flop. The return FIFO storage has no reset.

Restart handshake
~~~~~~~~~~~~~~~~~

The two halves of each return FIFO and the window counts reset in different
domains, so the ``mem_clk`` side and the pixel side restart together through a
handshake. The ``mem_clk`` side of ``lcs_clock_stop`` has three states:

* FLUSH (the reset state): ``mem_flush`` is high. The scheduler issues
  nothing, the read master discards the beats of line bursts that are still
  outstanding, and once none is outstanding (``line_idle``) the write
  pointers, issued counts, line addresses and deadlines are cleared and the
  active ``mem_clk`` layer copy is disabled. The synchronized consumed counts
  and read pointers are ignored, and the comparison flops of the frame toggle
  and the error toggles copy their synchronized toggles, so no false frame,
  commit or error is taken. A launch that waits is dropped, and a commit
  that waits with it puts its list back (``shadow_ready``). FLUSH ends when
  ``line_idle`` has been high and the pixel side has been seen not running
  for four cycles; the state is then HOLD. The four cycles cover the toggles
  that a pixel domain reset flips, which pass two more flops than
  ``pix_run`` and so arrive up to three cycles after the pixel side is seen
  not running. After a reset of ``mem_clk`` with ``pix_clk`` paused or slow,
  that is long after the flush has started.
* HOLD: ``mem_hold`` is high and the ``mem_clk`` copy's display width and
  stop cutoff are held stable. A frame toggle that arrives now is kept
  pending. HOLD ends when the pixel side is seen running; the state is RUN.
* RUN: frame toggles are taken. If the pixel side is seen not running, the
  state is FLUSH. STATUS.PIX_RUNNING is high in RUN only.

The pixel side (``pix_run``, on the ungated ``pix_clk``) is cleared by any
pixel domain reset. It rises once the reset copies have been released and
``mem_hold`` is seen high, and in that cycle the pixel copy loads the display
width and stop cutoff (``pix_start``). If ``mem_flush`` is seen high while
``pix_run`` is high (a reset of the ``mem_clk`` side alone), the pixel domain
is reset through ``pix_hold_n``, so both sides go through the handshake
again. Because ``mem_hold`` is low in FLUSH and RUN, and FLUSH is entered
only after the pixel side is seen not running, the pixel side cannot pass the
handshake on a stale ``mem_hold``.

Minimum reset lengths are 4 cycles of the domain's own clock. The handshake,
not the reset length, covers the other domain: a reset of either side holds
its state until the other side has been seen to follow.

Clock stop
----------

The ``mem_clk`` part of ``lcs_clock_stop`` registers ``stop_req`` and runs:

1. IDLE: if ``stop_req`` and the synchronized ``stop_window`` (vertical blank,
   line at or before STOP_CUTOFF) are high, go to DRAIN.
2. DRAIN: ``stop_hold`` is high, so the scheduler issues no burst and no list
   read starts. A list read already started finishes. When no burst is
   outstanding (``axi_idle``) and no list read is busy, go to RESET.
3. RESET: ``stop_reset`` is raised. The ungated pixel part clears
   ``pix_hold_n``, so the pixel domain is reset, and two cycles later clears
   the root gate's enable, then reports ``gate_closed`` and its answer
   ``closed_answer``. The ``mem_clk`` side sees the pixel side not running
   and passes FLUSH into HOLD. When the gate and ``closed_answer`` are seen,
   or the gate and ``reset_answer`` (below), and the state is HOLD, go to
   STOPPED.
4. STOPPED: ``stop_ack`` is high. When ``stop_req`` is low, go to RESTART.
5. RESTART: ``stop_reset`` falls. The pixel part opens the gate, then sets
   ``pix_hold_n`` in the next cycle, and the reset copies release two cycles
   later. When ``gate_closed`` is seen low, its answer ``open_answer`` is
   seen and the handshake is in RUN, ``stop_ack`` falls and the state is
   IDLE.

A reset of ``mem_clk`` puts the state in IDLE with ``stop_hold``,
``stop_reset`` and ``stop_ack`` low, from any step. The pixel part then sees
``stop_reset`` low and opens the gate, and the pixel domain waits for the
``mem_clk`` side as after any reset of ``mem_clk``. A ``stop_req`` still high
after the release starts a new stop from IDLE.

The pixel part gives an answer only from the second edge after its port
reset, once its synchronizer of ``stop_reset`` holds a sample and not its
reset value: ``closed_answer`` is a gate closed with ``stop_reset`` seen high,
``open_answer`` a gate open with it seen low, and both reset to 0. A pixel
reset released before the pixel side has sampled ``stop_reset`` high
therefore cannot stand in for the closing that the stop waits for. A pixel
port reset that is still held counts instead: ``reset_answer`` is 1 from the
port reset to the first edge after its release, and it counts when seen in a
``mem_clk`` sample taken two or more cycles after ``stop_reset`` rose. The
reset was then held after the rise, so the pixel side samples ``stop_reset``
high after the release and keeps its gate shut, and a held reset does not
hold up the stop. The gate closes only once ``pix_hold_n`` has been low for two
cycles, also after a release that the reset value let through.

The stop window closes STOP_CUTOFF + 1 lines after the rising edge of
``disp_vblank``. On the full raster STOP_CUTOFF = 18 leaves one line (22.5 us)
before active video, more than the drain bound plus handshakes (2.2 us).
The worst stop time is then one frame minus the blank plus twice the drain
bound, below one frame whenever the blank is longer than about 400 cycles.

Units
-----

One module per file, named ``lcs_<unit>``; ``lcs_pkg`` holds the layer types.
The clock of each unit is given in parentheses.

* ``lcs_cfg_regs`` (cfg_clk, with the ERROR and STATUS flops on mem_clk): the
  AXI4-Lite slave and the registers of doc/interface.rst.
* ``lcs_desc_fetch`` (mem_clk): reads the list in one burst of
  2 x ``NUM_PIPES`` beats with ID 1, range-checks it and writes the shadow in
  one cycle at the end of the burst, together with the display size and stop
  cutoff taken from the registers at that time.
* ``lcs_layer_state`` (mem_clk and gated pix_clk): the shadow, the
  ``mem_clk`` copy and the pixel copy, ``shadow_ready``, the frame toggle and
  the commit.
* ``lcs_fetch_sched`` (mem_clk): per pipe, the line address, window and burst
  generation, the ring slot accounting, and the earliest-deadline choice.
* ``lcs_axi_rd`` (mem_clk): the AXI4 read master, the tag FIFO, the R skid
  buffer and the routing of beats to the return FIFOs and the list parser.
* ``lcs_return_fifo`` (mem_clk write half and storage, gated pix_clk read
  half): 16 x 129-bit flop FIFO with Gray pointers, the storage clock-gated by
  entry.
* ``lcs_line_buffer`` (gated pix_clk): two ``lcs_sram_512x32`` as a ring of
  1,024 words, even words in one and odd words in the other.
* ``lcs_pixel_out`` (gated pix_clk): pixel counting, coverage, format
  expansion, plane alpha and the output register slice.
* ``lcs_pipe`` (gated pix_clk): one line buffer and pixel output with the
  ring bookkeeping, fed by the read half of its return FIFO.
* ``lcs_raster`` (gated pix_clk): registers ``disp_line_start`` and
  ``disp_vblank`` (the latter resets to 1), counts lines and gives the frame
  edge and the stop window.
* ``lcs_clock_stop`` (mem_clk, and ungated pix_clk): the stop sequence, the
  restart handshake and the pixel domain reset.
* ``lcs_cam_pass`` (cam_clk): three 144-bit register stages.

Layer list and commit
~~~~~~~~~~~~~~~~~~~~~

``lcs_desc_fetch`` starts a list read when ENABLE is set, ``shadow_busy`` is
low, no read is busy, ``stop_hold`` is low and a read is pending. It takes
LIST_BASE at the start and sends the address on the fourth ``mem_clk`` edge
after the start, or drops the read if the synchronized ``cfg_rst_n`` has
fallen by then. A read is pending after the ``mem_clk`` reset and after every
frame start that ``lcs_layer_state`` launches, and a read that starts in the cycle of a frame
start is that frame's read. So a list that failed is read again in the next
frame, which mends a single failed read. When the burst ends with every beat
OKAY, the shadow is written in one cycle and ``shadow_ready`` rises.
``shadow_busy`` is high while a list waits and from each take of a frame
edge until its frame start, so the shadow keeps a committed list until the
``mem_clk`` copy has loaded it, and a list read starts with the frame start at
the earliest. While ``shadow_ready`` is high the shadow is never written.

At the rising edge of ``disp_vblank`` (``vblank_rise`` from ``lcs_raster``),
while ``pix_run`` is high, the pixel side of ``lcs_layer_state`` sets
``frame_commit`` to the synchronized ``shadow_ready``. In the next cycle it
loads the pixel copy from the shadow if that was high, through one registered
load enable per pipe, and toggles ``frame_toggle``. The toggle leaves the
pixel side only once the copy is made, even when ``pix_clk`` pauses just
after the edge. ``frame_commit`` has no reset and changes a cycle before the
toggle, so it is stable whenever the ``mem_clk`` side samples it, and a pixel
domain reset cannot clear it under a take.

The ``mem_clk`` side takes every toggle in RUN as it arrives. Taking it
increments FRAME and, if ``frame_commit`` is set, clears ``shadow_ready`` and
marks a commit; if not, it sets ERROR.LATE_LIST. Each take asks for a launch
of the frame's line reads. While a launch waits (``frame_abort``), the
scheduler ends each pipe's walk at its next window boundary, or after one more
window whose first burst was prepared before the edge was taken, and the launch
comes once no walk or request is left and every issued window has been
consumed (``frame_drained``). Edges taken before the launch share it. The
launch loads the ``mem_clk`` copy from the shadow if a commit is marked,
pulses ``frame_start`` two cycles later, which restarts every pipe of the
scheduler at its layer's first line and makes a list read pending, and flips
the launch toggle towards the pixel side together with the frame toggle
value that it covers.

From its frame start (``pix_frame_start``) each pipe discards every window
until the launch arrives (``pix_frame_launch``), and then restarts its window
sequence with the pixel copy's sizes. The ring is empty at that point,
because the launch waited until every issued window was consumed, and the
launch toggle crosses well ahead of the new frame's first beat. The pixel
side passes over a launch that does not cover its latest frame edge, since
the ``mem_clk`` side takes that edge and launches again. Normally the launch
comes a few cycles after the edge. After a read stall longer than the blank,
every edge in between is counted, the late frames underrun, and the frame
after the launch is composed in step.

Line fetch
~~~~~~~~~~

For each pipe the scheduler walks the layer's lines from Y to Y + HEIGHT - 1,
and each line in windows of 256 pixels (1,024 bytes in ARGB8888, 512 in
RGB565; the last window of a line may be shorter). The line address starts at
BASE and adds STRIDE per line, without a multiplier. A window is split into
bursts. Each burst runs to its 16th beat, the next 4 KB boundary or the window
end, whichever comes first, and the last beat of a window carries the
window-end bit into the return FIFO. Window w of the
frame goes to ring slot w mod 4.

A burst may be issued for a pipe when its ring has a free slot (issued
windows minus consumed windows below 4, or the window is already started) and
fewer than 16 line bursts are outstanding, which is the depth of the tag FIFO
in ``lcs_axi_rd``. A granted pipe competes again once its next burst is
prepared, 4 to 6 ``mem_clk`` cycles after the grant. Of the pipes with a burst
ready that may issue, the one with the earliest deadline, as registered in the
cycle before, wins (fewest first, lowest pipe on a tie). The deadline is the
number of pixels requested but not yet consumed. Bursts of different pipes
therefore interleave, and since every line read has ID 0 the data returns in
that order.

The ring is the buffer that covers the read latency. The return FIFO only
takes up the difference between the R channel, which can bring one beat per
``mem_clk``, and the line buffer, which writes one beat every second
``pix_clk``. A 16-beat burst that arrives back to back at an empty FIFO
leaves at most about 9 beats in it (16 - 16 x 10 / 22.5), so one burst always
fits. When the
scheduler has chosen several bursts of one pipe in a row and they return back
to back, that pipe's FIFO can fill. Each return FIFO tells the read master in
``mem_clk`` whether one more beat fits (``fifo_room``, from its write pointer
and the synchronized read pointer, so it may report full a few cycles late
but never overfull). A line beat waits in the two-entry R skid buffer until
its FIFO has room, and ``m_axi_rready`` falls while both entries are taken.
List beats are always taken by the parser, and in FLUSH the beats of
outstanding bursts are dropped without waiting. A beat that arrives with no
line burst outstanding is dropped too, since its tag would be stale.

The wait cannot turn into a deadlock. Every outstanding beat belongs to a
window whose ring slot the pixel side has already freed, so the pixel side
drains the FIFO whenever its clock runs, whatever the raster is doing. A stop
waits in DRAIN for every outstanding burst while the pixel clock still runs,
and a pixel domain reset leads to FLUSH, which drops the beats.

Ring and pixel output
~~~~~~~~~~~~~~~~~~~~~

The read half of the return FIFO gives one beat every second ``pix_clk``; the
line buffer writes its four words in two cycles, two words per cycle into the
two SRAMs. A slot is filled when its window-end beat has been written. The
pixel output reads a window only when its slot is filled, so no cycle reads
and writes one address. Each SRAM wrapper (``lcs_sram_512x32``) holds its own
copy of the write and read address and enable registers, so no register
drives both macros of a pipe across the die.
The SRAM's read data comes half a cycle after the rising edge and is
registered at the next rising edge in the same wrapper.

At each active line start the pixel output counts x from 0. Pixels from X to
X + WIDTH - 1 on a covered line come from the ring in order, one word per
pixel in ARGB8888 and one word per two pixels in RGB565. After the last pixel
of a window, the pipe increments its Gray-coded consumed count. The pipeline
from line start to the port is at most 8 cycles: register, count, read
address, SRAM read, capture, expansion, alpha, output slice.

If a line start comes before the line has been delivered, the pipe drops the
rest of the line and sets LINE_OVERRUN. The windows of that line not yet
consumed are discarded one at a time, each when its slot has been filled, so
the consumed count steps by one. From each frame start until the launch of
the new frame's reads, every window is discarded the same way. If a covered pixel is due and its slot is not filled, the pipe holds
``blend_valid`` low and sets UNDERRUN.

Unit connections
~~~~~~~~~~~~~~~~

The table gives the signals between units. Per-pipe signals are arrays over
``NUM_PIPES``; ``layer_t`` and ``display_t`` are in ``lcs_pkg``.

====================== ============ ================ ============================================
Signal                 From         To               Meaning (clock)
====================== ============ ================ ============================================
cfg_enable             cfg_regs     desc_fetch       CTRL.ENABLE (cfg_clk, synchronized there)
cfg_list_base[39:8]    cfg_regs     desc_fetch       LIST_BASE
cfg_display            cfg_regs     desc_fetch       DISP_SIZE and STOP_CUTOFF (display_t)
error_clear[31:0]      cfg_regs     cfg_regs (mem)   W1C pulse, one cfg_clk cycle
desc_ar_*              desc_fetch   axi_rd           valid, ready, addr[39:0], len[7:0]
desc_r_*               axi_rd       desc_fetch       valid, data[127:0], resp[1:0], last (ID 1)
shadow_we              desc_fetch   layer_state      write the shadow (mem_clk pulse)
shadow_layers          desc_fetch   layer_state      layer_t per pipe, checked
shadow_display         desc_fetch   layer_state      display_t
list_busy              desc_fetch   clock_stop,      a list read is in progress
                                    regs
range_error[P-1:0]     desc_fetch   cfg_regs         with shadow_we; replaces ERROR.RANGE
list_read_error        desc_fetch   cfg_regs         pulse
shadow_ready           layer_state  regs             level (mem_clk)
shadow_busy            layer_state  desc_fetch       a list waits, or a take its frame start
frame_start            layer_state  sched,           a frame was launched (mem_clk pulse)
                                    desc_fetch
frame_abort            layer_state  fetch_sched      a launch waits: end walks at window ends
frame_count[15:0]      layer_state  cfg_regs         FRAME
late_list              layer_state  cfg_regs         pulse
mem_layers             layer_state  fetch_sched      mem_clk copy, layer_t per pipe
mem_display            layer_state  layer_state(pix) held stable in HOLD
frame_drained          fetch_sched  layer_state      no walk or request, every window consumed
line_ar_*              fetch_sched  axi_rd           valid, ready, addr[39:0], len[3:0],
                                                     pipe[2:0], window_end
fifo_room              return_fifo  axi_rd           per pipe, one more beat fits (mem_clk)
consumed_gray[2:0]     pipe         fetch_sched      per pipe, windows consumed (gated pix_clk)
fifo_wr_valid          axi_rd       return_fifo      per pipe, one beat
fifo_wr_data[127:0]    axi_rd       return_fifo      shared
fifo_wr_window_end     axi_rd       return_fifo      shared
line_idle              axi_rd       clock_stop       no line burst outstanding
axi_idle               axi_rd       clock_stop       no burst of either ID outstanding
line_read_error        axi_rd       cfg_regs         pulse
mem_flush              clock_stop   sched, axi_rd,   FLUSH state
                                    fifo, regs,
                                    layer_state
mem_run                clock_stop   layer_state,     RUN state, STATUS.PIX_RUNNING
                                    regs
stop_hold              clock_stop   sched,           DRAIN to RESTART
                                    desc_fetch
stop_ack               clock_stop   port, regs       STOPPED
fifo_rd_*              return_fifo  pipe             valid, data[127:0], window_end, pop
vblank_rise            raster       layer_state,     frame edge (gated pix_clk pulse)
                                    pipes
line_start, line_y     raster       pipes            active line start pulse and its line
stop_window            raster       clock_stop       level (ungated pix_clk)
pix_run                clock_stop   layer_state,     pixel side in step (ungated pix_clk)
                                    raster
pix_start              clock_stop   layer_state      pulse in the cycle pix_run rises
pix_layers             layer_state  pipes            pixel copy, per pipe
pix_display            layer_state  pipes            display width and stop cutoff
pix_frame_start        layer_state  pipes            per pipe, the cycle after vblank_rise
pix_frame_launch       layer_state  pipes            per pipe, the launch of the frame's reads
overrun_toggle         pipe         cfg_regs         per pipe, synchronized there
underrun_toggle        pipe         cfg_regs         per pipe, synchronized there
pix_gate_enable        clock_stop   u_pix_gate       root gate enable (ungated pix_clk)
pix_hold_n             clock_stop   reset copies     pixel domain reset (ungated pix_clk)
====================== ============ ================ ============================================

Floorplan
---------

The die is a 4:3 rectangle whose core gives 45% utilization of the first
synthesized cell area plus the SRAMs; the sizes and the placement of every
object are derived in the floorplan section of the flow documents once the
first synthesis has been counted. The SRAMs stand in two columns of four,
with a placeable strip of 30 to 40 um between each SRAM and the west or east
core edge. Pipe p uses the west and east SRAM of row p. The rows alternate
FS, N, FS, N from north to south, so that the read faces (``dout1``) of rows
0 and 1 share one channel and those of rows 2 and 3 another, and the write
faces of rows 1 and 2 share the middle channel. The camera bus crosses the
macro field on met3 through the middle channel, in a band kept free of
cells, with the first and last stages at the channel's mouths and the middle
stage in the spine. The ``mem_clk`` and ``cfg_clk`` logic sits in the north
part of the spine under the AXI pins, and the pixel outputs along the south
edge. The ``pix_clk`` root gate sits at the centroid of its sinks.

Scan
----

Flops become scan flops in the flow and are stitched by placement after
global placement, in 20 chains that never leave their clock domain and never
end on a synchronizer's first stage. With about 16,700 flops, the chains are
planned per domain so that none exceeds 1,000 flops: 13 on ``mem_clk``, 5 on
``pix_clk``, and one each on ``cfg_clk`` and ``cam_clk``.

The line-buffer SRAMs are not deselected during a shift. Each macro's chip
selects are the inverted outputs of its own wrapper's enable flops (``csb0``
from ``write_enable``, ``csb1`` from ``read_enable``), which are scan flops on
the ``pix_clk`` chains, and ``web0`` is tied low. ``scan_en`` holds the root
gate open, so both macro clocks run with the shift clock. A macro is
therefore written at every shift edge at which the bit passing through its
``write_enable`` flop is 1, and read whenever the bit in ``read_enable`` is 1.
The address, write data and mask come from scan flops and tie cells
(``wmask0`` is tied to 1111), so the words written are shifted bits. This
does no harm to the shift or to the function. The read data (``dout1``) goes
only to the D pins of the capture flops, whose scan enable selects the chain
instead during a shift, and after the next reset no word is read before the
ring has been filled again. The line buffers lose their contents in a
shift, and a test program must not expect them to keep any.
