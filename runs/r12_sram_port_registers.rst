R12: SRAM port registers at their pins, and the SRAM clock pins on the register tree
=====================================================================================

Review row R9 and R06's slew report (148 SRAM address and enable pins up to
0.65 ns at ss) led to an RTL change after freeze: each ``lcs_sram_512x32``
wrapper now holds its own copy of the write and read address and enable
registers, so no register drives both macros of a pipe. R12 tried, on the
new RTL (commit b3e384d and the placement commits after it), to place those
copies in front of their pins, as the read-data flops are, and changed the
tree stage so that each SRAM clock pin hangs on a copy of a register leaf.
All runs were at six threads (four for the tree trials) on the full design.

Placing the port registers at their pins
----------------------------------------

Half of each macro's port pins face the core edge, 683 um from the spine,
where the logic that computes the next address sits. After global placement
the flops, their ``csb`` inverters and their enable muxes were moved in
front of their pins. Each step below was judged by setup at ss after the
placement repair, with ideal clocks.

===================================================== ===========================
Variant                                               pix_clk WNS at placement
===================================================== ===========================
Registers where global placement left them (commit    +0.612 ns
b3e384d)
Moved to their pins                                   -1.439 ns
Moved, spine nets split from their local loads by a   -1.039 ns
buffer at the driver
Also the placer's old repeaters removed, data buffers +0.614 ns
only in repair
===================================================== ===========================

The first miss was ``write_go``: its long branch to the pins was buffered in
series ahead of its local loads, the return FIFO's pop logic. The second
was the read address of pipe 3's odd SRAM: 16 repeaters over about 1,500 um,
some left by the timing-driven placer for the old distances and some
``clkbuf_16`` chosen by repair. With all three fixes, every register stood
within 20 um of its pin (median before the move 1,003 um).

The cost showed at the clock tree. With the registers at the die edges the
gated ``pix_clk`` tree had to reach them, and the latest ``pix_clk`` sink
came later (slow corner, placement estimate, from the ``pix_clk`` port):

====================================================== ==============
Placement and tree script                               Latest sink
====================================================== ==============
R08 (shared registers, previous tree script)            4.982 ns
Registers at their pins, previous tree script           5.487 ns
Registers at their pins, new tree script                5.729 ns
Registers where placement left them, new tree script    5.138 ns
====================================================== ==============

About 1.73 ns of that lies ahead of the root gate, so with the registers at
their pins the insertion delay from the gate would have been about 3.8 ns,
over the 3.5 ns target. The move was therefore taken out again (commit
bded078). The copies still drive one macro each, and the placement repair's
500 um wire limit buffers their pin nets.

SRAM clock pins
---------------

The tree builder puts the SRAM clock pins on a macro tree of their own, and
in R06 one of its buffers drove all sixteen pins' copies across the die
(1.1 ns of slew at ss). The tree stage now takes each SRAM clock pin off
that tree and hangs it on a copy of the leaf buffer that clocks the nearest
register of the macro's own wrapper, at the pin, and removes the emptied
macro tree (13 to 15 buffers). Branch nets whose buffer inputs see more than
0.3 ns at the estimate are then split on the same input, in up to three
passes. On the final placement (last row above) 43 branch nets and 7 leaves
were split, the worst branch input was 0.300 ns and the worst clock pin
0.199 ns at the estimate.

Not checked here
----------------

The routed slews and insertion delays of the new trees come from the
closure run (R13), not from these trials. The trials that placed the port
registers were not routed.

A tree built without the tree builder
-------------------------------------

A tree stage that built every tree itself, bottom-up, was also tried on R08's
placement (four threads, placement estimate and global route): leaf clusters
of at most 20 pins and about 130 fF on clkbuf_16, trunk levels of at most 10
loads and 200 fF, every register of a domain at the same depth, and each SRAM
clock pin on its own buffer at the leaf level. It met the slew limit on
every clock-tree pin (worst 0.23 to 0.39 ns after global route, against 1.24
ns at the estimate with the builder's trees), but its insertion delays at ss came out at 3.56 to 3.66 ns for
``pix_clk``, ``mem_clk`` and ``cfg_clk`` after global route (3.06 to 3.39
ns with the builder's trees at the placement estimate) and its ``mem_clk``
skew at 0.66 ns, so it was not
taken into the flow. The upper levels, merged bottom-up, spent about 0.4 ns
each; a trunk laid out from the floorplan is the step that it left open.
