R31: the repair stage's incremental route past DRT-1231
=======================================================

R31 is a trial of the repair stage in a build folder of its own, six
threads, on the head's flow (ec173f6). ``make detailed_route`` built
synthesis to the detailed route (0 violations, 9 antenna nets left for the
repair stage), and the repair rounds were then run by hand with
``ECO_INPUT`` and ``ECO_DIR`` set, as ``flow/route.mk`` runs them. Another
flow run shared the machine, so the times are longer than on an idle one.

Round 1 without the change
--------------------------

Round 1 found what R28's round 1 found (33 pins over the slew limit at ss:
5 on diode nets, 3 SRAM pins, 25 others), changed 66 cells and 155 nets,
and its incremental route stopped on the same two pins as R28's, about 12
minutes into the route::

    Completing 80% with 345 violations.
    [ERROR DRT-1231] Pin g_pipe\[2\].u_pipe/u_pixel_out/gap_left\[6\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin g_pipe\[3\].u_pipe/u_pixel_out/s3_covered$_DFF_PN0_/RESET_B does not have access point
    eco: DRT-1231 on net23615, its wires are removed
    eco: DRT-1231 on net23535, its wires are removed

The session was stopped there. R28 took this round on to its route session
(58 minutes, 1,365 diodes).

Cause
-----

The two pins keep their access points. Pin access run afresh on the routed
database of the detailed-route stage gives the same figures as in that
stage (434 unique instances, 6 pins of unique instances without access),
and every connected pin has its preferred access points, both in that
database and in round 1's repaired one. The fault is in where the pins lie.
RESET_B of ``sdfrtp`` has three shapes: two li1 pads and a met1 bar from
6.445 to 10.175 um in the cell, with its three access points at 6.59, 9.89
and 10.03 um (mirrored cells). Both pins end 55 nm east of a multiple of
48.3 um, seven gcells of 6.9 um, which is where the first iteration of the
detailed route cuts its windows:

============================================ ========== =================== ============
Pin (RESET_B of)                             Net        Pin span in x (um)  Window edge
============================================ ========== =================== ============
``g_pipe[2]`` ``u_pixel_out/gap_left[6]``    net23615   1107.225-1110.955   1110.900
``g_pipe[3]`` ``u_pixel_out/s3_covered``     net23535   1397.025-1400.755   1400.700
============================================ ========== =================== ============

So the window east of the edge holds 55 nm of the pin and none of its access
points. A net that still has its wires is picked up by that window along
with its pins, and the router then stops on the pin. A complete route
reaches pins from the access points of their guides and never stopped
there. On round 1's repaired database, 55 RESET_B pins sit 55 nm across an
edge in x, every one with its three access points on the west side. Every
flop that the earlier records name at a stall is among them: R20's
``u_fetch_sched`` ``g_pipe[3].line_next_q[2]`` (``net24062``, also named in
R24), and R28's ``line_addr_q[17]`` (``net24085``), ``pix_layers[189]``
(``net23063``), ``u_read_sync`` stage 1, ``zorder_q[11]`` and
``sequence_window_last[0]``, where for each name exactly one flop of that
name has this geometry. Which of them stop a round depends on which
windows the round's changes reach, so the stall came and went from round
to round.

Fix
---

Before the route, ``legalize_changes`` (``flow/scripts/eco_route.tcl``) now
also takes the wires off every routed net with a pin of several shapes
whose shape crosses a first-iteration window edge, in x or y, while all its
preferred access points lie on one side. Those nets are routed from their
guides, as in a complete route. On round 1 that is 179 nets more than the
155 that the repair changed. The removal of a stalled net's wires after a
DRT-1231 stays as it was.

Round 1's repaired database was routed in a session of its own with the
same 179 nets cleared (the procedure's own count on that database is 179):

::

    Number of violations = 1428.    (0th iteration)
    Number of violations = 91.
    Number of violations = 56.
    Number of violations = 0.
    eco: detailed route took 11.2 min
    [INFO ANT-0002] Found 13 net violations.
    [INFO GRT-0015] Inserted 44 diodes.
    [INFO GRT-0015] Inserted 3 diodes.
    eco: 0 antenna nets after the route
    eco: antennas took 14.2 min

Round 2 ran the flow's own ``6_3_extract.tcl`` and ``6_3_eco.tcl`` with the
change on that database.

::

    before repair, func          slow  slew              0      0      0      0      2      2
    eco: 4 cells new, resized or moved, 17 nets to reroute, 179 more for pins across a router window edge (repair)
    Number of violations = 971.    (0th iteration)
    Number of violations = 31.
    Number of violations = 10.
    Number of violations = 0.
    eco: detailed route took 13.2 min
    eco: 0 antenna nets after the route

The columns of the first line are diode nets, SRAM pins, clock, port,
other and all. Round 2 found two pins over the slew limit at ss, none on a
diode net, with setup at +0.185 ns and hold at +0.100 ns (func, before
repair). It resized or added four cells, routed them with the same 179
nets in 13.2 minutes and needed no diode, and the whole round took 17
minutes.

Round 3, on round 2's routed database, ended::

    before repair, func          slow  slew              0      0      0      0      0      0
    eco: nothing to repair (setup +0.184 ns, hold +0.100 ns), the input database is passed on

so the stage would pass that database on through rounds 4 and 5, as R24's
did from its round 4.

Diode nets over the slew limit
------------------------------

A complete route lays every wire anew, so its antenna repair finds a new
set of nets over the rule (1,365 diodes in R28's round 1, against 363 in
the detailed-route stage and 47 in R31's round 1), and the route session
writes its database without a timing repair. The diodes load their nets
after the round's slew repair, and the next round finds them. With the
incremental route no longer stopping, the route session is not reached,
and each round's diodes are those of the nets it rerouted.

Before and after
----------------

================================ ======================= =======================
Figure                           R28 (and R31 unchanged) R31 with the change
================================ ======================= =======================
Round 1 incremental route        DRT-1231 at 80% of the  clean: 1,428, 91, 56, 0
                                 0th iteration (345      violations, 11.2 min
                                 violations)
Round 1 route session            58 min, clean           not needed
Round 1 diodes                   1,365                   47 (13 nets)
Round 2 pins over the slew       71 (56, 4, 11)          2 (0, 0, 2)
limit at ss (diode, SRAM, other)
Round 2 route                    stalled at 567; route   clean: 971, 31, 10, 0
                                 session 46 min          violations, 13.2 min
Round 3                          stalled at 192; route   nothing to repair
                                 session 46 min; round 4 (setup +0.184 ns, hold
                                 stalled, run stopped    +0.100 ns)
================================ ======================= =======================

The R28 column is R28's record, except the first row, which R31 saw again
on the same database without the change.

Not checked
-----------

Rounds 4 and 5, the finishing stage and sign-off did not run on this flow,
and the stage did not run through ``make``.
Round 1's route ran in a session of its own on the repaired database, as
the route session does, and not inside the repair session; round 2 ran the
stage as the flow does. The window size (seven gcells) is what the two
stalled pins and the earlier runs' pins show, not a setting that the flow
reads from the router. The route session still has no slew repair after
its antenna repair, so a round that does reach it will bring its diodes to
the next round as before.
