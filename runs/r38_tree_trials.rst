R38: tree-stage trials on R37's placement
=========================================

R37's tree stage (e37d3b6) estimated the gated ``pix_clk`` tree at 3.282 to
3.787 ns after the root gate's output at ss, over the 3.5 ns insertion
target before any route, and the first repair round measured the routed
tree at 3.170 to 3.674 ns. R38 looked for the cause on R37's own databases
(``5_1_cts.odb``, ``6_2_detailed_route.odb`` and round 1's SPEF) and ran the
tree stage again on R37's placed database (``4_3_resize.odb``) in a scratch
build folder, six threads as in the release runs. The unchanged script
repeated R37's tree stage figure for figure, so the trials compare like with
like.

Cause
-----

* One leaf of 20 sinks (pipe 1's pixel-out queue, ``clkbuf_leaf_362``) came
  5.242 ns after the port on the estimate, 0.16 ns after the 99th
  percentile of the 4,277 ``pix_clk`` sinks (5.082 ns; median 4.682 ns).
  Its path runs from a branch buffer 130 um from the leaf buffer 0.8 mm east
  and back over three branch nets with three clock buffers each, at 0.31 to
  0.47 ns of slew; the stage splits only branch nets of four clock buffers
  or more.
* The early-sink passes balance every sink against the latest one: they
  buffered 405, 274 and 74 ``pix_clk`` clusters (R33: 206, 9 and 13), so
  the whole gated tree moved up to that one leaf.
* Routed (round 1's SPEF, ss, derates off), the leaf sits at 3.493 ns after
  the gate, while 3,292 sinks behind balancing buffers were later than the
  repair stage's aim of 3.4 ns, the latest 3.674 ns. The placement estimate
  on the same routed database follows the SPEF closely (per sink, relative to
  the gate: 0.058 ns earlier on average, standard deviation 0.066 ns), so
  the estimate is not the cause.
* 21 balancing buffers in front of SRAM clock pins are named after the
  SRAM's module (``g_pipe[0].u_pipe/u_line_buffer/u_sram_even/clkbuf_skew_*``),
  and the repair stage matched only names that start with ``clkbuf_skew_``:
  it could not take them out. One SRAM clock pin behind such a buffer was at
  3.594 ns after the gate.
* The builder also puts a clkbuf_16 beside the gate's output as the only load
  of the gated net, in front of the tree's own first buffer 16 um away.

Trials
------

Figures are the tree stage's own estimate at ss, from the root gate's output:

=============================== ============================== =============
Trial                           Gated ``pix_clk`` sinks        Spread
=============================== ============================== =============
Unchanged (R37)                 3.282 to 3.787 ns              0.505 ns
Late leaves moved, any earlier  2.426 to 3.663 ns              1.237 ns
branch within 250 um
Late leaves moved to a branch   3.076 to 3.458 ns              0.382 ns
0.1 to 0.5 ns earlier, gate's
root buffer taken off
=============================== ============================== =============

In the second trial an SRAM clock pin moved onto a branch two levels up and
came 1.8 ns early, more than the passes can make up; the third trial allows
one level at most. In it four of six late leaves moved (pipe 1's leaf from
5.038 to 4.653 ns after the port), the root buffer's removal moved the gated
sinks 0.2 ns earlier (median 4.477 ns), and the latest sink ahead of the
passes came 0.003 ns after the 99th percentile. The other trees are
unchanged.

The third trial went on in the scratch folder at four threads through the
tree repair (gated ``pix_clk`` 3.060 to 3.433 ns; setup +0.003 ns at ss on
``mem_clk``, as in R37) and the global route: no overflow, setup +0.240 ns,
hold +0.125 ns, gated ``pix_clk`` 2.976 to 3.392 ns after the gate and
``mem_clk`` 2.794 to 3.232 ns after the port on the global route's estimate.

The third trial and the repair stage's name match are commit 353a2f0; its
clean ``make signoff``, R39 (``runs/r39_release_run.rst``), repeated the
third trial's tree stage and reached the GDS with setup +0.215 ns and hold
+0.109 ns, and stopped in sign-off.
