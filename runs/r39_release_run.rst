R39: release run of 353a2f0, stopped in sign-off
================================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of 353a2f0 (R38's
tree-stage changes and the repair stage's name match for SRAM balancing
buffers), with an empty build folder, the locked limits beside the clone and
an empty HOME. Started 09:49; no stage was restarted. An earlier attempt of
the same kind at 6f05200 was stopped by hand at 08:56, in placement, once
R38 had found the cause of the wide ``pix_clk`` tree.

Stages
------

All figures are from the flow's logs of this run (setup at ss, hold at ff).

==================== ====== =========================================================
Stage                Ended  Figures
==================== ====== =========================================================
Placement            10:23  scan stitching 10:17, placement repair 10:23
Clock tree           10:35  4 of 6 late ``pix_clk`` leaves moved; ``pix_clk`` 4,277
                            sinks 4.477 (median) to 4.848 ns after the port on the
                            estimate, ``mem_clk`` 11,780 sinks 3.033 to 3.250 ns
Tree repair          10:38
Global route         10:46  no overflow; setup +0.245 ns, hold +0.106 ns
Detailed route       11:51  0 violations
Repair round 1       12:30  87 cells new, resized or moved; incremental route
                            15.4 min; 0 antenna nets
Repair round 2       12:52  3 cells; incremental route 15.9 min
Repair rounds 3 to 5 13:06  nothing to repair: setup +0.215 ns, hold +0.109 ns
Finish and GDS       13:09  setup +0.215 ns, hold +0.109 ns
==================== ====== =========================================================

Every repair round measured the routed trees (ss, derates off, from the
port) the same way: ``pix_clk`` 4.352 to 4.784 ns, ``mem_clk`` 2.792 to
3.259 ns, ``cfg_clk`` 2.898 to 2.938 ns, ``cam_clk`` 1.638 to 1.716 ns, with
no late balancing buffer to take out and no clock net to split.

Sign-off
--------

``signoff run`` began after the GDS and had passed 28 groups when the run
stopped at 13:42, with the session that ran it, during the DRC group: lock,
design, size, structure, bench, crossings, coverage, antenna, equiv,
placement, parasitics, electrical, slack (45 of 45), corners, grid, power,
macros, gatesim, exceptions, clocks, constrained, sdc, routing, ir, rtl,
mutants and lvs (10 of 10). DRC, faults, goals and record did not run, nor
did the own checks and the views that ``make signoff`` runs after it. R39
gives no sign-off verdict, and 353a2f0 is not a release: its RTL is
superseded by ac8514c, whose release run is R40
(``runs/r40_release_run.rst``).

What R39 shows is that the flow at 353a2f0 runs from a clean checkout to a
GDS in 3 h 20 min at six threads, with timing met after the global route
and every repair round routed incrementally.
