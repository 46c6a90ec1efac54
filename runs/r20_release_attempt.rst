R20: release run of 584e6c1, stopped in the repair stage
========================================================

R20 was meant to be release 1.1: ``make signoff JOBS=6`` from a clean clone
of commit 584e6c1 with an empty build folder, in a folder that also held the
locked limits beside the clone, so that ``lock`` is compared. It ran from
07:56 to 09:35 and stopped in the first round of the repair stage:

::

    [ERROR DRT-1231] Pin u_fetch_sched/g_pipe\[3\].line_next_q\[2\]$_DFF_PN0_/RESET_B does not have access point
    eco: DRT-1231 on net24062, its wires are removed
    eco: 843 routing violations, wires of 260 nets in them removed (round 1)
    eco: 843 routing violations, wires of 260 nets in them removed (round 2)
    Error: 6_3_eco.tcl, 585 eco: 843 routing violations remain

No sign-off ran, so release 1.1 is not made and the README's table stays
R17's. The own checks, the views and the tree-estimate report depend on the
route and did not run either; the run was then stopped.

Up to the repair stage
----------------------

The tree stage printed the same lines as R19's, split for split and buffer
for buffer. The global-route stage ended at +0.248 ns (``pix_clk``) and
+0.211 ns (``mem_clk``) setup at ss and +0.089 ns hold at ff, with no
overflow, and the detailed route ended with 0 violations.

``scripts/clock_tree_check.sh`` on the detailed-route database with its own
extraction (ns, skew / insertion; the same at func and shift):

========= ============= ============= =============
Clock     ss            tt            ff
========= ============= ============= =============
pix_clk   0.419 / 3.253 0.232 / 1.830 0.155 / 1.218
mem_clk   0.330 / 3.031 0.157 / 1.682 0.094 / 1.115
cfg_clk   0.038 / 2.752 0.022 / 1.518 0.015 / 1.017
cam_clk   0.101 / 1.703 0.063 / 0.985 0.039 / 0.660
========= ============= ============= =============

R17 at sign-off had ``pix_clk`` 0.448 / 3.235 and ``mem_clk`` 0.453 / 3.433
at ss. ``mem_clk`` now keeps 0.27 ns on skew and 0.47 ns on insertion;
``pix_clk`` keeps 0.247 ns on insertion but 0.181 ns on skew.
``scripts/tree_estimate.py`` on this run's tree-stage and detailed-route
databases:

::

    clock     sinks        estimate          routed skew est  skew rt        routed - estimate  corr
    pix_clk    4318   4.334-4.603   4.221-4.640    0.269    0.419  -0.019 (-0.139 to +0.092)  0.78
    mem_clk   11764   2.713-3.048   2.700-3.030    0.335    0.330  -0.004 (-0.057 to +0.113)  0.92
    cfg_clk     125   2.722-2.757   2.714-2.752    0.035    0.038  -0.008 (-0.014 to -0.005)  0.99
    cam_clk     434   1.599-1.699   1.602-1.703    0.100    0.101  -0.008 (-0.028 to +0.013)  0.93

Timed at ss on the same parasitics with the functional SDC (derates and
uncertainty included), the worst ``mem_clk`` setup path is still the gating
check of pipe 0's return FIFO entry 1, now at +0.233 ns (R17 +0.125 ns at
sign-off). It still passes five drive-1 and drive-2 repeaters on the gate
enable (1.6 ns); the setup repair that the global-route stage now runs after
its diode repair left them, since the path's slack was above its 0.2 ns
margin. The gates were not moved to their enable logic.

The repair stage
----------------

The first round changed 61 cells (R17: 60) and had 145 nets to route again
(R17: 144), much the same repairs as in R17: drive-4 upsizing, the scan-input
delay cells, and the three repeaters round pipe 3's even SRAM. Its
incremental detailed route then stopped on DRT-1231 for two reset pins of
``u_fetch_sched`` flops, which the stage answers by taking the wires of that
pin's net off. The routes after that ended at 843 violations (480 met1
shorts, 168 on met3), with no change over more than 60 iterations, each
taking a second of CPU time, and the stage gave up after its three rounds of
taking the violating nets' wires off. Neither flop is next to a cell that
the round changed (none within 60 um); the router reports six pins without
an access point in R17's repair stage as well, where the round's changes did
not reach them.

A copy of the stage that moves the flop of such a pin by two sites instead
(a trial on R20's detailed-route database, eight threads) cleared the
DRT-1231 stop, but its route went from 39,144 to 380 violations and then
stayed there (229 met1 shorts), so that was not taken into the flow either.
The next step is a repair stage whose route cannot stall: either a complete
detailed route after the repairs, as in the routing stage, or the
extracted-parasitic repairs made on the global route before detailed
routing. R21 (``runs/r21_complete_route.rst``) shows that the first one
works when the complete route runs in a session of its own.
