R17: release run from a clean checkout
======================================

R17 is ``make signoff`` in a fresh clone of commit 74aa42e with an empty
build folder, at six threads (``JOBS=6``), started at 00:54 and left to run
to its end without any change to the checkout. It carries the tree stage of
R16 (``runs/r16_tree_order.rst``) and the repair stage with its three
rounds, driver upsizing, repeaters round the SRAM macros and the SRAM
antenna buffer. Synthesis to GDS took 102 minutes, of which the detailed
route took 30 and the three repair rounds 43.

Verdict
-------

::

    SIGNOFF PASS blanes_lcs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` is N/A because the run wrote its figures (``--record``) to
``runs/signoff.csv``, which is committed. ``lock`` reads N/A in this run: the clone has no copy of the locked limits
beside it, so the run compared nothing; the limits file in signoff/ is the
copy of the lock, and the flow's own build folder compares it (``lock`` PASS
in R16).

======================================== ================== ==================
Check or figure                          R13                R17
======================================== ================== ==================
Slack (45 items)                         1 miss             PASS
Setup at ss, func / shift                +0.135 / +0.290 ns +0.125 / +0.434 ns
Hold at ff, func / shift                 +0.092 / -0.014 ns +0.104 / +0.119 ns
Electrical (19 items)                    20 slew pins at ss PASS
Antenna                                  PASS               PASS
Antenna diodes inserted at global route  3,382              3,317
Router violations, DRC markers           0, 0               0, 0
Diodes, detailed route / repair rounds   not counted        326 / 67
LVS                                      PASS               PASS
Power at tt (workload)                   201.7 mW           202.8 mW
======================================== ================== ==================

Electrical violations by category
---------------------------------

The flow's own count (``report_violations`` of the repair stage, func mode,
the repair stage's extraction of the route before each round, and its count
after the round's repair, before that repair is routed), and sign-off's
count of the final layout:

=============================== ===== ===== ===== ===== ===== =====
Slew over 0.5 ns at ss          diode sram  clock port  other all
=============================== ===== ===== ===== ===== ===== =====
round 1, detailed route         16    2     0     0     14    32
round 1, after its repair       0     0     0     0     0     0
round 2, round 1 routed         0     1     0     0     0     1
round 2, after its repair       0     0     0     0     0     0
round 3, round 2 routed         0     0     0     0     0     0
sign-off, final layout          0     0     0     0     0     0
=============================== ===== ===== ===== ===== ===== =====

Sign-off's count is over every corner (ss, tt, ff) and both modes. There
was no capacitance or fanout violation at ss, and none of any kind at ff, in
any of these counts. Round 1 swapped the five data nets on ``clkbuf``
cells to ``buf`` cells, added the 20 scan-input delay cells, upsized three
drivers (``u_axi_rd/_1469_`` from ``buf_1`` to ``buf_4``) and put three
repeaters round pipe 3's even SRAM on its ``din0[25]`` net (east corners and
face); it changed 60 cells and rerouted 144 nets. Its route left one antenna
net, pipe 1's even SRAM ``addr0[5]`` after two diode rounds, and the buffer
at that pin's macro face cleared it. Round 2 changed one cell; round 3
found nothing to change.

Clock trees
-----------

``scripts/clock_tree_check.sh`` passes at every corner and mode. At ss
(both modes alike; ns, insertion from the port, ``pix_clk`` from the output
of its root gate):

========= ====== =========== ===========
Clock     Skew   Insertion   Worst slew
========= ====== =========== ===========
pix_clk   0.449  3.236       0.397
mem_clk   0.454  3.435       0.458
cfg_clk   0.037  2.936       0.193
cam_clk   0.093  1.707       0.275
========= ====== =========== ===========

At tt the largest skew is 0.243 ns (``pix_clk``) and the largest insertion
1.907 ns (``mem_clk``); at ff 0.160 and 1.252 ns. The ``mem_clk`` insertion
delay at ss keeps 0.065 ns to its 3.5 ns target, less than the 0.2 ns of
margin aimed at.

Worst slack of each clock
-------------------------

ns, ``scripts/clock_slack.py`` on this run's sign-off tables:

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.266  +0.467  +0.457  +0.537  +2.227  +0.681  +2.346  +0.687  +0.125  +0.718
func   ff_n40C_1v95   +4.097  +0.119  +3.677  +0.104  +7.254  +0.180  +5.504  +0.161  +6.668  +0.248
shift  ss_100C_1v60   +0.434  +0.467  +2.367  +0.537  +14.634 +0.681  +7.863  +0.687  +4.041  +0.718
shift  ff_n40C_1v95   +7.333  +0.119  +7.189  +0.104  +17.992 +0.180  +11.375 +0.161  +8.633  +0.248
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The worst path of each clock is in ``runs/r17_worst_paths.txt``
(``scripts/worst_paths.py``).

Own checks and views
--------------------

The own checks of the same ``make signoff``, all on R17's final netlist or
layout:

* scan shift (``scripts/scan_shift.py``): SCAN PASS, 20 chains (13 on
  ``mem_clk`` of 901 to 915 flops, 5 on ``pix_clk`` of 855 to 875, 125 on
  ``cfg_clk``, 434 on ``cam_clk``), 1,171 shift cycles, no wrong bit;
* four-state run (``scripts/four_state.py``): FOUR-STATE PASS, every control
  output known after each of the nine releases, and the eight SRAMs
  deselected at all 128 checked ``pix_clk`` edges with the pix domain in
  reset;
* clock trees (``scripts/clock_tree_check.sh``): PASS, figures above;
* utilization (``scripts/utilization.tcl``): PASS, cells and SRAMs 52.4% of
  the core (limit 68%).

``make views`` built every hand-off view; ``make -C flow handoff-timing``
timed them in OpenSTA against sign-off in 36 groups of mode, corner, check
and port kind, and ended HANDOFF TIMING PASS: no group differs by more
than 3 ps. The stop/restart log has 20 stops on the RTL and 20 on the final
netlist, each first frame after the restart matching the model, with stop
times up to 82.8% of a frame and the pix reset released 8 to 10 cycles
after the restart request. ``make signoff`` ended with exit status 0 at
03:19.

The pictures ``doc/images/placed.png`` (the placed database of the
placement repair) and ``doc/images/routed.png`` (met3 and met4 of the final
layout) are drawn from R17 by ``scripts/layout_picture.py``.
