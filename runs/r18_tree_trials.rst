R18: tree-stage trials for margin on mem_clk and pix_clk
========================================================

R17 met every clock-tree target but kept too little margin where the
display integrator balances the top against the block: ``mem_clk``
insertion 3.433 ns at ss (3.5 ns target) and skew 0.453 ns, ``pix_clk``
skew 0.448 ns (0.6 ns target). About 0.2 ns was wanted on each. These trials
rebuilt only the tree stage (``flow/scripts/5_1_cts.tcl``) on R17's placed
database, six threads, and judged each tree on the stage's own placement
estimate. The figures below are ``scripts/tree_arrivals.tcl`` on each tree
stage database: rising arrival at ss from the port, without derate, over
every sink the clock-tree check counts (SRAM clock pins included). On R17's
own databases this estimate and the routed arrivals differ by +0.005 ns on
average for ``pix_clk`` and +0.031 ns for ``mem_clk``.

Where the time went
-------------------

R17's layout, read at ss with its own SPEF, showed two populations in
``mem_clk``. The 8,256 return FIFO entry flops behind the 64 clock gates
arrived at 3.17 to 3.43 ns, the 3,508 other registers at 2.98 to 3.21 ns.
The port buffer drove both roots, 289 fF over 0.7 and 1 mm of wire at
0.45 ns of slew. Below it the register tree started with a one-load
``clkbuf_regs`` buffer that the tree builder puts in to balance the
register tree against a macro tree, and that macro tree is removed later
in the stage (the SRAM clock pins move to leaf copies). The gates' tree
started with a root buffer of two loads, 300 um apart. The gating check of
pipe 0's entry 1 (+0.125 ns, the worst ``mem_clk`` path) had 1.7 ns in five
drive-1 and drive-2 repeaters on the gate enable, which the repair after
the diodes in the global-route stage had put there.

``pix_clk``'s earliest sinks were SRAM clock pins: each sits alone on a copy
of a register leaf, which is faster than a loaded leaf, and the early-sink
passes left macro pins out.

Trials
------

========================================== ================= =================
Tree (R17's placement)                     mem_clk ns        pix_clk ns
========================================== ================= =================
R17 as built                               2.952-3.388 0.436 4.149-4.570 0.421
Builder's split buffers off, entry trees   3.317-4.098 0.781 3.804-4.618 0.814
without their middle level, register tree
balanced to them
Entry trees without their leaf level,      3.166-4.069 0.903 4.147-4.544 0.396
register tree balanced to them, window 0.3
A port buffer per root, window 0.3, third  2.967-3.315 0.349 4.178-4.603 0.425
pass
As above, mem_clk root buffers off, SRAM   2.713-3.048 0.335 4.334-4.603 0.269
pins in the early-sink passes (kept)
========================================== ================= =================

(earliest to latest sink, then skew)

Collapsing a level inside the entry trees failed both ways. Without the
middle level the first buffer drives 16 leaves over 550 um, and the splits'
copies of it land on the drive-4 gate's output (1.2 ns of slew there).
Without the leaf level the middle buffers drive 32 flops each and their
splits load the first buffer instead. Taking the builder's split buffers off
every clock (``pix_clk``'s too) left level-5 ``pix_clk`` branch nets at
0.84 ns of slew that three split passes did not bring down; the cause was
not found, so only ``mem_clk``'s roots come off in the kept tree. A trial
that took the leaves above the 64 gates off instead (the branch buffers
driving about 30 gates each) made some gate nets slow and the latest entry
3.66 ns at the stage, and was stopped.

The kept tree gives each root its own clkbuf_16 at the port, then takes
``mem_clk``'s two roots off, so both the registers and the gates lose one
level and the gating checks keep their slack. The SRAM pins now take part in
the early-sink passes, with their buffer just outside the macro face, and
the window is 0.3 ns with a third pass after the last splits.

Global route
------------

The global-route stage also repairs setup once more after its diode repair,
since that repair's repeaters were never looked at again. On the kept tree
(run R19, the trial through routing) the stage started at -0.175 ns
(``mem_clk``, estimated on the global route, R17 -0.245 ns) and ended at
+0.248 ns for ``pix_clk`` and +0.211 ns for ``mem_clk`` (R17 +0.130 ns
worst).

Check repeatability
-------------------

R17's README figures for the trees (``pix_clk`` 0.449 / 3.236 ns,
``mem_clk`` 0.454 / 3.435 ns) came from a run of
``scripts/clock_tree_check.sh`` on R17's layout outside ``make signoff``,
which extracted the layout itself with the kit's via resistances. The check
inside R17's ``make signoff`` read the flow's SPEF, which had no via
resistance, and gave 0.448 / 3.235 and 0.453 / 3.433 ns. The flow's
extractions now set the same via resistances as the check. On R20's
detailed-route database the check's whole table (three corners, two modes,
four clocks) came out the same, digit for digit, from the flow's own SPEF
of that database (the repair stage's extraction) and from its own
extraction.
