R10: placement by the data flow (global-placement trial)
========================================================

R06's placed layout has the logic packed into the north half of the spine
and the south half nearly empty. R10 tried to place by the data flow
instead: each pipe with its return FIFO at the height of its own SRAM row,
and the read master, list fetch, fetch scheduler and registers under the
north pins. The trial ran on R06's power-grid database in a scratch folder
at three threads, next to the committed placement script on the same
database. Every placement then went through the committed scan stage, the
resize stage with ``-max_wire_length 500`` added to its ``repair_design`` (as
the next pass will have it), and a scratch global route with the layer
adjustments of ``6_1_global_route.tcl`` and five rounds of antenna repair at
its 30% margin. No clock trees were built, so the 69 clock nets were left out
of the route, and no timing repair ran. The baseline reproduced R08's repair
exactly (1,072 long wires, 2,315 buffers in 1,868 nets, pix +0.741 ns,
mem +0.281 ns).

Fences
------

OpenROAD has no region command, so the fences were made in the database: an
EXCLUSIVE ``dbRegion`` with one box, a ``dbGroup`` on it, and the cells added
by their instance path (``g_pipe[p].u_pipe`` and ``g_pipe[p].u_return_fifo``
for pipe p, and ``u_axi_rd``, ``u_desc_fetch``, ``u_fetch_sched`` and
``u_cfg_regs`` for the control band). Global placement gives each group a
Nesterov region of its own. It counts every placement blockage of the die
as fixed area inside each region (167,223 um2, the two halves of the camera
band), so the first fences, sized by their cells alone, stopped at 114.7%
(GPL-0301). Each fence was then a band across the spine, 309 to 379 um high,
that held its cells at 45% plus that area. The control band hung from the
north core edge with pipes 0 and 1 below it, and pipes 3 and 2 stacked up
from the south edge, each centred on its row where its neighbour allowed.

Four variants were placed:

* A, the fences held through the committed timing-driven placement;
* B, the fences held through a plain placement stopped at 30% overflow,
  which shows the arrangement itself;
* C, B as the start, the fences removed, then the committed timing-driven
  placement with ``-skip_initial_place``;
* D, as C with ``-init_density_penalty 0.01``, so that the start is kept
  longer.

Global placement
----------------

Wire length is the half perimeter of every signal net, from cell centres
and SRAM pin positions, with the clock nets left out. The cell counts leave
out the taps and include the buffers that timing-driven placement keeps (B
has none).

=========================== ========= ========= ========= ========= =========
Figure                      Baseline  A         B         C         D
=========================== ========= ========= ========= ========= =========
Wire length (HPWL)          2.879 m   10.360 m  4.001 m   2.853 m   2.909 m
Nets over 500 um            1,041     6,656     2,423     1,101     1,167
Nets over 1,000 um          138       2,610     968       109       52
20th longest net            1,117 um  3,000 um  2,759 um  1,295 um  1,169 um
Cells                       51,945    55,843    43,289    51,573    51,787
=========================== ========= ========= ========= ========= =========

A fails twice over. A buffer that timing-driven placement keeps joins no
group, so it lands in the free area, and 1,384 cells of ``u_desc_fetch`` and
2,429 of ``u_layer_state`` ended outside the spine along the die edges. The
free logic (mainly ``u_layer_state``, which talks to every pipe and to the
scheduler) also had only the gaps between the bands and the edge strips. B,
without buffers, is still 39% above the baseline: a band 1,480 um wide
spreads each pipe thin, and the return FIFOs sit a row or more away from the
read master whose 128 data bits they all take. Released from B, placement
(C) went back to nearly the baseline's arrangement, with the return FIFOs
pulled to the middle and north of the spine. D kept the return FIFOs and
pipes 2 and 3 near their rows and packed the control logic at the north
edge. In every variant the 20 longest nets are the ``test_mode`` and
``scan_en`` ports and, after them, SRAM read-data nets from the capture flops
in the read channel to the pixel output (1.1 to 1.5 mm), because the
``dout1`` pins spread along the whole 683 um face.

Repair and global route
-----------------------

======================================== ============== ============== ==============
Figure                                   Baseline       C              D
======================================== ============== ============== ==============
Long wires found (RSZ-0037)              1,072          1,126          1,192
Buffers inserted (nets)                  2,315 (1,868)  2,384 (1,916)  2,398 (2,048)
Design area                              3,190,693 um2  3,189,155 um2  3,187,143 um2
Wire length after repair (HPWL)          3.587 m        3.539 m        3.609 m
Nets over 500 um after repair            235            181            155
Nets over 1,000 um after repair          11             13             7
Setup WNS at ss, pix_clk                 +0.741 ns      +0.470 ns      +0.574 ns
Setup WNS at ss, mem_clk                 +0.281 ns      -0.232 ns      +0.433 ns
Setup WNS at ss, cfg_clk                 +0.410 ns      +3.334 ns      +3.562 ns
Setup WNS at ss, cam_clk                 +2.821 ns      +2.832 ns      +3.025 ns
Hold WNS at ff                           +0.064 ns      +0.062 ns      +0.060 ns
Global-route wire length, no clock nets  5.002 m        4.966 m        5.021 m
Overflow                                 0              0              0
Worst setup at ss, global-route RC       -0.329 ns      -0.720 ns      +0.231 ns
Diodes inserted (five rounds)            3,237          2,667          2,973
Jumpers inserted                         826            605            773
Antenna nets left after the rounds       3              2              1
======================================== ============== ============== ==============

After repair the ``scan_in`` nets (0.7 to 2.9 mm) come first among the
longest nets in all three, followed by SRAM address and data nets of 650 to
700 um.

The cfg_clk gain is one path. In the baseline, the path from the list
fetch's state to the AXI4-Lite read data runs through 21 ``clkbuf_1`` wire
repeaters that the wire-length limit put into one net of ``u_cfg_regs``, and
it meets by 0.410 ns. With the control logic packed at the north edge (C and
D) the chain is gone. Otherwise the figures move in both directions. Wire
length stays within 1%, D has 8% fewer diodes and C 18% fewer, and D's
worst setup is 0.15 ns better while C's mem_clk path fails by 0.232 ns. C is
the baseline's arrangement reached from another start, so its distance from
the baseline is the spread between two ordinary placements, and D's gains are
within it. With one run of each, the arrangement cannot be told from that
spread, so no variant wins clearly and the placement script stays as it is.

Unchecked
---------

Clock trees, timing repair, the detailed route and sign-off were not run on
any variant, and the global route left the clock nets out. Each variant was
placed once, so the spread between placements is estimated from C alone.
Fences narrower than the spine or made of several boxes, and the SUGGESTED
region type, were not tried.
