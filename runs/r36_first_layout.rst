R36: first layout of the repaired RTL, stopped after the detailed route
=======================================================================

R36 is ``make signoff JOBS=6`` in a clean clone of 9447544 (the RTL repairs
of R35 and the corrected interface page), with an empty build folder and the
locked limits beside it, started at 03:21. It was stopped at 05:10, in the
detailed route's antenna loop, because one ``cfg_clk`` setup path had missed
by about 2 ns from the placement repair on and no repair step had moved it.

Up to the detailed route
------------------------

Synthesis ended at 03:24, the global placement at 03:47, the placement
repair at 03:53, the tree stage and its repair at 04:04, the global route at
04:12 and the first write of the detailed route at 04:54, beside the CI run
of the same commit at the lowest priority (passed in 33 min 50 s). Worst
setup at ss on each stage's own estimate (``cfg_clk`` was the only clock
below zero after the placement repair):

=================================== ========= ========= ========= =========
Stage                               pix_clk   mem_clk   cfg_clk   cam_clk
=================================== ========= ========= ========= =========
Placement repair (ideal clocks)     +0.533    +1.143    -1.855    +3.015
Tree repair                         +0.224    +0.241    -1.320    +2.886
Global route, after its repair      +0.244    +0.215    -2.564    +2.427
=================================== ========= ========= ========= =========

The path
--------

``6_1_global_route_timing.rpt`` of R36, shortened: 34 of the repeaters are
left out between the first and the last shown::

    Startpoint: u_desc_fetch/state_q[2]$_DFFE_PN0P_ (clocked by mem_clk)
    Endpoint: u_cfg_regs/s_axil_rdata[1]$_DFFE_PN0P_ (clocked by cfg_clk)
       13.666 v u_desc_fetch/state_q[2]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
       15.058 v u_desc_fetch/_4810_/Y (sky130_fd_sc_hd__inv_12)
       16.280 v u_cfg_regs/_554_/X (sky130_fd_sc_hd__mux4_2)
       16.817 ^ u_cfg_regs/_555_/Y (sky130_fd_sc_hd__a222oi_1)
       17.184 ^ u_cfg_regs/wire37298/X (sky130_fd_sc_hd__buf_1)
       17.938 ^ u_cfg_regs/wire30977/X (sky130_fd_sc_hd__buf_1)
       23.708 ^ u_cfg_regs/wire30947/X (sky130_fd_sc_hd__buf_1)
       23.919 ^ u_cfg_regs/place20679/X (sky130_fd_sc_hd__buf_2)
       24.032 v u_cfg_regs/_557_/Y (sky130_fd_sc_hd__o21ai_2)
       21.468   data required time
       -2.564   slack (VIOLATED)

The path is STATUS.LIST_BUSY into the register file's read data, which the
related clocks give 10 ns (``mem_clk`` edge at 10 ns, ``cfg_clk`` edge at 20
ns). In the placed database of R36 the 34 ``wire309*`` repeaters, all
``buf_1`` with a fanout of one, lie within 15 x 60 um next to the
``a222oi_1`` that feeds them, on a net of 52 um in the database before the
placement repair. A walk over every repeater chain of that database found
one other of more than seven buffers that is not along a long net: 5
``buf_1`` behind another ``a222oi_1`` of the read mux. R33's placed
database has 48 such ``buf_1`` in the register
file, on paths with time to spare.

Cause
-----

In the kit's ss Liberty, ``a222oi_1`` has a rising output transition of 0.28
ns at 0.5 fF and 0.44 ns at 3.3 fF, over the 0.4 ns that ``repair_design``
aims at with its 20% slew margin on the SDC's 0.5 ns, and the cell has no
larger drive strength. ``repair_design`` cannot size it up and puts repeaters
on its net instead, each of which leaves the driver's own slew as it was. A
scan of every logic cell of the ss Liberty with a single drive strength found
no other cell over 0.38 ns at 3.3 fF.

From e37d3b6 the cell is in the synthesis ``DONT_USE_CELLS`` and the flow's
dont_use list; the synthesized netlist of R37 has none. R37 is the release
run of that commit.
