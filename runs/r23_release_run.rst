R23: release run of a283ff2
===========================

R23 is ``make signoff JOBS=6`` in a fresh clone of commit a283ff2 with an
empty build folder, in a folder that also holds a link to
the locked limits, started at 14:35 and left to run without any change to
the checkout. Two earlier starts of the same kind were stopped by hand
before their repair stage, once a run of that stage on R20's database (R22)
had shown a fault in the committed stage: ad62fed (a Tcl ``return`` outside
a procedure) and 1fac18a (one antenna net left, and three rounds too few).

Up to the repair stage
----------------------

Synthesis to the detailed route took 57 minutes (14:35 to 15:32). The
placed database (``4_3_resize.odb``) and the detailed route
(``6_2_detailed_route.odb``) are byte for byte R20's (MD5 compared), so
R22, which started from R20's detailed route, saw this run's database.

Repair stage
------------

Round 1 repaired 61 cells and 145 nets, as in R20 and R22. Its incremental
route stalled as there (DRT-1231 on ``net24170`` and ``net24062``, then 843
violations twice), and the round handed its repaired database to the route
session at 16:00. That session routed the whole design clean in 20.4 min,
and its antenna rounds, with one buffer beside the D pin of ``cam_out[45]``'s
flop, ended with no net over the rule (26.1 min). Round 2 found 77 pins over
the slew limit at ss (66 on diode nets, 3 SRAM pins, 8 others), changed 35
cells and routed them clean in 6.8 min. Round 3 found 13 (12 on diode nets,
1 SRAM pin).
Round 4 found 14 (12 on diode nets, 2 SRAM pins), gave ``din0[23]`` of
pipe 3's even SRAM the three repeaters round the macro and changed 5 cells;
round 5 found one SRAM pin over, ``din0[26]`` of the same macro, and
changed 2 cells (``repair_design`` resized one and put in one buffer). Every
count and change of rounds 2 to 5 is R22's. The repair stage ended at 17:21
and the GDS was written at 17:24.

Sign-off
--------

The whole ``signoff run`` (``--record``, six jobs) ends::

    SIGNOFF FAIL blanes_lcs (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passes (2 of 2 items): the run compared the project with the locked
limits beside the clone. ``electrical`` fails: one pin over the 0.5 ns slew
limit at ss in both modes, ``din0[26]`` of pipe 3's even SRAM at 0.6299 ns,
the same pin and figure as R22's five-round layout. ``record`` is N/A
because the run wrote its figures to the clone's ``runs/signoff.csv``; the
committed file keeps R17's record, the last signed-off one. DRC (0
markers), LVS, antenna, slack, clocks and every function check pass.

======================================== ================== ==================
Check or figure                          R17                R23
======================================== ================== ==================
Setup at ss, func / shift                +0.125 / +0.434 ns +0.237 / +0.346 ns
Hold at ff, func / shift                 +0.104 / +0.104 ns +0.084 / +0.084 ns
Electrical (19 items)                    PASS               1 slew pin at ss
Placed cells (sign-off figure)           67,047             68,841
Wire length                              4,619,137 um       4,619,944 um
Power at tt (workload)                   202.8 mW           206.2 mW
Clock-tree power at tt                   45.3 mW            48.6 mW
Mutants, all and control                 29 of 30, 18 of 20 30 of 30, 18 of 20
======================================== ================== ==================

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns); the worst path of each clock is in ``runs/r23_worst_paths.txt``:

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.240  +0.475  +0.450  +0.544  +2.340  +0.691  +2.334  +0.691  +0.237  +0.728
func   ff_n40C_1v95   +4.075  +0.084  +3.737  +0.113  +7.298  +0.180  +5.500  +0.161  +6.683  +0.251
shift  ss_100C_1v60   +0.346  +0.478  +2.712  +0.544  +14.788 +0.691  +7.823  +0.691  +3.214  +0.728
shift  ff_n40C_1v95   +7.293  +0.084  +7.311  +0.113  +18.052 +0.180  +11.363 +0.161  +8.361  +0.251
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The worst ``mem_clk`` setup path at ss (+0.237 ns) ends at the clock-gating
check of pipe 1's return FIFO entry 1 (``g_entry[1].u_gate``), whose enable
passes four ``buf_1`` wire repeaters of about 0.33 ns each; the worst
register path is ``pix_clk``'s at +0.240 ns. Hold at ff is +0.084 ns on
``pix_clk``, 0.020 ns under R17's; the repair stage's hold margin is 0.03
ns, so it left it there.

Own checks
----------

In the same ``make signoff``: the scan shift run passes (20 chains, 1,171
shift cycles), the four-state run passes, the utilization check passes
(cells and SRAMs 52.5% of the core against 68%), and
``scripts/clock_tree_check.sh`` passes at every corner and mode. At ss (both
modes alike; ns):

========= ====== =========== ============== ================
Clock     Skew   Insertion   Skew margin    Insertion margin
========= ====== =========== ============== ================
pix_clk   0.372  3.294       0.228          0.206
mem_clk   0.370  3.084       0.230          0.416
cfg_clk   0.043  2.749       0.557          0.751
cam_clk   0.100  1.684       0.500          1.816
========= ====== =========== ============== ================

At tt and ff every figure is lower (``pix_clk`` 0.201 / 1.850 ns at tt).
Every clock keeps about 0.2 ns or more on skew and insertion at every
corner and mode; the closest is ``pix_clk`` insertion at ss, 0.206 ns.

Tree estimate against routed arrivals
-------------------------------------

``make signoff``'s ``tree-estimate`` target times the tree stage's database
on its placement estimate and the final database on the final SPEF, sink by
sink (ns at ss, rising edge from the port, no derate):

========= ====== ============= ============= ======== ======== ============================ ====
Clock     Sinks  Estimate      Routed        Skew est Skew rt  Routed - estimate (range)    Corr
========= ====== ============= ============= ======== ======== ============================ ====
pix_clk   4318   4.334-4.603   4.271-4.643   0.269    0.372    -0.019 (-0.124 to +0.063)    0.80
mem_clk   11764  2.713-3.048   2.715-3.084   0.335    0.369    +0.008 (-0.058 to +0.123)    0.89
cfg_clk   125    2.722-2.757   2.706-2.749   0.035    0.042    -0.011 (-0.017 to -0.006)    0.99
cam_clk   434    1.599-1.699   1.584-1.683   0.100    0.100    -0.020 (-0.044 to -0.004)    0.97
========= ====== ============= ============= ======== ======== ============================ ====

The mean error is within 0.02 ns in every domain, but single ``pix_clk``
sinks move by up to 0.124 ns, and the routed ``pix_clk`` skew is 0.103 ns
wider than the estimate the stage balanced on.

Views and hand-off timing
-------------------------

``make views`` built every hand-off view; ``make -C flow handoff-timing``
timed them in OpenSTA against sign-off in 36 groups of mode, corner, check
and port kind, and ended HANDOFF TIMING PASS, with no group differing at
the report's 1 ps resolution. The stop/restart log has 20 stops on the RTL
and 20 on the final netlist, each first frame after the restart matching
the model. ``make signoff`` ended at 18:09 with exit status 2, from the
failed ``signoff run``; every other target of it passed. Synthesis to the
end took 3 h 34 min at six threads, of which the repair stage took 109
minutes (round 1 with its route session 75).

``doc/images/r23_routed.png`` shows met3 and met4 of this run's final
layout, drawn by ``scripts/layout_picture.py``.
