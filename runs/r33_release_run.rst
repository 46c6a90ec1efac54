R33: release run of the repaired RTL
====================================

R33 is ``make signoff JOBS=6`` in a fresh clone of c3997ec, the first commit
with every repair of R32 in the RTL, with an empty build folder and the
locked limits beside the clone, started at 14:22. Its repair stage stopped
twice on faults of the stage's own scripts, and the stage was started again
each time from its first round, with the checkout moved to the commit that
mended it; every stage before it kept its database, since the content of
its inputs was unchanged (the stamps compare content). The commits after
c3997ec and up to the run's last checkout (9f776cd) change the repair
stage's scripts, the planted faults and the extra bench run of the
sign-off configuration, the model, cases and documents; the RTL, the
constraints and every stage up to the detailed route are those of c3997ec.

Up to the repair stage
----------------------

Synthesis ended at 14:25, the placed database at 14:54, the tree stage and
its repair at 15:08, the global route at 15:16 and the detailed route, with
0 violations, at 16:24, on a machine shared with other six-thread runs.
The tree repair left one ``mem_clk`` setup path at -0.069 ns on the
placement estimate, the clock-gating check of pipe 1's return FIFO entry 0
(the enable from ``u_axi_rd.tag_read_q`` through a ``nand2b_1`` at 0.58 ns
of slew). The global route's repair lifted it: setup at ss +0.231 ns
(``pix_clk``) and +0.205 ns (``mem_clk``), hold at ff +0.061 ns
(``mem_clk``), on the global-route estimate.

Repair stage
------------

The first start of round 1 stopped at 16:37 on its own check of the
violation report::

    Error: 6_3_eco.tcl, 31 violations: no pin clkbuf_0_g_pipe[2].u_return_fifo/g_entry[15].entry_clk_first_branch53/A in the database

The tree stage names some buffers after hierarchical net names, and the
database escapes their slash as well as their brackets (1,604 clock buffers
on this layout); the lookup escaped only the brackets. 85ce540 finds such
names. The second start then left six clock pins over the slew limit, the
outputs of two of pipe 2's return FIFO entry gates (``sdlclkp_4``, the
strongest gate) and their two first-branch buffers, at 0.54 and 0.50 ns
against 0.5 ns, because the stage split only clock nets that a buffer
drives. fee603a splits a gate's net in the same way, with twin gates on the
same clock, enable and scan enable; it was stopped in its incremental route
at 17:12 to take R31's route fix (d2cf530, merged as 9f776cd), and round 1
was started a third time.

====== ================================= ============================= ==========================
Round  Pins over the slew limit at ss    Changes                       Route
       (diode nets, SRAM pins, clock,
       others)
====== ================================= ============================= ==========================
1      69 (14, 8, 23, 24)                3 clock nets split (two gate  incremental, clean in 11.8
                                         nets), 98 cells, 201 nets,    min; antenna loops 24.9 min
                                         163 nets on window-edge pins  (87 diodes)
2      69 (66, 3, 0, 0)                  25 cells, 54 nets, 164        incremental, clean in 14.1
                                                                       min
3      11 (11, 0, 0, 0)                  1 cell, 2 nets, 164           incremental, clean in 13.2
                                                                       min
4      0                                 nothing to repair (setup      database passed on
                                         +0.114 ns, hold +0.031 ns)
5      0                                 nothing to repair             database passed on
====== ================================= ============================= ==========================

No round's incremental route stopped on DRT-1231, and no round fell back to
a complete route. The stage ended at about 18:50.

Sign-off
--------

The whole ``signoff run`` (``--record``, six jobs) ends::

    SIGNOFF PASS blanes_lcs: 30 passed; not applicable: frozen, rebuilt, levels, record

``lock`` passes (2 of 2 items) against the locked limits beside the clone,
and ``faults`` passes 7 of 7: each repaired fault, planted in a copy of the
project, fails its own test (320 s). ``record`` is N/A because the run wrote
its 19 figures to ``runs/signoff.csv``, which is committed as this run's
record. signoff/pending is empty.

======================================== ================== ==================
Check or figure                          R24                R33
======================================== ================== ==================
Verdict                                  PASS               PASS
Setup at ss, func / shift                +0.251 / +0.394 ns +0.123 / +0.459 ns
Hold at ff, func / shift                 +0.083 / +0.083 ns +0.031 / +0.031 ns
Electrical (19 items)                    PASS               PASS
Synthesis cells                          43,455             43,530
Placed cells (sign-off figure)           68,857             70,600
Wire length                              4,625,620 um       4,689,197 um
Power at tt (workload)                   206.2 mW           207.2 mW
Clock-tree power at tt                   48.6 mW            49.9 mW
Static IR drop, VDD                      0.064% (1.16 mV)   0.064% (1.16 mV)
Mutants, all and control                 30 of 30, 18 of 20 29 of 30, 18 of 20
Coverage, lines and branches             99.3%, 97.3%       99.3%, 97.5%
Planted faults                           none listed        7 of 7 caught
======================================== ================== ==================

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns); the worst path of each clock is in ``runs/r33_worst_paths.txt``:

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.123  +0.491  +0.388  +0.256  +2.416  +0.438  +1.269  +0.529  +0.221  +0.695
func   ff_n40C_1v95   +3.985  +0.099  +3.468  +0.031  +7.220  +0.146  +5.188  +0.176  +6.630  +0.216
shift  ss_100C_1v60   +0.459  +0.491  +2.410  +0.256  +14.797 +0.715  +7.886  +0.752  +1.250  +0.695
shift  ff_n40C_1v95   +7.328  +0.099  +7.237  +0.031  +18.063 +0.153  +11.354 +0.184  +7.694  +0.216
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The worst func setup at ss (+0.123 ns) is ``blend_ready[0]`` into pipe 0's
output queue, through the seven logic levels of that port; the worst
``mem_clk`` setup is the clock-gating check of pipe 2's return FIFO entry 8
(+0.221 ns). Hold at ff is +0.031 ns in both modes, a scan path from pipe
2's return FIFO entry 15 to entry 13: the gate of entry 15 is one of the two
that round 1 split, and the rounds repair hold to a margin of 0.03 ns.
The worst shift setup (+0.459 ns) is the ``pix_rst_n`` path to the layer
copy's reset pins, on which the tree repair of 0171c8a works. Against R24,
func setup lost 0.128 ns and hold 0.052 ns on a layout that the RTL change
made anew, and shift setup gained 0.065 ns.

Own checks
----------

In the same ``make signoff``: the scan shift run passes (20 chains of 125
to 922 flops, 1,178 shift cycles), the four-state run passes, and the
utilization check passes (cells and SRAMs 53.1% of the core against 68%).
``scripts/clock_tree_check.sh`` fails at ss, in both modes::

    FAIL skew slow func mem_clk 0.676 ns (limit 0.600)
    FAIL insertion slow func mem_clk 3.588 ns (limit 3.500)

========= ============== ============== ============== ==============================
Clock     ss             tt             ff             Margin at ss (skew, insertion)
========= ============== ============== ============== ==============================
pix_clk   0.440 / 3.356  0.225 / 1.883  0.147 / 1.249  0.160, 0.144
mem_clk   0.676 / 3.588  0.368 / 1.973  0.227 / 1.288  -0.076, -0.088
cfg_clk   0.039 / 2.947  0.024 / 1.625  0.016 / 1.087  0.561, 0.553
cam_clk   0.064 / 1.700  0.040 / 0.975  0.028 / 0.654  0.536, 1.800
========= ============== ============== ============== ==============================

The earliest ``mem_clk`` sink is pipe 2's return FIFO entry 15 (2.912 ns),
whose gate net round 1 split, so that each twin gate sits beside its
first-branch buffer; the latest is entry 13 of the same pipe (3.588 ns),
whose gate reaches its first-branch buffers at 0.470 ns of slew, under the
0.5 ns limit, so no round split it. The ``tree-estimate`` report of the same
``make`` shows the spread that the routed layout added to the estimate the
tree stage balanced on::

    clock     sinks        estimate          routed skew est  skew rt        routed - estimate  corr
    pix_clk    4273   4.372-4.692   4.320-4.760    0.320    0.440  +0.019 (-0.139 to +0.170)  0.82
    mem_clk   11774   3.011-3.331   2.912-3.588    0.321    0.676  +0.031 (-0.199 to +0.324)  0.79

The miss stands in signoff/pending. Neither a split of gate nets by their
sinks' arrival nor moving the gates to their buffers was tried: a new
repair stage and sign-off (about three hours here) did not fit in the
session. ``make signoff`` ran its other targets (``make -k``) and ended
with a failure.

The ``views`` target of the same ``make`` found round 4's database dated a
fraction of a second before its input, because the Tcl copy of a round that
passes its database on keeps the input's date cut to the second, and ran
rounds 4 and 5 again (each found nothing to repair); from 6549f22 the stage dates
the copy now. The views were then built from R33's final database, with
the stop/restart log (20 stops on the RTL and 20 on the final netlist, each
first frame after the restart matching). Hand-off timing, whose make ran
rounds 4 and 5 once more for the same reason, timed the views against
sign-off in 36 groups and ended HANDOFF TIMING PASS (0 differences over 10
ps). ``make signoff`` ended at 20:33 with exit status 2, from the clock-tree
check alone.

``doc/images/placed.png`` shows this run's placed database, drawn by
``scripts/layout_picture.py``; the picture of its final layout was replaced
by R34's (``doc/images/r34_routed.png``), of the same placement. The layout of R24 is
``doc/images/r24_routed.png``.
