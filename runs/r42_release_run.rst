R42: clean run of c9a211f
=========================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of c9a211f (R40's
commit with the repair stage's diode procedures of R41), with an empty build
folder and an empty HOME. The locked limits were copied into the clone
(``git status`` of the clone showed no change after the copy), but no copy
of the lock stood beside the clone, where ``signoff run`` looks for it, so
its ``lock`` group reported that it found no lock beside the project and
compared nothing (N/A). R43 (``runs/r43_release_run.rst``) is the same run with
the lock beside the clone. R42 started at 23:01 on a machine of the same
kind as R40's; a first start of the run on the machine before it stopped
with that machine and gave no figures. No stage was restarted.

Stages
------

All figures are from the flow's logs of this run (setup at ss, hold at ff).
Up to the end of the repair stage's first round every figure below equals
R40's, as the same inputs at the same thread count should give.

==================== ====== =========================================================
Stage                Ended  Figures
==================== ====== =========================================================
Placement            23:16  placed timing with ideal clocks at ss: ``pix_clk``
                            -0.006 ns, ``mem_clk`` +0.058 ns
Clock tree           23:23  3 of 3 late ``pix_clk`` leaves moved; ``mem_clk``
                            latest sink 3.505 ns after the port on the estimate
Tree repair          23:26  setup +0.212 ns, hold +0.137 ns
Global route         23:30  no overflow; setup +0.001 ns, hold +0.120 ns before
                            its repair, +0.160 and +0.072 ns after it
Detailed route       00:06  0 violations, then the antenna repair
Repair rounds 1 to 5 00:42  see below
Finish and GDS       00:44  setup +0.066 ns, hold +0.086 ns
==================== ====== =========================================================

Repair stage
------------

A round's figures are measured at its start, before its repairs (ss,
derates off, from the port):

===== ================= ========= ============================= =======================
Round ``mem_clk`` sinks Buffers   Other changes                 Route
      (ns)              taken out
===== ================= ========= ============================= =======================
1     3.017 to 3.481    9         46 pins over the slew limit   incremental, 7.0 min;
                                  (21 diode, 10 SRAM, 15        antennas 6.7 min
                                  other); detours round two
                                  SRAMs moved 22 and 11 diodes
                                  with pipe 3's ``din0[16]``
                                  and ``din0[18]``; 82 cells,
                                  163 nets
2     3.017 to 3.481    3         1 SRAM pin; its detour moved  incremental, 5.7 min;
                                  22 diodes with pipe 3's       antennas 0.2 min
                                  ``din0[13]``; 6 cells, 13
                                  nets
3     3.017 to 3.481    0         nothing to repair (setup      none
                                  +0.066 ns, hold +0.086 ns)
4, 5  3.017 to 3.481    0         nothing to repair             none
===== ================= ========= ============================= =======================

No round printed a net with diodes alone (``drop_lone_diodes`` found none
after the moves). ``pix_clk`` measured 4.075 to 4.500 ns from the port in
every round. Every changing round also rerouted the 154 nets on pins across
a router window edge.

Sign-off
--------

``signoff run --record`` began at 00:44 and ended at 01:15::

    SIGNOFF PASS blanes_lcs: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

with ``lock`` N/A for the reason above. Electrical passed 19 of 19 items
(R40: 17 of 19), DRC 0 markers, LVS 10 of 10, slack 45 of 45, faults 12 of
12 planted faults caught, mutants 29 of 30 of the draw and 18 of 20 in
control logic (survivors 30, 98 and 102), coverage 98.8% of lines and 97.0%
of branches by the design's own bench. Its figures are in
``runs/signoff.csv``, and the worst slack of each clock per mode and corner
(``scripts/clock_slack.py``) is in ``runs/runs.rst``.

Own checks
----------

The scan shift (20 chains), four-state and utilization checks passed (cells
and SRAMs 52.9% of the core). ``scripts/clock_tree_check.sh`` passed at
every corner and mode; at ss:

========= ===== ===================== ========== ============= ==============
Clock     Sinks Earliest to latest    Skew       Insertion     Reference
========= ===== ===================== ========== ============= ==============
pix_clk   4,278 4.075 to 4.500 ns     0.425 ns   3.125 ns      gate output
                                                               (1.376 ns)
mem_clk   11,784 3.017 to 3.481 ns    0.464 ns   3.481 ns      port
cfg_clk   125   2.890 to 2.945 ns     0.055 ns   2.945 ns      port
cam_clk   434   1.564 to 1.683 ns     0.119 ns   1.683 ns      port
========= ===== ===================== ========== ============= ==============

The tree stage's estimate against the routed arrivals (``tree-estimate``,
ns at ss from the port): ``pix_clk`` routed 0.146 ns earlier on average
(correlation 0.55), ``mem_clk`` 0.008 ns later (0.95), ``cfg_clk`` 0.012 ns
earlier and ``cam_clk`` 0.024 ns later.

Views and hand-off timing
-------------------------

``make views`` built the hand-off set and the stop/restart log, and
``handoff-timing`` timed the views against sign-off in 36 groups: HANDOFF
TIMING PASS, 0 differences over 10 ps (none at 1 ps). ``make signoff``
printed no error and ended at 01:31; the exit status was not written down,
since the run's wrapper script was edited while it ran and its last line
failed.

``doc/images/routed.png`` shows met3 and met4 of this run's final layout,
drawn by ``scripts/layout_picture.py`` (layers ``met3 met4``, with the
SRAM's LEF). The worst path of each clock is in ``runs/r42_worst_paths.txt``.
