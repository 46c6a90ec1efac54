R44: release run of 93d638e (directed run stop_reset_mem)
=========================================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of 93d638e, with an
empty build folder, the locked limits copied into the clone (``git status``
of the clone showed no change after the copy), a copy of the lock beside the
clone, where ``signoff run`` compares them, and an empty HOME. 93d638e has
the RTL, constraints and flow of c9a211f (release 1.3, R43); it adds the
directed run stop_reset_mem, the testbench's check of ``stop_ack`` in a
``mem_clk`` reset and the planted fault ``stop_ack_unreset``. The run was
held to ten of the machine's cores, beside the CI run of the same commit at
the lowest priority on the other five. Started 15:09; no stage was
restarted.

==================== ====== ==================================================
Stage                Ended  Figures
==================== ====== ==================================================
Placement            15:29
Clock tree           15:36
Tree repair          15:38
Global route         15:43
Detailed route       16:23
Repair rounds 1 to 5 17:05  round 1: 9 late ``mem_clk`` balancing buffers
                            taken out, 5 data clock buffers swapped, 20 scan
                            inputs delayed
Finish and GDS       17:08
==================== ====== ==================================================

Sign-off
--------

``signoff run --record`` began at 17:08 and ended at 17:51::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  mutants      2 of 2 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 292 s
    SIGNOFF PASS blanes_lcs: 30 passed; not applicable: frozen, rebuilt, levels, record

The record it wrote, ``runs/signoff.csv``, is R43's to the digit (func setup
+0.259 ns at ss, hold +0.086 ns at ff, 43,801 cells, 208.82 mW), and
``scripts/clock_slack.py`` and ``scripts/worst_paths.py`` on its reports
give R42's tables and worst paths to the digit. Electrical passed 19 of 19
items, LVS 10 of 10, slack 45 of 45, gatesim 24 of 24 (the twelve runs of
the design's own bench on the synthesized and final netlists; the directed
runs of the extra bench, stop_reset_mem among them, are not part of it), faults 13 of 13 planted
faults caught (``stop_ack_unreset`` among them), coverage 98.8% of lines and
97.0% of branches by the design's own bench. The mutants check caught 29 of
30 of the draw and 18 of 20 in control logic: survivors 30 of the draw and
98 and 102 of the control draw; mutant 11 of the draw and 94 and 96 of the
control draw were proved equivalent. Mutant 11 survived in R43 and in the
CI run of the same commit, so its proof still does not conclude the same
way in every run.

Own checks, views and hand-off timing
-------------------------------------

The scan shift (SCAN PASS), four-state (FOUR-STATE PASS), clock-tree and
utilization checks passed with R43's figures: clock trees at ss ``pix_clk``
0.425 ns of skew and 3.125 ns of insertion from its gate, ``mem_clk`` 0.464
and 3.481 ns, ``cfg_clk`` 0.055 and 2.945 ns, ``cam_clk`` 0.119 and 1.683
ns; cells and SRAMs 52.9% of the core. ``handoff-timing`` found 0
differences over 10 ps (HANDOFF TIMING PASS). ``make signoff`` ended at
18:12 with exit status 0.

The DEF, netlist and GDS of R43 were not at hand on this machine, so the
layout was not compared with R43's file by file; the figures above are the
comparison.
