R13: closure run from a clean checkout
======================================

R13 is ``make signoff`` in a fresh clone with an empty build folder, at six
threads. It started at commit bded078 (the RTL with the per-SRAM port
registers and 20 scan chains, the fixed outline, the wire-length limit at
placement, scan port buffers, the new tree stage and the first version of
the scripted repair stage). Before its repair stage began, the checkout was
fast-forwarded to 3955c86, which changes only the repair stage's margins
(the same run's repair with the old margins is described below), and the
stamps of the repair, finish and GDS stages were then brought up to date so
that the later targets of ``make signoff`` did not build them again. Every
stage ahead of the repair ran on the content of bded078, which 3955c86
leaves unchanged. From synthesis to GDS it took 81 minutes; in the whole
``signoff run`` DRC was the longest check (26 minutes).

Verdict
-------

::

    SIGNOFF FAIL blanes_lcs (not signed off): 26 passed; failed: slack, electrical

======================================== ================== ==================
Check or figure                          R06                R13
======================================== ================== ==================
Antenna (sign-off)                       9 nets             PASS
Slew over 0.5 ns at ss, func             1,138 pins         20 pins
Capacitance at ss                        1 port (shift)     1 pin
Setup at ss, func / shift                +0.143 / +0.131 ns +0.135 / +0.290 ns
Hold at ff, func / shift                 +0.101 / +0.012 ns +0.092 / -0.014 ns
Antenna diodes inserted at global route  8,166              3,382
Router violations, DRC markers           0, 0               0, 0
Power at tt (workload)                   196.7 mW           201.7 mW
Static IR drop                           0.064%             0.064%
Coverage, lines and branches             99.3%, 97.3%       99.3%, 97.3%
Mutants, all and control                 29/30, 17/20       29/30, 18/20
Longest scan chain                       1,186 flops        915 flops
======================================== ================== ==================

The 20 slew pins at ss fall into three groups. Seven are on buffers that the
repair round added to two SRAM-wrapper nets of pipes 2 and 3 without
parasitics (``wire37165``, up to 1.65 ns, and 90 fF against 81 fF). Eleven
are the mux inputs behind one synthesized ``clkbuf_1`` in ``u_axi_rd``
(0.72 ns), which no repair could size, because the flow now makes the clock
buffers dont_use outside the tree stage. One is a ``din0`` pin at 0.535 ns
and one an ``addr0`` pin at 0.500047 ns. Of the SRAM address and enable pins,
one is over the limit, against 148 in R06. The hold miss is
``scan_in[13]`` to the scan input of ``g_pipe[3].u_pipe/write_data[0]`` in
shift at ff (-0.014 ns), a path that the repair session, which reads the
functional constraints, does not time.

Worst slack of each clock, from ``scripts/clock_slack.py`` on the run's
timing tables ("other" is every endpoint that is not a register, such as the
SRAM inputs; the worst func setup of R13 is a clock-gate enable in the return FIFOs, and SRAM figures are estimates):

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.260  +0.506  +0.454  +0.522  +2.201  +0.668  +2.262  +0.667  +0.135  +0.767
func   ff_n40C_1v95   +4.091  +0.105  +3.618  +0.092  +7.270  +0.170  +5.485  +0.136  +6.655  +0.224
shift  ss_100C_1v60   +0.290  +0.148  +2.424  +0.308  +14.592 +0.668  +7.883  +0.667  +3.564  +0.767
shift  ff_n40C_1v95   +7.272  -0.014  +7.204  +0.073  +17.980 +0.170  +11.382 +0.136  +8.476  +0.224
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Repair stage
------------

After the detailed route, the repair's own extraction counted 121 slew pins
over the limit at ss (11 on diode-loaded nets, 2 SRAM pins, 77 clock-tree
pins, 31 others) and none at ff. The 77 clock-tree pins are the leaf-buffer
inputs of four level-5 branch nets of the gated ``pix_clk`` tree (14 to 24
leaf buffers, 0.52 to 0.67 ns routed, against 0.30 ns at the tree stage's
estimate); the repair split each of them. With the first margins (20% on
slew, 0.2 ns on setup, 0.1 ns on hold, tried on the same database in the
flow's own build folder) 688 cells changed and the route of their 2,144
nets began at 9,185 violations, so that round was stopped. With 5%, 0.05 ns
and 0.03 ns, 40 cells changed and 101 nets were routed again: one DRT-1231
(``u_layer_state/shadow_q[224]/RESET_B``, whose net lost its wires), then
621, 100, 77 and 0 violations in 8.7 minutes, and the antenna round left no
net.

Own checks
----------

================================ ========================================================
Check                            R13
================================ ========================================================
Scan shift                       PASS, 20 chains of 125 to 915 flops (1,171 shift cycles)
Four-state run                   PASS, nine releases, every control output known
Clock trees                      FAIL at ss: pix_clk skew 0.757 ns (limit 0.6) and
                                 insertion 3.552 ns from its gate (limit 3.5); mem_clk
                                 0.583 ns and 3.407 ns, cfg_clk 0.046 and 2.936, cam_clk
                                 0.342 and 1.907; every domain passes at tt and ff
Utilization                      PASS, cells and SRAMs 52.4% of the core (limit 68%)
================================ ========================================================

The ``pix_clk`` tree runs from its earliest sink, the pixel output's
``s5_pixel`` flops of pipe 3, at 4.130 ns from the port, to its latest,
``g_pipe[1].u_pipe/write_data[33]``, at 4.887 ns, with the gate's output at
1.335 ns. At the tree stage's estimate the latest sink was 5.138 ns from the
port against 4.982 ns in R08, because the SRAM clock copies load the leaf
inputs of their wrappers' registers, and the tree stage then buffered 211
early clusters against 23 in R08. The routed tree came out with more spread
than the estimate showed, and the four branch splits of the repair stage
add to it. This is the open class of the run.

Not done in this run
--------------------

The views and the hand-off timing comparison of ``make signoff`` follow in
the same run; their figures are in the README and the integration notes.
