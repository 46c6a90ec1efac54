R14 and R15: a second repair round on R13's route
=================================================

R13 left 20 slew pins at ss and one shift hold path 14 ps short. R14 and R15
added a second round to the repair stage (commit 7558894 and a9f4ea3) and ran
it on the same route as R13: the flow's own build folder had run every stage
of R13 with identical content (the databases of both agree stage by stage,
and its first repair round logged the same 40 changed cells and 101 rerouted
nets), so only the second round, the finish and GDS stages and sign-off were
run again. Neither is a clean-checkout run.

The second round reads the extraction of the first round's route, swaps the
data nets that synthesis left on ``clkbuf`` cells to ``buf`` cells of the
same drive (five cells), adds one ``dlygate4sd3_1`` on each scan input, and
repairs with the same small margins as the first round.

R14
---

The delay cells stood next to the scan inputs' port buffers. The round
changed 33 cells, rerouted 71 nets clean in 5.3 minutes and left no antenna
net. Sign-off (stopped after its timing, electrical and routing checks, to
start R15):

======================================== ================== ==================
Check                                    R13                R14
======================================== ================== ==================
Slack (45 items)                         1 miss             PASS
Shift hold at ff                         -0.014 ns          met
Slew over 0.5 ns at ss                   20 pins            53 pins
Slew over 0.5 ns at ff                   2 pins             4 pins
======================================== ================== ==================

The hold miss was mended, but each delay cell, a drive-1 cell, drove the
whole scan-input wire, and 40 of the 53 pins are those wires and their
repeaters (up to 1.15 ns). The eleven mux inputs behind ``u_axi_rd/_1469_``
stayed at 0.73 ns after the cell became a ``buf_1``: the repair did not size
it up, and the cause was not found in this session (a scratch repair on the
final database stopped with EST-0104, inconsistent parasitics). Two nets of
buffers that the first round added in the SRAM wrappers of pipes 2 and 3
(0.95 ns) and one ``din0`` pin (0.535 ns) also remain.

R15
---

R15 moves each delay cell next to the flop that it feeds (commit a9f4ea3)
and runs the second round, finish, GDS, the whole ``signoff run`` and the
own checks again. It ends "SIGNOFF FAIL blanes_lcs (not signed off): 28
passed; failed: electrical". The round changed 33 cells and rerouted 71 nets clean; its
antenna round inserted diodes, and the route after it went from 11
violations to 0. Sign-off:

======================================== ================== ==================
Check                                    R13                R15
======================================== ================== ==================
Slack (45 items)                         1 miss             PASS
Setup at ss, func / shift                +0.135 / +0.290 ns +0.134 / +0.351 ns
Hold at ff, func / shift                 +0.092 / -0.014 ns +0.092 / +0.105 ns
Slew over 0.5 ns at ss                   20 pins            16 pins
Slew over 0.5 ns at tt / ff              7 / 2 pins         3 / 0 pins
Capacitance                              1 pin              none
Antenna                                  PASS               PASS
======================================== ================== ==================

The 16 pins at ss are the eleven mux inputs behind ``u_axi_rd/_1469_`` and
its output (0.73 ns), three pins of the first round's buffer ``wire37189`` in
pipe 2's even SRAM wrapper, an antenna diode among them (0.94 ns), one
``din0`` pin (0.535 ns) and one ``addr0`` pin (0.504 ns). The first two are
nets that a repair round changed without parasitics and that no later round
sized up; the last two are SRAM pins on nets about 1 mm long.

Worst slack of each clock in R15 (ns, ``scripts/clock_slack.py``):

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.312  +0.506  +0.454  +0.522  +2.201  +0.668  +2.262  +0.667  +0.134  +0.767
func   ff_n40C_1v95   +4.117  +0.105  +3.618  +0.092  +7.270  +0.170  +5.485  +0.136  +6.654  +0.224
shift  ss_100C_1v60   +0.351  +0.516  +2.424  +0.522  +14.592 +0.668  +7.883  +0.667  +3.639  +0.767
shift  ff_n40C_1v95   +7.292  +0.105  +7.204  +0.092  +17.980 +0.170  +11.382 +0.136  +8.497  +0.224
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The clock trees are R13's: the second round split no clock net. The own
checks of R15's ``make`` give the same verdicts as R13's: scan shift PASS,
four-state run PASS, utilization PASS, and the clock-tree check FAIL on
``pix_clk`` at ss (skew 0.757 ns, insertion 3.552 ns from its gate). The
hand-off views were not rebuilt for R15.
