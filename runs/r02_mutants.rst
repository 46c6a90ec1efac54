R02: mutants and the better tests
=================================

``signoff run signoff/blanes_lcs.toml --only mutants`` at commit e1f6446 caught
23 of 30 mutants of the whole draw (26 needed) and 15 of 20 in control logic
(14 needed). Its first try at commit ef813ec did not build: the mutant build
flattens the top, and the stop checker was bound to ``blanes_lcs`` with
hierarchical names. The checker now binds to ``lcs_clock_stop`` itself.

Each survivor was answered with a test (commit ecfc916):

====== ============================================= ==============================
Mutant Change                                        Caught by
====== ============================================= ==============================
1      output queue capacity 9 raised to 11          stall: whole allowance in one
                                                     block on even lines
3, 92  bit 5 of a line number stuck at 0             tall: layers past line 32
5, 21  W1C of UNDERRUN bit 0 and RANGE bit 2 broken  tall: ERROR read-back
28     UNDERRUN never reported                       tall: slow frame, UNDERRUN
                                                     expected
97     frame toggle taken before the frame is issued tall: slow frame, the next
                                                     frames exact
====== ============================================= ==============================

After them the whole draw catches 28 of 30 and the control draw 17 of 20, and
the check passes. The survivors left, and why no test at the ports reaches
them:

* 23, a 16-pixel drift of pipe 0's deadline on short windows, changes only the
  order of bursts, which shows only near saturation of the read port.
* 29 (``layer_left`` not reset) is reloaded at every line start before it is
  read.
* 103 (``write_enable`` not reset) can write SRAM word 0 only in reset, and
  every slot starts empty after a reset.
* 98 (register read data loaded without ``s_axil_arvalid``) loads only in the
  read state, which a compliant master cannot leave without a handshake.
* 102 (shadow written in every cycle) sees the list parser's outputs change
  only during a list read, which cannot start while the shadow is waiting.
