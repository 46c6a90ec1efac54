R28: release run of 0171c8a
============================

R28 is ``make signoff JOBS=6`` in a fresh clone of commit 0171c8a with an
empty build folder, in a folder that also holds a link to the locked limits,
started at 00:12. Its flow is R24's with the two changes of R27: the tree
stage puts each synchronizer's second flop on its first flop's leaf net, and
the tree repair works on the shift reset path to the layer copy with a
budget 0.4 ns short of the ``pix_clk`` period.

Up to the repair stage
----------------------

Synthesis to the detailed route took 67 minutes (00:12 to 01:19). The placed
database (``4_3_resize.odb``) is R24's byte for byte, and the tree stage and
the global route (``5_1_cts.odb``, ``6_1_global_route.odb``) are R27's (MD5
compared), so R27's figures at the global route are this run's: worst hold
at ff +0.115 ns, worst setup at ss +0.210 ns, and the shift reset path at
+0.59 ns on the placement estimate. The detailed route ended with no
violation.

Repair stage
------------

Every round stalled in its incremental route on DRT-1231 at the reset pins
(RESET_B) of two flops, and handed its repaired database to the
route session, which routes the whole design again. In R24 only round 1 did
so, and rounds 2 and 3 routed clean incrementally in 5.4 minutes each.

====== ============================ =========================== ==========================================
Round  Slew violations found        Changes                     Route
       by repair_design
====== ============================ =========================== ==========================================
1      36                           25 resized, 7 buffers in    stalled at 345 violations (DRT-1231 on
                                    16 nets, 8 repeaters round  ``gap_left[6]`` and ``s3_covered`` of
                                    SRAMs                       ``u_pixel_out``); route session 01:41 to
                                                                02:39, clean
2      30                           25 resized, 4 buffers in    stalled at 567 (``pix_layers[189]``,
                                    13 nets, 13 repeaters       ``line_addr_q[17]``); route session
                                                                03:05 to 03:51, clean
3      35                           28 resized, 8 buffers in    stalled at 192 (``u_read_sync`` stage 1,
                                    19 nets, 12 repeaters       ``zorder_q[11]``); route session 04:21
                                                                to 05:07, clean
4      20                           15 resized, 4 buffers in 9  stalled (``line_addr_q[17]`` again,
                                    nets, 2 repeaters           ``sequence_window_last[0]``); run
                                                                stopped at 05:26
====== ============================ =========================== ==========================================

The two flops of round 2 and their reset nets were not touched by the
repair: on the round's input and on its repaired database the cells sit at
the same place and orientation, and ``net23063`` and ``net24085`` keep
their drivers (``place23063``, ``buf_4``; ``place24085``, ``buf_2``), pins
and wires, read from both databases. So the router loses the access points
of pins that did not change, and the cause is in the incremental route, not
in the cells that the repair moved.

Why the stage did not converge
------------------------------

Each route session is a complete route with its own antenna repair (1,365
diodes in round 1), and the next round finds the slew of the new diode
nets over the limit. The pins over the slew limit at ss before each round's
repair, as the stage reports them:

====== ========== ====== ====== ======
Round  Diode nets SRAM   Other  All
====== ========== ====== ====== ======
1      5          3      25     33
2      56         4      11     71
3      51         4      23     78
4      61         1      5      67
====== ========== ====== ====== ======

In R24 only round 1 needed the route session, rounds 2 and 3 routed
incrementally, and round 4 found nothing. In R28 every incremental route
stalled, so every round brought a new set of diodes, and at round 4 the
stage was no closer to a clean round than at round 2. With its own route
session at about 50 to 58 minutes, round 4 and round 5 would have ended
after the time left for this run, and round 5 would have had to find
nothing for the stage to pass its database on.

Result
------

R28 was stopped at 05:26, in round 4's incremental route (5 h 14 min after
its start). It reached no finishing stage and no sign-off, so 0171c8a has no
sign-off figure and release 1.1 stays at bea910d (R24). The two flow changes
of 0171c8a are judged only at the global route (R27). Whether they make the
incremental route stall more often was not shown; the stalling pins of
round 2 are reset pins of flops that the repair did not change (above).
