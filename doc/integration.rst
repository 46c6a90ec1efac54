BLANES-LCS integration notes
============================

``blanes_lcs`` is the layer composition sequencer of the instrument-cluster
display pipe. It reads the layer list and the layer lines over a 128-bit AXI4
read port, composes four layer pipes into the blender stream at the pixel
clock, and carries the 144-bit rear-camera bus from its west to its east edge
through three registers on the camera clock. It is one flat sky130hd block
with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside, and it has no
hierarchy for the integrator to see. The ports and registers are specified in
the interface document, and the design in the plan.

Release 1.3 (commit c9a211f) is signed off: its release run R43, one ``make
signoff`` from a clean checkout of c9a211f with the locked limits beside it,
ended SIGNOFF PASS with every own check and the hand-off timing passing, and
the views handed off are R43's. The figures below come from R43 unless a
table says otherwise; each stands in one table and names its run. R42, the
same run without the lock beside it, built the same layout and views. Its
RTL mends a clock-stop fault and a list-address fault of release 1.2 (the
interface page gives the behaviour of 1.3).
Release 1.1 (R24) has seven faults that 1.2 mends, and 1.2 (R34) the faults
that 1.3 mends.

Views
-----

``make views`` writes the set below into ``build/blanes_lcs/handoff`` from the
final database, and ``make -C flow handoff-timing`` times it in OpenSTA against
sign-off's whole run of the same database.

============================ ===============================================================
File                         Contents
============================ ===============================================================
blanes_lcs.gds               Layout; the SRAMs are the kit's own cells
blanes_lcs.lef               Abstract: pins, antenna areas, met1 to met4 obstructions, the
                             met5 supply straps as pins
blanes_lcs.v                 Netlist for simulation and timing (no fill, tap or decap cells)
blanes_lcs_pg.v              Netlist with every cell and its supply pins, for LVS
blanes_lcs_{slow,typical,    Parasitics at the maximum, nominal and minimum RC rules
fast}.spef
blanes_lcs_ss_100C_1v60.lib  Timing models, one OpenROAD session per corner, without the
blanes_lcs_tt_025C_1v80.lib  OCV derate (see below)
blanes_lcs_ff_n40C_1v95.lib
blanes_lcs_func.sdc          Constraints of the functional and scan-shift modes, standing
blanes_lcs_shift.sdc         alone (see below)
stops.log                    The 20 stops and restarts of the testbench, on the RTL and on
                             blanes_lcs.v, one line per stop
============================ ===============================================================

The die is 2,935.72 by 2,201.79 um. Signals use met1 to met4, and the block
owns met1 to met4 over its whole area. Power enters on met5 only.

Clocks
------

============ ========= =========================== ==================================================
Clock        Period    Source                      Relation
============ ========= =========================== ==================================================
``pix_clk``  11.261 ns display PLL (88.8 MHz)      asynchronous to the others; gated inside at its
                                                   root for the clock stop
``mem_clk``  10.0 ns   fabric                      asynchronous to pix_clk and cam_clk
``cfg_clk``  20.0 ns   ``mem_clk`` divided by two  synchronous to mem_clk, rising edges aligned at the
                                                   ports; paths between the two are timed
``cam_clk``  13.468 ns rear-camera block           asynchronous; clocks the pass-through only
============ ========= =========================== ==================================================

The rising edges of ``cfg_clk`` and ``mem_clk`` must arrive aligned at the
block's pins, because the register file is read and written by ``mem_clk``
logic and those paths are timed with both clocks starting at 0. The worst of
them, from the descriptor fetch's state to the AXI4-Lite read data, has
3.778 ns of setup slack at ss (R43), which bounds the skew the top may add
between the two pins. Every other crossing inside the block is synchronized,
so the other clocks need no phase relation. In scan shift every clock port
runs at 20 MHz.

Clock arrival at the port registers, from the final trees of R43 (mean over
the clock's registers, as sign-off measures it):

========= ============ ============ ============
Clock     ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========= ============ ============ ============
pix_clk   4.281 ns     2.387 ns     1.590 ns
mem_clk   3.222 ns     1.787 ns     1.180 ns
cfg_clk   2.923 ns     1.610 ns     1.077 ns
cam_clk   1.625 ns     0.933 ns     0.624 ns
========= ============ ============ ============

Ports and budgets
-----------------

Every input is sampled by a flop of its clock at the block's edge and every
output comes from a flop, so there is no path from an input to an output. The
budget is the time the outside takes, counted from the mean clock arrival at
the block's registers (the table above): an input may arrive up to the input
budget after that clock edge, and an output must be captured no earlier than
the output budget before the next one. Every hold budget is 0.

=================================================== ======== ======= ========= ======== ========
Interface                                           Clock    Edge    Layer     Input    Output
=================================================== ======== ======= ========= ======== ========
AXI4 read master (``m_axi_*``, 190 pins)            mem_clk  north   met2      5.0 ns   4.5 ns
AXI4-Lite slave (``s_axil_*``, 98 pins)             cfg_clk  north   met2      9.0 ns   8.0 ns
Clock-stop handshake (``stop_req``, ``stop_ack``)   mem_clk  north   met2      5.0 ns   4.5 ns
``mem_clk``, ``mem_rst_n``, ``cfg_clk``,            own      north   met2      (reset)
``cfg_rst_n``
Blender stream (``blend_*``, 140 pins)              pix_clk  south   met2      5.0 ns   4.5 ns
Line start and vertical blank (``disp_*``)          pix_clk  south   met2      5.0 ns
``pix_clk``, ``pix_rst_n``                          own      south   met2      (reset)
Scan (``scan_en``, ``test_mode``, ``scan_in``,      shift    south   met2      10.0 ns  10.0 ns
``scan_out``)                                       clocks
Camera bus in (``cam_in``, 144 pins), ``cam_clk``,  cam_clk  west    met3      5.4 ns
``cam_rst_n``
Camera bus out (``cam_out``, 144 pins)              cam_clk  east    met3               6.0 ns
=================================================== ======== ======= ========= ======== ========

In shift the functional ports keep their functional budgets and the scan
ports get 10 ns of the 50 ns period. There are 20 scan ports of each
direction: chains 0 to 12 on mem_clk, 13 to 17 on pix_clk, 18 on cfg_clk and
19 on cam_clk.

Each input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and each
output to see 10 fF. ``cam_in[i]`` and ``cam_out[i]`` sit on the same met3
track, so the bus can run straight across the block.

The hand-off SDC
~~~~~~~~~~~~~~~~

The committed SDC counts the port budgets from the register nearest the mean
clock arrival, through a procedure of the sign-off tool. The hand-off SDC of
each mode is generated from it by ``scripts/handoff_sdc.py`` and needs no such
procedure. It holds the clock arrival at that register, early and late, for
each corner, and adds it to every input budget and takes it off every output
budget, so the port delays are the budgets above counted from the port clock
edge. Name the corner before reading the file, for example::

    set blanes_lcs_corner ss_100C_1v60
    read_sdc blanes_lcs_func.sdc

The clocks are propagated, since the file describes the final layout, and the
SDC keeps sign-off's 5% OCV derate, with 10% on the SRAM. Timed in OpenSTA with
``blanes_lcs.v`` and the SPEF, it gives sign-off's worst slack within 4 ps in
every mode, corner and port group (run record R11, on R06), within 3 ps
in R17, and with no difference at the report's 1 ps resolution in R24,
R34 and R43 (36 groups each).

The arrivals it carries, from the final trees of R43 (early and late, with
the derates):

========= ============== ============== ==============
Clock     ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
========= ============== ============== ==============
pix_clk   4.068, 4.496   2.267, 2.506   1.511, 1.670
mem_clk   3.061, 3.383   1.697, 1.876   1.121, 1.239
cfg_clk   2.785, 3.078   1.534, 1.695   1.026, 1.134
cam_clk   1.542, 1.704   0.886, 0.979   0.590, 0.652
========= ============== ============== ==============

For example, ``blend_pixel`` at ss gets ``set_output_delay -max`` of
4.5 - 4.496 = 0.004 ns and ``-min`` of 0 - 4.068 = -4.068 ns against
``pix_clk``, and ``cam_in`` gets ``set_input_delay -max`` of 5.4 + 1.704 =
7.104 ns.

The Liberty models
~~~~~~~~~~~~~~~~~~

The models carry no derate. The integrator times them with its own OCV at
the top, and a derate inside the model would be counted a second time on
every arc. The SRAM's extra margin for its typical-only view is not needed in
the model either, because every port is registered and no clock passes an
SRAM, so no arc of the model goes through one. The models are written from
the functional SDC without its driving cells, which the top adds itself, and
each corner is written in an OpenROAD session of its own, because with several
corners loaded the fast model took the slow clock-to-output.

Resets
------

Each domain has its own active-low reset port. It asserts asynchronously and
is released through a two-flop synchronizer of its own clock, and any reset
may be asserted alone or together with the others. While a domain is in
reset no port of it accepts a transfer, and an access in the first cycle
after the release is served normally.

============== ========================= =================================================
Reset          Minimum length            What this reset alone does
============== ========================= =================================================
``pix_rst_n``  4 ``pix_clk`` cycles      Resets the pipes, the raster and the pixel copy of
                                         the layers. The mem side flushes every pipe, both
                                         restart together, and composition resumes at the
                                         first frame after the next rising edge of
                                         ``disp_vblank``.
``mem_rst_n``  4 ``mem_clk`` cycles      Drops the outstanding reads, the list and the line
                                         state; the AXI4 fabric must be reset with it (it
                                         is ARESETn). The pixel domain is reset too, and the
                                         list is read again once ENABLE is set.
``cfg_rst_n``  4 ``cfg_clk`` cycles      Returns the registers to their reset values, so
                                         list reads stop; the layers in use stay on the
                                         display. It is the AXI4-Lite ARESETn.
``cam_rst_n``  4 ``cam_clk`` cycles      Clears the three pass-through stages; ``cam_out``
                                         is 0 up to the fourth ``cam_clk`` edge after the
                                         release.
============== ========================= =================================================

In scan shift (``test_mode`` at 1) every asynchronous reset pin follows its
port, and the tester must hold the four resets inactive while shifting.

Clock stop
----------

The pixel clock is stopped inside the block, at its root gate, by a
handshake on ``mem_clk``:

1. Raise ``stop_req`` (a level) and keep it high.
2. The block waits for a blank line at or before STOP_CUTOFF (18 on the full
   raster), stops reading, lets every outstanding burst return, resets the
   pixel domain and closes its ``pix_clk`` root gate two cycles later.
3. ``stop_ack`` rises, within one frame of the request.
4. To restart, lower ``stop_req``. The gate opens, the pixel reset is
   released within 16 ``pix_clk`` cycles, and ``stop_ack`` falls once the
   pixel domain is in step with the mem side.
5. Composition resumes at the first frame after the next rising edge of
   ``disp_vblank``, from the layer list that was waiting at the stop.

A request that falls before the stop has started is dropped. Once started, a
stop completes and is then undone at once. The stop and restart run partly
on the ungated ``pix_clk``, so the port clock must be running from the
request until ``stop_ack`` rises and again when ``stop_req`` falls, and the
raster inputs must keep coming, since composition resumes at a vertical
blank edge. Outside those two steps the port clock may pause, held low, at
any time: the pixel domain keeps its state, the raster and blender stream
pause with it, and the ``mem_clk`` side keeps reading into free ring slots
until the return FIFOs are full (the interface page gives the exact count).

The testbench's stop run (20 stops at random points of a 64 by 8 raster, some
with reads outstanding) gives on R43's netlist and the RTL:

============================================= ========= ========= =====================
Figure                                        Limit     Measured  Run
============================================= ========= ========= =====================
Stop time, worst                              100% of   82.8%     R43 netlist, and RTL
                                              a frame
Pix reset release after the restart request   16 cycles 10        R43 netlist, and RTL
Stops and restarts, first frame matching      20        20 of 20  R43 netlist, and RTL
the reference model
============================================= ========= ========= =====================

``stops.log`` lists every stop with its request time, its point in the frame,
the bursts outstanding, the stop time, the release count and the first frame
after the restart.

Camera pass-through
-------------------

``cam_out`` equals ``cam_in`` delayed by exactly three ``cam_clk`` cycles: the
value sampled at rising edge n appears after rising edge n+2. The latency is
fixed by structure (one register stage near each edge and one in the middle),
and the encoder's frame sync may count on it.

Power
-----

=================================== ============================= ====
Figure                              Value                         Run
=================================== ============================= ====
Power, workload run at tt           208.8 mW                      R43
of which clock trees                51.5 mW                       R43
of which SRAMs (estimate)           103.4 mW                      R43
Leakage at tt                       0.14 mW                       R43
Static IR drop, VDD (estimate)      0.064% (1.16 mV)              R43
=================================== ============================= ====

The supplies are ``VDD`` and ``VSS``, each a set of horizontal met5 straps
across the core that the top's grid must reach from met5 or above. The drop
was taken with the block fed over every met5 strap, so the top's own drop
down to the straps comes on top of it. The SRAMs' supply pins (``vccd1``,
``vssd1``) are joined to ``VDD`` and ``VSS`` inside.

Estimates
---------

The SRAM has a Liberty view at typical only (tt, 1.8 V, 25 C). The following
rest on it and are estimates:

* every slack of a path that starts or ends at an SRAM, at every corner;
* the SRAM part of the power figure above;
* the static IR drop, which takes 8 mW per SRAM.

Sign-off derates the SRAM by 10% at every corner to cover its missing views.

Known limitations
-----------------

* In R43, of 1.3's commit, ``mem_clk`` keeps 0.019 ns under its insertion
  target at ss (3.481 ns against 3.5 ns; skew 0.464 ns against 0.6 ns). In
  release 1.2 (R34) it kept about 0.1 ns under both (0.488 and 3.399 ns),
  and in release 1.1 (R24) every clock kept 0.2 ns or more under both
  targets at every corner and mode (``mem_clk`` 0.352 and 3.054 ns at ss).
* DRC and LVS treat the SRAMs as black boxes, and density was not checked.
* A pix reset released within 30 cycles of the vertical blank edge leaves the
  next frame unchecked by the testbench. After a line overrun the next line
  may start with one pixel of the cut line, at its first edge, and its own
  first pixel may come late (the interface page gives the rule).
* A read stall beyond the 2 us of read latency that the plan covers makes
  the lines whose data comes late underrun (UNDERRUN, LINE_OVERRUN), and an
  edge whose list could not be read sets LATE_LIST. FRAME still counts every
  edge, and the block is in step again from the first frame whose reads
  start in time (the ``arready_stall`` bench run holds ``m_axi_arready`` low
  for 1.6 frames).
