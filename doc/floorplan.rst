BLANES-LCS floorplan
====================

The floorplan follows the data flow of the block. The AXI4 and AXI4-Lite
ports and the ``mem_clk`` and ``cfg_clk`` logic sit along the north edge of a
central spine, the eight line-buffer SRAMs stand in two columns on either side
of it, and the pixel outputs leave from the south edge. The camera bus crosses
the whole die from west to east through the middle channel of the SRAM field.
Every object is placed by a script that finds it by name or by master
(``flow/scripts/2_floorplan.tcl``).

Die size
--------

The outline was derived once, from the first synthesis at RTL freeze, and is
now fixed as numbers in ``flow/scripts/2_floorplan.tcl``, so a change of
synthesis settings or of the RTL no longer moves it. The core was sized for
45% utilization of that synthesized cell area plus the SRAMs, and the die is a
4:3 rectangle with a 10 um margin around the core for the pins. With the die
4k by 3k, the core is (4k - 20)(3k - 20) um, and k follows from the quadratic
(k = 733.92 um). Scan, the clock trees, timing repair, taps and antenna diodes
add to the cells after synthesis, and the final layout must stay at or below
68% of the core (``scripts/utilization.tcl``), above which a block routed on
met1 to met4 alone is at risk. The die area, 6,463,663 um2, is held to at most
6,470,000 um2 by the limits file. The derivation used these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Quantity
     - Value
   * - Standard-cell area after synthesis
     - 586,304 um2
   * - SRAM area, 8 x 683.10 x 416.54 um
     - 2,276,308 um2
   * - Core area at 45%
     - 6,361,360 um2
   * - Die
     - 2935.68 x 2201.76 um
   * - Core (rows snapped to the unithd site)
     - 10.12 to 2925.60 um by 10.88 to 2189.60 um (2915.48 x 2178.72 um)

The standard cells fill only about a seventh of the free core. The die is set
by the SRAMs and the 45% rule, so global placement runs at a target density
of 0.5 and the cells form clusters near their pins instead of spreading out.

SRAM field
----------

The macro is 683.10 um wide and 416.54 um high. Its pins, read from the LEF,
sit on all four faces:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Face (orientation N)
     - Pins
     - Layer
   * - South (long)
     - ``din0[31:0]``, ``dout0[31:0]``, ``wmask0``, ``addr0[1:0]``,
       ``addr1[8:7]``
     - met4
   * - North (long)
     - ``dout1[31:0]``, ``addr1[1:0]``, ``clk1``
     - met4
   * - West (short)
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     - met3
   * - East (short)
     - ``csb1``, ``addr1[6:2]``
     - met3

Port 0 writes and port 1 reads, so the write data (``din0``) is on the south
face and the read data (``dout1``) on the north face of an unflipped macro.
The read data is captured at once in ``lcs_sram_512x32``, and each ``dout1``
pin may drive only 27.6 fF, so the capture flops must be within about 100 um
of their pins. No rotation fits the die height, so the rows alternate
orientation instead. From north to south they are FS, N, FS, N: row 0 (FS)
turns its read face down and row 1 (N) turns its read face up, so both read
faces meet in one channel, and rows 2 and 3 do the same further south. The
write faces of rows 1 and 2 then share the middle channel, and those of rows
0 and 3 face strips along the north and south core edges.

Pipe p uses the west SRAM of row p for its even words and the east SRAM for
its odd words (``g_pipe[p].u_pipe.u_line_buffer.u_sram_even`` and
``u_sram_odd``). Both short faces carry used pins, so each column stands
35 um from its core edge, which leaves a placeable strip with its own taps for
the port 0 and port 1 address drivers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Gap, north to south
     - Height
     - Contents
   * - North strip
     - 77 um
     - write-data drivers of row 0
   * - Read channel, rows 0 and 1
     - 80 um
     - ``dout1`` capture flops of pipes 0 and 1
   * - Middle channel, rows 1 and 2
     - 198 um
     - write-data drivers of rows 1 and 2, camera band
   * - Read channel, rows 2 and 3
     - 80 um
     - ``dout1`` capture flops of pipes 2 and 3
   * - South strip
     - 77 um
     - write-data drivers of row 3

Each SRAM's top edge is placed on a multiple of 6.9 um, the global router's
GCell pitch, and the gaps above are the result of that snapping. With the
edge 0.8 um above a GCell line, the GCells over the top face had no vertical
capacity and the dout1 and din0 pins overflowed (runs R04 and R05). Rows within 2 um of a macro are cut.

Camera band
-----------

The 144-bit camera bus passes through three register stages (``stage_west``,
``stage_middle`` and ``stage_east`` in ``lcs_cam_pass``). The SRAMs block
met1 to met4, so the bus crosses the macro field on met3 through the middle of
the middle channel. Between the macros a band 120 um high is kept free of
cells by a placement blockage, and its rows are cut so that it gets no taps.
The channel's mouths at the west and east strips stay open for the first and
last stages and the port buffers, and the middle stage is placed in the
spine. ``cam_in[i]`` and ``cam_out[i]`` sit on the same met3 track, one track
(0.68 um) apart, so the 144 wires take 98 um of the band and run straight.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Placement
   * - North
     - ``m_axi_*``, ``s_axil_*``, ``stop_req``, ``stop_ack``, ``mem_clk``,
       ``cfg_clk``, ``mem_rst_n``, ``cfg_rst_n``
     - over the spine, met2
   * - South
     - ``blend_*``, ``disp_*``, ``pix_clk``, ``pix_rst_n``, ``scan_*``,
       ``test_mode``
     - over the spine, met2
   * - West
     - ``cam_in``, ``cam_clk``, ``cam_rst_n``
     - middle channel, met3
   * - East
     - ``cam_out``
     - middle channel, met3

Within each region the pin placer orders the pins by the cells they connect
to. The camera bus is placed explicitly, as described above.

Power grid
----------

Signals route on met1 to met4, and the supply uses met4 and met5. The
standard-cell rows have met1 rails. Vertical met4 straps (1.6 um wide, 27.14 um
pitch) run over the core outside the macros, and horizontal met5 straps
(1.6 um, 27.2 um pitch) run over the whole core, SRAMs included. Each SRAM
carries its supply as met4 rings (``vccd1``, ``vssd1``) along its short faces,
and the met5 straps cross those rings and are joined to them by vias, about
fifteen straps per ring. The cells' ``VPWR`` and ``VGND`` and the SRAMs'
``vccd1`` and ``vssd1`` join one pair of nets, ``VDD`` and ``VSS``, whose pins
are the met5 straps.

Clocks
------

The ``pix_clk`` root gate ``u_pix_gate`` feeds every gated pixel register and
all sixteen SRAM clock pins, and insertion delay is counted from its output.
After global placement it is moved to the centroid of the clock pins that it
reaches (through the return FIFOs' read-side clock gates), which lands in the
spine near the middle of the die. The tree is built from there.

The trees are built by OpenROAD's tree builder with clkbuf_4, 8 and 16, sink
clusters of 20 within 80 um, and no non-default rule. The stage
``flow/scripts/5_1_cts.tcl`` then corrects what the builder leaves:

* each clock port gets a clkbuf_16 right inside its pin, which takes the
  millimetre of wire to the tree's root off the port's driver, and every
  root after the first gets a clkbuf_16 of its own beside it;
* ``mem_clk``'s two roots come off (see below);
* the clkbuf_16 that the builder puts beside the output of ``u_pix_gate``,
  as the only load of the gated net in front of the gated tree's first
  buffer, comes off, so the gate drives that buffer;
* each SRAM clock pin is taken off the builder's macro tree, whose one
  buffer drove all sixteen pins across the die in R06, and hung on a copy of
  the leaf buffer of the nearest register in the macro's own wrapper, placed
  outside the macro face next to the pin; the emptied macro tree is removed,
  so the macros sit at the level of the register leaves;
* a branch net (only clock buffers, four or more, and the builder's load
  inverters as loads) whose buffer inputs see more than 0.3 ns at ss, and a
  leaf whose sinks see more than 0.2 ns, is split in two by a copy of its
  buffer on the same input; the branches are checked again after the leaf
  splits, since each leaf split puts one more buffer on its branch;
* ``cfg_clk`` gets a chain of clkbuf_8 at its root until its mean arrival is
  within 0.15 ns of ``mem_clk``'s, since the two are timed together;
* the delay chain that the builder puts between the ``pix_clk`` port and the
  30 ungated flops (26 in 1.2) of the clock stop and the reset
  synchronizers, to balance them against the gated tree, loses buffers from
  its sink end while those flops' mean arrival is above the gated sinks'
  mean;
* a leaf buffer of the gated ``pix_clk`` tree whose sinks are among the
  latest 1% moves onto a branch net of the same tree within 250 um whose
  loads see the clock 0.1 to 0.5 ns before its own input does (the latest
  such net first), if its sinks come earlier and that net's loads stay
  within the 0.3 ns branch slew limit, so that one leaf hung on a long
  branch does not set the aim of the passes below;
* sinks more than 0.3 ns ahead of the latest sink of their domain, SRAM
  clock pins included, get a buffer of their own per 100 um cluster, in two
  passes; the leaves and branches are checked once more, and a third pass
  follows, since a leaf split makes its sinks earlier.
* last, each synchronizer's second stage is connected to its first stage's
  leaf net, since the net between them has no buffer and its hold margin is
  the skew between the two flops (in R24 one pair, behind different leaves,
  was 0.236 ns apart and set the worst hold at ff).

The balancing buffers are placed on the placement estimate, and on the
routed layout some of them make their sinks the latest of the domain. Each
round of the repair stage (``flow/scripts/6_3_eco.tcl``) therefore measures
every domain's sinks from the round's extracted parasitics at ss, without
derates, as the clock-tree check does. A balancing buffer
(``clkbuf_skew_*``; in front of an SRAM clock pin the name carries the
SRAM wrapper's hierarchy ahead of it) with a sink more than 0.5 ns after the domain's earliest sink, or more than 3.4 ns after the
reference, is taken out and its sinks go onto its input net. This leaves
0.1 ns inside each target. A buffer stays when its input arrives before
the earliest sink, or when a net above it is split in the same round.

The ``mem_clk`` port sits on the north edge at x = 1294 um, right above the
column in the spine where the 64 return FIFO gates are placed (y = 880 to
1560 um). The builder put two roots about 0.7 and 1 mm south of it: the
register tree's, behind a one-load buffer that balanced it against the macro
tree removed later, and the gates' tree's, a buffer with two loads 300 um
apart in the gates' column. With a port buffer for each, both roots come off.
One port buffer drives the first level of the register tree directly, and
the other drives the two branch buffers of the gates' column. Each path then
has one level less: from the port, five buffers to a register leaf and
three to a gate, which is followed by the three levels of its entry tree.
The registers and the gates lose a level together, so the gating checks of
the entries keep their slack. The entries behind the gates were the latest
``mem_clk`` sinks (3.17 to 3.43 ns at ss in R17, against 2.98 to 3.21 ns
for the other registers), and removing a level inside the entry trees made
them later in every form that was tried (``runs/r18_tree_trials.rst``).

The order matters. In R13 and R15 the early registers were picked before
the splits, from a latest sink behind an unsplit branch, and 211 clusters of
``pix_clk`` registers that were on time got a buffer and became the latest
sinks by 0.28 ns. In R17 the SRAM clock pins, each alone on a copy of a
leaf, were the earliest ``pix_clk`` sinks because the early-sink passes left
macro pins out.

In R20 the stage gave each of ``pix_clk`` and ``mem_clk`` a second port
buffer, took ``mem_clk``'s two roots off, split 45 branch nets, 22 leaves and
then 8 branch nets (2 more after the second pass), added 9 buffers to the ``cfg_clk`` chain, left the
ungated ``pix_clk`` chain as it was, and buffered 267 early clusters of
``pix_clk`` and 242 of ``mem_clk`` sinks over its three passes. On the
detailed route, before the repair stage, the trees keep their targets at ss
in both modes: skew 0.419 ns and insertion 3.253 ns for ``pix_clk`` (from
its gate), 0.330 and 3.031 ns for ``mem_clk``, 0.038 and 2.752 ns for
``cfg_clk`` and 0.101 and 1.703 ns for ``cam_clk``. Only the ``pix_clk``
skew keeps less than 0.2 ns of margin. R23 and R24 built the same trees
(their placed databases and global routes are byte for byte R20's), and the
repair stage's first round routes the design again. On R24's final layout,
the signed-off release 1.1, the trees have at ss 0.388 / 3.213 ns for
``pix_clk`` (skew / insertion from its gate), 0.352 / 3.054 ns for
``mem_clk``, 0.046 / 2.749 ns for ``cfg_clk`` and 0.101 / 1.703 ns for
``cam_clk``, every figure 0.2 ns or more under its target at every corner
and mode (``runs/r24_release_run.rst``). R23's final layout had 0.372 /
3.294 ns for ``pix_clk`` and 0.370 / 3.084 ns for ``mem_clk``. Release
1.0's trees (R17) had 0.448 / 3.235 ns for ``pix_clk`` and 0.453 / 3.433
ns for ``mem_clk``. On R33's final layout, of the repaired RTL, ``mem_clk``
was over both targets at ss, 0.676 / 3.588 ns, and every sink after 3.42 ns
was behind a balancing buffer, most of them in pipe 2's return FIFO entries
(``runs/r33_release_run.rst``). R34 repeated the repair stage on the same
detailed route with those buffers taken out (155 over five rounds). On its
final layout, release 1.2, the trees have at ss 0.441 / 3.353 ns for
``pix_clk``, 0.488 / 3.399 ns for ``mem_clk``, 0.039 / 2.947 ns for
``cfg_clk`` and 0.062 / 1.698 ns for ``cam_clk``
(``runs/r34_release_run.rst``). ``mem_clk`` keeps about 0.1 ns under both
targets there, against 0.2 ns or more in release 1.1. On the placement of
1.3's first RTL (R37) the tree stage's estimate at ss put the gated
``pix_clk`` tree at 3.282 to 3.787 ns from its gate, over the insertion
target before any route (``runs/r37_release_run.rst``); with the root buffer
off and the late leaves moved, the same placement gave 3.076 to 3.458 ns
(``runs/r38_tree_trials.rst``). On the final layout of R42, of 1.3's
commit c9a211f, the trees have at ss 0.425 / 3.125 ns for ``pix_clk``,
0.464 / 3.481 ns for ``mem_clk``, 0.055 / 2.945 ns for ``cfg_clk`` and
0.119 / 1.683 ns for ``cam_clk`` (``runs/r42_release_run.rst``); ``mem_clk``
keeps 0.019 ns under the insertion target, and its latest sinks are not
behind balancing buffers that the repair stage could take out.

Skew and insertion delay are measured by ``scripts/clock_tree_check.sh`` on
the final layout, at ss, tt and ff and in both modes, from extracted
parasitics and without derates. The sinks are the clock pins of flops and
SRAMs. A clock gate's CLK pin is not a sink, since it is meant to arrive
ahead of the registers behind it and is covered by the gating check. The
``pix_clk`` figures count from the rising arrival at the output of
``u_pix_gate``, and the 30 ungated flops of the clock stop and the reset
synchronizer are measured from the same point, because the builder balances
them against the gated tree.

Placement
---------

Global placement is timing-driven at the slow corner. Three groups of cells
are then set by the script before legalization:

* each ``dout1`` capture flop is moved into the read channel right in front of
  its pin, one row off the macro, and its net is kept free of buffers, so the
  pin sees one flop input and a few microns of wire;
* each synchronizer's second stage is moved next to its first stage, and the
  net between them is kept free of buffers;
* the ``pix_clk`` root gate goes to the centroid of its clock pins.

The placement is not fenced, and the logic gathers in the north half of the
spine, closer to the AXI pins than to the southern SRAM rows. Run R10
tried fences that held each pipe and its return FIFO at the height of its
SRAM row and the control logic under the north pins. Held through global
placement, they made the wire length 39% longer, and the buffers that
timing-driven placement keeps join no fence and went to the die edges. Used
only as a starting point, they left wire length, diodes and slack within the
spread between two ordinary placements.

Scan
----

Every flop is replaced by the scan flop of the same drive (``sdfrtp``,
``sdfxtp``, ``sdfstp``) before placement, so that placement and timing repair
see the final cells. The flops keep their names. After global placement the
chains are stitched by location (``flow/scripts/4_2_scan.tcl``). A chain never
leaves its clock domain, so no lockup latches are needed. Each chain takes a
vertical slice of its domain's flops, climbs its west half and comes down its
east half, so that it starts and ends near the scan pins on the south edge. A
synchronizer's second stage always follows its first stage, so the first stage
feeds only the second one and no chain ends on it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Domain
     - Flops
     - Chains (ports)
     - Flops per chain
   * - ``mem_clk``
     - 11,764
     - 13 (0 to 12)
     - 901 to 915
   * - ``pix_clk``
     - 4,302
     - 5 (13 to 17)
     - 855 to 875
   * - ``cfg_clk``
     - 125
     - 1 (18)
     - 125
   * - ``cam_clk``
     - 434
     - 1 (19)
     - 434

The chain counts follow from the flop count of each domain and the 1,000-flop
limit of the plan, so there are twenty scan ports. The figures are from the
scan stage of the flow on the RTL with the per-SRAM port registers (16,625
flops). At the 20 MHz shift clock the longest chain loads in 45.8 us.
``scripts/check_floorplan.tcl`` fails any chain over 1,000 flops.

Flow
----

``make -C flow`` runs every stage. Synthesis is the ORFS synthesis with
``flow/config.mk``; the stages after it are the project's own OpenROAD
scripts, each of which reads the previous database and writes its own under
``build/blanes_lcs``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Database
     - Step
   * - ``synth``
     - ``synth/1_2_yosys.v``
     - ORFS synthesis, hierarchical, with run-time SRAM views
   * - ``floorplan``
     - ``2_floorplan.odb``
     - die, SRAMs, camera band, pins, taps, scan flops
   * - ``pdn``
     - ``3_pdn.odb``
     - power grid
   * - ``place``
     - ``4_1_place.odb``
     - timing-driven global placement, root gate
   * - ``scan``
     - ``4_2_scan.odb``
     - chains by location
   * - ``resize``
     - ``4_3_resize.odb``
     - port buffers, electrical repair, legal placement, placed timing

The stages stop on faults that the tools only warn about. Every reading of
the SDC fails when one of its names matches nothing, and the resize stage
fails on any unconstrained endpoint in the functional mode once the chains are
stitched. The floorplan and placement stages check that every SRAM is fixed,
inside the core, on the manufacturing grid and clear of the other SRAMs. The
power grid and resize stages check that every supply pin is on ``VDD`` or
``VSS`` and run ``check_power_grid`` on both nets. ``make check-floorplan``
then holds the placed database to the figures of this document
(``scripts/check_floorplan.tcl``, one line per check).

Each stage has a stamp that holds the hash of its inputs and of the previous
stage's stamp. A stage runs again only when that hash changes, so a fresh
checkout of unchanged files reuses the databases already built.

The flow reads run-time copies of the SRAM views, which
``flow/scripts/sram_views.py`` writes into ``build/blanes_lcs/views``: the LEF
with an antenna gate area of 0.06 um2 on every input pin, so that antenna
repair sees the SRAM inputs, and the Liberty without the 0.04 ns transition
limit on the address and mask pins, which no driver meets at the slow corner
and which stops repair. The SDC holds every pin to 0.5 ns instead, and the
sign-off configuration lists those SRAM pins with that limit. The SRAM has a
typical view only, so every SRAM timing figure is an estimate.
