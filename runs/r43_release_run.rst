R43: release run of 1.3 (c9a211f)
=================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of c9a211f, with an
empty build folder, the locked limits copied into the clone (``git status``
of the clone showed no change after the copy) and a copy of the lock beside
the clone, where ``signoff run`` compares them, and an empty HOME. Before
the run, ``signoff lock`` in the clone printed "LOCK PASS". Started 01:19,
beside the last 12 minutes of R42's own checks and views; the same commit
and thread count as R42 (``runs/r42_release_run.rst``). No stage was
restarted.

Same layout as R42
------------------

Every stage repeated R42: the placed database (``4_3_resize.odb``), the
final DEF and the final netlist have the same MD5 as R42's, and every
``eco:`` line of the five repair rounds is R42's but for the times. The two
GDS files differ; with the dates of their library and structure headers set
to zero (425 records each) they have the same MD5. ``runs/signoff.csv``,
the per-clock slack of ``scripts/clock_slack.py`` and the worst paths of
``scripts/worst_paths.py`` are R42's to the digit, and so are the own
checks' figures. The stage figures and repair rounds are therefore those of
R42's record.

==================== ====== ==================================================
Stage                Ended  Figures
==================== ====== ==================================================
Placement            01:35  as R42
Clock tree           01:42  as R42
Tree repair          01:45  setup +0.212 ns, hold +0.137 ns
Global route         01:50  no overflow; setup +0.160 ns, hold +0.072 ns
Detailed route       02:21  0 violations, then the antenna repair
Repair rounds 1 to 5 02:58  rounds 1 and 2 repaired (detailed routes 6.1 and
                            5.9 min), rounds 3 to 5 found nothing to repair
Finish and GDS       03:00  setup +0.066 ns, hold +0.086 ns
==================== ====== ==================================================

Sign-off
--------

``signoff run --record`` began at 03:00 and ended at 03:35::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    SIGNOFF PASS blanes_lcs: 30 passed; not applicable: frozen, rebuilt, levels, record

Electrical passed 19 of 19 items, DRC 0 markers (SRAMs black boxes, density
not checked), LVS 10 of 10, slack 45 of 45 (func setup +0.259 ns at ss, hold
+0.086 ns at ff), faults 12 of 12 planted faults caught, coverage 98.8% of
lines and 97.0% of branches by the design's own bench. The mutants check
caught 28 of 30 of the draw and 18 of 20 in control logic: survivors 11
and 30 of the draw, 98 and 102 of the control draw, with mutants 94 and 96
of the control draw proved equivalent. In R42, on the same RTL, the same
check reported mutant 11 proved equivalent (29 of 30); the proof of that
mutant did not conclude the same way in both runs, and the cause was not
looked into.

Own checks, views and hand-off timing
-------------------------------------

The scan shift (20 chains of 125 to 927 flops), four-state, clock-tree and
utilization checks passed with R42's figures, and so did the tree stage's estimate report (clock trees at ss: ``pix_clk``
0.425 ns of skew and 3.125 ns of insertion from its gate, ``mem_clk``
0.464 and 3.481 ns, ``cfg_clk`` 0.055 and 2.945 ns, ``cam_clk`` 0.119 and
1.683 ns; cells and SRAMs 52.9% of the core).

``make views`` built the hand-off set and the stop/restart log; the two SDC
files, ``stops.log``, the netlist ``blanes_lcs.v``, the LEF and the ss
Liberty model have the same bytes as R42's. ``handoff-timing`` timed the
views against sign-off in 36 groups: HANDOFF TIMING PASS, 0 differences
over 10 ps. ``make signoff`` ended at 03:55 with exit status 0.

R43 is the release run of 1.3: ``doc/images/routed.png``, drawn from R42's
final DEF, shows the same layout.
