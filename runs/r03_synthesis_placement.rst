R03: first synthesis and placement of the full RTL
===================================================

The first ORFS synthesis of the whole RTL used ``SYNTH_ARGS = -noabc`` with
``ABC_AREA = 1``. It gave 77,627 cells, 8,419 of them ``inv_1`` and 16,612
flops, for 0.63 mm2 of standard cells. The inverters come from the area
script's mapping of the return FIFOs' read multiplexers. Three settings were
then compared by timing before placement, on the same RTL:

================================ ======= =============== ===============
Synthesis                        Cells   pix_clk slack   mem_clk slack
================================ ======= =============== ===============
stock ORFS                       47.4k   -0.57 ns        -0.78 ns
-noabc, empty adder map (chosen) 44.4k   +1.93 ns        +2.63 ns
as chosen, with ABC_AREA         77.6k   +2.59 ns        +4.0 ns
================================ ======= =============== ===============

The chosen settings lose 0.7 ns against the area script, which the periods
allow, and save 33,000 cells. On the RTL of commit dc21a98 they give 43,271
cells and 8 SRAMs, 586,304 um2 of standard cells and 16,545 flops.

The floorplan script sizes the core for 45% of that area plus the SRAMs
(IFP-0104 reports 0.451) on a die of 2935.68 x 2201.76 um. Global placement,
scan stitching by location and repair (``make -C flow``, 13 minutes on eight
threads) then give, with ideal clocks:

======== ========== ====== ==========
Clock    WNS at ss  TNS    WNS at ff
======== ========== ====== ==========
pix_clk  +0.667 ns  0      +4.23 ns
mem_clk  +0.564 ns  0      +3.92 ns
cfg_clk  +2.796 ns  0      +7.44 ns
cam_clk  +3.506 ns  0      +5.79 ns
======== ========== ====== ==========

The worst hold is +0.025 ns at ff. The worst pix_clk path runs from
``blend_ready[2]`` through nine cells to ``deliver_left[7]`` of pipe 2's pixel
output, arriving at 9.62 ns against 10.25 ns. The worst mem_clk path runs from
a pipe's scheduler state through about 14 levels to its deadline register
(8.2 ns against 9.0 ns). A trial global route of this database had 23
overflowing edges (22 on met2) and kept pix +0.568 and mem +0.235 ns.

Open after this run: one ``clkbuf_1`` net in ``u_axi_rd`` at 0.71 ns slew
against the 0.5 ns limit; scan chains of up to about 1,180 flops, above the
plan's 1,000, because 16 chains serve 16,545 flops; SRAM address nets of 900
to 1,000 um, because each pipe's two SRAMs share one address register.
