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

Every round so far stalled in its incremental route on DRT-1231 at the
reset pins (RESET_B) of two flops, and handed its repaired database to the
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
                                    19 nets, 12 repeaters       ``zorder_q[11]``); route session from
                                                                04:21
====== ============================ =========================== ==========================================

The two flops of round 2 and their reset nets were not touched by the
repair: on the round's input and on its repaired database the cells sit at
the same place and orientation, and ``net23063`` and ``net24085`` keep
their drivers (``place23063``, ``buf_4``; ``place24085``, ``buf_2``), pins
and wires, read from both databases. So the router loses the access points
of pins that did not change, and the cause is in the incremental route, not
in the cells that the repair moved.

State at this record
--------------------

This record was written while round 3's route session ran. No figure of the
repair stage's output, of the finishing stage or of sign-off exists for R28
yet, so release 1.1 stays at bea910d (R24), and 0171c8a has no sign-off.
