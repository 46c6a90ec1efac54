R27: synchronizer clocks and the shift reset budget, tree stage to global route (trial)
======================================================================================

R24 ended with two figures under R17's: hold at ff +0.083 ns against +0.104
ns, and shift setup at ss +0.394 ns against +0.434 ns. R27 puts the R26
change into ``flow/scripts/5_1_cts.tcl`` (each synchronizer's second flop on
its first flop's leaf net, through ``synchronizer_pairs``, which now counts a
first stage's loads by cell) and adds one for the shift setup path to
``flow/scripts/5_2_cts_repair.tcl``. It ran the tree, tree-repair and
global-route stages of 0171c8a at six threads on R24's placed database, in a
build folder of its own (23:56 to 00:08).

The shift setup path
--------------------

The worst shift setup of R24 runs from ``pix_rst_n`` through the test-mode
reset mux ``u_pix_reset_layer`` to the reset pins of the layer copy, under
its ``set_max_delay`` of one ``pix_clk`` period (11.261 ns). The port sits on
the south edge and the mux at y = 1,526 um, next to the layer copy, so the
path is mostly wire: seven buffers from the port to the mux (3.1 ns) and a
chain of seven ``buf_4`` behind it, each with six to thirteen reset pins
(3.4 ns)::

    11    124.66    0.3493    0.5789    7.8112 ^ u_pix_reset_layer/_2_/X (sky130_fd_sc_hd__mux2_8)
     9     61.83    0.2795    0.5427    8.3539 ^ place23079/X (sky130_fd_sc_hd__buf_4)
    ...
    13     60.74    0.2748    0.5018   11.2020 ^ place23070/X (sky130_fd_sc_hd__buf_4)
                                       11.2071   data arrival time
                                        0.3939   slack (MET)

At +0.39 ns the path stays above the tree repair's setup margin of 0.2 ns,
so no stage ever worked on it. The tree repair now sets its budget 0.4 ns
short of the period for its setup repair and puts the period back before the
hold repair. The repair upsized three more cells than in R24 (44 against
41), and its report before and after shows the path with the budget
restored:

========================== ==================== ====================
Path to the layer copy     Before setup repair  After setup repair
========================== ==================== ====================
R24, tree repair (5_2)     +0.40 ns             +0.40 ns
R27, tree repair (5_2)     +0.40 ns             +0.61 ns
========================== ==================== ====================

Results
-------

Worst slack of each clock at ff (hold, ns) and worst setup at ss, as each
stage reports it on its own parasitics; the reset path and the worst
``mem_clk`` path are timed on the placement estimate of the global-route
database:

========================= ======= ======= ======= ======= ============ ============ ==========
Stage                     pix     mem     cfg     cam     worst setup  reset path   mem setup
========================= ======= ======= ======= ======= ============ ============ ==========
R24, tree repair (5_2)    +0.084  +0.136  +0.180  +0.160  +0.230
R27, tree repair (5_2)    +0.147  +0.136  +0.180  +0.160  +0.230
R24, global route (6_1)   +0.089  +0.116  +0.200  +0.164  +0.211       +0.39        +0.44
R27, global route (6_1)   +0.136  +0.115  +0.198  +0.163  +0.210       +0.59        +0.37
========================= ======= ======= ======= ======= ============ ============ ==========

16 second stages moved, as in R26. The worst hold at ff is now ``mem_clk``'s
(+0.115 ns, R24's sign-off +0.119 ns), and ``pix_clk`` hold is +0.136 ns.
The worst ``mem_clk`` gating check moved from pipe 1's return FIFO entry 1
to pipe 0's and lost 0.07 ns on the placement estimate, which R24's
sign-off put 0.19 ns below the estimate (+0.251 ns). At the global route the
gated ``pix_clk`` sinks at ss span 3.026 to 3.346 ns (0.320 ns, R24 0.309)
and ``mem_clk`` 2.709 to 3.025 ns (0.316, R24 0.329). Sink arrivals timed by
``scripts/tree_arrivals.tcl`` on the placement estimate of both global-route
databases agree at the ends of each tree: the earliest and latest gated
``pix_clk`` sink differ from R24's by 2 ps, and the only sinks that moved by
more than 0.03 ns are four of the second stages that were moved (one 0.18
ns earlier, one 0.09 ns and two 0.21 ns later, each now on its first
stage's leaf).

Both changes are in the flow from 0171c8a, whose release run is R28. No
detailed route or sign-off ran on R27 itself.
