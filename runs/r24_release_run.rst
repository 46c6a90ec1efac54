R24: release run of bea910d (release 1.1)
==========================================

R24 is ``make signoff JOBS=6`` in a fresh clone of commit bea910d with an
empty build folder, in a folder that also holds a link to
the locked limits, started at 18:29 and left to run to its end without any
change to the checkout. Its flow is that of 3cf4efd: the repair stage of R23
with the pass that gives an SRAM pin over the slew limit, whose driver is
beyond its macro, the repeaters round the macro before ``repair_design``
runs. Commits after 3cf4efd and up to bea910d change only documents and run
records. A second clean-clone run of a variant (R25, commit 87fb2ca) ran
beside it on six other cores and was stopped in its repair stage
(``runs/r25_hold_margin_trial.rst``).

Up to the repair stage
----------------------

Synthesis to the detailed route took 51 minutes (18:29 to 19:20). The
placed database (``4_3_resize.odb``) and the global route
(``6_1_global_route.odb``) are byte for byte R23's (MD5 compared).

Repair stage
------------

Round 1 found 29 pins over the slew limit at ss (3 on diode nets, 2 SRAM
pins, 24 others) and changed 63 cells and 147 nets (R23: 61 and 145),
among them the new pass's repeaters round the macro on ``din0[25]`` of pipe
3's even SRAM and ``din0[23]`` of pipe 1's even SRAM (three each: one at
the face, two round the macro's corners). Its incremental
route stalled as in R20, R22 and R23 (DRT-1231 on ``net24170`` and
``net24062``, the reset pins of two ``u_fetch_sched`` flops, then 892
violations), and the round handed its repaired database to the route session
at 19:44. That session routed the whole design clean in 20.8 min, and its
antenna rounds, with two buffers beside the pins left over the rule, ended
with no net over it (22.2 min); the round ended at 20:28.

====== ================================= ============================= ==========================
Round  Pins over the slew limit at ss    Changes                       Route
       (diode nets, SRAM pins, others)
====== ================================= ============================= ==========================
1      29 (3, 2, 24)                     63 cells, 147 nets            stalled; route session
                                                                       clean, 0 antenna nets
2      37 (29, 1, 7)                     26 cells, 70 nets; three      clean in 5.4 min, one
                                         repeaters round the macro on  antenna buffer
                                         ``din0[24]`` (pipe 1 even)
3      73 (67, 2, 4)                     10 cells, 18 nets; two        clean in 5.4 min, 0
                                         repeaters round the macro on  antenna nets
                                         ``din0[26]`` (pipe 3 even)
                                         and two on ``addr0[5]``
                                         (pipe 1 even)
4      0                                 nothing to repair (setup      database passed on
                                         +0.251 ns, hold +0.083 ns)
5      0                                 nothing to repair             database passed on
====== ================================= ============================= ==========================

``din0[26]`` of pipe 3's even SRAM, the pin that R22's and R23's five rounds
had left at 0.630 ns, got its repeaters round the macro in round 3 and is
not over the limit after it. The repair stage ended at 20:57 and the GDS was
written at 21:04.

Sign-off
--------

The whole ``signoff run`` (``--record``, six jobs) ends::

    SIGNOFF PASS blanes_lcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passes (2 of 2 items): the run compared the project with the locked
limits beside the clone. ``record`` is N/A because the run wrote its 19
figures to the clone's ``runs/signoff.csv``, which is committed as this
run's record. signoff/pending is empty.

======================================== ================== ================== ==================
Check or figure                          R17                R23                R24
======================================== ================== ================== ==================
Verdict                                  PASS               FAIL (electrical)  PASS
Setup at ss, func / shift                +0.125 / +0.434 ns +0.237 / +0.346 ns +0.251 / +0.394 ns
Hold at ff, func / shift                 +0.104 / +0.104 ns +0.084 / +0.084 ns +0.083 / +0.083 ns
Electrical (19 items)                    PASS               1 slew pin at ss   PASS
Placed cells (sign-off figure)           67,047             68,841             68,857
Wire length                              4,619,137 um       4,619,944 um       4,625,620 um
Power at tt (workload)                   202.8 mW           206.2 mW           206.2 mW
Clock-tree power at tt                   45.3 mW            48.6 mW            48.6 mW
Static IR drop, VDD                      0.064%             0.064%             0.064% (1.16 mV)
Mutants, all and control                 29 of 30, 18 of 20 30 of 30, 18 of 20 30 of 30, 18 of 20
Coverage, lines and branches             99.3%, 97.3%       99.3%, 97.3%       99.3%, 97.3%
======================================== ================== ================== ==================

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns); the worst path of each clock is in ``runs/r24_worst_paths.txt``:

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.273  +0.476  +0.481  +0.535  +2.369  +0.692  +2.343  +0.687  +0.251  +0.734
func   ff_n40C_1v95   +4.088  +0.083  +3.729  +0.119  +7.308  +0.176  +5.506  +0.160  +6.665  +0.251
shift  ss_100C_1v60   +0.394  +0.476  +2.713  +0.535  +14.810 +0.692  +7.809  +0.687  +3.290  +0.734
shift  ff_n40C_1v95   +7.312  +0.083  +7.308  +0.119  +18.060 +0.176  +11.358 +0.160  +8.384  +0.251
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The worst setup at ss (+0.251 ns, func) is the clock-gating check of pipe
1's return FIFO entry 1 (``g_entry[1].u_gate``), whose enable comes from
``u_axi_rd`` and passes four ``buf_1`` wire repeaters of about 0.31 to 0.34
ns each; the worst register path is ``pix_clk``'s at +0.273 ns. The worst
shift setup (+0.394 ns) is the ``pix_rst_n`` path to the layer copy's
reset pins, under its ``set_max_delay`` of one ``pix_clk`` period. Hold at
ff is +0.083 ns in both modes, from the first to the second flop of pipe 0's
return FIFO write synchronizer (``u_write_sync``): the net between them is
kept from buffering, and the second flop's clock arrives 0.236 ns after the
first's, behind a balancing buffer of the tree stage.

Own checks
----------

In the same ``make signoff``: the scan shift run passes (20 chains, 1,171
shift cycles), the four-state run passes (random inputs during and after
each reset, every control output known from each clock's first edge,
``cam_out`` as required after the cam reset), the utilization check passes
(cells and SRAMs 52.5% of the core against 68%), and
``scripts/clock_tree_check.sh`` passes at every corner and mode. Skew and
insertion (ns; both modes alike):

========= ============== ============== ============== ==============================
Clock     ss             tt             ff             Margin at ss (skew, insertion)
========= ============== ============== ============== ==============================
pix_clk   0.388 / 3.213  0.213 / 1.810  0.143 / 1.206  0.212, 0.287
mem_clk   0.352 / 3.054  0.165 / 1.692  0.095 / 1.118  0.248, 0.446
cfg_clk   0.046 / 2.749  0.027 / 1.518  0.017 / 1.016  0.554, 0.751
cam_clk   0.101 / 1.703  0.063 / 0.982  0.043 / 0.657  0.499, 1.797
========= ============== ============== ============== ==============================

Every clock keeps 0.2 ns or more on skew and insertion at every corner and
mode; the closest is ``pix_clk`` skew at ss, 0.212 ns.

Tree estimate against routed arrivals
-------------------------------------

``make signoff``'s ``tree-estimate`` target times the tree stage's database
on its placement estimate and the final database on the final SPEF, sink by
sink (ns at ss, rising edge from the port, no derate):

========= ====== ============= ============= ======== ======== ============================ ====
Clock     Sinks  Estimate      Routed        Skew est Skew rt  Routed - estimate (range)    Corr
========= ====== ============= ============= ======== ======== ============================ ====
pix_clk   4318   4.334-4.603   4.182-4.570   0.269    0.388    -0.093 (-0.206 to -0.003)    0.79
mem_clk   11764  2.713-3.048   2.702-3.054   0.335    0.352    +0.001 (-0.053 to +0.104)    0.91
cfg_clk   125    2.722-2.757   2.704-2.749   0.035    0.046    -0.012 (-0.018 to -0.005)    0.99
cam_clk   434    1.599-1.699   1.603-1.703   0.100    0.101    -0.003 (-0.016 to +0.015)    0.97
========= ====== ============= ============= ======== ======== ============================ ====

The estimate is the same database as R23's, so its columns are R23's. The
routed ``pix_clk`` arrivals are 0.093 ns earlier than the estimate on
average (R23: 0.019 ns), single sinks up to 0.206 ns, and the routed skew is
0.119 ns wider than the estimate the stage balanced on; the other domains
stay within 0.012 ns on average.

Views and hand-off timing
-------------------------

``make views`` built every hand-off view; ``make -C flow handoff-timing``
timed them in OpenSTA against sign-off in 36 groups of mode, corner, check
and port kind, and ended HANDOFF TIMING PASS, with no group differing at the
report's 1 ps resolution. The stop/restart log has 20 stops on the RTL and
20 on the final netlist, each first frame after the restart matching the
model (worst stop time 82.8% of a frame, pix reset release 10 cycles after
the restart request). ``make signoff`` ended at 21:48 with exit status 0.
Synthesis to the end took 3 h 19 min at six threads, of which the repair
stage took 97 minutes (round 1 with its route session 68).

``doc/images/routed.png`` shows met3 and met4 of this run's final layout and
``doc/images/placed.png`` its placed database, both drawn by
``scripts/layout_picture.py``.
