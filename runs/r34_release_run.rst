R34: repair stage with late balancing buffers taken out
=======================================================

R33's layout failed the clock-tree check on ``mem_clk`` at ss (skew 0.676
ns, insertion 3.588 ns against 0.6 and 3.5 ns). R34 is ``make signoff
JOBS=6`` in R33's clone, with the checkout moved to 8fabb8f at 21:40. The
only input that changed is the repair stage's script, so the stage ran
again from its first round on R33's detailed route, and every stage before
it kept its database (the stamps compare content).

Cause
-----

A Tcl session on R33's final database with its slow SPEF (ss, derates off,
as the check measures) gave these figures:

* 8,385 of the 11,774 ``mem_clk`` sinks hang on balancing buffers
  (``clkbuf_skew_*``). The tree stage adds one in front of each cluster of
  sinks that its placement estimate shows more than 0.3 ns ahead of the
  latest, and its three passes buffered 1,566, 91 and 11 ``mem_clk``
  clusters.
* Every ``mem_clk`` sink after 3.42 ns is behind such a buffer, most of
  them in pipe 2's return FIFO entries. The sinks of pipe 2's unsplit
  entries land at 3.10 to 3.59 ns, those of pipe 0's at 3.00 to 3.32 ns.
  On the routed layout these buffers made their sinks the latest instead
  of bringing them level.

The latest sink's clock path shows the buffer's share::

    0.646   12.142 ^ g_pipe[2].u_return_fifo/g_entry[13].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.531   12.673 ^ clkbuf_0_g_pipe[2].u_return_fifo/g_entry[13].entry_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.346   13.019 ^ clkbuf_3_1_0_g_pipe[2].u_return_fifo/g_entry[13].entry_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.288   13.307 ^ clkbuf_4_2__f_g_pipe[2].u_return_fifo/g_entry[13].entry_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.281   13.587 ^ clkbuf_skew_49533745/X (sky130_fd_sc_hd__clkbuf_8)
    0.001   13.588 ^ g_pipe[2].u_return_fifo/g_entry[13].entry_q[27]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

Fix
---

From 8fabb8f each repair round measures every domain's sinks in the same
way before it repairs. The aim is 0.1 ns inside both targets: no sink later
than the earliest plus 0.5 ns, or later than 3.4 ns after the reference
(the port, or the root gate's output for ``pix_clk``). A balancing buffer
with a sink later than the aim is taken out, and its sinks move onto the
net of its input. It stays in when its input arrives before the domain's
earliest sink, or when a net on its way from the port is split in the same
round. A dry run of the measurement on R33's final database gave the
check's own figures (2.912 to 3.588 ns) and picked 119 buffers.

Repair stage
------------

The rounds took out 155 balancing buffers in all. A round's figures are
measured at its start, before its repairs:

====== ================ ========= ================================ ========================
Round  ``mem_clk``      Buffers   Other changes                    Route
       sinks at ss (ns) taken out
====== ================ ========= ================================ ========================
1      2.966 to 3.620   20        69 pins over the slew limit (14  incremental, 13.9 min;
                                  diode, 8 SRAM, 23 clock, 24      antenna loops 16.6 min
                                  other), 3 clock nets split, 101
                                  cells, 217 nets
2      2.916 to 3.551   107       24 pins (21 diode, 3 SRAM), 20   incremental, 11.7 min
                                  cells, 105 nets
3      2.911 to 3.462   21        1 cell, 23 nets                  incremental, 11.1 min
4      2.911 to 3.417   5         11 diode pins, 1 cell, 7 nets    incremental, 14.3 min
5      2.911 to 3.405   2         2 nets                           incremental, 14.8 min
====== ================ ========= ================================ ========================

Every round also rerouted the 163 or 164 nets on pins across a router
window edge. No route stopped on DRT-1231, and no round fell back to a
complete route. In round 1 the stage held back the buffers of 213 late
sinks because they sit under the two gate nets that the round split (the
log line counts those sinks and calls them buffers "kept"). Round 2, on
the split layout, took out 107. Rounds 3 to 5 still found a few late
buffers each, because taking a buffer out adds its sinks to the leaf net
and makes that leaf's other sinks a little later. Setup after each round's repair stayed at +0.112 to
+0.116 ns and hold at +0.032 to +0.042 ns (func, on the round's own
parasitics). The finishing stage wrote the final database at 23:34.

Sign-off
--------

The whole ``signoff run`` (``--record``, six jobs) ends::

    SIGNOFF PASS blanes_lcs: 30 passed; not applicable: frozen, rebuilt, levels, record

``lock`` passes (2 of 2 items) and ``faults`` passes 7 of 7 (264 s).
``record`` is N/A because the run wrote its 19 figures to
``runs/signoff.csv``, which is committed as this run's record.

======================================== ================== ==================
Check or figure                          R33                R34
======================================== ================== ==================
Verdict                                  PASS               PASS
Setup at ss, func / shift                +0.123 / +0.459 ns +0.124 / +0.459 ns
Hold at ff, func / shift                 +0.031 / +0.031 ns +0.042 / +0.042 ns
Electrical (19 items)                    PASS               PASS
Placed cells (sign-off figure)           70,600             70,429
Wire length                              4,689,197 um       4,684,070 um
Power at tt (workload)                   207.2 mW           207.2 mW
Clock-tree power at tt                   49.9 mW            49.9 mW
Static IR drop, VDD                      0.064% (1.16 mV)   0.064% (1.16 mV)
Clock-pin slew at tt                     130 ps             130 ps
Mutants, all and control                 29 of 30, 18 of 20 29 of 30, 18 of 20
Coverage, lines and branches             99.3%, 97.5%       99.3%, 97.5%
Planted faults                           7 of 7 caught      7 of 7 caught
======================================== ================== ==================

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns); the worst path of each clock is in ``runs/r34_worst_paths.txt``:

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.124  +0.494  +0.388  +0.335  +2.417  +0.438  +1.283  +0.527  +0.226  +0.695
func   ff_n40C_1v95   +3.985  +0.100  +3.472  +0.042  +7.220  +0.146  +5.192  +0.175  +6.630  +0.216
shift  ss_100C_1v60   +0.459  +0.494  +2.422  +0.335  +14.797 +0.715  +7.887  +0.752  +1.252  +0.695
shift  ff_n40C_1v95   +7.327  +0.100  +7.242  +0.042  +18.063 +0.153  +11.355 +0.184  +7.693  +0.216
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The worst func setup at ss is still ``blend_ready[0]`` into pipe 0's
output queue (+0.124 ns), and the worst ``mem_clk`` setup the clock-gating
check of pipe 2's return FIFO entry 8 (+0.226 ns). Hold at ff is +0.042 ns
in both modes, a scan path from pipe 2's return FIFO entry 15 to entry 10.

Own checks
----------

In the same ``make signoff`` the scan shift run passes (20 chains of 125
to 922 flops, 1,178 shift cycles), the four-state run passes, the
utilization check passes (53.1% of the core against 68%), and
``scripts/clock_tree_check.sh`` passes at every corner and mode::

    PASS skew slow func mem_clk 0.488 ns (limit 0.600)
    PASS insertion slow func mem_clk 3.399 ns (limit 3.500)
    clock tree check: PASS

========= ============== ============== ============== ==============================
Clock     ss             tt             ff             Margin at ss (skew, insertion)
========= ============== ============== ============== ==============================
pix_clk   0.441 / 3.353  0.225 / 1.883  0.147 / 1.249  0.159, 0.147
mem_clk   0.488 / 3.399  0.266 / 1.870  0.187 / 1.247  0.112, 0.101
cfg_clk   0.039 / 2.947  0.024 / 1.625  0.016 / 1.087  0.561, 0.553
cam_clk   0.062 / 1.698  0.039 / 0.975  0.027 / 0.654  0.538, 1.802
========= ============== ============== ============== ==============================

``mem_clk`` now keeps 0.11 ns of skew margin and 0.10 ns of insertion
margin at ss, where release 1.1 kept 0.2 ns or more in every domain. The
earliest ``mem_clk`` sinks are still those of pipe 2's entry 15 behind its
split gate (2.911 ns). The ``tree-estimate`` report of the same ``make``
compares the routed arrivals with the estimate that the tree stage
balanced on::

    clock     sinks        estimate          routed skew est  skew rt        routed - estimate  corr
    pix_clk    4273   4.372-4.692   4.316-4.757    0.320    0.441  +0.018 (-0.144 to +0.168)  0.81
    mem_clk   11774   3.011-3.331   2.911-3.399    0.321    0.488  +0.019 (-0.198 to +0.247)  0.84

The ``views`` target of the same ``make`` built the hand-off views from
this final database, with the stop/restart log (20 stops on the RTL and 20
on the final netlist, each first frame after the restart matching, worst
stop time 82.8% of a frame, release 10 cycles). Hand-off timing timed the
views against sign-off in 36 groups and ended HANDOFF TIMING PASS (0
differences over 10 ps, none at 1 ps). No repair round ran again for the
views. ``make signoff`` ended at 00:58 with exit status 0.

``doc/images/r34_routed.png`` shows met3 and met4 of this run's final layout,
drawn by ``scripts/layout_picture.py`` (layers ``met3 met4``, with the
SRAM's LEF). The placed database is R33's, so ``doc/images/placed.png``
stays as it is.
